# rds_top clock tree

# Hang each clock gate whose registers trail the median by more than a
# margin on an earlier net of the free-running tree within reach, by its
# lateness, with wire counted at 0.05 ns a 100 um. Trees built by region
# leave gated trees unbalanced, and a gate of drive 1 hung on a far trunk net
# gave a 2.9 ns clock edge.
proc hang_late_gates {port margin reach} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set latency [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $port] {
    dict set latency [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  set sorted [lsort -real [dict values $latency]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set sources [free_clock_buffers $port]
  set moved 0
  foreach gate [$block getInsts] {
    if {[$gate findITerm GCLK] eq "NULL"} {
      continue
    }
    set times [lmap iterm [gated_registers $gate] {expr {[dict exists $latency $iterm] ? [dict get $latency $iterm] : [continue]}}]
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean < $median + $margin} {
      continue
    }
    set input [$gate findITerm CLK]
    set now [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
    set target [expr {$now - ($mean - $median)}]
    lassign [centre $gate] x y
    set best ""
    foreach source $sources {
      set net [[$source findITerm X] getNet]
      lassign [centre $source] sx sy
      if {[llength [$net getITerms]] > $::clock_fanout || $net eq [$input getNet]
          || abs($sx - $x) + abs($sy - $y) > $reach} {
        continue
      }
      set arrival [expr {[get_property [get_pins "[$source getName]/X"] arrival_max_rise] \
        + 0.0005 * (abs($sx - $x) + abs($sy - $y))}]
      set score [expr {abs($arrival - $target)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $source $arrival]
      }
    }
    if {$best eq "" || [lindex $best 2] >= $now} {
      continue
    }
    $input disconnect
    $input connect [[[lindex $best 1] findITerm X] getNet]
    incr moved
  }
  puts [format "clock: %s median %.3f ns, %d late gates moved to earlier nets" $port $median $moved]
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set parts [instances_of rds_part]
set master [[ord::get_db] findMaster $clock_tree_buffer]

# Take the partitions' and the banks' clock pins off the clock: the trunk
# feeds the partitions, and the banks hang on the tree once it is built.
foreach name $parts {
  [[$block findInst $name] findITerm core_clk] disconnect
}
foreach name [instances_of $bank_master] {
  foreach pin {A_CLK B_CLK} {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}

# Trunk: east along the north band from the clock pin to the partition
# array's centre, then two equal splits down to the partitions' clock pins at
# their north centres.
set port_net [[$block findBTerm core_clk] getNet]
set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_y [expr {([$pin yMin] + [$pin yMax]) / 2000.0}]
set pins {}
foreach name $parts {
  set box [[[$block findInst $name] findITerm core_clk] getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 5.0}]]
}
set left [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2.0}]
set right [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2.0}]
set centre [expr {($left + $right) / 2.0}]
set split [trunk_run $port_net $master [list [list $west_end $port_y] [list $west_end $clock_trunk_y] \
  [list $centre $clock_trunk_y]] $clock_trunk_step]
set branches {}
foreach half [list $left $right] pair {{0 1} {2 3}} {
  set middle [trunk_run $split $master [list [list $centre $clock_trunk_y] [list $half $clock_trunk_y]] \
    $clock_trunk_step]
  foreach index $pair {
    lassign [lindex $pins $index] x y
    set end [trunk_run $middle $master [list [list $half $clock_trunk_y] [list $x $clock_trunk_y] [list $x $y]] \
      $clock_trunk_step]
    [[$block findInst [lindex $parts $index]] findITerm core_clk] connect $end
    lappend branches $end
  }
}

# A branch down the centre channel to the south band.
set south [trunk_run $split $master [list [list $centre $clock_trunk_y] [list $centre [expr {$part_band_bottom / 2.0}]]] \
  $clock_trunk_step]
puts "clock: trunk of [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_trunk_*]] buffers"

# The top's registers in regions, each fed from its own branch: the receivers
# and the east end from their partition's branch, the south band from the
# centre branch and the west end from the clock pin.
set right_end [expr {$die_width - $east_end}]
set regions {}
set bounds [list $west_end]
foreach index {0 1 2} {
  lappend bounds [expr {([lindex $pins $index 0] + [lindex $pins [expr {$index + 1}] 0]) / 2.0}]
}
lappend bounds $die_width
foreach index {0 1 2 3} {
  lappend regions north_$index [list [lindex $bounds $index] $part_band_top [lindex $bounds [expr {$index + 1}]] \
    $die_height] [lindex $branches $index]
}
lappend regions east [list $right_end $part_band_bottom $die_width $part_band_top] [lindex $branches 3]
lappend regions south_west [list $west_end 0.0 [expr {$die_width / 2.0}] $part_band_bottom] $south
lappend regions south_east [list [expr {$die_width / 2.0}] 0.0 $die_width $part_band_bottom] $south
lappend regions west [list 0.0 0.0 $west_end $die_height] $port_net
set region_nets [hang_clock_regions core_clk $regions $master]

# A tree in each region, below each clock gate and for the ring clock, at
# most eight sinks a leaf since the kit's Liberty limits every fanout to
# eight, clocks included.
set trees [concat $region_nets [gated_clock_nets] [[[$block findBTerm ring_clk] getNet] getName]]
clock_tree_synthesis -clk_nets [join $trees] \
  -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -buf_list $kit_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_fanout \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets -no_obstruction_aware
detailed_placement

# Delay each region to the trunk's arrival at the partitions' pins plus the
# partition's characterised insertion delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap name $parts {get_property [get_pins $name/core_clk] arrival_max_rise}]
set pin_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set insertion [part_insertion $::env(BLOCK_VIEWS)/rds_part_slow.clock]
puts [format "clock: partitions' pins at %.3f ns, %.3f ns inside" $pin_arrival $insertion]
balance_clock_regions core_clk $region_nets [expr {$pin_arrival + $insertion}]

# late gates earlier, banks ahead of the registers
hang_late_gates core_clk $clock_leaf_margin $clock_gate_reach
clock_banks_early core_clk $clock_bank_advance
