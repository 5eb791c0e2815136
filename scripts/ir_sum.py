"""Usage: python3 scripts/ir_sum.py --slice-run DIR --top-run DIR --top-def DEF --slice-lef LEF --out DIR"""

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

import numpy as np

SLICES = ("u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3")
PIXEL_UM = 1.0
ZOOM = 2

failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def stop(message):
    fail(message)
    print("ir sum: stopped")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def log_figure(run, net, label):
    path = os.path.join(run, "ir", f"{net}.log")
    match = re.search(rf"^{label}\s*:\s*(\S+)", read_text(path), re.MULTILINE)
    if match is None:
        stop(f"{path} has no '{label}' line")
    return float(match.group(1))


def voltages(run, net):
    """Node drops in volts from the sign-off's voltage file, with each node's instance and place."""
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    supply = log_figure(run, net, "Supply voltage")
    names, xs, ys, drops = [], [], [], []
    try:
        with open(path) as file:
            rows = csv.reader(file)
            header = next(rows)
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                stop(f"{path} has an unknown header {header}")
            for number, row in enumerate(rows, 2):
                if len(row) != 6:
                    stop(f"{path}:{number} cannot be read: {row}")
                try:
                    x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    stop(f"{path}:{number} cannot be read: {row}")
                names.append(row[0].replace("\\", ""))
                xs.append(x)
                ys.append(y)
                drops.append(voltage if supply == 0 else supply - voltage)
    except (OSError, StopIteration, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if not names:
        stop(f"{path} holds no node")
    return {"names": np.array(names), "x": np.array(xs), "y": np.array(ys), "drop": np.array(drops)}


def check_item(report, net, drop, reference, path):
    """The worst drop read from the voltage file must be the sign-off's own figure."""
    items = {item["name"]: item["text"] for item in report["checks"].get("ir", {}).get("items", [])}
    text = items.get(f"drop/{net}")
    match = re.match(r"([0-9.]+) %", text or "")
    if match is None:
        stop(f"{path}: the ir check has no figure for {net}")
    if abs(float(match.group(1)) - 100 * drop / reference) > 0.01:
        stop(f"{path}: {net} reads {100 * drop / reference:.3f}% from the voltage file, {match.group(1)}% in the report")


def load_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if "ir" not in report.get("checks", {}):
        stop(f"{path} has no ir check")
    return report, path


def placements(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if units is None or die is None:
        stop(f"{path} has no UNITS or DIEAREA")
    scale = int(units.group(1))
    found = {}
    for name, x, y, orient in re.findall(r"- (u_slice_\d) periyar_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        found[name] = (int(x) / scale, int(y) / scale, orient)
    missing = [name for name in SLICES if name not in found]
    if missing:
        stop(f"{path} does not place {missing}")
    return found, [int(value) / scale for value in die.groups()]


def place(x, y, origin, size):
    """Slice coordinates into the die, by the DEF orientation of the copy."""
    left, bottom, orient = origin
    width, height = size
    flipped_x = {"N": x, "S": width - x, "FN": width - x, "FS": x}[orient]
    flipped_y = {"N": y, "S": height - y, "FN": y, "FS": height - y}[orient]
    return left + flipped_x, bottom + flipped_y


def colour(fraction):
    """Blue through green and yellow to red up to the limit, white above it."""
    stops = np.array([[0.0, 40, 60, 160], [0.33, 40, 170, 90], [0.66, 240, 220, 40], [1.0, 220, 40, 30]])
    fraction = np.clip(fraction, 0, None)
    rgb = np.stack([np.interp(np.minimum(fraction, 1.0), stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], -1)
    rgb[fraction > 1.0] = 255
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                   + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def drop_map(path, die, layers, slice_boxes, full_scale):
    """layers: (x, y, drop) arrays in die microns; the worst drop of each pixel is drawn."""
    width = int(np.ceil((die[2] - die[0]) / PIXEL_UM))
    height = int(np.ceil((die[3] - die[1]) / PIXEL_UM))
    worst = np.full((height, width), -1.0)
    for xs, ys, drops in layers:
        columns = np.clip(((xs - die[0]) / PIXEL_UM).astype(int), 0, width - 1)
        rows = np.clip(((die[3] - ys) / PIXEL_UM).astype(int), 0, height - 1)
        np.maximum.at(worst, (rows, columns), drops)
    image = colour(worst / full_scale)
    image[worst < 0] = (60, 60, 60)
    for left, bottom, right, top in slice_boxes:
        columns = [int((value - die[0]) / PIXEL_UM) for value in (left, right)]
        rows = [int((die[3] - value) / PIXEL_UM) for value in (top, bottom)]
        image[rows[0]:rows[1], min(columns[0], width - 1)] = 200
        image[rows[0]:rows[1], min(columns[1], width - 1)] = 200
        image[rows[0], columns[0]:columns[1]] = 200
        image[min(rows[1], height - 1), columns[0]:columns[1]] = 200
    # scale: the limit at the level of the tick marks near the top, white above it
    levels = np.linspace(1.2, 0, height)
    bar = colour(levels)[:, None, :].repeat(12, 1)
    for tick in (0.25, 0.5, 0.75, 1.0):
        bar[int(np.argmin(np.abs(levels - tick))), :6] = 0
    gap = np.full((height, 4, 3), 255, np.uint8)
    picture = np.concatenate([image, gap, bar], 1)
    write_png(path, picture.repeat(ZOOM, 0).repeat(ZOOM, 1))


def main():
    parser = argparse.ArgumentParser(prog="ir_sum.py")
    parser.add_argument("--slice-run", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off output folder")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, for the slice placements")
    parser.add_argument("--slice-lef", required=True, help="the slice's LEF, for its size")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the limit over the workload's power")
    parser.add_argument("--limit", type=float, default=3.0, help="static drop limit per rail, percent")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    slice_report, slice_path = load_report(options.slice_run)
    top_report, top_path = load_report(options.top_run)
    slice_power = slice_report.get("figures", {}).get("power_mw")
    if slice_power is None:
        stop(f"{slice_path} has no power_mw figure")

    # the top's run must draw each slice's own power from the switched rail
    switched_power = log_figure(options.top_run, "VDD_SW", "Total power") * 1e3
    expected = len(SLICES) * slice_power
    slices_fed = abs(switched_power - expected) <= 0.01 * expected

    # the top's run must feed every rail at its bump points, not along its straps
    notes = " ".join(top_report["checks"]["ir"].get("notes", []))
    bump_points = 0
    for net in ("VDD", "VDD_SW", "VSS"):
        match = re.search(rf"\b{net} at the (\d+) points of power.sources", notes)
        if match is None:
            stop(f"{top_path}: the ir check does not feed {net} at power.sources (notes: {notes or 'none'})")
        bump_points += int(match.group(1))
    if not slices_fed:
        fail(f"the top's run drew {switched_power:.1f} mW from VDD_SW, against {expected:.1f} mW for four slices "
             f"at the {slice_power:.1f} mW of the slice's own run, so its drop at the slice pins leaves their "
             f"current out")

    nodes = {}
    for run, report, path, nets in ((options.slice_run, slice_report, slice_path, ("VDD", "VSS")),
                                    (options.top_run, top_report, top_path, ("VDD", "VDD_SW", "VSS"))):
        for net in nets:
            data = voltages(run, net)
            reference = log_figure(run, net, "Supply voltage") or log_figure(run, "VDD", "Supply voltage")
            check_item(report, net, data["drop"].max(), reference, path)
            nodes[(run, net)] = data
    supply = log_figure(options.top_run, "VDD", "Supply voltage")
    if supply <= 0:
        stop("the top's VDD log gives no supply voltage")

    # macros of the slice, whose whole current the solver hangs on one node
    instances = os.path.join(options.slice_run, "power", "instances.tsv")
    macros = set()
    for line in read_text(instances).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) < 2:
            stop(f"{instances} has an unreadable line: {line}")
        if re.match(r"fake(ram|regfile)_", fields[1]):
            macros.add(fields[0])

    def worst(data, keep):
        chosen = data["drop"][keep]
        if chosen.size == 0:
            stop("a rail has no node of the kind asked for")
        index = int(np.argmax(chosen))
        return chosen[index], data["names"][keep][index], data["x"][keep][index], data["y"][keep][index]

    def percent(volts):
        return 100 * volts * options.scale / supply

    def at_slices(data):
        return np.isin(data["names"], SLICES)

    def everywhere(data):
        return np.ones(len(data["names"]), bool)

    def at_cells(data):
        return ~np.isin(data["names"], list(macros))

    top_switched = nodes[(options.top_run, "VDD_SW")]
    top_vdd = nodes[(options.top_run, "VDD")]
    top_vss = nodes[(options.top_run, "VSS")]
    slice_vdd = nodes[(options.slice_run, "VDD")]
    slice_vss = nodes[(options.slice_run, "VSS")]
    for net, data in (("VDD_SW", top_switched), ("VSS", top_vss)):
        missing = [name for name in SLICES if name not in set(data["names"])]
        if missing:
            stop(f"the top's {net} voltage file has no node for {missing}")
    # rail: the top's drop at the slice pins and at its own cells, and the slice's own drop
    rails = [("VDD_SW", worst(top_switched, at_slices(top_switched)), None, worst(slice_vdd, everywhere(slice_vdd)),
              worst(slice_vdd, at_cells(slice_vdd))),
             ("VDD", None, worst(top_vdd, ~at_slices(top_vdd)), None, None),
             ("VSS", worst(top_vss, at_slices(top_vss)), worst(top_vss, ~at_slices(top_vss)),
              worst(slice_vss, everywhere(slice_vss)), worst(slice_vss, at_cells(slice_vss)))]

    def cell(value):
        return f"{value:.2f}" if value is not None else "-"

    lines = [f"static drop at {options.scale:g} times the workload's power, scaled from the sign-off runs at the "
             f"workload's power, against {options.limit:g}% of {supply:g} V",
             f"top run: {options.top_run} ({switched_power:.1f} mW on VDD_SW), fed at {bump_points} bump points",
             f"slice run: {options.slice_run} ({slice_power:.1f} mW a slice)",
             "",
             f"{'rail':8s} {'top at slice pins %':>19s} {'top at cells %':>14s} {'slice %':>8s} {'sum %':>7s} "
             f"{'limit %':>8s}  verdict"]
    places = []
    for net, pins, cells, part, part_cells in rails:
        at_pins = percent(pins[0]) if pins else None
        at_cells_share = percent(cells[0]) if cells else None
        own = percent(part[0]) if part else None
        total = max((at_pins or 0.0) + (own or 0.0), at_cells_share or 0.0)
        verdict = "pass" if total <= options.limit else "FAIL"
        if pins and not slices_fed:
            verdict = "void"
        lines.append(f"{net:8s} {cell(at_pins):>19s} {cell(at_cells_share):>14s} {cell(own):>8s} {total:7.2f} "
                     f"{options.limit:8.2f}  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{net}: {total:.2f}% against {options.limit:g}%")
        if pins:
            places.append(f"{net} top at the slice pins: {pins[1]} ({pins[2]:.1f}, {pins[3]:.1f})")
        if cells:
            places.append(f"{net} top at its cells: {cells[1]} ({cells[2]:.1f}, {cells[3]:.1f})")
        if part:
            places.append(f"{net} slice: {part[1]} ({part[2]:.1f}, {part[3]:.1f}), at its standard cells alone "
                          f"{percent(part_cells[0]):.2f}%")
    lines += ["", "worst nodes:"] + [f"  {place}" for place in places]
    lines += ["",
              "The top's figure at a slice's pins is read at the node on which the solver hangs that slice's whole",
              "current, reached through the slice's own M6 pins, so it is above the drop at the pins. The slice's",
              "figure is its worst node, an SRAM centre for the same reason."]
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(options.out, "ir_sum.txt"), "w") as file:
        file.write(report + "\n")

    # drop maps: the slice's own drop in each copy sits on the top's drop at that copy's node
    origins, die = placements(options.top_def)
    lef_size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", read_text(options.slice_lef), re.MULTILINE)
    if lef_size is None:
        stop(f"{options.slice_lef} has no SIZE")
    size = (float(lef_size.group(1)), float(lef_size.group(2)))
    boxes = [(origins[name][0], origins[name][1], origins[name][0] + size[0], origins[name][1] + size[1])
             for name in SLICES]
    full_scale = options.limit * supply / 100 / options.scale
    for net, top_data, part in (("VDD_SW", top_switched, slice_vdd), ("VDD", top_vdd, None), ("VSS", top_vss, slice_vss)):
        own = ~at_slices(top_data)
        layers = [(top_data["x"][own], top_data["y"][own], top_data["drop"][own])]
        if part is not None:
            for name in SLICES:
                base = top_data["drop"][top_data["names"] == name]
                xs, ys = place(part["x"], part["y"], origins[name], size)
                layers.append((xs, ys, part["drop"] + base.max()))
        picture = os.path.join(options.out, f"ir_{net}.png")
        drop_map(picture, die, layers, boxes, full_scale)
        print(f"map   {picture}")

    print(f"ir sum: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
