#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH = "tb/accept_netlist_tb.sv"
SLICES = 4
PASS_NET = "slice_clamp_pass"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
KEYWORDS = ("module", "input", "output", "wire", "assign", "inout", "reg", "supply0", "supply1")
SUPPLY_PINS = {"VDD", "VSS", "VPWR", "VGND", "VNW", "VPW", "VPP", "VBB"}
SLICE_MEMORY = re.compile(r"u_store\.u_run_([ab])$|u_heap\.g_memory\[(\d)\]\.u_(left|right)$")
PEER_MEMORY = re.compile(r"g_ram\[(\d)\]$")


class CheckError(Exception):
    pass


def hierarchical(name):
    # escaped names keep their backslash and need the closing space
    name = name.strip()
    return name + " " if name.startswith("\\") else name


def module_text(path, module):
    text = Path(path).read_text()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"no module {module} in {path}")
    return text, match


def instance_of(statement):
    match = INSTANCE.match(statement)
    if match and match.group(1) not in KEYWORDS:
        return match.group(1), match.group(2).strip()
    return None


def statements(body):
    for statement in body.split(";"):
        found = instance_of(statement)
        if found:
            pins = {pin: net.strip() for pin, net in PIN.findall(statement)}
            yield found[0], found[1], pins, statement


# cell and SRAM models

def state_cells(cells):
    text = Path(cells).read_text()
    found = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        registers = re.findall(r"^\s*reg\s+(IQN|IQ)\s*;", body, re.MULTILINE)
        if registers:
            found[name] = registers[0]
        elif re.search(r"always\s*@\s*\(\s*posedge", body):
            raise CheckError(f"cell model {name} has a clocked process but no IQ or IQN register")
    if not found:
        raise CheckError(f"no sequential cells in {cells}")
    return found


def memory_models(paths):
    found = {}
    for path in paths:
        text = Path(path).read_text()
        name = re.search(r"^module\s+(\w+)", text, re.MULTILINE)
        output = re.search(r"output\s+reg\s+\[(\d+):0\]\s+(\w+)", text)
        array = re.search(r"reg\s+\[(\d+):0\]\s+mem\s+\[0:(\d+)\]", text)
        if not (name and output and array):
            raise CheckError(f"cannot read the port and array of the SRAM model {path}")
        found[name.group(1)] = (output.group(2), int(output.group(1)) + 1, int(array.group(2)) + 1)
    return found


def modelled(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    return names


# physical-only cells

# Fill, tap and decap cells have no function, and a final netlist may list
# them with no model to compile against, so instances without a signal pin
# are left out of a copy. Any other cell without a model fails the check.
def physical_only(netlist, models, copy):
    text = Path(netlist).read_text()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    kept = []
    left_out = Counter()
    unmodelled = Counter()
    for statement in text.split(";"):
        found = instance_of(statement)
        if found and found[0] != "periyar_slice" and found[0] not in defined:
            cell = found[0]
            signals = [pin for pin, net in CONNECTION.findall(statement) if net.strip() and pin not in SUPPLY_PINS]
            if not signals:
                left_out[cell] += 1
                continue
            if cell not in models:
                unmodelled[cell] += 1
        kept.append(statement)
    if unmodelled:
        cells = ", ".join(f"{cell} ({count})" for cell, count in sorted(unmodelled.items()))
        raise CheckError(f"{netlist}: cells with signal pins and no model: {cells}")
    if not left_out:
        return netlist, left_out
    Path(copy).write_text(";".join(kept))
    return str(copy), left_out


def describe_left_out(name, netlist, left_out):
    if not left_out:
        return f"{name}: no physical-only instance in {netlist}"
    cells = ", ".join(f"{cell} {count}" for cell, count in sorted(left_out.items()))
    return (f"{name}: {sum(left_out.values())} instances without signal pins left out of {netlist} "
            f"(the copy simulated lacks them): {cells}")


# slice: outputs, registers and SRAMs

def slice_contents(netlist, cells, memories):
    _, match = module_text(netlist, "periyar_slice")
    body = match.group(1)
    outputs = [(name, int(high) + 1 if high else 1)
               for high, name in re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body, re.MULTILINE)]
    registers = []
    srams = []
    unknown_sequential = set()
    for cell, instance, _, _ in statements(body):
        if cell in cells:
            registers.append((instance, cells[cell]))
        elif cell in memories:
            srams.append((instance, memories[cell]))
        elif re.match(r"(DFF|SDF|DHL|DLL|ICG)", cell):
            unknown_sequential.add(cell)
    if unknown_sequential:
        raise CheckError(f"sequential cells without a model state: {sorted(unknown_sequential)}")
    if not outputs or not registers or not srams:
        raise CheckError(f"slice netlist {netlist}: {len(outputs)} outputs, {len(registers)} registers, "
                         f"{len(srams)} SRAMs")
    return outputs, registers, srams


