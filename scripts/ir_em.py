import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/signoff/oystercatcher",
                    help="output folder of a sign-off run that includes the ir check")
parser.add_argument("--odb", default="build/flow/results/ihp-sg13g2/oystercatcher/base/6_final.odb")
parser.add_argument("--lef", default=os.path.expandvars(
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
parser.add_argument("--nets", default="VDD,VSS", help="supply nets that must have a current file")
arguments = parser.parse_args()

failures = []


def verdict(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures.append(name)


def finish():
    print("IR_EM FAIL" if failures else "IR_EM PASS")
    sys.stdout.flush()
    # openroad -python reports SystemExit as an error, so leave directly
    os._exit(1 if failures else 0)


# drop figures of the sign-off run
# The 3% limit is judged by the sign-off command's own ir check. Its figures
# are only listed here, beside the current densities that it does not judge.
report_file = os.path.join(arguments.out, "report.json")
try:
    with open(report_file) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    verdict(False, "report", f"cannot read {report_file}: {error}")
    finish()
ir = report.get("checks", {}).get("ir")
if ir is None or "ir" in report.get("not_run", []):
    verdict(False, "report", f"{report_file} has no ir check")
    finish()
print(f"ir check: {ir.get('status')}")
for item in ir.get("items", []):
    print(f"  {item.get('status')} {item.get('name')}: {item.get('text')}")
for name, value in sorted(ir.get("figures", {}).items()):
    print(f"  {name} = {value}")
for note in ir.get("notes", []):
    print(f"  note: {note}")

# limits of the technology LEF
# Routing layers are limited in mA per um of width and cut layers in mA per
# cut. A width table in place of a single value is not read, so it fails.
limits = {}
layer_types = {}
minimum_widths = {}
layer = None
with open(arguments.lef) as handle:
    for line in handle:
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "END" and layer is not None and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer is None:
            continue
        elif words[0] == "TYPE":
            layer_types[layer] = words[1]
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            minimum_widths[layer] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                verdict(False, "technology LEF", f"unread limit on {layer}: {line.strip()}")
                finish()
            limits[layer] = float(words[2])
if not limits:
    verdict(False, "technology LEF", f"no DCCURRENTDENSITY in {arguments.lef}")
    finish()
print("limits: " + ", ".join(
    f"{name} {value:g} mA/{'cut' if layer_types.get(name) == 'CUT' else 'um'}" for name, value in limits.items()))

# supply shapes of the database
database = odb.dbDatabase.create()
if not os.path.exists(arguments.odb):
    verdict(False, "database", f"no {arguments.odb}")
    finish()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
tech = database.getTech()
bucket_size = 20 * units


class Index:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, key, box, value):
        for i in range(box[0] // bucket_size, box[2] // bucket_size + 1):
            for j in range(box[1] // bucket_size, box[3] // bucket_size + 1):
                self.buckets[key, i, j].append((box, value))

    def near(self, key, x0, y0, x1, y1):
        found = {}
        for i in range(min(x0, x1) // bucket_size, max(x0, x1) // bucket_size + 1):
            for j in range(min(y0, y1) // bucket_size, max(y0, y1) // bucket_size + 1):
                for box, value in self.buckets.get((key, i, j), []):
                    found[box, value] = None
        return list(found)


def inside(box, x, y, slack=1):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


# narrowest cross-section along a segment
# The segment is sampled at its ends and wherever it crosses a shape's edge,
# and a slanted one is taken along its longer axis. At each sample the widest
# shape that holds it counts, since overlapping shapes share the current, and
# the narrowest sample bounds the segment.
def segment_width(shapes, layer, x0, y0, x1, y1):
    candidates = [box for box, _ in shapes.near(layer, x0, y0, x1, y1)]
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    if not horizontal:
        x0, y0, x1, y1 = y0, x0, y1, x1
        candidates = [(box[1], box[0], box[3], box[2]) for box in candidates]
    if x1 < x0:
        x0, y0, x1, y1 = x1, y1, x0, y0
    samples = {x0, x1}
    for box in candidates:
        for edge in (box[0], box[2]):
            for sample in (edge - 1, edge, edge + 1):
                if x0 <= sample <= x1:
                    samples.add(sample)
    width = None
    for sample in samples:
        y = y0 if x1 == x0 else y0 + (y1 - y0) * (sample - x0) // (x1 - x0)
        across = max((box[3] - box[1] for box in candidates if inside(box, sample, y)), default=0)
        width = across if width is None else min(width, across)
    return width or 0


def cut_between(lower, upper):
    lower_level = tech.findLayer(lower)
    upper_level = tech.findLayer(upper)
    if lower_level is None or upper_level is None:
        return None
    if lower_level.getNumber() > upper_level.getNumber():
        lower_level, upper_level = upper_level, lower_level
    above = lower_level.getUpperLayer()
    if above is not None and above.getType() == "CUT" and above.getUpperLayer() is not None \
            and above.getUpperLayer().getName() == upper_level.getName():
        return above.getName()
    return None


def net_shapes(net):
    wires = Index()
    vias = Index()
    via_cuts = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                if not cuts:
                    continue
                cut_layer = cuts[0].getTechLayer().getName()
                via_cuts[len(via_cuts)] = (cut_layer, len(cuts), rect)
                vias.add(cut_layer, rect, len(via_cuts) - 1)
                x, y = box.getViaXY()
                for shape in via.getBoxes():
                    if shape.getTechLayer().getType() == "ROUTING":
                        bounds = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                        wires.add(shape.getTechLayer().getName(), bounds, bounds)
            else:
                wires.add(box.getTechLayer().getName(), rect, rect)

    # the grid also has nodes on the supply pins of cells, macros and pads
    for iterm in net.getITerms():
        for shape_layer, rect in iterm.getGeometries():
            if shape_layer is None or shape_layer.getType() != "ROUTING":
                continue
            bounds = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            wires.add(shape_layer.getName(), bounds, bounds)
    return wires, vias, via_cuts


# current files of the sign-off run
# Each row is one resistor of the grid between two nodes, each node given by
# layer and position in um, with its current in amperes. A via row joins
# nodes on two layers, and rows that meet the same via array are summed and
# shared over its cuts.
current_files = sorted(glob.glob(os.path.join(arguments.out, "**", "ir", "*.current.csv"), recursive=True))
found_nets = {re.sub(r"\.current\.csv$", "", os.path.basename(path)): path for path in current_files}
for net_name in arguments.nets.split(","):
    verdict(net_name in found_nets, f"current file {net_name}",
            found_nets.get(net_name, f"none under {arguments.out}"))
if not found_nets:
    finish()

columns = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
print(f"{'net':6} {'layer':10} {'rows':>9} {'worst':>10} {'limit':>7} {'use':>7}  at")
for net_name, path in sorted(found_nets.items()):
    net = block.findNet(net_name)
    if net is None:
        verdict(False, f"net {net_name}", f"not in {arguments.odb}")
        continue
    wires, shapes_vias, via_cuts = net_shapes(net)
    worst = {}
    over = []
    unread = []
    guessed = collections.Counter()
    via_current = collections.defaultdict(float)
    counts = collections.Counter()
    rows = 0
    with open(path, newline="") as handle:
        table = csv.reader(handle)
        header = [name.strip() for name in next(table, [])]
        if any(name not in header for name in columns):
            verdict(False, f"current file {net_name}", f"columns {header}, expected {columns}")
            continue
        position = [header.index(name) for name in columns]
        for number, row in enumerate(table, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = (row[index] for index in position)
                points = [(round(float(x0) * units), round(float(y0) * units)),
                          (round(float(x1) * units), round(float(y1) * units))]
                milliamps = abs(float(current)) * 1000.0
            except (ValueError, IndexError):
                unread.append(number)
                continue
            rows += 1

            if layer0 != layer1:
                cut_layer = cut_between(layer0, layer1)
                if cut_layer is None or cut_layer not in limits:
                    unread.append(number)
                    continue
                # The grid joins a via to the nearest node of the other layer,
                # so a row may have only one end on the via array.
                (x0, y0), (x1, y1) = points
                counts[cut_layer] += 1
                arrays = shapes_vias.near(cut_layer, x0, y0, x1, y1)
                match = next((value for box, value in arrays if inside(box, x0, y0) and inside(box, x1, y1)), None)
                if match is None:
                    match = next((value for box, value in arrays if inside(box, x0, y0) or inside(box, x1, y1)), None)
                if match is None:
                    # no via array found, so the row is judged as a single cut
                    guessed[cut_layer] += 1
                    match = (cut_layer, number, (x0 + x1) // 2, (y0 + y1) // 2)
                via_current[match] += milliamps
                continue

            if layer0 not in limits:
                unread.append(number)
                continue
            counts[layer0] += 1
            width = segment_width(wires, layer0, *points[0], *points[1])
            if width == 0:
                # no shape found, so the segment is judged at the layer's minimum width
                guessed[layer0] += 1
                width = minimum_widths.get(layer0, 0.0) * units
            if width <= 0:
                unread.append(number)
                continue
            density = milliamps / (width / units)
            ratio = density / limits[layer0]
            location = f"({x0}, {y0}) to ({x1}, {y1})"
            if ratio > worst.get(layer0, (0.0,))[0]:
                worst[layer0] = (ratio, density, location)
            if ratio > 1.0:
                over.append((ratio, layer0, density, location))

    for key, milliamps in via_current.items():
        if isinstance(key, tuple):
            cut_layer, cuts, location = key[0], 1, f"({key[2] / units:.3f}, {key[3] / units:.3f})"
        else:
            cut_layer, cuts, rect = via_cuts[key]
            location = f"({rect[0] / units:.3f}, {rect[1] / units:.3f}), {cuts} cuts"
        density = milliamps / cuts
        ratio = density / limits[cut_layer]
        if ratio > worst.get(cut_layer, (0.0,))[0]:
            worst[cut_layer] = (ratio, density, location)
        if ratio > 1.0:
            over.append((ratio, cut_layer, density, location))

    for name in limits:
        if name not in worst:
            continue
        ratio, density, location = worst[name]
        unit = "mA/cut" if layer_types.get(name) == "CUT" else "mA/um"
        print(f"{net_name:6} {name:10} {counts[name]:>9} {density:10.4f} {limits[name]:7g} "
              f"{100 * ratio:6.1f}%  {location} ({unit})")
    if guessed:
        print(f"  {net_name}: judged at minimum width or one cut, with no shape found: "
              + ", ".join(f"{name} {count}" for name, count in sorted(guessed.items())))
    for ratio, name, density, location in sorted(over, reverse=True)[:10]:
        print(f"  over: {name} {density:.4f} ({100 * ratio:.0f}% of {limits[name]:g}) at {location}")
    verdict(not unread and rows > 0, f"rows {net_name}",
            f"{rows} read, {len(unread)} unread{', first at line ' + str(unread[0]) if unread else ''}")
    verdict(not over, f"current density {net_name}",
            f"{len(over)} segments or vias over the limit" if over else "every segment and via within its limit")

finish()
