import sys
import time

import pya


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


started = time.time()

try:
    source_path = gds_in
    target_path = gds_out
except NameError:
    fail("give -rd gds_in=FILE -rd gds_out=FILE")
thread_count = int(globals().get("threads", "2"))

layout = pya.Layout()
layout.read(source_path)
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {source_path}")
top = tops[0]


def um(value):
    return int(round(value / dbu))


def layer_indexes(numbers):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer in numbers]


def flat_region(numbers):
    region = pya.Region()
    for index in layer_indexes(numbers):
        region.insert(top.begin_shapes_rec(index))
    return region


def flat_shapes(numbers, skipped_cells=()):
    shapes = pya.RecursiveShapeIterator(layout, top, layer_indexes(numbers))
    if skipped_cells:
        shapes.unselect_cells(list(skipped_cells))
    return shapes


# die outline from the DEF
outline_index = layout.find_layer(189, 4)
die_boxes = []
if outline_index is not None:
    die_boxes = [shape.box for shape in top.shapes(outline_index).each() if shape.is_box()]
if len(die_boxes) != 1:
    fail("expected exactly one die outline (189/4) in the top cell")
die = die_boxes[0]
if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
    fail(f"layout {top.dbbox()} reaches beyond the die {die.to_dtype(dbu)}")
print(f"die {die.to_dtype(dbu)} in {top.name}")

# seal ring on the die edge
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("PCell library SG13_dev not found (run klayout -n sg13g2 with KLAYOUT_PATH set)")
declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge_box = float(defaults["edgeBox"].rstrip("u"))
seal_index = layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die.width() * dbu - 2 * edge_box:.3f}u",
    "w": f"{die.height() * dbu - 2 * edge_box:.3f}u",
})
seal_cell = layout.cell(seal_index)
if seal_cell.bbox().moved(die.p1 - pya.Point()) != die:
    fail(f"seal ring {seal_cell.dbbox()} does not match the die")

ring = pya.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in ((39, 4), (63, 0)):
        continue
    ring.insert(seal_cell.begin_shapes_rec(index))
ring.move(die.p1 - pya.Point())
ring.merge()
print(f"seal ring {ring.area() * dbu * dbu:.0f} um2")

# nothing may come near the seal ring
seal_clearance = 5.0
pad_clearance = 25.0
depth = max(min(point.x - die.left, die.right - point.x, point.y - die.bottom, die.top - point.y)
            for edge in ring.edges() for point in (edge.p1, edge.p2))
band = depth + um(pad_clearance + 1.0)
strips = [
    pya.Box(die.left, die.bottom, die.right, die.bottom + band),
    pya.Box(die.left, die.top - band, die.right, die.top),
    pya.Box(die.left, die.bottom, die.left + band, die.top),
    pya.Box(die.right - band, die.bottom, die.right, die.top),
]
near_ring = ring.sized(um(seal_clearance))
near_opening = ring.sized(um(pad_clearance))
conflicts = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in (63, 189) or (info.layer, info.datatype) == (39, 4):
        continue
    existing = pya.Region()
    for strip in strips:
        existing.insert(top.begin_shapes_rec_touching(index, strip))
    zone = near_opening if info.layer == 9 else near_ring
    hits = existing.interacting(zone)
    if not hits.is_empty():
        conflicts += hits.count()
        print(f"ERROR: {info} at {hits.bbox().to_dtype(dbu)} lies within the seal ring clearance")
if conflicts:
    fail(f"{conflicts} shapes within {seal_clearance} um of the seal ring or pad openings within {pad_clearance} um")

# Only polygons are copied. The PCell's registration texts state a wrong area
# and no PDK version.
for index in layout.layer_indexes():
    drawn = pya.Region(seal_cell.begin_shapes_rec(index))
    if not drawn.is_empty():
        top.shapes(index).insert(drawn.moved(die.p1 - pya.Point()))
layout.delete_cell(seal_index)
layout.cleanup()

# fill area inside the ring
pieces = pya.Region(die) - near_ring
fill_area = pieces.inside(pya.Region(die.enlarged(-1, -1)))

# instance outlines, which keep device fill away from every cell
feol_layers = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}
skipped = set()
macro_cells = set()
for cell in layout.each_cell():
    devices = any(not cell.bbox_per_layer(index).empty() for index in layer_indexes(feol_layers))
    if cell.name.startswith("VIA_") and not devices:
        skipped.add(cell.cell_index())
    if cell.name.startswith("RM_IHPSG13_"):
        macro_cells.add(cell.cell_index())
outlines = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in skipped:
        continue
    outlines.insert(instance.bbox())
    if instance.cell_index in macro_cells:
        macros.insert(instance.bbox())
for index in layer_indexes(feol_layers):
    outlines.insert(top.shapes(index))
print(f"{outlines.count()} cell outlines, {macros.count()} SRAM macros")