# top: slice instances, the sequencer's clamp register and the pass net that the isolation gates take

def clamp_register(netlist):
    _, match = module_text(netlist, "periyar_top")
    slices = []
    found = []
    drivers = []
    for cell, instance, pins, statement in statements(match.group(1)):
        if cell == "periyar_slice":
            slices.append(instance)
        if re.search(r"(^|\.)clamp_enable_reg$", instance.lstrip("\\")):
            found.append((cell, instance, pins, statement))
        if any(net == PASS_NET for pin, net in pins.items() if pin in ("Y", "H", "L")):
            drivers.append(statement)
    expected = [f"u_slice_{s}" for s in range(SLICES)]
    if sorted(slices) != expected:
        raise CheckError(f"top netlist has slice instances {slices}, expected {expected}")
    if len(found) != 1:
        raise CheckError(f"{len(found)} clamp registers in {netlist}, expected 1")
    if len(drivers) != 1:
        raise CheckError(f"{len(drivers)} drivers of the pass net {PASS_NET} in {netlist}, expected 1")
    cell, instance, pins, statement = found[0]
    pin = "QN" if "QN" in pins else "Q"
    if pin not in pins or "D" not in pins or "CLK" not in pins:
        raise CheckError(f"clamp register {instance} ({cell}) has pins {sorted(pins)}")
    return {"instance": instance, "cell": cell, "pin": pin, "net": pins[pin], "d": pins["D"], "clk": pins["CLK"],
            "statement": statement, "pass_driver": drivers[0]}


def port_bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in connection[1:-1].split(",")]
    return [connection] if connection else []


# the gate that each slice output bit passes through before anything else in the top reads it
def isolated_outputs(body, outputs):
    slices = {}
    readers = {}
    for cell, instance, pins, statement in statements(body):
        if cell == "periyar_slice":
            slices[instance] = {port: net for port, net in PORT.findall(statement)}
            continue
        for pin, net in pins.items():
            readers.setdefault(net, []).append((cell, instance, pin, pins))

    isolated = []
    for s in range(SLICES):
        connections = slices[f"u_slice_{s}"]
        for port, width in outputs:
            nets = port_bits(connections.get(port, ""))
            if not nets:
                continue
            if len(nets) != width:
                raise CheckError(f"u_slice_{s}.{port} has {len(nets)} nets for {width} bits")
            for bit, net in zip(range(width - 1, -1, -1), nets):
                name = f"u_slice_{s}.{port}" + (f"[{bit}]" if width > 1 else "")
                found = readers.get(net, [])
                if len(found) != 1 or "Y" not in found[0][3] or found[0][2] == "Y":
                    loads = ", ".join(f"{instance}.{pin} ({cell})" for cell, instance, pin, _ in found) or "nothing"
                    raise CheckError(f"{name} on net {net} reaches {loads}, not one isolation gate")
                isolated.append((name, found[0][1].lstrip("\\"), found[0][3]["Y"]))
    if not isolated:
        raise CheckError("no isolation gate found at a slice output, so the clamps cannot be checked")
    return isolated


