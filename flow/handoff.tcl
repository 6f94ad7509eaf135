# Hand-off abstract and timing model at one corner
source flow/lib.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)

# Read the final layout at one corner with that corner's extraction.
read_views $corner
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/layer_rc.tcl
read_spef $handoff/${design}_$corner.spef

# Clear the SDC's driving cell on the clock ports and let each clock enter
# with a sharp edge. A driving cell would be counted into every arc of the
# model, and set_input_transition alone leaves it in place.
foreach port [get_ports $clock_ports] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set_input_transition 0.0 [get_ports $clock_ports]

# Note each clock's insertion delay at the level's own registers.
set report [open $handoff/${design}_$corner.clock w]
foreach clock $clock_ports {
  dict for {clock_corner arrival} [clock_arrivals $clock] {
    lassign $arrival count earliest mean latest
    set line [format "%s insertion_ns %.3f earliest_ns %.3f latest_ns %.3f sinks %d" \
      $clock $mean $earliest $latest $count]
    puts $report $line
    puts "handoff: $corner $line"
  }
}
close $report

# write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
