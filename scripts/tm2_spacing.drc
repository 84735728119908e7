# TM2.bR of the kit's layout rules: the minimum space of TopMetal2 lines where at least one
# line is wider than TM2_bR_w and their parallel run is longer than TM2_bR_cr is TM2_bR
# (5.0 um, 5.0 um and 50.0 um, read from the kit's rule values at run time).
#
# Sign-off's drc check does not report this rule. The kit's own deck, run on this machine
# with its recommended rules on, also finds nothing between two wide lines: it separates
# TopMetal2 from its own wide part with a shielded check, so each line's copy in the second
# layer hides the other. This check separates them transparently, so a pair of wide lines,
# such as the two rails of a power ring, counts. Like the kit's rule, it reads drawn
# TopMetal2 (134/0) outside inductors (27/0); fill has rules of its own.
#
#   klayout -b -r scripts/tm2_spacing.drc -rd input=GDS -rd top_cell=TOP -rd report=LYRDB
#
# Prints one line per marker region and a verdict, and exits non-zero on any marker or on
# a run that could not be made.

require 'json'

[$input, $top_cell, $report].each do |value|
  raise "FAIL missing -rd input, top_cell or report" if value.nil? || value.empty?
end
pdk = ENV['PDK_ROOT'] || raise("FAIL PDK_ROOT is not set")
values_file = File.join(pdk, 'ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json')
rules = JSON.parse(File.read(values_file))['drc_rules'] || raise("FAIL no drc_rules in #{values_file}")
space, width, run = %w[TM2_bR TM2_bR_w TM2_bR_cr].map do |key|
  rules[key] || raise("FAIL no #{key} in #{values_file}")
end.map(&:to_f)

source($input, $top_cell)
report("TopMetal2 space beside wide lines (TM2.bR)", $report)
deep

topmetal2 = polygons(134, 0).merged
if topmetal2.is_empty?
  raise "FAIL no drawn TopMetal2 (134/0) in #{$top_cell} of #{$input}"
end
wide = topmetal2.not(polygons(27, 0)).sized(-(width / 2).um).sized((width / 2).um)
markers = topmetal2.sep(wide, space.um, transparent, projection_limits((run + 0.001).um, nil))
markers.output("TM2.bR", "Min. space of TopMetal2 lines if at least one line is wider than #{width} um " \
               "and the parallel run is more than #{run} um: #{space} um")

# Each gap is found from both of its sides where both lines are wide; one region a gap.
regions = markers.polygons.merged.data.each.to_a
regions.each do |region|
  box = region.bbox
  printf("FAIL TM2.bR: space under %.1f um over %.2f um at (%.2f, %.2f) in %s\n", space,
         [box.width, box.height].max * dbu, box.center.x * dbu, box.center.y * dbu, $top_cell)
end
puts "TopMetal2: #{topmetal2.count} drawn polygons, #{wide.count} wider than #{width} um"
raise "FAIL TM2.bR: #{regions.size} marker regions" unless regions.empty?
puts "PASS TM2.bR: 0 markers in #{$top_cell} of #{$input}"