def write_rail(path, netlists, sources, seed):
    outputs = netlists["outputs"]
    registers = netlists["registers"]
    srams = netlists["srams"]
    clamp = netlists["clamp"]
    isolated = netlists["isolated"]
    lines = [f"// generated by scripts/accept_netlist.py from {' and '.join(sources)}, do not edit", ""]
    lines += ["initial begin",
              f"  slice_registers = {SLICES * len(registers)};",
              f"  slice_memories = {SLICES * len(srams)};",
              "end", ""]

    # the top's flops start from seeded random values, as in the sign-off's gate simulation, because synthesis
    # folded some synchronous clears into logic that reads the flop back, and four states never clear that x
    # The clamp register alone starts open, the one value at which clamps that wait for a clock edge pass
    # the unpowered slices' outputs at power-up.
    draw = random.Random(seed)
    starts = {instance: draw.getrandbits(1) for instance, _ in netlists["top_registers"]}
    starts[clamp["instance"]] = int(dict(netlists["top_registers"])[clamp["instance"]] == "IQN")
    lines += ["initial begin"]
    lines += [f"  dut.{hierarchical(instance)}.{register} = 1'b{starts[instance]};"
              for instance, register in netlists["top_registers"]]
    lines += ["end", ""]

    # isolation gate outputs
    lines += [f"localparam int ISOLATED_OUTPUTS = {len(isolated)};",
              "logic [ISOLATED_OUTPUTS-1:0] isolated_outputs;",
              "string isolated_names [ISOLATED_OUTPUTS];", ""]
    lines += [f"assign isolated_outputs[{number}] = dut.{hierarchical(net)};"
              for number, (_, _, net) in enumerate(isolated)]
    lines += ["", "initial begin"]
    lines += [f'  isolated_names[{number}] = "{name} at {gate}";'
              for number, (name, gate, _) in enumerate(isolated)]
    lines += ["end", ""]

    lines += [f"assign clamp_enable = ~dut.{PASS_NET};", ""]

    down = []
    up = []
    for s in range(SLICES):
        prefix = f"dut.u_slice_{s}."
        for name, width in outputs:
            down.append(f"  force {prefix}{name} = {width}'bx;")
            up.append(f"  release {prefix}{name};")
        for instance, register in registers:
            down.append(f"  force {prefix}{hierarchical(instance)}.{register} = 1'bx;")
            up.append(f"  release {prefix}{hierarchical(instance)}.{register};")
        for instance, (port, width, depth) in srams:
            memory = prefix + hierarchical(instance)
            down.append(f"  force {memory}.{port} = {width}'bx;")
            down.append(f"  for (int word = 0; word < {depth}; word++) {memory}.mem[word] = {width}'bx;")
            up.append(f"  release {memory}.{port};")
    lines += ["task automatic rail_down();"] + down + ["endtask", "", "task automatic rail_up();"] + up + ["endtask"]
    Path(path).write_text("\n".join(lines) + "\n")


# bad netlists for the failing demonstrations

MUTANTS = ("clamp-early", "clamp-late", "clamp-close-late", "clamp-open", "isolation-open", "clamp-sync-reset")


