# Abstract and timing views of a partition at one corner
source flow/lib.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $::env(VIEWS)
file mkdir $views

# Read the layout at one corner. A built tree is timed as built, so that the
# model's arcs carry the partition's own insertion delay.
read_views $corner
read_db $out/$stage.odb
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
source flow/layer_rc.tcl
if {$stage eq "final"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

# The clock port's driving cell would be counted into every arc of the model,
# so the clock enters with a sharp edge instead.
set_input_transition 0.0 [get_ports core_clk]

# Note the insertion delay that the top matches its own registers to.
set report [open $views/${design}_$corner.clock w]
dict for {clock_corner arrival} [clock_arrivals core_clk] {
  lassign $arrival count earliest mean latest
  puts $report [format "insertion_ns %.3f\nearliest_ns %.3f\nlatest_ns %.3f\nsinks %d" $mean $earliest $latest $count]
}
close $report
puts "views: [exec cat $views/${design}_$corner.clock]"

# write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
