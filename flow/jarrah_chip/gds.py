# Chip GDS with seal ring and fill

import sys
import time

import pya

started = time.time()


def report(message):
    print(f"gds: {time.time() - started:6.1f} s  {message}", flush=True)


def fail(message):
    print(f"gds: error: {message}", flush=True)
    sys.exit(1)


# Read the run's arguments
# The builtin input() stands in when -rd input is not given.
if callable(input):
    fail("give the flow's GDS with -rd input=FILE")
input_path = input
try:
    output_path = output
except NameError:
    fail("give the result with -rd output=FILE")
threads = int(globals().get("threads", 4))

layout = pya.Layout()
layout.read(input_path)
dbu = layout.dbu
report(f"read {input_path}, {layout.cells()} cells")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Find the top cell and the die
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {', '.join(cell.name for cell in tops)}")
top = tops[0]
die_boxes = [shape.bbox() for shape in top.shapes(layer(189, 4)).each()]
if len(die_boxes) != 1:
    fail(f"expected one die outline (189/4) in {top.name}, found {len(die_boxes)}")
die = die_boxes[0]
for number, datatype in [(39, 0), (39, 4)]:
    if not pya.Region(top.begin_shapes_rec(layer(number, datatype))).is_empty():
        fail(f"{top.name} already holds EdgeSeal shapes ({number}/{datatype})")