def net_reference(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


# every load of the pass net tied open, while its driver and the net that the bench reads stay as they are
def write_isolation_open(text, match, clamp, target):
    reference = net_reference(PASS_NET)
    tie = "TIEHIx1_ASAP7_75t_R accept_mutant_tie (.H"
    body = match.group(1)
    pieces = []
    loads = 0
    for statement in body.split(";"):
        if instance_of(statement) and statement != clamp["pass_driver"]:
            statement, count = reference.subn("accept_mutant_open", statement)
            loads += count
        elif re.match(r"\s*assign\b", statement):
            target_side, _, source_side = statement.partition("=")
            source_side, count = reference.subn("accept_mutant_open", source_side)
            statement = f"{target_side}={source_side}" if count else statement
            loads += count
        pieces.append(statement)
    if loads == 0:
        raise CheckError(f"no load of {PASS_NET} to cut")
    header_end = body.index(";") + 1
    body = ";".join(pieces)
    mutated = (text[:match.start(1)] + body[:header_end] + "\n wire accept_mutant_open;\n" + body[header_end:] +
               f" {tie}(accept_mutant_open));\n" + text[match.end(1):])
    Path(target).write_text(mutated)
    return loads


# the pass net redriven as release 1.0 had it, from the register and test_mode alone, so that the core reset
# closes the clamps only at a clock edge
def write_sync_reset(text, match, clamp, target):
    driver = clamp["pass_driver"]
    moved = net_reference(PASS_NET).sub("accept_mutant_unused", driver)
    if text.count(driver) != 1:
        raise CheckError(f"cannot rewire the driver of {PASS_NET}")
    register = hierarchical(clamp["net"])
    cells = []
    if clamp["pin"] == "QN":
        cells.append(f" BUFx2_ASAP7_75t_R accept_mutant_buffer (.A({register}), .Y(accept_mutant_open));")
    else:
        cells.append(f" INVx1_ASAP7_75t_R accept_mutant_inverter (.A({register}), .Y(accept_mutant_open));")
    cells.append(f" OR2x2_ASAP7_75t_R accept_mutant_gate (.A(accept_mutant_open), .B(test_mode), .Y({PASS_NET}));")
    header_end = text.index(";", match.start()) + 1
    end = match.end() - len("endmodule")
    Path(target).write_text(text[:header_end] + "\n wire accept_mutant_unused;\n wire accept_mutant_open;\n" +
                            text[header_end:end].replace(driver, moved) + "\n".join(cells) + "\n" + text[end:])


def write_mutant(source, target, clamp, mutant):
    text, match = module_text(source, "periyar_top")
    if mutant == "isolation-open":
        write_isolation_open(text, match, clamp, target)
        return
    if mutant == "clamp-sync-reset":
        write_sync_reset(text, match, clamp, target)
        return
    statement = clamp["statement"]
    moved = re.sub(r"\.%s\(\s*%s\s*\)" % (clamp["pin"], re.escape(clamp["net"])),
                   f".{clamp['pin']}(accept_mutant_register)", statement)
    if moved == statement or text.count(statement) != 1:
        raise CheckError(f"cannot rewire {clamp['instance']} in {source}")
    net = clamp["net"]
    open_high = clamp["pin"] == "QN"
    wires = ["accept_mutant_register", "accept_mutant_inverse", "accept_mutant_previous"]

    # the net that the clamp gates read is redriven from the register
    # opening a cycle early: the register or its next value
    if mutant == "clamp-early":
        gate = "OR2x2_ASAP7_75t_R" if open_high else "AND2x2_ASAP7_75t_R"
        cells = [f" INVx1_ASAP7_75t_R accept_mutant_inverter (.A({hierarchical(clamp['d'])}), .Y(accept_mutant_inverse));",
                 f" {gate} accept_mutant_gate (.A(accept_mutant_register), "
                 f".B({'accept_mutant_inverse' if open_high else hierarchical(clamp['d'])}), .Y({hierarchical(net)}));"]
    # opening or closing a cycle late: the register and its value a cycle before
    elif mutant in ("clamp-late", "clamp-close-late"):
        gate = "AND2x2_ASAP7_75t_R" if open_high == (mutant == "clamp-late") else "OR2x2_ASAP7_75t_R"
        cells = [" INVx1_ASAP7_75t_R accept_mutant_inverter (.A(accept_mutant_register), .Y(accept_mutant_inverse));",
                 f" DFFHQNx1_ASAP7_75t_R accept_mutant_delay (.CLK({hierarchical(clamp['clk'])}), "
                 ".D(accept_mutant_inverse), .QN(accept_mutant_previous));",
                 f" {gate} accept_mutant_gate (.A(accept_mutant_register), .B(accept_mutant_previous), "
                 f".Y({hierarchical(net)}));"]
    else:
        tie = "TIEHIx1_ASAP7_75t_R accept_mutant_tie (.H" if open_high else "TIELOx1_ASAP7_75t_R accept_mutant_tie (.L"
        cells = [f" {tie}({hierarchical(net)}));"]

    header_end = text.index(";", match.start()) + 1
    end = match.end() - len("endmodule")
    mutated = (text[:header_end] + "\n" + "".join(f" wire {wire};\n" for wire in wires) +
               text[header_end:end].replace(statement, moved) + "\n".join(cells) + "\n" + text[end:])
    Path(target).write_text(mutated)


# simulation

def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.monotonic() - start


def compile_bench(out, sources, args):
    command = ["iverilog", "-g2012", "-s", "accept_netlist_tb", "-I", str(out), "-I", str(Path(BENCH).parent),
               "-o", str(out / "accept.vvp"), BENCH] + sources + args.models + [args.cells]
    status, seconds = run(command, out / "compile.log", args.compile_timeout)
    errors = [line for line in (out / "compile.log").read_text().splitlines()
              if re.search(r"\berror\b|syntax|I give up|sorry", line, re.IGNORECASE)]
    if status != 0 or errors:
        for line in errors[:10]:
            print(line)
        why = f"ran past {args.compile_timeout} s" if status is None else f"{len(errors)} errors"
        raise CheckError(f"iverilog did not build the bench ({why}), see {out / 'compile.log'}")
    return seconds


def simulate(out, name, plusargs, timeout):
    log = out / f"{name}.log"
    status, seconds = run(["vvp", "-n", str(out / "accept.vvp")] + plusargs, log, timeout)
    lines = log.read_text(errors="replace").splitlines()
    problems = [line for line in lines if not line.startswith(("ACCEPT", "FIGURE"))
                and re.search(r"VVP ERROR|%load|error:|sorry", line, re.IGNORECASE)]
    verdicts = [line for line in lines if re.match(r"ACCEPT (PASS|FAIL)", line)]
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", "\n".join(lines), re.MULTILINE))
    result = {"name": name, "log": log, "lines": lines, "figures": figures, "seconds": seconds,
              "failures": [line for line in lines if line.startswith("ACCEPT FAIL cycle")]}
    if status is None:
        result["error"] = f"ran past {timeout} s"
    elif problems:
        result["error"] = f"simulator reported: {problems[0]}"
    elif status != 0:
        result["error"] = f"vvp exited with {status}"
    elif not verdicts:
        result["error"] = "no verdict in the log"
    elif verdicts[-1] == "ACCEPT PASS" and (result["failures"] or "cycles" not in figures):
        result["error"] = "a pass verdict after failures or without a cycle count"
    elif verdicts[-1].startswith("ACCEPT FAIL") and not result["failures"]:
        result["error"] = f"a fail verdict with no failure listed: {verdicts[-1]}"
    return result


def report(result, keep):
    for line in result["lines"]:
        if line.startswith(keep) or line.startswith("ACCEPT FAIL") or line.startswith("unknown:"):
            print(f"  {line}")
    cycles = f"{result['figures']['cycles']} cycles, " if "cycles" in result["figures"] else ""
    print(f"  {result['name']}: {result['seconds']:.0f} s, {cycles}log {result['log']}")


def require(args):
    for path in [BENCH, args.cells, args.top_netlist, args.slice_netlist] + args.models:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
    if args.run != "bist" and not Path(args.cases).is_file():
        raise CheckError(f"missing {args.cases}")


def read_netlists(args, out):
    """The netlists to compile, the slice's state and the clamp register, shared by every build."""
    out.mkdir(parents=True, exist_ok=True)
    models = modelled([args.cells] + args.models)
    top, top_left_out = physical_only(args.top_netlist, models, out / "top_netlist.v")
    slice_netlist, slice_left_out = physical_only(args.slice_netlist, models, out / "slice_netlist.v")
    print(describe_left_out("top", args.top_netlist, top_left_out))
    print(describe_left_out("slice", args.slice_netlist, slice_left_out))

    memories = memory_models(args.models)
    cells = state_cells(args.cells)
    outputs, registers, srams = slice_contents(slice_netlist, cells, memories)
    clamp = clamp_register(top)
    _, match = module_text(top, "periyar_top")
    peer_srams = [instance for cell, instance, _, _ in statements(match.group(1)) if cell in memories]
    top_registers = [(instance, cells[cell]) for cell, instance, _, _ in statements(match.group(1)) if cell in cells]
    isolated = isolated_outputs(match.group(1), outputs)
    print(f"slice: {len(outputs)} output ports, {len(registers)} registers, {len(srams)} SRAMs; "
          f"top: {len(peer_srams)} SRAMs, clamp register {clamp['instance']}.{clamp['pin']} on net {clamp['net']}, "
          f"pass net {PASS_NET}")
    print(f"top: {len(top_registers)} registers from random values (seed {args.seed}), "
          f"{len(isolated)} slice output bits behind isolation gates")
    if SLICES * len(srams) + len(peer_srams) != 42:
        raise CheckError(f"{SLICES} x {len(srams)} slice SRAMs and {len(peer_srams)} in the top are not 42")
    return {"top": top, "slice": slice_netlist, "outputs": outputs, "registers": registers, "srams": srams,
            "clamp": clamp, "top_registers": top_registers, "isolated": isolated}


def build(args, netlists, out, mutant=None):
    out.mkdir(parents=True, exist_ok=True)
    top = netlists["top"]
    if mutant:
        top = str(out / f"top_{mutant.replace('-', '_')}.v")
        write_mutant(netlists["top"], top, netlists["clamp"], mutant)
    write_rail(out / "rail.vh", netlists, [top, netlists["slice"]], args.seed)
    seconds = compile_bench(out, [top, netlists["slice"]], args)
    return top, seconds


# power down and up

def power_plusargs(args):
    return [f"+cases={args.cases}", f"+job_before={args.jobs_run[0]}", f"+job_after={args.jobs_run[1]}",
            f"+cycle_limit={args.cycle_limit}"]


def power_cycle(args):
    out = Path(args.out)
    netlists = read_netlists(args, out)
    top, seconds = build(args, netlists, out, args.mutant)
    if args.mutant:
        print(f"bad input: {args.mutant}, in {top}, a copy of {netlists['top']}")
    print(f"compiled in {seconds:.0f} s")
    result = simulate(out, "power_cycle", power_plusargs(args), args.timeout)
    report(result, ("power-up:", "rail ", "power ", "pm_off_req", "job ", "registers ", "isolation:", "note:"))
    if "error" in result:
        raise CheckError(result["error"])
    if result["failures"]:
        raise CheckError(f"{len(result['failures'])} failures, first: {result['failures'][0]}")
    needed = ["power-up:", "power on 1:", "power off 1:", "rail off", "rail on", "power on 2:",
              f"job {args.jobs_run[0]} done", f"job {args.jobs_run[1]} done", "registers read with the slices off",
              "registers read after", "isolation:"]
    missing = [text for text in needed if not any(line.startswith(text) for line in result["lines"])]
    if missing:
        raise CheckError(f"the log lacks {missing}")
    return f"{result['figures']['cycles']} cycles in {result['seconds']:.0f} s"


# every bad netlist must be caught by the bench, not by a build or simulator error
def power_cycle_mutants(args):
    out = Path(args.out)
    netlists = read_netlists(args, out)

    def one(mutant):
        folder = out / mutant.replace("-", "_")
        try:
            top, seconds = build(args, netlists, folder, mutant)
        except CheckError as error:
            return mutant, None, str(error)
        result = simulate(folder, "power_cycle", power_plusargs(args) + ["+stop_at_failure"], args.timeout)
        return mutant, result, top

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(one, args.mutants))

    survived = []
    caught = []
    for mutant, result, detail in outcomes:
        if result is None:
            survived.append(f"{mutant}: {detail}")
            continue
        print(f"{mutant} in {detail}:")
        report(result, ("power-up:", "power ", "pm_off_req"))
        if "error" in result:
            survived.append(f"{mutant}: {result['error']}")
        elif not result["failures"]:
            survived.append(f"{mutant}: the bench passed")
        else:
            caught.append(f"{mutant} ({result['failures'][0]})")
    if survived:
        raise CheckError("; ".join(survived))
    return f"{len(caught)} of {len(args.mutants)} bad netlists caught: " + ", ".join(caught)


