"""Usage: openroad -python -exit scripts/upf_check.py -- UPF [options], see --help"""

import argparse
import glob
import gzip
import re
import sys

import odb

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def stop(message):
    print(f"FAIL  {message}")
    print("upf check: stopped")
    sys.exit(1)


# upf reading
# The file is read as Tcl words without substitution, which is all that a
# power intent file of this kind needs. Anything else stops the check.

COMMANDS = {
    "upf_version": ({}, 1),
    "set_design_top": ({}, 1),
    "set_scope": ({}, 1),
    "create_supply_port": ({"-direction": 1}, 1),
    "create_supply_net": ({}, 1),
    "connect_supply_net": ({"-ports": 1}, 1),
    "create_supply_set": ({"-function": "many", "-update": 0}, 1),
    "create_power_domain": ({"-include_scope": 0, "-elements": 1, "-supply": "many"}, 1),
    "add_port_state": ({"-state": "many"}, 1),
    "create_pst": ({"-supplies": 1}, 1),
    "add_pst_state": ({"-pst": 1, "-state": 1}, 1),
    "set_isolation": ({"-domain": 1, "-applies_to": 1, "-location": 1, "-isolation_supply": 1,
                       "-clamp_value": 1, "-isolation_signal": 1, "-isolation_sense": 1, "-elements": 1,
                       "-instance": 1}, 1),
}
RETENTION = {"set_retention", "set_retention_control", "set_retention_elements", "map_retention_cell"}


def tcl_commands(text, path):
    commands = []
    words, word, depth, line, start = [], None, 0, 1, 1
    position = 0
    while position < len(text):
        char = text[position]
        if depth == 0 and word is None and not words and char == "#":
            while position < len(text) and text[position] != "\n":
                position += 1
            continue
        if char == "\\" and position + 1 < len(text) and text[position + 1] == "\n":
            if depth:
                word += " "
            elif word is not None:
                words.append(word)
                word = None
            position += 2
            line += 1
            continue
        if char == "\n":
            line += 1
        if depth:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    words.append(word)
                    word = None
                    position += 1
                    continue
            word += char
        elif char == "{" and word is None:
            depth, word = 1, ""
            if not words:
                start = line
        elif char in " \t" or char in "\n;":
            if word is not None:
                words.append(word)
                word = None
            if char in "\n;" and words:
                commands.append((start, words))
                words = []
        else:
            if char in "$[]\"":
                stop(f"{path}:{line}: '{char}' asks for Tcl substitution or quoting, which this reader does not do")
            if word is None:
                word = ""
                if not words:
                    start = line
            word += char
        position += 1
    if depth:
        stop(f"{path}: unbalanced braces from line {start}")
    if word is not None:
        words.append(word)
    if words:
        commands.append((start, words))
    return commands


