#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SLICE = ROOT / "rtl" / "slice"
WORK = ROOT / "build" / "mutant_proofs"
TIMEOUT = 600

SHIFT_LINE = "assign b_shift = (a_minus_b > 8'd26) ? 5'd26 : a_minus_b[4:0];"
EQUAL_LINE = "assign equal[pair] = g_depth[depth - 1].equal[2 * pair + 1] & g_depth[depth - 1].equal[2 * pair];"
EQUAL_STUCK = "assign equal[pair] = ((depth == 2 && pair == 5) ? 1'b0 : g_depth[depth - 1].equal[2 * pair + 1]) & g_depth[depth - 1].equal[2 * pair];"


class DeriveError(Exception):
    pass


def derive(source, changes):
    lines = source.read_text().split("\n")
    places = []
    for old, new in changes:
        hits = [i for i, line in enumerate(lines) if line.strip() == old]
        if len(hits) != 1:
            raise DeriveError(f"{source.name}: '{old}' matches {len(hits)} lines, expected 1")
        i = hits[0]
        indent = lines[i][: len(lines[i]) - len(lines[i].lstrip())]
        lines[i] = indent + new
        places.append(f"{source.name}:{i + 1}")
    return "\n".join(lines), places


def prepare(case, module, gate_changes, support):
    folder = WORK / case
    folder.mkdir(parents=True)
    source = SLICE / f"{module}.sv"
    header = f"module {module} ("
    gold, _ = derive(source, [(header, f"module {module}_gold (")])
    gate, places = derive(source, [(header, f"module {module}_gate (")] + gate_changes)
    (folder / "gold.sv").write_text(gold)
    (folder / "gate.sv").write_text(gate)
    for name in support:
        shutil.copy(HERE / name, folder / name)
    return folder, places[-1]


def run(command, folder, log):
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        (folder / log).write_text(f"timed out after {TIMEOUT} s\n")
        return None, ""
    except OSError as error:
        (folder / log).write_text(f"{error}\n")
        return None, ""
    (folder / log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def yosys(folder, script):
    log = folder / script.replace(".ys", ".log")
    code, _ = run(["yosys", "-q", "-l", log.name, "-s", script], folder, log.with_suffix(".out").name)
    text = log.read_text() if log.exists() else ""
    return code, text, log


def sat_model(text):
    values = {}
    for match in re.finditer(r"^\s+\\(\w+)\s+\S+\s+\S+\s+([01]+)\s*$", text, re.M):
        values[match.group(1)] = int(match.group(2), 2)
    return values


def yosys_sat(folder, script, inputs):
    code, text, log = yosys(folder, script)
    if code == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved", ""
    if "SAT proof finished - model found: FAIL!" in text:
        model = sat_model(text.split("model found: FAIL!", 1)[1])
        shown = " ".join(f"{name}={model[name]:#x}" for name in inputs if name in model)
        return "counterexample", shown
    return "no result", f"see {log}"


def abc_pdr(folder, script):
    code, _, log = yosys(folder, script)
    if code != 0 or not (folder / "miter.aig").exists():
        return "no result", f"see {log}"

    code, text = run(["yosys-abc", "-c", "read_aiger miter.aig; pdr"], folder, "pdr.log")
    if code == 0 and re.search(r"^Property proved\.", text, re.M):
        return "proved", ""
    frame = re.search(r"^Output \d+ of miter .* was asserted in frame (\d+)\.", text, re.M)
    if frame:
        return "counterexample", f"at frame {frame.group(1)}"
    return "no result", f"see {folder / 'pdr.log'}"


def main():
    if WORK.exists():
        shutil.rmtree(WORK)
    WORK.mkdir(parents=True)

    # derived copies
    fp32_support = ["fp32_folded.ys", "fp32_registered.ys", "fold_registers.v"]
    rank_support = ["rank_ordered.ys", "rank_any.ys", "rank_check.sv"]
    try:
        mutant, shift = prepare("fp32_limit30", "fp32_add", [(SHIFT_LINE, SHIFT_LINE.replace("8'd26", "8'd30"))], fp32_support)
        control, _ = prepare("fp32_limit22", "fp32_add", [(SHIFT_LINE, SHIFT_LINE.replace("8'd26", "8'd22"))], fp32_support)
        rank, equal = prepare("rank_equal", "rank_compare", [(EQUAL_LINE, EQUAL_STUCK)], rank_support)
    except DeriveError as error:
        print(f"FAIL  derive: {error}")
        return 1

    # name, expected result, check
    proofs = [
        (f"{shift} limit 30, stages folded, SAT", "proved",
         lambda: yosys_sat(mutant, "fp32_folded.ys", ["in_a", "in_b"])),
        (f"{shift} limit 30, registered, PDR", "proved",
         lambda: abc_pdr(mutant, "fp32_registered.ys")),
        (f"{shift} limit 22, stages folded, SAT", "counterexample",
         lambda: yosys_sat(control, "fp32_folded.ys", ["in_a", "in_b"])),
        (f"{shift} limit 22, registered, PDR", "counterexample",
         lambda: abc_pdr(control, "fp32_registered.ys")),
        (f"{equal} equal stuck at 0, first index larger, SAT", "proved",
         lambda: yosys_sat(rank, "rank_ordered.ys", ["first", "second"])),
        (f"{equal} equal stuck at 0, any order, SAT", "counterexample",
         lambda: yosys_sat(rank, "rank_any.ys", ["first", "second"])),
    ]

    start = time.monotonic()
    failures = 0
    for name, expected, check in proofs:
        begin = time.monotonic()
        outcome, detail = check()
        seconds = time.monotonic() - begin
        verdict = "PASS" if outcome == expected else "FAIL"
        failures += verdict == "FAIL"
        note = f"{outcome} {detail}".strip()
        print(f"{verdict}  {name}: {note} (expected {expected}, {seconds:.1f} s)", flush=True)

    total = time.monotonic() - start
    print(f"{len(proofs) - failures} of {len(proofs)} as expected in {total:.1f} s, logs in {WORK.relative_to(ROOT)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