report(f"top cell {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# Collect the device keep-out
# Fill on Activ and GatPoly stays 1.5 um outside every instance's bounding box, which covers the largest
# Activ:filler and GatPoly:filler spacing to the devices inside (AFil.i, to PWell:block).
device_margin = 1.5
outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
device_layers = [(1, 0), (1, 20), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0),
                 (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
for number, datatype in device_layers:
    outlines.insert(top.shapes(layer(number, datatype)))
device_keepout = outlines.sized(um(device_margin))
report(f"device keep-out from {top.child_instances()} instances")

# Find the hardened blocks
# A block's free area and Metal fill are worked out once, in its own coordinates, and copied to each placement.
blocks = {}
flat = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.child_cells() > 0 and cell.bbox().area() * dbu * dbu > 250000.0:
        if instance.is_regular_array() or instance.is_complex():
            flat.add(cell.cell_index())
        blocks.setdefault(cell.cell_index(), []).append(instance.trans)
for cell_index in flat:
    del blocks[cell_index]
block_outlines = pya.Region()
for cell_index, placements in blocks.items():
    for placement in placements:
        block_outlines.insert(layout.cell(cell_index).bbox().transformed(placement))
for cell_index, placements in blocks.items():
    report(f"block {layout.cell(cell_index).name}, {len(placements)} placements")

# Build the seal ring
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev library: run klayout -n sg13g2 with KLAYOUT_PATH at the kit's libs.tech/klayout")
declaration = library.layout().pcell_declaration("sealring")
if declaration is None:
    fail("SG13_dev has no sealring PCell")
edge_box = None
for parameter in declaration.get_parameters():
    if parameter.name == "edgeBox":
        edge_box = float(str(parameter.default).rstrip("u"))
if edge_box is None:
    fail("the sealring PCell has no edgeBox parameter")

# The PCell's l runs along x and w along y. The kit's seal ring script passes them the other way round, which
# only a square die survives.
ring_length = die.width() * dbu - 2 * edge_box
ring_width = die.height() * dbu - 2 * edge_box
ring_size = {"l": f"{ring_length:.3f}u", "w": f"{ring_width:.3f}u"}
seal = layout.cell(layout.add_pcell_variant(library, declaration.id(), ring_size))
seal_shift = pya.Trans(die.left, die.bottom)
seal_boundary = pya.Region(seal.begin_shapes_rec(layer(39, 4))).transformed(seal_shift)
if seal_boundary.bbox() != die:
    fail(f"seal ring boundary {seal_boundary.bbox()} does not match the die {die}")

# Copy the ring's polygons into the top cell
# The PCell's text labels (the kit's commit and the ring's size) are left out, as they are no part of the ring.
for layer_index in layout.layer_indexes():
    polygons = pya.Region(seal.begin_shapes_rec(layer_index))
    if not polygons.is_empty():
        top.shapes(layer_index).insert(polygons.transformed(seal_shift))
seal.prune_cell()
edge_seal = pya.Region(top.shapes(layer(39, 0))).merged()
inner = edge_seal.holes()
if inner.count() != 1:
    fail(f"the EdgeSeal ring has {inner.count()} openings, expected one")
report(f"seal ring {ring_length + 2 * edge_box:.2f} x {ring_width + 2 * edge_box:.2f} um at the die outline")

# Keep every fill shape 5 um inside the ring (Seal.b asks 4.9 um of Activ)
seal_margin = 5.0
fill_area = inner.sized(-um(seal_margin))

# Define the fill patterns (um) by shapes, footprint and pitch, and the keep-outs of their layers
# A footprint holds its shapes with half their spacing around them. Footprints never overlap, so the shapes
# keep their spacing wherever fill_region puts them, across tile edges too, and each keep-out is drawn smaller
# by that margin. Every polygon of free area gets its own pattern offset.
# Activ squares carry two GatPoly bars that overhang them by 0.2 um (GFil.j asks 0.18). Squares keep 1.22 um
# apart and bars 0.82 um (GFil.c 0.8).
# Metal takes 3 um squares first, then 1 by 3 um bars upright and across, then 1 um squares, all at least
# 0.6 um apart. The bars fill the long gaps between wires that a square only dots, which a partition's Metal2
# and Metal3 need to reach 25% in every window. The large squares stand on a 4.4 um pitch from Metal3 up,
# which keeps those layers clear of the 60% global maximum.
# TopMetal squares keep 3.4 um apart, since an exact 3.0 um gives false TM1Fil.b markers.
tile = 160.0
border = 6.0
grid = 0.005
metal_layers = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
top_metal_layers = [("TopMetal1", 126), ("TopMetal2", 134)]
activ_unit = {(1, 22): [(0.61, 0.61, 4.39, 4.39)], (5, 22): [(0.41, 0.86, 4.59, 2.06), (0.41, 2.94, 4.59, 4.14)]}
fills = [{"name": "Activ", "patterns": [(activ_unit, (0.0, 0.0, 5.0, 5.0), (5.0, 5.0))]}]
for name, number in metal_layers:
    pitch = 4.0 if number in (8, 10) else 4.4
    fills.append({"name": name, "number": number, "keepout": 0.5, "trans": 1.1, "margin": 0.3,
                  "patterns": [({(number, 22): [(0.3, 0.3, 3.3, 3.3)]}, (0.0, 0.0, 3.6, 3.6), (pitch, pitch)),
                               ({(number, 22): [(0.3, 0.3, 1.3, 3.3)]}, (0.0, 0.0, 1.6, 3.6), (1.6, 3.6)),
                               ({(number, 22): [(0.3, 0.3, 3.3, 1.3)]}, (0.0, 0.0, 3.6, 1.6), (3.6, 1.6)),
                               ({(number, 22): [(0.3, 0.3, 1.3, 1.3)]}, (0.0, 0.0, 1.6, 1.6), (1.6, 1.6))]})
for name, number in top_metal_layers:
    fills.append({"name": name, "number": number, "keepout": 3.2, "trans": 5.0, "margin": 1.7,
                  "patterns": [({(number, 22): [(1.7, 1.7, 8.3, 8.3)]}, (0.0, 0.0, 10.0, 10.0), (10.0, 10.0))]})

# Count the layers as the kit's density rules do, by drawing, filler and mask (slits are not subtracted)
density_layers = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)]}
for name, number in metal_layers + top_metal_layers:
    density_layers[name] = [(number, 0), (number, 22)]


class TileStore(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile_box, result, dbu, clip):
        self.tiles[(iy, ix)] = result.dup() if isinstance(result, pya.Region) else result


def shapes_of(cell, pairs, skipped):
    iterator = pya.RecursiveShapeIterator(layout, cell, [layer(number, datatype) for number, datatype in pairs])
    if skipped:
        iterator.unselect_cells(skipped)
    return iterator


def tiled(frame):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
    processor.tile_border(border, border)
    processor.frame = frame.to_dtype(dbu)
    return processor


