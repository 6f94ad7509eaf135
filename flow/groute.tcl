# Global route, antenna diodes and fill
source flow/lib.tcl
source flow/clock.tcl
set ::clock_tree_built 1
load_stage 5_cts {slow fast}

# Leave each layer part of its tracks for the detailed router.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# level's preparation, such as diodes at hardened blocks' pins
if {[file exists flow/$design/groute.tcl]} {
  source flow/$design/groute.tcl
}

# route
puts "groute: routing"
file delete $out/6_congestion.rpt $out/6_congestion_tree.rpt $out/6_congestion_repair.rpt
global_route -congestion_iterations 50 -congestion_report_file $out/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $out/6_groute_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $out/6_groute_hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "groute: routed, setup %.3f ns, hold %.3f ns" $setup $hold]

# Repair what the routed wires broke, with margins for what detailed routing
# and extraction add, hold with its full margin since half of it left scan
# paths 0.016 ns short after extraction. Hold repair comes last: the leaves'
# balancing that once followed it here delayed capture leaves and left scan
# hops 0.023 ns short, and the resizer stops with EST-0104 in any round after
# a round of clock buffers that odb inserts, so the leaves are balanced in the
# clock-tree stage.
set spread 0.0
foreach port $clock_ports {
  lassign [dict get [clock_arrivals $port] slow] count earliest mean latest
  set spread [expr {max($spread, $latest - $earliest)}]
}
puts [format "groute: clock spread %.3f ns at the slow corner" $spread]
puts "groute: repairing slew, load and timing on the routed wires"
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_dont_use $kit_hold
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
set_dont_use $kit_hold
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_congestion_repair.rpt

# antenna diodes
puts "groute: repairing antennas"
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill before detailed routing; decap cells would break Metal1 spacing.
filler_placement $fill_cells
check_placement -verbose
global_connect

# report
estimate_parasitics -global_routing
grt::write_segments $out/6_groute.segments
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $out/6_groute_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $out/6_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_groute_drv.rpt
report_stage 6_groute [dict merge [clock_figures] [congestion_figures $out/6_congestion.rpt]]
write_db $out/6_groute.odb
