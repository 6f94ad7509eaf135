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

# The routed partition is timed on its extraction at sign-off's capacitance
# for the corner, as every stage from the clock tree on and the hand-off SPEF
# time it: 1.12 times the kit's nominal rules at the slow corner, 1.0 at the
# typical and 0.88 at the fast one. The placed partition's early views use
# the placement estimate, as the placement stage does.
if {$stage eq "final"} {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  exec $::env(PYTHON) flow/scale_spef.py $out/final.spef $views/${design}_views_$corner.spef --factor $factor
  read_spef $views/${design}_views_$corner.spef
} else {
  estimate_parasitics -placement
}

# The clock port's driving cell would be counted into every arc of the model
# and into the insertion delay below, and set_input_transition alone leaves it
# in place: in run P10 the slow view read 2.072 ns of insertion against
# 1.87 ns in context. Clear it. Each corner's view is written in a session of
# its own (see the Makefile), since with several corners loaded the fast view
# would get the slow corner's delays.
foreach port [get_ports $clock_ports] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

# Note the insertion delay that the top matches its own registers to, with
# the clock entering at the trunk's slew at the partition's clock pin.
set_input_transition $clock_pin_slew [get_ports $clock_ports]
set report [open $views/${design}_$corner.clock w]
dict for {clock_corner arrival} [clock_arrivals core_clk] {
  lassign $arrival count earliest mean latest
  puts $report [format "insertion_ns %.3f\nearliest_ns %.3f\nlatest_ns %.3f\nsinks %d" $mean $earliest $latest $count]
}
close $report
puts "views: [exec cat $views/${design}_$corner.clock]"

# write the views
set_input_transition 0.0 [get_ports $clock_ports]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