bond_pads = flat_region({41})
blocked = flat_region({26, 160})


def free_space(name, keep_out):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(250.0, 250.0)
    processor.tile_border(8.0, 8.0)
    processor.threads = thread_count
    processor.var("area", fill_area)
    script = "var free = area & _tile;"
    for number, (key, source, distance) in enumerate(keep_out):
        processor.input(key, source)
        processor.var(f"d{number}", um(distance))
        script += f" free = free - {key}.sized(d{number});"
    result = pya.Region()
    processor.output("result", result)
    processor.queue(script + " _output(result, free);")
    processor.execute(f"{name} keep-out")
    return result.merged()


# A footprint is the fill shape with a halo of half the fill spacing. Since
# footprints never overlap, the grid may shift from one free polygon to the
# next, and the halo adds to every keep-out distance below. The shift is
# free to the database unit, so shapes are snapped to the 5 nm grid after.
grid = um(0.005)


def place(name, free, shapes, halo):
    pattern = layout.create_cell(f"fill_{name}")
    footprint = pya.Box()
    for (layer, shape) in shapes:
        pattern.shapes(layout.layer(layer, 22)).insert(shape)
        footprint += shape
    footprint = footprint.enlarged(um(halo[0]), um(halo[1]))
    holder = layout.create_cell(f"fill_{name}_holder")
    cell_indexes = (holder.cell_index(), pattern.cell_index())
    remaining = pya.Region()
    holder.fill_region(free, pattern.cell_index(), footprint,
                       pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                       None, remaining, pya.Vector(0, 0), None)
    holder.flatten(True)
    count = holder.shapes(layout.layer(shapes[0][0], 22)).size()
    for (layer, _) in shapes:
        index = layout.layer(layer, 22)
        placed = pya.Region(holder.shapes(index))
        placed.merged_semantics = False
        top.shapes(index).insert(placed.snapped(grid, grid))
    for cell_index in cell_indexes:
        if layout.is_valid_cell_index(cell_index):
            layout.delete_cell(cell_index)
    return count, remaining


def box(width, height, x=0.0, y=0.0):
    return pya.Box(um(x), um(y), um(x + width), um(y + height))


def report(name, layer, count):
    area = pya.Region(top.shapes(layout.layer(layer, 22))).area() * dbu * dbu
    print(f"{name:10s} {count:8d} shapes {area / 1e6:7.3f} mm2 of fill"
          f" ({100 * area / (die.area() * dbu * dbu):5.2f}% of the die), {time.time() - started:.0f} s")


# activ and poly
# Each Activ square sits inside a poly square with 0.2 um to spare, so that no
# poly edge crosses Activ (GFil.j) and one keep-out serves both layers.
free = free_space("Activ", [("cells", outlines, 0.7)])
count, _ = place("activ", free, [(1, box(4.0, 4.0, 0.2, 0.2)), (5, box(4.4, 4.4))], (0.5, 0.5))
report("Activ", 1, count)
report("GatPoly", 5, count)

# metal1
# The bars are 2 um tall so that one fits between the rails of a standard
# cell row (3.34 um apart) at 0.5 um from each.
keep_out = [("metal", flat_shapes({8}, macro_cells), 0.25), ("pads", bond_pads, 2.75),
            ("blocked", blocked, 0.75), ("macros", macros, 0.75)]
free = free_space("Metal1", keep_out)
coarse, remaining = place("Metal1_coarse", free, [(8, box(3.0, 2.0))], (1.0, 0.25))
fine, _ = place("Metal1_fine", remaining, [(8, box(1.2, 1.2))], (0.3, 0.3))
report("Metal1", 8, coarse + fine)

# metal2 to metal5, macros keep their own up to metal4
for name, layer in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    if layer == 67:
        keep_out = [("metal", flat_shapes({layer}), 0.4)]
    else:
        keep_out = [("metal", flat_shapes({layer}, macro_cells), 0.4), ("macros", macros, 0.4)]
    keep_out += [("pads", bond_pads, 2.4), ("blocked", blocked, 0.6)]
    free = free_space(name, keep_out)
    coarse, remaining = place(f"{name}_coarse", free, [(layer, box(3.0, 3.0))], (0.6, 0.6))
    fine, _ = place(f"{name}_fine", remaining, [(layer, box(1.2, 1.2))], (0.4, 0.4))
    report(name, layer, coarse + fine)

# top metals
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    keep_out = [("metal", flat_shapes({layer}), 1.55), ("pads", bond_pads, 3.45), ("blocked", blocked, 3.45)]
    free = free_space(name, keep_out)
    count, _ = place(name, free, [(layer, box(5.0, 10.0))], (1.55, 1.55))
    report(name, layer, count)

if len(layout.top_cells()) != 1:
    fail(f"top cells after fill: {[cell.name for cell in layout.top_cells()]}")
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target_path, options)
print(f"wrote {target_path} in {time.time() - started:.0f} s")
