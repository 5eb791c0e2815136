"""Usage: openroad -python -exit scripts/check_floorplan.py LEVEL BUILD_DIR"""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_walk import scan_load

UTILIZATION = (0.50, 0.60)
MACRO_HALO_UM = 2.0
CHAIN_BALANCE = 0.10
ROUTING_LAYER = {"periyar_slice": "M6", "periyar_top": "M7"}
SUPPLY_LAYER = {"periyar_slice": "M6", "periyar_top": "M9"}
# clock domains of each chain in shift order, a lockup latch between two
CHAIN_PORTS = {"periyar_slice": {0: ["clk"], 1: ["clk"], 2: ["clk"], 3: ["clk"]},
               "periyar_top": {16: ["clk"], 17: ["clk", "axi_clk"]}}
SLICE_ORIENTATION = {"u_slice_0": ("R0", "south", "west"), "u_slice_1": ("MX", "north", "west"),
                     "u_slice_2": ("MY", "south", "east"), "u_slice_3": ("R180", "north", "east")}
CHANNEL_UM = 10.0

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return value / dbu


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def macro_checks(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"macro {name} is fixed ({inst.getPlacementStatus()})")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
              and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
              f"macro {name} lies inside the core")
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"macro {name} is on the manufacturing grid")
        boxes.append((name, box))
    overlaps = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:]
                if box_a.xMin() < box_b.xMax() and box_b.xMin() < box_a.xMax()
                and box_a.yMin() < box_b.yMax() and box_b.yMin() < box_a.yMax()]
    check(not overlaps, f"macros overlap nothing {overlaps[:3]}")
    return macros


def keep_out_checks(block, macros):
    halo = int(MACRO_HALO_UM * dbu)
    zones = [(inst.getName(), inst.getBBox()) for inst in macros]
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or master.isEndCap():
            continue
        box = inst.getBBox()
        for name, zone in zones:
            if (box.xMin() < zone.xMax() + halo and zone.xMin() - halo < box.xMax()
                    and box.yMin() < zone.yMax() + halo and zone.yMin() - halo < box.yMax()):
                intruders.append((inst.getName(), name))
                break
    check(not intruders, f"no cell within {MACRO_HALO_UM} um of a macro {intruders[:3]}")


def utilization_checks(block, core, macros, slices):
    """Cells and SRAMs over the core of a slice, or over the spine of the top."""
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or master.isEndCap():
            continue
        cell_area += master.getWidth() * master.getHeight()
    sram_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in macros if inst.getName() not in slices)
    area = core.dx() * core.dy()
    if slices:
        boxes = [block.findInst(name).getBBox() for name in slices]
        spine_low = max(box.xMax() for box in boxes if box.xMax() < core.xMax() / 2 + core.xMin() / 2)
        spine_high = min(box.xMin() for box in boxes if box.xMin() > core.xMax() / 2 + core.xMin() / 2)
        area = (spine_high - spine_low) * core.dy()
    utilization = (cell_area + sram_area) / area
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization {100 * utilization:.1f}% within {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")


def supply_checks(block):
    floating = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not floating, f"every supply pin is connected {floating[:3]}")


def layer_checks(block, level):
    top_signal = tech.findLayer(ROUTING_LAYER[level])
    check(block.getMaxRoutingLayer() == top_signal.getRoutingLevel(),
          f"signal routing ends at {ROUTING_LAYER[level]} (set: level {block.getMaxRoutingLayer()})")
    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top_signal.getRoutingLevel()]
    check(not high_pins, f"no signal pin above {ROUTING_LAYER[level]} {high_pins[:3]}")
    top_supply = tech.findLayer(SUPPLY_LAYER[level])
    high_supply = [net.getName() for net in block.getNets() if net.isSpecial()
                   for swire in net.getSWires() for box in swire.getWires()
                   if not box.isVia() and box.getTechLayer().getRoutingLevel() > top_supply.getRoutingLevel()]
    check(not high_supply, f"no supply wire above {SUPPLY_LAYER[level]}")


