# Planted TopMetal2 pairs for the wide-space deck
#
# Written at run time by KLayout (klayout -b -r planted.py -rd output=FILE). Of the four pairs of lines only
# the first breaks the rule TM2.bR; the others each stop short of one of its three conditions. The deck must
# report exactly one marker, around the first pair.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("planted")
shapes = top.shapes(layout.layer(134, 0))
pairs = [
    (0.0, 6.0, 4.0, 60.0),     # breaks: 6.0 um wide, 4.0 um apart, over 60 um
    (100.0, 6.0, 5.0, 60.0),   # 5.0 um apart
    (200.0, 6.0, 4.0, 50.0),   # over 50 um
    (300.0, 4.8, 2.5, 60.0),   # 4.8 um wide
]
for x, width, space, length in pairs:
    shapes.insert(pya.DBox(x, 0.0, x + length, width))
    shapes.insert(pya.DBox(x, width + space, x + length, 2 * width + space))
layout.write(output)
