# TopMetal2 space beside wide lines, the kit's rule TM2.bR
#
# Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um.
# The kit's deck holds the rule among its recommended rules, but measures the drawn layer against its own
# wide part with shielding, so that each edge of a wide line is hidden by the same edge of the drawn layer;
# on a planted pair of 6.0 um lines 4.0 um apart over 60 um it reports nothing. This deck makes the same
# measurement with the edges transparent, so every pair of facing edges counts.
#
# Variables: input (GDS), topcell, report (marker database to write).
# The last line of a finished run is "tm2-wide-space: N markers (...)".

source($input, $topcell)
report("TopMetal2 space beside wide lines (TM2.bR)", $report)
deep

space = 5.0
half_width = 5.0 / 2
run_length = 50.0

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)
lines = topmetal2.not(inductor)
wide = lines.sized(-half_width.um).sized(half_width.um)
pairs = topmetal2.sep(wide, space.um, projection_limits((run_length + 0.001).um, nil), transparent)
pairs.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{half_width * 2} um, " \
             "over a parallel run of more than #{run_length} um, is #{space} um")
markers = pairs.polygons(0.001.um).merged
markers.data.each do |marker|
  box = marker.bbox
  puts "tm2-wide-space marker: (%.2f, %.2f) to (%.2f, %.2f)" % [box.left, box.bottom, box.right, box.top].map { |v| (v * dbu).round(2) + 0.0 }
end
puts "tm2-wide-space: #{markers.count} markers (#{pairs.count} edge pairs; #{topmetal2.count} TopMetal2 shapes, #{wide.count} of them wide)"
