# Mask layers that differ between two GDS files

import sys
import time

import pya

started = time.time()

# Metal and via layers below TopMetal1, by GDS layer number
# Any datatype counts (drawing, pin, fill). Every other layer, TopMetal1 and TopMetal2 with their vias
# among them, must be the same in both files.
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5"}
NAMES = dict(METAL_LAYERS)
NAMES.update({1: "Activ", 5: "GatPoly", 6: "Cont", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
              134: "TopMetal2"})


def say(message):
    print(f"gds_layers: {time.time() - started:6.1f} s  {message}", flush=True)


def name(key):
    number, datatype = key
    return f"{number}/{datatype} ({NAMES.get(number, 'layer ' + str(number))})"


layouts = {}
for label, path in (("before", before), ("after", after)):
    layout = pya.Layout()
    layout.read(path)
    layouts[label] = layout
    say(f"read {label} {path}: {layout.cells()} cells")

keys = set()
for layout in layouts.values():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))


def layer_index(layout, key):
    found = layout.find_layer(key[0], key[1])
    return found


def cell_layers(layout, cell, cache):
    """The layers that a cell and its children draw on"""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    cache[cell.cell_index()] = found
    return found


changed = {}
cells_before = {cell.name: cell for cell in layouts["before"].each_cell()}
cells_after = {cell.name: cell for cell in layouts["after"].each_cell()}
layer_cache = {"before": {}, "after": {}}

# Compare the shapes of each cell of the same name, layer by layer
for cell_name in sorted(set(cells_before) & set(cells_after)):
    cell_before = cells_before[cell_name]
    cell_after = cells_after[cell_name]
    for key in sorted(keys):
        index_before = layer_index(layouts["before"], key)
        index_after = layer_index(layouts["after"], key)
        region_before = pya.Region(cell_before.shapes(index_before)) if index_before is not None else pya.Region()
        region_after = pya.Region(cell_after.shapes(index_after)) if index_after is not None else pya.Region()
        if region_before.is_empty() and region_after.is_empty():
            continue
        difference = region_before ^ region_after
        if not difference.is_empty():
            entry = changed.setdefault(key, [0, 0.0, set()])
            entry[0] += difference.count()
            entry[1] += difference.area() * layouts["after"].dbu ** 2
            entry[2].add(cell_name)

    # Compare the instances: a placement in only one file changes every layer of its cell
    def placements(layout, cell):
        found = {}
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index).name
            item = (child, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
            found[item] = found.get(item, 0) + 1
        return found

    placed_before = placements(layouts["before"], cell_before)
    placed_after = placements(layouts["after"], cell_after)
    for item in set(placed_before) | set(placed_after):
        if placed_before.get(item, 0) == placed_after.get(item, 0):
            continue
        label = "after" if placed_after.get(item, 0) > placed_before.get(item, 0) else "before"
        layout = layouts[label]
        child = layout.cell(layout.cell_by_name(item[0]))
        for key in cell_layers(layout, child, layer_cache[label]):
            entry = changed.setdefault(key, [0, 0.0, set()])
            entry[0] += abs(placed_after.get(item, 0) - placed_before.get(item, 0))
            entry[2].add(f"{cell_name} (placements of {item[0]})")
    say(f"compared cell {cell_name}") if cell_name in (layouts["after"].top_cell().name,) else None

only = sorted(set(cells_before) ^ set(cells_after))
say(f"{len(only)} cells only in one file: {', '.join(only[:10])}")

# Write the list and judge it
lines = ["# Mask layers that differ from release 1.1's GDS (per layer XOR of each cell's shapes and placements)"]
failures = []
for key in sorted(changed):
    count, area, where = changed[key]
    lines.append(f"{name(key)}\t{count} differing shapes\t{area:.2f} um2\tin {', '.join(sorted(where)[:3])}")
    if key[0] not in METAL_LAYERS:
        failures.append(name(key))
for number in (1, 5):
    if not any(key[0] == number for key in changed):
        lines.append(f"# {NAMES[number]}, its fill included: no difference")
lines.append("# verdict: " + ("FAIL, base or top layers differ: " + ", ".join(failures) if failures
                              else "PASS, only metal and via layers below TopMetal1 differ"))
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
say(lines[-1])
if failures or not changed:
    if not changed:
        say("no layer differs, so the change is not in the GDS")
    sys.exit(1)
