# Final database, netlist and reports of a routed level
source flow/lib.tcl
set ::clock_tree_built 1
set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : "7_route"}]
load_stage $from {slow fast}
global_connect

# Write the database and the DEF before extraction, which drops the router's
# patches from the session.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extract the routed wires and time both corners on them. The extraction
# reaches the timer only through the SPEF.
puts "final: extracting parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_drv.rpt
set figures [clock_figures]
foreach port $clock_ports {
  set figures [dict merge $figures [check_clock_network $port]]
}
dict set figures drc_markers [drc_markers $out/${from}_drc.rpt]
dict set figures antenna_violations [check_antennas -report_file $out/final_antenna.rpt]
report_stage final $figures