# memory BIST

def fault_bits(spec):
    pattern = spec.split(":")[0]
    location = pattern.split("*")[-1]
    slice_match = re.search(r"u_slice_(\d)", pattern)
    memory = SLICE_MEMORY.search(location)
    if slice_match and memory:
        if memory.group(1):
            number = "ab".index(memory.group(1))
        else:
            number = 2 + 2 * (int(memory.group(2)) - 4) + (memory.group(3) == "right")
        bit = 10 * int(slice_match.group(1)) + number
        return (1 << bit, 0) if bit < 32 else (0, 1 << (bit - 32))
    peer = PEER_MEMORY.search(location)
    if peer and not slice_match:
        return 0, 1 << (8 + int(peer.group(1)))
    raise CheckError(f"cannot tell which BIST_FAIL bit {spec} should set")


def bist(args):
    runs = [("bist_clean", "", (0, 0))]
    for name, spec in (("bist_slice_fault", args.slice_fault), ("bist_peer_fault", args.peer_fault)):
        runs.append((name, spec, fault_bits(spec)))
    out = Path(args.out)
    netlists = read_netlists(args, out)
    _, seconds = build(args, netlists, out)
    print(f"compiled in {seconds:.0f} s")

    def one(entry):
        name, spec, (fail0, fail1) = entry
        plusargs = ["+bist", f"+expect_fail0={fail0:08x}", f"+expect_fail1={fail1:08x}",
                    f"+cycle_limit={args.cycle_limit}"]
        if spec:
            plusargs.append(f"+sram_fault={spec}")
        return spec, (fail0, fail1), simulate(out, name, plusargs, args.timeout)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, runs))

    failed = []
    for spec, (fail0, fail1), result in results:
        injected = [line for line in result["lines"] if re.match(r"sram_fault: .* stuck at", line)]
        report(result, ("FIGURE bist", "sram_fault:", "bist "))
        if "error" in result:
            failed.append(f"{result['name']}: {result['error']}")
        elif result["failures"]:
            failed.append(f"{result['name']}: {result['failures'][0]}")
        elif len(injected) != (1 if spec else 0):
            failed.append(f"{result['name']}: {len(injected)} SRAMs took the fault {spec or '(none)'}")
        elif "bist_cycles" not in result["figures"]:
            failed.append(f"{result['name']}: no BIST cycle count in the log")
        elif (int(result["figures"]["bist_fail0"], 16), int(result["figures"]["bist_fail1"], 16)) != (fail0, fail1):
            failed.append(f"{result['name']}: BIST_FAIL in the figures differs from {fail0:08x} {fail1:08x}")
    if failed:
        raise CheckError("; ".join(failed))
    return ", ".join(f"{result['name']} BIST_FAIL {result['figures']['bist_fail0']} "
                     f"{result['figures']['bist_fail1']} after {result['figures']['bist_cycles']} cycles "
                     f"({result['seconds']:.0f} s)" for _, _, result in results)


