# Synthesised netlist into a database
source flow/lib.tcl

# link
read_views slow
read_verilog $out/synth.v
link_design $design
write_db $out/1_synth.odb

# Count cells, with and without the buffers that logic mapping adds.
set counts [dict create cells 0 buffers 0 registers 0 clock_gates 0 ties 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[string match sg13g2_buf_* $name]} {
    dict incr counts buffers
  } elseif {[regexp {^sg13g2_(s?df|dl)} $name]} {
    dict incr counts registers
  } elseif {$name in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    dict incr counts clock_gates
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  }
}
set report [open $out/cells.rpt w]
puts $report "level $design"
dict for {key value} $counts {
  puts $report "$key $value"
}
puts $report "cells_without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers]}]"
close $report
puts [exec cat $out/cells.rpt]
