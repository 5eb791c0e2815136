"""Usage: openroad -python -exit scripts/plan_targets.py -- LEVEL ODB SPEF_SS SPEF_FF [options]"""

import argparse
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_walk import scan_load

# limits
# The specification's targets, with the sizes and margins derived in the
# Periyar-SAR implementation plan. The utilization band is the one that the
# Periyar-SAR physical flow (Checks) holds the placed levels to, around the
# plan's 53% (Sizes and margins).
UTILIZATION_PCT = (50.0, 60.0)
CHANNEL_UM = 10.0
SLVT_PCT = 25.0
M6_FREE_SHARE = 1 / 3
# the plan's clock skew between the two levels (Slice port budgets)
SKEW_PS = 100.0

SLICES = {"u_slice_0": ("R0", "south", "west"), "u_slice_1": ("MX", "north", "west"),
          "u_slice_2": ("MY", "south", "east"), "u_slice_3": ("R180", "north", "east")}
SLICE_CHAINS = (0, 1, 2, 3)
TOP_CHAINS = (16, 17)
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

failures = []


def result(passed, text):
    print(("PASS  " if passed else "FAIL  ") + f"{level}: {text}")
    if not passed:
        failures.append(text)


def finish():
    print(f"{level}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


def listed(items):
    items = list(items)
    if not items:
        return ""
    return f" ({', '.join(items[:5])}{', ...' if len(items) > 5 else ''})"


def um(value):
    return value / dbu


def area(master):
    return master.getWidth() * master.getHeight()


def overlaps(box, region):
    return box.xMin() < region[2] and box.xMax() > region[0] and box.yMin() < region[3] and box.yMax() > region[1]


def utilization(cells, slices):
    macros = sum(area(inst.getMaster()) for inst in block.getInsts()
                 if inst.getMaster().isBlock() and inst.getName() not in slices)
    if slices:
        centre = (core.xMin() + core.xMax()) / 2
        west = max(inst.getBBox().xMax() for inst in slices.values() if inst.getBBox().xMax() < centre)
        east = min(inst.getBBox().xMin() for inst in slices.values() if inst.getBBox().xMin() > centre)
        where, width, height = "spine", east - west, core.dy()
    else:
        where, width, height = "core", core.dx(), core.dy()
    share = 100 * (sum(area(inst.getMaster()) for inst in cells) + macros) / (width * height)
    result(UTILIZATION_PCT[0] <= share <= UTILIZATION_PCT[1],
           f"utilization {share:.1f}% of the {where} ({um(width):.2f} x {um(height):.2f} um), "
           f"limit {UTILIZATION_PCT[0]:.0f} to {UTILIZATION_PCT[1]:.0f}%")
    if slices:
        spine_growth(arguments.scan_odb, cells, width, height)


# Groups of the cells added after the scan stage, by the names that the
# flow's steps give them.
GROWTH_GROUPS = (
    ("clock tree and delay chains", ("clkbuf_", "clkload", "cts_")),
    ("hold buffers", ("hold",)),
    ("ECO repeaters and far-load buffers", ("eco",)),
    ("port buffers", ("input", "output")),
    ("repair buffers and splits", ("place", "rebuffer", "split", "wire", "max_cap", "max_length")),
)


def spine_growth(scan_odb, cells, width, height):
    scan_db = odb.dbDatabase.create()
    odb.read_db(scan_db, scan_odb)
    start = {inst.getName(): area(inst.getMaster()) for inst in scan_db.getChip().getBlock().getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES}
    macros = sum(area(inst.getMaster()) for inst in block.getInsts()
                 if inst.getMaster().isBlock() and inst.getMaster().getName() != "periyar_slice")
    spine = width * height
    print(f"note  {level}: spine utilization {100 * (sum(start.values()) + macros) / spine:.1f}% at the scan stage "
          f"(synthesized cells with scan flops, clamps and SRAMs), against the specification's 53%")
    growth = {name: 0.0 for name, _ in GROWTH_GROUPS}
    growth["other added cells"] = 0.0
    growth["resized cells"] = 0.0
    for inst in cells:
        name = inst.getName()
        if name in start:
            growth["resized cells"] += area(inst.getMaster()) - start[name]
            continue
        group = next((label for label, prefixes in GROWTH_GROUPS if name.startswith(prefixes)), "other added cells")
        growth[group] += area(inst.getMaster())
    removed = sum(value for name, value in start.items() if block.findInst(name) is None)
    growth["removed cells"] = -removed
    for label, value in growth.items():
        print(f"note  {level}: growth from {label}: {100 * value / spine:+.1f} points")


def slvt_share(cells):
    flavours = {}
    for inst in cells:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", inst.getMaster().getName())
        flavour = match.group(1) if match else inst.getMaster().getName()
        flavours[flavour] = flavours.get(flavour, 0) + 1
    unknown = sorted(name for name in flavours if name not in ("L", "R", "SL", "SRAM"))
    slvt = flavours.get("SL", 0)
    share = 100 * slvt / len(cells) if cells else 100
    result(cells and not unknown and share <= SLVT_PCT,
           f"SLVT {slvt} of {len(cells)} cells ({share:.1f}%), limit {SLVT_PCT:.0f}% "
           f"(LVT {flavours.get('L', 0)}, RVT {flavours.get('R', 0)}, "
           f"{len(unknown)} cells of no known threshold{listed(unknown)})")


def pin_side(bterm):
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


def signal_pins():
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def slice_pin_edge():
    pins = signal_pins()
    wrong = [bterm.getName() for bterm in pins if pin_side(bterm) != "east"]
    result(pins and not wrong, f"{len(pins)} pins on the east (spine) edge, {len(wrong)} elsewhere{listed(wrong)}")


def m6_band():
    m6 = tech.findLayer("M6")
    tracks = block.findTrackGrid(m6).getGridY()
    band = [(obstruction.getBBox().yMin(), obstruction.getBBox().yMax()) for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer() == m6 and obstruction.getBBox().getDX() == die.dx()]
    if not band:
        result(False, "no M6 band (routing blockages across the slice on M6)")
        return
    # A track is legal where it clears each strap by the spacing that the
    # layer's spacing table gives beside the strap's width (72 nm beside a
    # 0.288 um strap), not by the 32 nm minimum.
    straps = [(box.yMin(), box.yMax(), m6.findV55Spacing(box.getDY(), box.getDX()))
              for net in block.getNets() if net.isSpecial()
              for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer() == m6]
    half = m6.getWidth() // 2
    free = [y for y in tracks
            if any(low <= y - half and y + half <= high for low, high in band)
            and not any(y + half + clear > low and y - half - clear < high for low, high, clear in straps)]
    result(len(free) >= M6_FREE_SHARE * len(tracks),
           f"M6 band keeps {len(free)} of {len(tracks)} tracks free ({100 * len(free) / len(tracks):.1f}%), "
           f"limit a third")

    # signal wires on M6 inside the band
    routed = 0
    intruders = set()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        routed += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if not box.isVia() and box.getTechLayer() == m6 \
                        and any(box.yMin() < high and box.yMax() > low for low, high in band):
                    intruders.add(net.getName())
    result(routed > 0 and not intruders,
           f"{len(intruders)} of {routed} routed signal nets on M6 inside the band{listed(sorted(intruders))}")


def slice_placement(slices):
    centre_x = (die.xMin() + die.xMax()) / 2
    centre_y = (die.yMin() + die.yMax()) / 2
    for name, (orientation, vertical, horizontal) in SLICES.items():
        inst = slices.get(name)
        if inst is None:
            result(False, f"{name} is missing")
            continue
        box = inst.getBBox()
        at = ("north" if box.yMin() > centre_y else "south", "east" if box.xMin() > centre_x else "west")
        result(inst.getOrient() == orientation and at == (vertical, horizontal),
               f"{name} stands {at[0]}-{at[1]} at {inst.getOrient()}, planned {vertical}-{horizontal} at {orientation}")


def channels(slices, cells):
    if len(slices) != 4:
        result(False, "channels need all four slices")
        return
    boxes = {name: inst.getBBox() for name, inst in slices.items()}
    gaps = {}
    plain = []
    rowed = []
    for name, (_, vertical, horizontal) in SLICES.items():
        box = boxes[name]
        if horizontal == "west":
            gaps[f"{name} to the west edge"] = box.xMin() - die.xMin()
            plain.append((die.xMin(), box.yMin(), box.xMin(), box.yMax()))
        else:
            gaps[f"{name} to the east edge"] = die.xMax() - box.xMax()
            plain.append((box.xMax(), box.yMin(), die.xMax(), box.yMax()))
        if vertical == "south":
            gaps[f"{name} to the south edge"] = box.yMin() - die.yMin()
            rowed.append((box.xMin(), die.yMin(), box.xMax(), box.yMin()))
        else:
            gaps[f"{name} to the north edge"] = die.yMax() - box.yMax()
            rowed.append((box.xMin(), box.yMax(), box.xMax(), die.yMax()))
    for south, north in (("u_slice_0", "u_slice_1"), ("u_slice_2", "u_slice_3")):
        gaps[f"{south} to {north}"] = boxes[north].yMin() - boxes[south].yMax()
        rowed.append((boxes[south].xMin(), boxes[south].yMax(), boxes[south].xMax(), boxes[north].yMin()))
    for label, gap in gaps.items():
        result(0 <= gap <= CHANNEL_UM * dbu, f"channel {label} {um(gap):.2f} um, limit {CHANNEL_UM:.0f} um")

    # The strips beside the slices on the die's west and east edges have no
    # rows. The north, south and middle channels have rows for the port cells
    # and the buffers of the long nets, whose cells are counted.
    inside = [inst.getName() for inst in cells if any(overlaps(inst.getBBox(), region) for region in plain)]
    result(not inside, f"{len(inside)} cells in the rowless strips beside the slices{listed(inside)}")
    channel_cells = [inst for inst in cells if any(overlaps(inst.getBBox(), region) for region in rowed)]
    off_rows = [inst.getName() for inst in channel_cells if not inst.isPlaced()]
    result(not off_rows, f"{len(channel_cells)} cells placed on the rows of the north, south and middle channels"
           f"{listed(off_rows)}")


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def top_pin_edges():
    quarter = die.dx() / 4
    wrong = []
    pins = signal_pins()
    for bterm in pins:
        name = bterm.getName()
        side = pin_side(bterm)
        if name.startswith("tile_"):
            tile = bit_of(name) // 64 if re.match(r"tile_(in|out)_data", name) else bit_of(name)
            centre = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2 - die.xMin()
            if side != "south" or int(centre // quarter) != tile:
                wrong.append(f"{name} {side}")
        elif name.startswith("nic_"):
            if side != "north":
                wrong.append(f"{name} {side}")
        elif side != "east":
            wrong.append(f"{name} {side}")
    result(pins and not wrong, f"{len(pins)} pins: tile ports south by quarter, NIC north, control east, "
           f"{len(wrong)} elsewhere{listed(wrong)}")


# Flops from scan_in to scan_out of each chain, through repair buffers and
# lockup latches; None for a chain that does not reach its own scan_out.
def chain_lengths(chain_block, ports):
    lengths = {}
    for port in ports:
        bterm = chain_block.findBTerm(f"scan_in[{port}]")
        net = bterm.getNet() if bterm else None
        seen = set()
        flops = 0
        lengths[port] = None
        while net is not None:
            load = scan_load(net)
            if load is None:
                break
            if isinstance(load, odb.dbBTerm):
                if load.getName() == f"scan_out[{port}]":
                    lengths[port] = flops
                break
            inst = load.getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            if load.getMTerm().getName() == "SI":
                flops += 1
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm("Q").getNet()
    return lengths


def scan_chains(slice_odb):
    if level == "periyar_slice":
        lengths = chain_lengths(block, SLICE_CHAINS)
        broken = [str(port) for port, length in lengths.items() if length is None]
        result(not broken, f"scan chains {', '.join(f'{port} of {length}' for port, length in lengths.items())} "
               f"flops, {len(broken)} not from scan_in to scan_out{listed(broken)}")
        return

    # The limit is the slice's longest chain, which sets the shift length of
    # the slices.
    slice_db = odb.dbDatabase.create()
    odb.read_db(slice_db, slice_odb)
    slice_lengths = chain_lengths(slice_db.getChip().getBlock(), SLICE_CHAINS)
    if None in slice_lengths.values():
        result(False, f"a chain of {slice_odb} does not reach its scan_out ({slice_lengths})")
        return
    limit = max(slice_lengths.values())
    lengths = chain_lengths(block, TOP_CHAINS)
    for port, length in lengths.items():
        if length is None:
            result(False, f"top chain {port} does not run from scan_in to scan_out through top flops alone")
        else:
            result(length <= limit, f"top chain {port} {length} flops, limit {limit} (the slice's longest chain)")


def driver_has_load(name):
    pin = block.findITerm(name) if "/" in name else None
    net = pin.getNet() if pin else (block.findBTerm(name).getNet() if block.findBTerm(name) else None)
    if net is None:
        return False
    return any(iterm.isInputSignal() for iterm in net.getITerms()) or \
        any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms())


def parasitics(corner):
    # as in the flat timing, a driver without a load needs no parasitics
    text = design.evalTclString("sta::redirect_string_begin; "
                                f"report_parasitic_annotation -name {corner} -report_unannotated; "
                                "sta::redirect_string_end")
    totals = {}
    section = None
    missing = []
    loadless = 0
    unparsed = []
    for line in text.splitlines():
        found = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
        driver = re.fullmatch(r" (\S+)", line)
        if found:
            section = found.group(2)
            totals[section] = int(found.group(1))
        elif driver and section:
            if section == "partially unannotated" or driver_has_load(driver.group(1)):
                missing.append(driver.group(1))
            else:
                loadless += 1
        elif not (section == "partially unannotated" and re.fullmatch(r"  \S+", line)) and line.strip():
            unparsed.append(line)
    if unparsed or len(totals) != 2 or len(missing) + loadless != sum(totals.values()):
        result(False, f"parasitic annotation report at {corner.upper()} not understood{listed(unparsed)}")
        return
    result(not missing, f"{len(missing)} loaded drivers without full parasitics at {corner.upper()}{listed(missing)}, "
           f"{loadless} without a load left out")


ARRIVALS_TCL = """
set lines {}
foreach pin [sta::all_registers -clock_pins] {
  if {![regexp {^(SDF|DFF)} [[[$pin instance] cell] name]]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  lappend lines [list [get_full_name $pin] [join $clocks ,] \\
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
join $lines "\\n"
"""


def clock_trees():
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString(f"read_sdc {sdc}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    per_clock = {}
    unclocked = []
    for line in design.evalTclString(ARRIVALS_TCL).splitlines():
        fields = line.split()
        if len(fields) != 4:
            result(False, f"unparsed arrival line: {line}")
            continue
        name, clocks, late, early = fields
        try:
            times = (float(late), float(early))
        except ValueError:
            times = None
        if "," in clocks or times is None:
            unclocked.append(name)
            continue
        per_clock.setdefault(clocks, []).append(times)
    result(per_clock and not unclocked,
           f"{sum(len(times) for times in per_clock.values())} flops reached by one propagated clock, "
           f"{len(unclocked)} not{listed(unclocked)}")
    # The plan limits only the skew between the levels, which the flat
    # timing measures, so the figures of one level are reported alone.
    for index, corner in enumerate(("SS", "FF")):
        means = {}
        for clock, pairs in sorted(per_clock.items()):
            times = [pair[index] for pair in pairs]
            means[clock] = sum(times) / len(times)
            print(f"note  {level}: {clock} at {corner}, insertion delay {min(times):.1f} to {max(times):.1f} ps "
                  f"(mean {means[clock]:.1f}) over {len(times)} flops, skew {max(times) - min(times):.1f} ps")
        if "clk" in means and "axi_clk" in means:
            print(f"note  {level}: at {corner} the mean arrival of axi_clk lies "
                  f"{means['axi_clk'] - means['clk']:+.1f} ps from clk's")


def cross_level_skew(path, corner):
    if not os.path.exists(path):
        result(False, f"no flat timing arrivals at {corner.upper()} ({path}), run the flat timing first")
        return
    boundary = {}
    with open(path) as lines:
        for line in lines:
            match = re.fullmatch(r"(arrival|boundary) (ss|ff) (\w+) (top|u_slice_\d)( top| slice)? registers (\d+) "
                                 r"min (-?[0-9.]+) max (-?[0-9.]+) mean (-?[0-9.]+)", line.strip())
            if not match or match.group(2) != corner or (match.group(1) == "boundary") != bool(match.group(5)):
                result(False, f"unparsed line of {path}: {line.strip()}")
            elif match.group(1) == "arrival":
                print(f"note  {level}: flat {corner.upper()}, {match.group(3)} at the flops of {match.group(4)} "
                      f"{match.group(7)} to {match.group(8)} ps (mean {match.group(9)})")
            else:
                boundary[(match.group(4), match.group(5).strip())] = (float(match.group(7)), float(match.group(8)))
    for name in sorted(SLICES):
        if (name, "top") not in boundary or (name, "slice") not in boundary:
            result(False, f"flat arrivals at {corner.upper()} lack the boundary registers of {name}")
            continue
        top_low, top_high = boundary[(name, "top")]
        low, high = boundary[(name, "slice")]
        skew = max(high - top_low, top_high - low)
        result(skew <= SKEW_PS, f"clk skew across the pins of {name} at {corner.upper()} {skew:.1f} ps "
               f"(top {top_low:.1f} to {top_high:.1f}, slice {low:.1f} to {high:.1f}), limit {SKEW_PS:.0f} ps")


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["periyar_slice", "periyar_top"])
parser.add_argument("odb")
parser.add_argument("spef_ss")
parser.add_argument("spef_ff")
parser.add_argument("--block-lib-ss", default="")
parser.add_argument("--block-lib-ff", default="")
parser.add_argument("--arrivals-ss", default="")
parser.add_argument("--arrivals-ff", default="")
parser.add_argument("--slice-odb", default="")
parser.add_argument("--scan-odb", default="")
arguments = parser.parse_args([word for word in sys.argv[1:] if word != "--"])
level = arguments.level
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sdc = os.path.join(root, "constraints", level, "func.sdc")
spefs = {"ss": arguments.spef_ss, "ff": arguments.spef_ff}
block_libs = {"ss": arguments.block_lib_ss, "ff": arguments.block_lib_ff}

inputs = [arguments.odb, *spefs.values(), sdc]
if level == "periyar_top":
    inputs += [*block_libs.values(), arguments.slice_odb, arguments.scan_odb]
missing = [path or "(not given)" for path in inputs if not path or not os.path.exists(path)]
if missing:
    result(False, f"missing inputs{listed(missing)}")
    finish()

# The Tech object must outlive the design, or the first Tcl call crashes.
tool_tech = openroad.Tech()
design = openroad.Design(tool_tech)

# both corners in one session
# Arrival properties give the late arrival of the slow corner and the early
# arrival of the fast one. No clock here is generated, so the corners do not
# mix otherwise.
design.evalTclString(f"source {os.path.join(root, 'flow', 'libraries.tcl')}")
design.evalTclString("define_corners ss ff")
for corner, libraries in (("ss", "slow_libs"), ("ff", "fast_libs")):
    design.evalTclString(f"foreach lib [concat ${libraries} $macro_libs {block_libs[corner]}] "
                         f"{{read_liberty -corner {corner} $lib}}")
design.readDb(arguments.odb)
for corner, spef in spefs.items():
    design.evalTclString(f"read_spef -corner {corner} {spef}")

block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
print(f"{level}: {arguments.odb}, die {um(die.dx()):.2f} x {um(die.dy()):.2f} um")

# floorplan
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES]
slices = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "periyar_slice"}
if level == "periyar_slice":
    utilization(cells, {})
    slvt_share(cells)
    slice_pin_edge()
    m6_band()
else:
    if len(slices) == 4:
        utilization(cells, slices)
    else:
        result(False, f"{len(slices)} of 4 slices placed")
    slvt_share(cells)
    slice_placement(slices)
    channels(slices, cells)
    top_pin_edges()

# scan
scan_chains(arguments.slice_odb)

# clock trees
for corner in spefs:
    parasitics(corner)
clock_trees()
if level == "periyar_top":
    cross_level_skew(arguments.arrivals_ss, "ss")
    cross_level_skew(arguments.arrivals_ff, "ff")

finish()
