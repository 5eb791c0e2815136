"""Usage: openroad -python -exit scripts/handoff_upf.py -- RTL_UPF --odb FINAL_ODB --signal NET --out UPF"""

import argparse
import re
import sys

import odb


def stop(message):
    print(f"handoff upf: {message}")
    sys.exit(1)


# statements of the RTL's file, each with the comment lines directly above it
def statements(text):
    found = []
    comment, lines = [], []
    for line in text.splitlines():
        if lines:
            lines.append(line)
        elif line.startswith("#"):
            comment.append(line)
            continue
        elif line.strip():
            lines = [line]
        else:
            found.append((comment, []))
            comment = []
            continue
        if not line.endswith("\\"):
            found.append((comment, lines))
            comment, lines = [], []
    if lines:
        stop("the RTL's file ends inside a continued command")
    found.append((comment, []))
    return found


def option(command, name):
    match = re.search(rf"(?:^|\s){re.escape(name)}\s+(\{{[^}}]*\}}|\S+)", command)
    return match.group(1).strip("{}").split() if match else []


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def signal_terms(inst, direction):
    return [term for term in inst.getITerms()
            if term.getSigType() not in ("POWER", "GROUND") and term.getIoType() == direction]


def driver(net):
    for term in net.getITerms():
        if term.getIoType() == "OUTPUT":
            return term.getInst()
    return None


# the enable pin's net, followed back through buffers to the named signal
def reaches(net, signal):
    path = [net.getName()]
    while net.getName() != signal:
        source = driver(net)
        if source is None or not is_buffer(source):
            return None
        inputs = [term.getNet() for term in signal_terms(source, "INPUT") if term.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0]
        path.append(net.getName())
    return path


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="handoff_upf.py")
    parser.add_argument("rtl_upf")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signal", required=True, help="the net that enables the clamps, kept by name")
    parser.add_argument("--out", required=True)
    options = parser.parse_args(arguments)

    try:
        text = open(options.rtl_upf).read()
    except OSError as error:
        stop(f"cannot read {options.rtl_upf}: {error}")
    parts = statements(text)
    strategies = [index for index, (_, lines) in enumerate(parts) if lines and lines[0].startswith("set_isolation")]
    if len(strategies) != 1:
        stop(f"{options.rtl_upf} has {len(strategies)} set_isolation commands, expected 1")
    comment, lines = parts[strategies[0]]
    command = " ".join(line.rstrip("\\") for line in lines)
    name = command.split()[1]
    domain = option(command, "-domain")
    clamp_value = option(command, "-clamp_value")
    if len(domain) != 1 or clamp_value != ["0"]:
        stop(f"{name} needs one -domain and -clamp_value 0 ({domain}, {clamp_value})")
    elements = []
    for _, other in parts:
        joined = " ".join(line.rstrip("\\") for line in other)
        if joined.startswith("create_power_domain") and joined.split()[1] == domain[0]:
            elements = option(joined, "-elements")
    if not elements:
        stop(f"no elements of {domain[0]} in {options.rtl_upf}")

    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, options.odb)
    except Exception as error:
        stop(f"cannot read {options.odb}: {error}")
    block = database.getChip().getBlock()
    if block.findNet(options.signal) is None:
        stop(f"no net {options.signal} in {options.odb}")

    # one clamp at each element output, and nothing else on its net
    pairs = []
    depths = {}
    for element in elements:
        inst = block.findInst(element)
        if inst is None or not inst.getMaster().isBlock():
            stop(f"{element} is not a block instance of {options.odb}")
        for term in signal_terms(inst, "OUTPUT"):
            net = term.getNet()
            port = f"{element}/{term.getMTerm().getName()}"
            if net is None:
                continue
            loads = [load for load in net.getITerms() if load.getIoType() == "INPUT"]
            if len(loads) != 1 or net.getBTerms():
                stop(f"{port} on net {net.getName()} reaches {len(loads)} cell inputs and "
                     f"{len(net.getBTerms())} ports, not one clamp")
            clamp = loads[0].getInst()
            if not re.match(r"AND2x", clamp.getMaster().getName()):
                stop(f"{port} reaches {clamp.getName()}, a {clamp.getMaster().getName()}, not an AND gate")
            enable = [other.getNet() for other in signal_terms(clamp, "INPUT") if other != loads[0]]
            path = reaches(enable[0], options.signal) if len(enable) == 1 and enable[0] is not None else None
            if path is None:
                stop(f"the other input of {clamp.getName()} is not {options.signal} or a buffer of it")
            depths[len(path) - 1] = depths.get(len(path) - 1, 0) + 1
            pairs.append((clamp.getName(), port, clamp.getMaster().getName()))
    if not pairs:
        stop(f"no clamp found at the outputs of {' '.join(elements)}")
    masters = sorted({master for _, _, master in pairs})

    # the RTL's strategy, with the clamps and their enable as built
    isolation = [
        "# isolation",
        f"# The {len(pairs)} clamps are the {', '.join(masters)} gates at the slice pins, each",
        "# named with the slice output that it isolates. They hold 0 while",
        f"# {options.signal} is low, which placement's buffers carry to them, so no",
        "# isolation cell is to be inserted. test_mode opens them, and both rails are",
        "# on in scan.",
    ]
    if re.search(r"-isolation_(signal|sense)\b", lines[0]):
        stop(f"write the isolation signal and sense of {name} on lines of their own")
    kept = [line.rstrip(" \\") for line in lines if not re.match(r"\s*-isolation_(signal|sense)\b", line)]
    kept += [f"  -isolation_signal {options.signal}", "  -isolation_sense low", "  -instance {"]
    isolation += [line + " \\" for line in kept[:-1]] + kept[-1:]
    isolation += [f"    {{{clamp} {port}}}" for clamp, port, _ in pairs]
    isolation += ["  }"]

    out = [f"# Generated by scripts/handoff_upf.py from {options.rtl_upf} and {options.odb}.",
           "# Do not edit: the hand-off writes it again from the final database.", ""]
    for index, (comment_lines, statement) in enumerate(parts):
        if index == strategies[0]:
            out += isolation
        else:
            out += comment_lines + statement
        if not statement and index != len(parts) - 1:
            out.append("")
    with open(options.out, "w") as file:
        file.write("\n".join(out).rstrip("\n") + "\n")
    spread = ", ".join(f"{count} through {depth} buffers" for depth, count in sorted(depths.items()))
    print(f"handoff upf: {len(pairs)} clamps at the outputs of {len(elements)} slices ({spread}) in {options.out}")


main()