def read_upf(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    intent = {"ports": {}, "nets": [], "connections": {}, "sets": {}, "domains": {}, "port_states": {},
              "psts": {}, "pst_states": [], "isolation": [], "retention": [], "top": None, "version": None}
    for line, (name, *words) in tcl_commands(text, path):
        where = f"{path}:{line}"
        if name in RETENTION:
            intent["retention"].append(where)
            continue
        if name not in COMMANDS:
            stop(f"{where}: unknown command {name}")
        allowed, positionals = COMMANDS[name]
        options, plain = {}, []
        index = 0
        while index < len(words):
            word = words[index]
            if word.startswith("-"):
                if word not in allowed:
                    stop(f"{where}: {name} has no option {word}")
                if allowed[word] == 0:
                    options[word] = True
                    index += 1
                    continue
                if index + 1 >= len(words):
                    stop(f"{where}: {name} {word} has no value")
                if allowed[word] == "many":
                    options.setdefault(word, []).append(words[index + 1])
                else:
                    options[word] = words[index + 1]
                index += 2
            else:
                plain.append(word)
                index += 1
        if len(plain) != positionals:
            stop(f"{where}: {name} takes {positionals} plain argument, got {plain}")
        subject = plain[0]
        if name == "upf_version":
            intent["version"] = subject
        elif name == "set_design_top":
            intent["top"] = subject
        elif name == "set_scope":
            if subject != ".":
                stop(f"{where}: only the design top's scope is read")
        elif name == "create_supply_port":
            intent["ports"][subject] = options.get("-direction", "in")
        elif name == "create_supply_net":
            intent["nets"].append(subject)
        elif name == "connect_supply_net":
            for port in options.get("-ports", "").split():
                intent["connections"][port] = subject
        elif name == "create_supply_set":
            functions = dict(function.split() for function in options.get("-function", []))
            intent["sets"].setdefault(subject, {}).update(functions)
        elif name == "create_power_domain":
            supplies = dict(supply.split() for supply in options.get("-supply", []))
            intent["domains"][subject] = {"scope": options.get("-include_scope", False),
                                          "elements": options.get("-elements", "").split(),
                                          "primary": supplies.get("primary"), "line": where}
        elif name == "add_port_state":
            states = {}
            for state in options.get("-state", []):
                label, *values = state.split()
                states[label] = values
            intent["port_states"].setdefault(subject, {}).update(states)
        elif name == "create_pst":
            intent["psts"][subject] = options.get("-supplies", "").split()
        elif name == "add_pst_state":
            intent["pst_states"].append((subject, options.get("-pst"), options.get("-state", "").split()))
        elif name == "set_isolation":
            intent["isolation"].append(dict(options, name=subject, line=where))
    return intent


def upf_checks(intent):
    check(intent["version"] in ("2.0", "2.1", "3.0", "3.1"), f"upf_version {intent['version']}")
    check(intent["top"] == "periyar_top", f"design top {intent['top']}")
    nets = intent["nets"]
    for port in intent["ports"]:
        check(intent["connections"].get(port) == port,
              f"supply port {port} is connected to the net of its name ({intent['connections'].get(port)})")
    for name, functions in intent["sets"].items():
        check(set(functions) == {"power", "ground"} and all(net in nets for net in functions.values()),
              f"supply set {name} has a power and a ground net among the supply nets ({functions})")
    for name, domain in intent["domains"].items():
        check(domain["primary"] in intent["sets"], f"domain {name} has a declared primary supply set ({domain['primary']})")
    scoped = [name for name, domain in intent["domains"].items() if domain["scope"]]
    check(len(scoped) == 1, f"one domain holds the design top's scope ({scoped})")
    check(not intent["retention"], f"no retention strategy ({', '.join(intent['retention']) or 'none'})")

    # states of every supply port, and which power nets can be off
    off_nets = set()
    for port in intent["ports"]:
        states = intent["port_states"].get(port)
        check(bool(states), f"supply port {port} has port states")
        for label, values in (states or {}).items():
            if values == ["off"]:
                off_nets.add(port)
    for name, pst, states in intent["pst_states"]:
        supplies = intent["psts"].get(pst)
        check(supplies is not None and len(states) == len(supplies),
              f"power state {name} gives a state for every supply of {pst}")
        for supply, state in zip(supplies or [], states):
            check(state in intent["port_states"].get(supply, {}), f"power state {name}: {supply} has a state {state}")
    return off_nets


# liberty functions
# Only the cells that the design uses are kept: their output functions and
# whether they hold state.

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell, pin, depth, cell_depth, pin_depth = None, None, 0, 0, 0
            for line in file:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", stripped)
                if match and depth == 1:
                    name = match.group(1)
                    cell = cells.setdefault(name, {"functions": {}, "state": False}) if name in wanted else None
                    cell_depth = depth + 1
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", stripped)
                    if match and depth == cell_depth:
                        pin, pin_depth = match.group(1), depth + 1
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped) or \
                            "clock_gating_integrated_cell" in stripped or "retention_cell" in stripped:
                        cell["state"] = True
                        if "retention" in stripped:
                            cell["retention"] = True
                    else:
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match and pin is not None and depth == pin_depth:
                            cell["functions"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if cell is not None and depth < cell_depth:
                    cell = None
                if pin is not None and depth < pin_depth:
                    pin = None
    return cells


def compile_function(text):
    """Liberty's boolean syntax as Python bitwise operations on the names in
    v, with M as the word of ones, so that one evaluation covers a whole
    truth table. Returns None for a function of a cell's internal state."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if re.sub(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()\s]", "", text):
        raise ValueError(f"cannot read the function {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = product()
        while peek() in ("+", "|", "^"):
            operator = "|" if take() in ("+", "|") else "^"
            left = f"({left} {operator} {product()})"
        return left

    def product():
        left = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            result = f"(M ^ {factor()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"cannot read the function {text}")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    names = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    if {"IQ", "IQN"} & set(names):
        return None, names
    code = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {text}")
    return compile(code, text, "eval"), names


def evaluate(code, names, values):
    """Three-valued: the output if it is the same for every value of the unknown inputs, else None."""
    unknown = [name for name in names if values.get(name) is None]
    if len(unknown) > 12:
        return None
    table = {name: values[name] for name in names if name not in unknown}
    for index, name in enumerate(unknown):
        table[name] = pattern(index, len(unknown))
    ones = (1 << (1 << len(unknown))) - 1
    result = eval(code, {"M": ones}, {"v": table})
    return 1 if result == ones else 0 if result == 0 else None


def pattern(index, count):
    """The truth table column of variable index among count variables."""
    block = 1 << index
    unit = ((1 << block) - 1) << block
    word, width = unit, 2 * block
    while width < (1 << count):
        word |= word << width
        width *= 2
    return word


class Design:
    def __init__(self, path, libraries):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        masters = {inst.getMaster().getName() for inst in self.block.getInsts()}
        self.cells = read_liberty(libraries, masters)
        self.compiled = {}
        self.kinds = {}
        self.nets = {net.getName() for net in self.block.getNets()}

    def kind(self, inst):
        master = inst.getMaster()
        name = master.getName()
        if name not in self.kinds:
            signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
            if master.isBlock():
                self.kinds[name] = "block"
            elif not signals:
                self.kinds[name] = "physical"
            elif name not in self.cells:
                self.kinds[name] = "unknown"
            else:
                self.kinds[name] = "state" if self.cells[name]["state"] else "logic"
        return self.kinds[name]

    def function(self, inst, pin):
        key = (inst.getMaster().getName(), pin)
        if key not in self.compiled:
            text = self.cells[key[0]]["functions"].get(pin)
            self.compiled[key] = compile_function(text) if text is not None else (None, [])
        return self.compiled[key]

    def driver(self, net_name):
        for term in self.block.findNet(net_name).getITerms():
            if term.getIoType() == "OUTPUT":
                return term
        return None


def signal_terms(inst, direction):
    return [term for term in inst.getITerms()
            if term.getSigType() not in ("POWER", "GROUND") and term.getIoType() == direction]


def input_values(inst, values):
    return {term.getMTerm().getName(): values.get(term.getNet().getName()) if term.getNet() else None
            for term in signal_terms(inst, "INPUT")}


def simulate(design, fixed):
    """Three-valued constants from the fixed nets through the logic cells."""
    values = dict(fixed)
    pending = [inst for inst in design.block.getInsts() if design.kind(inst) == "logic"]
    while pending:
        following = []
        for inst in pending:
            inputs = input_values(inst, values)
            for term in signal_terms(inst, "OUTPUT"):
                net = term.getNet()
                if net is None or net.getName() in fixed or values.get(net.getName()) is not None:
                    continue
                code, names = design.function(inst, term.getMTerm().getName())
                value = evaluate(code, names, inputs) if code is not None else None
                if value is not None:
                    values[net.getName()] = value
                    following.extend(load.getInst() for load in net.getITerms()
                                     if load.getInst() != inst and design.kind(load.getInst()) == "logic")
        pending = following
    return values


def depends(code, names, known, moving):
    """Whether the output can follow the moving inputs for some value of the other unknown inputs."""
    free = [name for name in names if known.get(name) is None and name not in moving]
    moving = [name for name in names if name in moving]
    count = len(free) + len(moving)
    ones = (1 << (1 << count)) - 1
    table = {name: known[name] * ones for name in names if name not in free and name not in moving}
    for index, name in enumerate(free + moving):
        table[name] = pattern(index, count)
    result = eval(code, {"M": ones}, {"v": table})
    step = 1 << len(free)
    for offset in range(step):
        seen = {(result >> (offset + step * trial)) & 1 for trial in range(1 << len(moving))}
        if len(seen) > 1:
            return True
    return False


def spread(design, values, sources):
    """Nets whose value can follow a source through the logic cells, given
    the constants. Returns those nets and the cells at which it ends."""
    reached = set(sources)
    stopped = {}
    queue = list(sources)
    while queue:
        net = design.block.findNet(queue.pop())
        for load in net.getITerms():
            inst = load.getInst()
            if load.getIoType() != "INPUT" or design.kind(inst) != "logic":
                continue
            known = input_values(inst, values)
            moving = {term.getMTerm().getName() for term in signal_terms(inst, "INPUT")
                      if term.getNet() is not None and term.getNet().getName() in reached}
            for term in signal_terms(inst, "OUTPUT"):
                out = term.getNet()
                if out is None or out.getName() in reached:
                    continue
                code, names = design.function(inst, term.getMTerm().getName())
                if code is not None and depends(code, names, known, moving):
                    stopped.pop(inst.getName(), None)
                    reached.add(out.getName())
                    queue.append(out.getName())
                else:
                    stopped[inst.getName()] = term.getMTerm().getName()
    return reached, stopped


def observed(design, sources):
    """The inputs of state cells and blocks, and the output ports, that the
    sources reach through logic cells whatever the constants."""
    seen = set(sources)
    points = set()
    queue = list(sources)
    while queue:
        net = design.block.findNet(queue.pop())
        if any(port.getIoType() == "OUTPUT" for port in net.getBTerms()):
            points.add(net.getName())
        for load in net.getITerms():
            if load.getIoType() != "INPUT":
                continue
            if design.kind(load.getInst()) != "logic":
                points.add(net.getName())
                continue
            for term in signal_terms(load.getInst(), "OUTPUT"):
                if term.getNet() is not None and term.getNet().getName() not in seen:
                    seen.add(term.getNet().getName())
                    queue.append(term.getNet().getName())
    return points


def cone_table(design, net_name, leaf_values, ones):
    """The truth table of a net over its logic cone, whose leaves are the nets
    in leaf_values and those driven by state cells, blocks or ports."""
    tables = dict(leaf_values)
    stack = [net_name]
    while stack:
        name = stack[-1]
        if name in tables:
            stack.pop()
            continue
        term = design.driver(name)
        if term is None or design.kind(term.getInst()) != "logic":
            raise KeyError(name)
        inputs = [pin for pin in signal_terms(term.getInst(), "INPUT") if pin.getNet() is not None]
        missing = [pin.getNet().getName() for pin in inputs if pin.getNet().getName() not in tables]
        if missing:
            stack.extend(missing)
            continue
        code, names = design.function(term.getInst(), term.getMTerm().getName())
        table = {pin.getMTerm().getName(): tables[pin.getNet().getName()] for pin in inputs}
        tables[name] = eval(code, {"M": ones}, {"v": table})
        stack.pop()
    return tables[net_name]


def cone_leaves(design, net_name, stops):
    leaves, seen, stack = [], set(), [net_name]
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        term = design.driver(name)
        if name in stops or term is None or design.kind(term.getInst()) != "logic":
            leaves.append(name)
            continue
        stack.extend(pin.getNet().getName() for pin in signal_terms(term.getInst(), "INPUT") if pin.getNet() is not None)
    return leaves


def clamped_alike(design, net_name, constants, sources, influenced, clamp, limit=22):
    """Whether a net is the same with the sources free as with the sources at
    the clamp value, under the given constants, for every value of the other
    leaves of its cone. The cone ends at the nets that the sources do not
    reach, and at nets that the constants fix. None when it is too wide."""
    stops = {name for name in influenced if name in sources or constants.get(name) is not None}
    leaves = cone_leaves(design, net_name, stops | (design.nets - influenced))
    free = [leaf for leaf in leaves if leaf in sources or constants.get(leaf) is None]
    if len(free) > limit:
        return None
    ones = (1 << (1 << len(free))) - 1
    columns = {leaf: pattern(index, len(free)) for index, leaf in enumerate(free)}
    first = {leaf: columns[leaf] if leaf in columns else constants[leaf] * ones for leaf in leaves}
    second = {leaf: clamp * ones if leaf in sources else first[leaf] for leaf in leaves}
    return cone_table(design, net_name, first, ones) == cone_table(design, net_name, second, ones)


def fanout(design, sources):
    """Every net that the sources reach through logic cells."""
    seen = set(sources)
    queue = list(sources)
    while queue:
        for load in design.block.findNet(queue.pop()).getITerms():
            if load.getIoType() != "INPUT" or design.kind(load.getInst()) != "logic":
                continue
            for term in signal_terms(load.getInst(), "OUTPUT"):
                if term.getNet() is not None and term.getNet().getName() not in seen:
                    seen.add(term.getNet().getName())
                    queue.append(term.getNet().getName())
    return seen


def power_net(inst, function):
    for term in inst.getITerms():
        if term.getSigType() == function and term.getNet() is not None:
            return term.getNet().getName()
    return None


def read_netlist(path):
    """Module names and each instance's master, with escapes taken out of the names."""
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    nets = {net.strip().replace("\\", "") for net in re.findall(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)", text)}
    found = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                                   text, re.MULTILINE):
        if master not in ("module", "input", "output", "wire", "inout"):
            found[name.replace("\\", "")] = master
    return modules, found, nets


def netlist_checks(design, netlist, level):
    modules, instances, _ = netlist
    check(modules == [level], f"{level}: the final netlist holds the one module {level} ({modules})")
    missing = [inst.getName() for inst in design.block.getInsts()
               if design.kind(inst) != "physical"
               and instances.get(inst.getName().replace("\\", "")) != inst.getMaster().getName()]
    check(not missing, f"{level}: every logic, state and block instance of the database stands in the final "
                       f"netlist with its master ({len(missing)} do not: {', '.join(missing[:3])})")


# checks against the top

def supply_checks(design, intent, level, expected_ports):
    block = design.block
    supplies = {net.getName(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    check(set(supplies) == set(expected_ports),
          f"{level}: supply nets in the database {sorted(supplies)} are {sorted(expected_ports)}")
    for name, net in supplies.items():
        function = expected_ports.get(name)
        check(function == ("power" if net.getSigType() == "POWER" else "ground"),
              f"{level}: {name} is a {net.getSigType().lower()} net, and a {function or 'missing'} net in the UPF")
        check(net.isSpecial() and len(net.getSWires()) > 0, f"{level}: {name} is a special net with a grid")
        check(any(port.getName() == name for port in net.getBTerms()), f"{level}: {name} has a supply pin of its name")
    return supplies


def top_checks(design, intent, off_nets, netlist, closers, holds, test_open):
    block = design.block
    functions = {}
    for name, supply_set in intent["sets"].items():
        for function, net in supply_set.items():
            functions[net] = function
    missing = [net for net in intent["nets"] if net not in functions]
    check(not missing, f"every supply net serves a supply set ({missing})")
    supply_checks(design, intent, "periyar_top", {net: functions.get(net) for net in intent["nets"]})

    # domains against the instances
    scoped = next(name for name, domain in intent["domains"].items() if domain["scope"])
    element_of = {}
    for name, domain in intent["domains"].items():
        for element in domain["elements"]:
            inst = block.findInst(element)
            check(inst is not None, f"{name}: element {element} is an instance of the top")
            if inst is not None:
                element_of[element] = name
                check(netlist[1].get(element) == inst.getMaster().getName(),
                      f"{name}: {element} is a {netlist[1].get(element)} in the final netlist")
    blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "periyar_slice"]
    check(sorted(element_of) == sorted(inst.getName() for inst in blocks),
          f"the domain elements are exactly the {len(blocks)} periyar_slice instances")

    wrong = []
    counted = 0
    for inst in block.getInsts():
        domain = element_of.get(inst.getName(), scoped)
        supply_set = intent["sets"][intent["domains"][domain]["primary"]]
        for term in inst.getITerms():
            function = {"POWER": "power", "GROUND": "ground"}.get(term.getSigType())
            if function is None:
                continue
            counted += 1
            pin = f"{inst.getName()}/{term.getMTerm().getName()}"
            expected = intent["connections"].get(pin, supply_set[function])
            net = term.getNet().getName() if term.getNet() else None
            if net != expected:
                wrong.append(f"{pin} on {net}, {expected} in the UPF")
    check(not wrong, f"{counted} supply pins lie on their domain's nets ({'; '.join(wrong[:4])})")
    for pin, net in intent["connections"].items():
        if "/" in pin:
            inst = block.findInst(pin.split("/")[0])
            term = inst.findITerm(pin.split("/")[1]) if inst else None
            check(term is not None and term.getNet() is not None and term.getNet().getName() == net,
                  f"{pin} is joined to {net} in the database")

    # the switched rail reaches every slice from above
    for net_name in off_nets:
        net = block.findNet(net_name)
        if net is None:
            check(False, f"{net_name} is a net of the database")
            continue
        boxes = [box for wire in net.getSWires() for box in wire.getWires() if not box.isVia()]
        for inst in blocks:
            area = inst.getBBox()
            over = [box for box in boxes if box.xMin() < area.xMax() and area.xMin() < box.xMax()
                    and box.yMin() < area.yMax() and area.yMin() < box.yMax()]
            check(bool(over), f"{net_name} has {len(over)} grid shapes over {inst.getName()}")

    # every domain whose power can be off is isolated at its outputs
    for name, domain in intent["domains"].items():
        power = intent["sets"][domain["primary"]]["power"]
        if power not in off_nets:
            print(f"note  {name} stays on ({power})")
            continue
        strategies = [rule for rule in intent["isolation"] if rule.get("-domain") == name]
        check(len(strategies) == 1, f"{name} can be off and has one isolation strategy ({len(strategies)})")
        for rule in strategies:
            isolation_checks(design, intent, rule, domain, off_nets, netlist, closers, holds, test_open)
    for rule in intent["isolation"]:
        check(rule.get("-domain") in intent["domains"], f"{rule['name']} names a domain ({rule.get('-domain')})")


def buffered_from(design, net_name, signal, limit=64):
    """The number of buffers between the signal and a net, or None when the
    net is not the signal or a buffered copy of it."""
    for depth in range(limit):
        if net_name == signal:
            return depth
        term = design.driver(net_name)
        if term is None or design.kind(term.getInst()) != "logic":
            return None
        inputs = [pin for pin in signal_terms(term.getInst(), "INPUT") if pin.getNet() is not None]
        code, names = design.function(term.getInst(), term.getMTerm().getName())
        if len(inputs) != 1 or code is None or len(names) != 1:
            return None
        if evaluate(code, names, {names[0]: 0}) != 0 or evaluate(code, names, {names[0]: 1}) != 1:
            return None
        net_name = inputs[0].getNet().getName()
    return None


def isolation_checks(design, intent, rule, domain, off_nets, netlist, closers, holds, test_open):
    name = rule["name"]
    block = design.block
    check(rule.get("-applies_to") in ("outputs", "both"), f"{name} applies to the outputs")
    check(rule.get("-location") == "parent", f"{name} stands in the parent")
    supply_set = intent["sets"].get(rule.get("-isolation_supply"), {})
    check(supply_set.get("power") not in off_nets and supply_set.get("power") is not None,
          f"{name}: its supply {rule.get('-isolation_supply')} is never off")
    check(rule.get("-clamp_value") in ("0", "1"), f"{name} clamps to {rule.get('-clamp_value')}")
    clamp = int(rule.get("-clamp_value", "0")) if rule.get("-clamp_value") in ("0", "1") else 0
    signal = rule.get("-isolation_signal")
    sense = rule.get("-isolation_sense", "high")
    check(sense in ("high", "low"), f"{name}: isolation sense {sense}")
    asserted = int(sense == "high")
    released = 1 - asserted

    # the enable net as the final netlist has it
    signal_net = block.findNet(signal) if signal else None
    check(signal_net is not None, f"{name}: the isolation signal {signal} is a net of the database")
    check(signal in netlist[2], f"{name}: {signal} is a net of the final netlist")
    if signal_net is None:
        return

    outputs = {}
    for element in domain["elements"]:
        if block.findInst(element) is None:
            continue
        for out in signal_terms(block.findInst(element), "OUTPUT"):
            if out.getNet() is not None:
                outputs[f"{element}/{out.getMTerm().getName()}"] = out.getNet().getName()
            else:
                print(f"note  {name}: {element}/{out.getMTerm().getName()} drives nothing")

    # the clamps that the strategy names, each with the slice output it isolates
    pairs = re.findall(r"\{\s*(\S+)\s+(\S+)\s*\}", rule.get("-instance", ""))
    check(bool(pairs), f"{name} names its clamp instances ({len(pairs)} in -instance)")
    named = {}
    wrong = []
    depths = {}
    for cell, port in pairs:
        inst = block.findInst(cell)
        if inst is None:
            wrong.append(f"{cell} is not in the database")
            continue
        named[cell] = port
        if netlist[1].get(cell) != inst.getMaster().getName():
            wrong.append(f"{cell} is not a {inst.getMaster().getName()} in the final netlist")
        if port not in outputs:
            wrong.append(f"{port} is not a connected output of {' '.join(domain['elements'])}")
            continue
        inputs = [term.getNet().getName() for term in signal_terms(inst, "INPUT") if term.getNet() is not None]
        if outputs[port] not in inputs:
            wrong.append(f"{cell} does not take {port}")
            continue
        others = [net for net in inputs if net != outputs[port]]
        depth = buffered_from(design, others[0], signal) if len(others) == 1 else None
        if depth is None:
            wrong.append(f"the enable pin of {cell} is on {', '.join(others) or 'nothing'}, not {signal} or a buffer of it")
            continue
        depths[depth] = depths.get(depth, 0) + 1
    check(not wrong, f"{name}: each of the {len(pairs)} named clamps stands in the database and the final netlist, "
                     f"takes its slice output and has its other input on {signal}, directly or through buffers "
                     f"({len(wrong)} do not: {'; '.join(wrong[:3])})")
    if depths:
        print(f"note  {name}: {signal} reaches the clamps "
              f"{', '.join(f'{count} through {depth} buffers' for depth, count in sorted(depths.items()))}")
    listed = {}
    for cell, port in pairs:
        listed.setdefault(port, []).append(cell)
    unnamed = [port for port in outputs if port not in listed]
    twice = [port for port, cells in listed.items() if len(cells) > 1]
    check(not unnamed and not twice and len(named) == len(pairs),
          f"{name}: each of the {len(outputs)} connected slice outputs is named with one clamp of its own "
          f"({len(unnamed)} unnamed: {', '.join(unnamed[:3])}; {len(twice)} named twice: {', '.join(twice[:3])})")

    # nothing else reads a slice output
    shared = []
    for port, net_name in outputs.items():
        net = block.findNet(net_name)
        loads = [term.getInst().getName() for term in net.getITerms() if term.getIoType() == "INPUT"]
        if loads != listed.get(port, [None])[:1] or net.getBTerms():
            shared.append(f"{port} reaches {', '.join(loads) or 'no cell'}"
                          f"{' and a port' if net.getBTerms() else ''}")
    check(not shared, f"{name}: every slice output reaches the top only through its named clamp "
                      f"({len(shared)} do not: {'; '.join(shared[:3])})")

    fixed = {}
    for hold in holds:
        port, value = hold.split("=")
        net = block.findBTerm(port).getNet() if block.findBTerm(port) else None
        check(net is not None, f"{name}: {port} is a port of the top")
        if net is not None:
            fixed[net.getName()] = int(value)

    # what drives the enable: each closing pin alone asserts it
    closing = {}
    for setting in closers:
        pin_name, value = setting.rsplit("=", 1)
        inst_name, term_name = pin_name.rsplit("/", 1)
        inst = block.findInst(inst_name) or block.findInst(inst_name.replace(".", "\\."))
        term = inst.findITerm(term_name) if inst else None
        if term is None or term.getNet() is None:
            check(False, f"{name}: the closing pin {pin_name} is in the database")
            continue
        closing[term.getNet().getName()] = int(value)
        values = simulate(design, {**fixed, term.getNet().getName(): int(value)})
        check(values.get(signal) == asserted,
              f"{name}: {pin_name} = {value} alone puts {signal} at {asserted}, isolation on "
              f"({values.get(signal, 'unknown')} with {' '.join(holds)})")

    # With the enable asserted, no register, block or port may follow the
    # slice outputs. Synthesis shares gates among the four slices' RTL clamps,
    # so this is judged where the outputs are observed, not at the clamps.
    sources = list(outputs.values())
    isolated_fixed = {**fixed, signal: asserted}
    isolated = simulate(design, isolated_fixed)
    reached, stopped = spread(design, isolated, sources)
    check(sorted(stopped) == sorted(named),
          f"{name}: the dependence on the slice outputs ends at exactly the named clamps while {signal} is {asserted} "
          f"({len(stopped)} cells end it, {len(set(stopped) - set(named))} of them unnamed)")
    points = observed(design, sources)
    influenced = fanout(design, set(sources))
    wide, follow = [], []
    for point in sorted(points):
        alike = clamped_alike(design, point, {**isolated, **isolated_fixed}, set(sources), influenced, clamp)
        if alike is None:
            wide.append(point)
        elif not alike:
            follow.append(point)
    check(not follow and not wide,
          f"{name}: none of the {len(points)} register, block and port inputs that the outputs reach follows them "
          f"while the enable is asserted ({len(follow)} do: {', '.join(follow[:3])}; "
          f"{len(wide)} cones too wide to judge: {', '.join(wide[:3])})")

    ahead = sorted({design.driver(net).getInst().getName() for net in reached - set(sources)})
    check(not ahead, f"{name}: no always-on cell passes a slice output on before its clamp "
                     f"({len(ahead)} cells: {', '.join(ahead[:3])})")

    def shut_under(values):
        """named clamps whose slice output does not pass under these net values"""
        passed, _ = spread(design, simulate(design, values), sources)
        return [cell for cell in named if not any(term.getNet() is not None and term.getNet().getName() in passed
                                                  for term in signal_terms(block.findInst(cell), "OUTPUT"))]

    # released, every clamp passes its slice output
    shut = shut_under({**fixed, signal: released})
    check(not shut, f"{name}: with {signal} at {released}, every named clamp passes its slice output "
                    f"({len(shut)} do not: {', '.join(shut[:4])})")

    # In test both rails are on and the clamps open whatever the sequencer
    # and the reset hold, so that the slices' chains reach the scan ports.
    for setting in test_open:
        port, value = setting.split("=")
        net = block.findBTerm(port).getNet() if block.findBTerm(port) else None
        check(net is not None, f"{name}: {port} is a port of the top")
        if net is None:
            continue
        values = {**fixed, **closing, net.getName(): int(value)}
        opened = simulate(design, values).get(signal)
        shut = shut_under(values)
        check(opened == released and not shut,
              f"{name}: with {setting} and every closing pin asserted, {signal} is {opened} and every named clamp "
              f"passes its slice output ({len(shut)} do not: {', '.join(shut[:4])})")

    supply_power = supply_set.get("power")
    wrong_supply = [cell for cell in named if power_net(block.findInst(cell), "POWER") != supply_power]
    check(not wrong_supply, f"{name}: every named clamp is powered from {supply_power} ({wrong_supply[:4]})")
    masters = {}
    for cell in named:
        master = block.findInst(cell).getMaster().getName()
        masters[master] = masters.get(master, 0) + 1
    print(f"note  {name}: clamp cells {', '.join(f'{count} {master}' for master, count in sorted(masters.items()))}")


def retention_checks(design, level):
    kept = sorted({name for name, cell in design.cells.items() if cell.get("retention")})
    named = sorted({inst.getMaster().getName() for inst in design.block.getInsts()
                    if re.search(r"RET|RSDF|RDFF", inst.getMaster().getName())})
    check(not kept and not named, f"{level}: no retention cell in the design ({kept + named})")
    unknown = sorted({inst.getMaster().getName() for inst in design.block.getInsts() if design.kind(inst) == "unknown"})
    check(not unknown, f"{level}: every cell has a Liberty model ({unknown[:5]})")


def slice_checks(design, intent, netlist):
    pins = {pin.split("/")[1]: net for pin, net in intent["connections"].items() if pin.startswith("u_slice_")}
    functions = {}
    for supply_set in intent["sets"].values():
        for function, net in supply_set.items():
            functions[net] = function
    expected = {pin: functions.get(net) for pin, net in pins.items()}
    supplies = supply_checks(design, intent, "periyar_slice", expected)
    wrong = []
    for inst in design.block.getInsts():
        for term in inst.getITerms():
            function = {"POWER": "power", "GROUND": "ground"}.get(term.getSigType())
            if function is None:
                continue
            net = term.getNet().getName() if term.getNet() else None
            if expected.get(net) != function:
                wrong.append(f"{inst.getName()}/{term.getMTerm().getName()} on {net}")
    check(not wrong, f"periyar_slice: every supply pin lies on the slice's one supply pair ({'; '.join(wrong[:4])})")
    netlist_checks(design, netlist, "periyar_slice")


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    parser = argparse.ArgumentParser(prog="upf_check.py")
    parser.add_argument("upf")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--closed-by", required=True, nargs="+",
                        help="PIN=VALUE: a cell pin of the flat netlist that closes the clamps alone at this value "
                             "(the sequencer's register, the core reset)")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in the functional modes")
    parser.add_argument("--test-open", nargs="*", default=[],
                        help="PORT=VALUE that opens the clamps whatever the closing pins hold (test mode)")
    options = parser.parse_args(arguments)

    libraries = [path for pattern in options.liberty for path in sorted(glob.glob(pattern))]
    if not libraries:
        stop(f"no Liberty file in {options.liberty}")
    intent = read_upf(options.upf)
    off_nets = upf_checks(intent)

    for path in (options.top_odb, options.slice_odb):
        try:
            open(path, "rb").close()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
    top = Design(options.top_odb, libraries)
    top_netlist = read_netlist(options.top_netlist)
    netlist_checks(top, top_netlist, "periyar_top")
    top_checks(top, intent, off_nets, top_netlist, options.closed_by, options.hold, options.test_open)
    retention_checks(top, "periyar_top")

    part = Design(options.slice_odb, libraries)
    slice_checks(part, intent, read_netlist(options.slice_netlist))
    retention_checks(part, "periyar_slice")

    print(f"upf check: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
