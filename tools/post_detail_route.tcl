# Timing is repaired once more on extracted wires. These are priced at the
# nominal capacitance, so the margins cover the 12% that sign-off adds at the
# slow corner and takes off at the fast one.
# The fill share keeps 1.2% of the period in hand for the metal fill that
# the GDS gets after routing, which the repair takes as 12% more capacitance
# on the wires of paths near the target. Extracted on the drawn fill, the
# fill is worth up to 11.7% on the worst paths (run record fill_basis). The
# repair may spend 30 times the area share for each share of the period
# gained, and routes up to six rounds, each for any gain, as the 150 MHz
# grade needs area and small steps for that margin. On the 150 MHz grade
# (a clock under 7 ns) it stopped short of the margin on that price with
# the worst path at 0 ns, so there it may spend 100 times.
set routed_setup_margin 0.4
set routed_hold_margin 0.05
set routed_fill_share 0.012
set routed_rounds 6
set routed_area_per_period [expr {[get_property [get_clocks clk] period] < 7.0 ? 100 : 30}]
set_opt_config -area_per_period $routed_area_per_period
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -fill_share $routed_fill_share -all_gains -rounds $routed_rounds -extract_args [list -ext_model_file $rcx_rules]

# Markers left by the route are mended by the router's finishing pass, and
# the report is written again from a fresh check.
detailed_route -check_only -output_drc $reports/detail_route.drc.rpt
set file [open $reports/detail_route.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
if {$markers > 0} {
  puts "finishing $markers router violations"
  finish_route
  detailed_route -check_only -output_drc $reports/detail_route.drc.rpt
}
