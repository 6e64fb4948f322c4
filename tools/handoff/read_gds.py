# Hand-off GDS read-back

import argparse
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sealed", action="store_true", help="expect the seal ring and fill in the top cell")
arguments = parser.parse_args()
started = time.time()
name = arguments.gds.rsplit("/", 1)[-1]


def fail(text):
    print(f"readback: FAIL {name}: {text}", flush=True)
    sys.exit(1)


# Read the stream
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"KLayout can't read it ({error})")
layers = [(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())]
print(f"readback: {name}: {layout.cells()} cells, {len(layers)} layers, {time.time() - started:.0f} s", flush=True)
if not layers:
    fail("no layers")

# Find the top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"top cells {', '.join(tops)}, expected {arguments.top} alone")
top = layout.top_cell()

# Find every cell of the netlist drawn
# A cell that is missing or empty is one whose layout was never merged. The kit's SRAMs hold a few empty
# cells of their own, so only the netlist's cells are judged.
with open(arguments.netlist) as netlist:
    masters = set(re.findall(r"^\s+([A-Za-z]\w*)\s+\S+\s*\(", netlist.read(), re.MULTILINE))
missing = sorted(master for master in masters if not layout.has_cell(master) or layout.cell(master).is_empty())
if missing:
    fail(f"{len(missing)} of the netlist's {len(masters)} cells missing or empty, such as {', '.join(missing[:5])}")

# Find the seal ring and fill in the top cell
# The chip's GDS script draws both straight into the top cell: EdgeSeal on 39/0, and filler (datatype 22)
# on Activ, GatPoly, Metal1 to Metal5 and both TopMetals.
sealed = {"EdgeSeal": (39, 0), "Activ fill": (1, 22), "GatPoly fill": (5, 22), "Metal1 fill": (8, 22),
          "Metal2 fill": (10, 22), "Metal3 fill": (30, 22), "Metal4 fill": (50, 22), "Metal5 fill": (67, 22),
          "TopMetal1 fill": (126, 22), "TopMetal2 fill": (134, 22)}
counts = {}
for label, (number, datatype) in sealed.items():
    index = layout.find_layer(number, datatype)
    counts[label] = 0 if index is None else top.shapes(index).size()
fill = sum(count for label, count in counts.items() if label != "EdgeSeal")
if arguments.sealed:
    missing = [label for label, count in counts.items() if count == 0]
    if missing:
        fail(f"no {', '.join(missing)} in {arguments.top}")

box = top.dbbox()
print(f"readback: read {name}, top cell {arguments.top} of {box.width():.2f} x {box.height():.2f} um, {len(layers)} layers, "
      f"the netlist's {len(masters)} cells drawn, {counts['EdgeSeal']:,} seal ring and {fill:,} fill shapes in the top cell",
      flush=True)
