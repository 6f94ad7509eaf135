# Detailed route and antenna repair
source flow/lib.tcl
set ::clock_tree_built 1
load_stage 6_groute {slow fast}

# route
puts "route: detailed routing"
detailed_route -output_drc $out/7_route_drc.rpt -verbose 1

# Repair antennas that the detailed wires left, with the fill taken out so
# that the diodes find room, and route again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out/7_route_antenna.rpt]
  puts "route: round $round, $violations antenna violations"
  if {!$violations} {
    break
  }
  remove_fillers
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $out/7_route_drc.rpt -verbose 1
}

# report
set markers [drc_markers $out/7_route_drc.rpt]
estimate_parasitics -global_routing
report_stage 7_route [list drc_markers $markers antenna_violations [check_antennas]]
write_db $out/7_route.odb
