# Compare two GDS files shape by shape

import sys

import klayout.db as db

first, second = sys.argv[1:3]
layouts = []
for path in (first, second):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
difference = db.LayoutDiff()
if not difference.compare(layouts[0], layouts[1], db.LayoutDiff.Silent):
    print(f"same_layout: {first} and {second} differ")
    sys.exit(1)
print(f"same_layout: {first} and {second} hold the same layout")