def main():
    global PASS_NET
    parser = argparse.ArgumentParser()
    parser.add_argument("run", choices=["power-cycle", "power-cycle-mutants", "bist"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", default="tests/cases/empty.hex")
    parser.add_argument("--jobs-run", type=int, nargs=2, default=[5, 0], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--mutant", choices=MUTANTS)
    parser.add_argument("--mutants", nargs="+", choices=MUTANTS, default=list(MUTANTS))
    parser.add_argument("--slice-fault", default="u_slice_2*u_heap.g_memory[6].u_right:41:23:1")
    parser.add_argument("--peer-fault", default="g_ram[0]:100:77:0")
    parser.add_argument("--jobs", type=int, choices=range(1, 5), default=3)
    parser.add_argument("--pass-net", default=PASS_NET,
                        help="the net that the isolation gates take, to run the bench on a netlist of release 1.0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycle-limit", type=int, default=20000)
    parser.add_argument("--compile-timeout", type=int, default=1200)
    parser.add_argument("--timeout", type=int, default=2400)
    args = parser.parse_args()
    PASS_NET = args.pass_net

    title = {"power-cycle": "POWER CYCLE", "power-cycle-mutants": "POWER CYCLE MUTANTS",
             "bist": "BIST NETLIST"}[args.run]
    if args.run == "power-cycle" and args.mutant:
        title += f" ({args.mutant})"
    runner = {"power-cycle": power_cycle, "power-cycle-mutants": power_cycle_mutants, "bist": bist}[args.run]
    try:
        require(args)
        result = runner(args)
    except (CheckError, OSError) as error:
        print(f"{title} FAIL: {error}")
        return 1
    print(f"{title} PASS: {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
