# Clock tree and timing repair
source flow/lib.tcl
source flow/clock.tcl
load_stage 4_place {slow fast}
estimate_parasitics -placement

# Keep the tree's own repair to buffers and inverters of the clock list.
set small [lmap cell $kit_approved {expr {[regexp {^sg13g2_(buf|inv)_} $cell] && $cell ni $kit_clock ? $cell : [continue]}}]
set_dont_use $small

# level's tree
puts "cts: building the tree of $design"
source flow/$design/clock.tcl
unset_dont_use $small
write_db $out/5_1_tree.odb

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair slew and fanout before timing, since the tree builder moves each
# clock gate towards its registers and leaves the gate's enable net long, up
# to 600 um with a 2.7 ns slew.
repair_design
estimate_parasitics -placement
# Delay the leaves that reach their registers early, ahead of timing repair,
# so that hold is repaired against the balanced tree. The top has balanced
# its group roots already.
if {[info procs balance_clock_roots] eq ""} {
  foreach port $clock_ports {
    balance_clock_leaves $port $clock_leaf_margin -placement
  }
}
estimate_parasitics -placement
set tree [clock_figures]
dict for {key value} $tree {
  puts "cts: tree $key $value"
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $out/5_1_tree_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $out/5_1_tree_hold.rpt
puts [format "cts: before repair setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair setup first, then hold with the delay cells freed, at both corners.
puts "cts: repairing setup"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts "cts: repairing hold"
unset_dont_use $kit_hold
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
set_dont_use $kit_hold

# Route once to read the clock on routed wires. The top balances its group
# roots there, and a partition delays the leaves that come early. A round of
# the resizer after clock buffers that odb adds under global-routing
# parasitics stops with EST-0104, so timing is repaired on these buffers in
# the global-route stage, a session of its own.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
if {[info procs balance_routed_roots] ne ""} {
  balance_routed_roots core_clk $clock_root_margin $clock_root_passes
} else {
  foreach port $clock_ports {
    balance_routed_leaves $port $clock_leaf_margin
  }
}

# legalise
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $out/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $out/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_cts_drv.rpt
set figures [clock_figures]
foreach port $clock_ports {
  set figures [dict merge $figures [check_clock_network $port]]
}
report_stage 5_cts $figures
write_db $out/5_cts.odb