def add_keepouts(processor, cell, skipped):
    processor.input("trans", shapes_of(cell, [(26, 0)], skipped))
    processor.input("blocked", shapes_of(cell, [(41, 0), (160, 0)], skipped))
    processor.input("passiv", shapes_of(cell, [(9, 0)], skipped))
    keepouts = {}
    for fill in fills[1:]:
        number = fill["number"]
        processor.input(f"metal_{number}", shapes_of(cell, [(number, 0), (number, 2), (number, 22)], skipped))
        processor.input(f"nofill_{number}", shapes_of(cell, [(number, 23), (number, 24)], skipped))
        spacing = um(fill["keepout"] - fill["margin"])
        keepout = f"metal_{number}.sized({spacing}) + trans.sized({um(fill['trans'] - fill['margin'])})"
        keepout += f" + nofill_{number} + blocked"
        if number in (126, 134):
            keepout += f" + passiv.sized({spacing})"
        keepouts[fill["name"]] = keepout
    return keepouts


def fill_tiles(fill, tiles):
    holder = layout.create_cell(f"fill_{fill['name']}")
    for number, (pattern, footprint, pitch) in enumerate(fill["patterns"]):
        cell = layout.create_cell(f"fill_{fill['name']}_{number}")
        for (shape_layer, datatype), boxes in pattern.items():
            for box in boxes:
                cell.shapes(layer(shape_layer, datatype)).insert(pya.Box(*[um(value) for value in box]))
        footprint = pya.Box(*[um(value) for value in footprint])
        step_x, step_y = [um(value) for value in pitch]
        last = number == len(fill["patterns"]) - 1
        for key in sorted(tiles):
            region = tiles[key]
            if region.is_empty():
                continue
            rest = None if last else pya.Region()
            holder.fill_region(region, cell.cell_index(), footprint, pya.Vector(step_x, 0), pya.Vector(0, step_y), None,
                               rest, pya.Vector(0, 0), None)
            if not last:
                tiles[key] = rest.merged()
    holder.flatten(True)

    # Snap the fill to the kit's 5 nm grid
    # fill_region offsets a pattern to suit each polygon, off the grid where the polygon is (the seal ring's
    # corners), and every spacing above has room for the 2.5 nm that snapping can take.
    shapes = {}
    for layer_index in layout.layer_indexes():
        if not holder.shapes(layer_index).is_empty():
            placed = pya.Region(holder.shapes(layer_index))
            placed.merged_semantics = False
            shapes[layer_index] = placed.snapped(um(grid), um(grid))
            shapes[layer_index].merged_semantics = False
    holder.delete()
    return shapes


# Fill each block once in its own coordinates
# Metal1 to Metal5 of a block are filled here and copied to each placement. TopMetal is left to the die, whose
# straps cross the blocks.
block_metals = [name for name, number in metal_layers]
block_free = {fill["name"]: pya.Region() for fill in fills[1:]}
block_fill = {name: {} for name in block_metals}
block_area = {name: 0 for name in density_layers}
for cell_index, placements in blocks.items():
    cell = layout.cell(cell_index)
    frame = cell.bbox().enlarged(um(border), um(border))
    processor = tiled(frame)
    frame_region = pya.Region(frame)
    processor.input("frame", frame_region)
    free = {}
    for name, keepout in add_keepouts(processor, cell, []).items():
        free[name] = TileStore()
        processor.output("free_" + name, free[name])
        processor.queue(f"_output(free_{name}, (_tile & frame) - ({keepout}))")
    area = {}
    for name, pairs in density_layers.items():
        area[name] = TileStore()
        processor.input(f"density_{name}", shapes_of(cell, pairs, []))
        processor.output(f"area_{name}", area[name])
        processor.queue(f"_output(area_{name}, (density_{name} & _tile).area)")
    processor.execute(f"free area of {cell.name}")
    for name, store in area.items():
        block_area[name] += len(placements) * sum(store.tiles.values())
    report(f"free area of {cell.name} in {len(area['Activ'].tiles)} tiles")
    for fill in fills[1:]:
        name = fill["name"]
        if name in block_metals:
            for layer_index, shapes in fill_tiles(fill, free[name].tiles).items():
                placed = block_fill[name].setdefault(layer_index, pya.Region())
                placed.merged_semantics = False
                for placement in placements:
                    placed += shapes.transformed(placement)
            report(f"{name} of {cell.name} filled")
        else:
            local = pya.Region()
            for key in sorted(free[name].tiles):
                local += free[name].tiles[key]
            for placement in placements:
                block_free[name] += local.transformed(placement)