def pin_side(bterm, die):
    box = bterm.getBBox()
    if box.xMax() >= die.xMax():
        return "east"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def slice_checks(block, die, macros):
    signal_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    wrong = [bterm.getName() for bterm in signal_pins if pin_side(bterm, die) != "east"]
    check(not wrong, f"all {len(signal_pins)} signal pins on the east (spine) edge {wrong[:3]}")

    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        if master == "fakeregfile_64x64":
            expected = "MY" if ".u_left." in name else "R0"
        else:
            expected = "MY"
        check(inst.getOrient() == expected, f"{name} is {inst.getOrient()}, pins toward the logic ({expected})")
    left = [inst.getBBox().xMin() for inst in macros if ".u_left." in inst.getName()]
    right = [inst.getBBox().xMin() for inst in macros if ".u_right." in inst.getName()]
    check(len(left) == 4 and len(right) == 4 and len(set(left)) == 1 and len(set(right)) == 1
          and min(right) > max(left), "heap SRAMs stand in two columns, left siblings to the west")

    m6 = tech.findLayer("M6")
    tracks = block.findTrackGrid(m6).getGridY()
    straps = sorted((box.yMin(), box.yMax()) for net in block.getNets() if net.isSpecial()
                    for swire in net.getSWires() for box in swire.getWires()
                    if not box.isVia() and box.getTechLayer() == m6)
    band = [(o.getBBox().yMin(), o.getBBox().yMax()) for o in block.getObstructions()
            if o.getBBox().getTechLayer() == m6 and o.getBBox().getDX() == die.dx()]
    # legal tracks: clear of each strap by the spacing table's value for the
    # strap's width (72 nm beside a 0.288 um strap), not the 32 nm minimum
    clearances = [m6.findV55Spacing(high - low, die.dx()) for low, high in straps]
    half = m6.getWidth() // 2
    free = [y for y in tracks
            if any(low <= y - half and y + half <= high for low, high in band)
            and not any(y + half + clear > low and y - half - clear < high
                        for (low, high), clear in zip(straps, clearances))]
    check(len(free) * 3 >= len(tracks),
          f"M6 band keeps {len(free)} of {len(tracks)} tracks free ({100 * len(free) / len(tracks):.1f}%, at least a third)")
    band_top = max(high for _, high in band) if band else die.yMin()
    check(band and min(low for low, _ in band) - die.yMin() < 2 * dbu,
          f"M6 band runs along the south edge, {um(band_top - die.yMin()):.1f} um deep")
    centres = [(low + high) // 2 for low, high in straps]
    steps = {b - a for a, b in zip(centres, centres[1:])}
    in_band = [c for c in centres if c < band_top]
    check(len(steps) <= 2 and len(in_band) > 0, f"M6 straps run through the band at one pitch ({len(in_band)} in the band)")


def top_checks(block, die, core, macros):
    slices = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "periyar_slice"}
    check(sorted(slices) == sorted(SLICE_ORIENTATION), f"four slices placed {sorted(slices)}")
    centre_x = (die.xMin() + die.xMax()) / 2
    centre_y = (die.yMin() + die.yMax()) / 2
    for name, (orientation, vertical, horizontal) in SLICE_ORIENTATION.items():
        if name not in slices:
            continue
        box = slices[name].getBBox()
        check(slices[name].getOrient() == orientation, f"{name} is {slices[name].getOrient()} ({orientation})")
        at_north = box.yMin() > centre_y
        at_east = box.xMin() > centre_x
        check(at_north == (vertical == "north") and at_east == (horizontal == "east"),
              f"{name} stands {vertical}-{horizontal}")
        edge_x = box.xMin() - die.xMin() if horizontal == "west" else die.xMax() - box.xMax()
        edge_y = box.yMin() - die.yMin() if vertical == "south" else die.yMax() - box.yMax()
        check(edge_x <= CHANNEL_UM * dbu and edge_y <= CHANNEL_UM * dbu,
              f"{name} channels to the die edge {um(edge_x):.1f} and {um(edge_y):.1f} um")
    if len(slices) == 4:
        gap = slices["u_slice_1"].getBBox().yMin() - slices["u_slice_0"].getBBox().yMax()
        check(gap <= CHANNEL_UM * dbu, f"channel between north and south slices {um(gap):.1f} um")

    srams = sorted((inst.getBBox().yMin(), inst) for inst in macros if inst.getMaster().getName() == "fakeram_256x128")
    check(len(srams) == 2 and srams[0][1].getBBox().yMax() < centre_y < srams[1][1].getBBox().yMin()
          and srams[0][1].getBBox().xMin() == srams[1][1].getBBox().xMin(),
          "peer-list SRAMs at the south and north ends of the spine, one above the other")

    quarter = die.dx() / 4
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = pin_side(bterm, die)
        if name.startswith("tile_"):
            bit = bit_of(name)
            tile = bit // 64 if re.match(r"tile_(in|out)_data", name) else bit
            x = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2 - die.xMin()
            if side != "south" or int(x // quarter) != tile:
                wrong.append(f"{name} (tile {tile}) {side}")
        elif name.startswith("nic_"):
            if side != "north":
                wrong.append(f"{name} {side}")
        elif side != "east":
            wrong.append(f"{name} {side}")
    check(not wrong, f"tile pins south by quarter, NIC pins north, control pins east {wrong[:4]}")


def chain_checks(block, level):
    chains = {}
    chained_latches = []
    for port, domains in CHAIN_PORTS[level].items():
        bterm = block.findBTerm(f"scan_in[{port}]")
        net = bterm.getNet() if bterm else None
        members = []
        latches = []
        end = None
        while net is not None:
            load = scan_load(net)
            if load is None or isinstance(load, odb.dbBTerm) or load.getInst() in members + latches:
                end = load
                break
            if load.getMTerm().getName() == "D":
                latches.append(load.getInst())
                net = load.getInst().findITerm("Q").getNet()
            else:
                members.append(load.getInst())
                net = load.getInst().findITerm("QN").getNet()
        ends_at_port = end is not None and isinstance(end, odb.dbBTerm) and end.getName() == f"scan_out[{port}]"
        check(len(members) > 0 and ends_at_port, f"chain {port} runs from scan_in to scan_out ({len(members)} flops)")
        check(not any("first_stage" in flop.getName() for flop in members[-1:]),
              f"chain {port} does not end on a synchronizer")

        # clock order and lockup latches
        order = []
        changes = []
        for index, flop in enumerate(members):
            clock = clock_port(flop.findITerm("CLK").getNet())
            if not order or order[-1] != clock:
                order.append(clock)
                changes.append((members[index - 1] if index else None, flop))
        check(order == domains, f"chain {port} runs through {' then '.join(domains)} {order}")
        joined = []
        for latch, (launch, capture) in zip(latches, changes[1:]):
            joined.append(scan_load(launch.findITerm("QN").getNet()) == latch.findITerm("D")
                          and scan_load(latch.findITerm("Q").getNet()) == capture.findITerm("SI")
                          and clock_port(latch.findITerm("CLK").getNet()) == clock_port(launch.findITerm("CLK").getNet()))
        if len(changes) > 1:
            message = (f"chain {port} has a lockup latch clocked like the flop before it at each of its "
                       f"{len(changes) - 1} changes of clock {[latch.getName() for latch in latches]}")
        else:
            message = f"chain {port} has no lockup latch {[latch.getName() for latch in latches]}"
        check(len(latches) == len(changes) - 1 and all(joined), message)
        chains[port] = members
        chained_latches += latches
    lengths = [len(members) for members in chains.values()]
    check(min(lengths) > 0 and max(lengths) <= (1 + CHAIN_BALANCE) * min(lengths),
          f"chains balanced within 10% {lengths}")
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"DFFHQN", inst.getMaster().getName())]
    check(sum(lengths) == scan_flops, f"every scan flop is on a chain ({sum(lengths)} of {scan_flops})")
    check(not plain_flops, f"no plain flop left off the chains {plain_flops[:3]}")
    stray = [inst.getName() for inst in block.getInsts()
             if re.match(r"D[HL]Lx", inst.getMaster().getName()) and inst not in chained_latches]
    check(not stray, f"no latch off the chains {stray[:3]}")


def clock_port(net):
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


level, build_dir = sys.argv[-2], sys.argv[-1]
database = os.path.join(build_dir, "5_place.odb")
if not os.path.exists(database):
    print(f"FAIL  {database} does not exist")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
tech = db.getTech()
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
grid = tech.getManufacturingGrid()
die = block.getDieArea()
core = block.getCoreArea()

print(f"{level}: die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x {um(core.dy()):.2f} um")
macros = macro_checks(block, core)
keep_out_checks(block, macros)
slices = [inst.getName() for inst in macros if inst.getMaster().getName() == "periyar_slice"]
utilization_checks(block, core, macros, slices)
supply_checks(block)
layer_checks(block, level)
if level == "periyar_slice":
    slice_checks(block, die, macros)
else:
    top_checks(block, die, core, macros)
chain_checks(block, level)

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