# Find the die's free area and density tile by tile, blocks excluded
# Around and over a block, the die's own keep-outs are collected to drop the block fill that they hit.
skipped = list(blocks)
processor = tiled(die)
inputs = {"fill_area": fill_area, "devices": device_keepout, "block_outlines": block_outlines,
          "block_frames": block_outlines.sized(um(border))}
for name, region in list(inputs.items()) + [(f"block_free_{name}", region) for name, region in block_free.items()]:
    processor.input(name, region)
processor.input("activ_blocked", shapes_of(top, [(1, 23), (5, 23)], skipped))
free = {}
conflicts = {}
keepouts = add_keepouts(processor, top, skipped)
for fill in fills:
    name = fill["name"]
    free[name] = TileStore()
    processor.output("free_" + name, free[name])
    if name == "Activ":
        processor.queue("_output(free_Activ, (_tile & fill_area) - (devices + activ_blocked + blocked))")
    elif name in block_metals:
        conflicts[name] = TileStore()
        processor.output("conflict_" + name, conflicts[name])
        processor.queue(f"_output(free_{name}, (_tile & fill_area) - ({keepouts[name]}) - block_frames); "
                        f"_output(conflict_{name}, (_tile & block_frames) & "
                        f"(({keepouts[name]}) + (block_frames - fill_area)))")
    else:
        processor.queue(f"var base_{name} = (_tile & fill_area) - ({keepouts[name]}); "
                        f"_output(free_{name}, (base_{name} - block_frames) | (base_{name} & block_free_{name}))")
area = {}
for name, pairs in density_layers.items():
    area[name] = TileStore()
    processor.input(f"density_{name}", shapes_of(top, pairs, skipped))
    block_only = shapes_of(top, pairs, [])
    block_only.unselect_all_cells()
    block_only.select_cells(skipped)
    processor.input(f"block_{name}", block_only)
    processor.output(f"area_{name}", area[name])
    processor.queue(f"var own_{name} = density_{name} & _tile; var over_{name} = own_{name} & block_outlines; "
                    f"_output(area_{name}, (own_{name} - block_outlines).area + "
                    f"(over_{name}.is_empty ? 0 : (over_{name} - block_{name}).area))")
report(f"die's free area and density in {tile:.0f} um tiles on {threads} threads")
processor.execute("free area of the die")
report(f"free area of the die in {len(area['Activ'].tiles)} tiles")
die_area = die.area()
before = {name: (sum(store.tiles.values()) + block_area[name]) / die_area for name, store in area.items()}

# Fill the die and add the blocks' fill
# A block fill shape is dropped when it comes within its margin of a keep-out of the die.
added_area = {name: 0 for name in density_layers}
for fill in fills:
    name = fill["name"]
    shapes = fill_tiles(fill, free[name].tiles)
    if name in block_metals:
        hits = pya.Region()
        for key in sorted(conflicts[name].tiles):
            hits += conflicts[name].tiles[key]
        hits = hits.sized(um(fill["margin"]))
        for layer_index, placed in block_fill[name].items():
            kept = placed if hits.is_empty() else placed.not_interacting(hits)
            report(f"{name}: {placed.count()} block fill shapes, {placed.count() - kept.count()} dropped")
            shapes.setdefault(layer_index, pya.Region()).merged_semantics = False
            shapes[layer_index] += kept
    for layer_index, placed in shapes.items():
        info = layout.get_info(layer_index)
        for density_name, pairs in density_layers.items():
            if (info.layer, info.datatype) in pairs:
                added_area[density_name] += placed.area()
        top.shapes(layer_index).insert(placed)
        report(f"{name}: {placed.count()} shapes on {info.layer}/{info.datatype}")

# Print the density per layer
# The fill never overlaps an existing shape of its layer, so its area adds to what was there.
print("gds: layer        before    fill   after  (of the die's area)")
for name in density_layers:
    fill_share = added_area[name] / die_area
    after = before[name] + fill_share
    print(f"gds: {name:<10} {100 * before[name]:7.2f}% {100 * fill_share:6.2f}% {100 * after:6.2f}%")

# Write the result
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output_path, options)
report(f"wrote {output_path}")
