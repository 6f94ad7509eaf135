# rds_top clock tree

# Slow-corner clock latency of every register clock pin of a port, by
# dbITerm.
proc register_latencies {port} {
  set latency [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $port] {
    dict set latency [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $latency
}

# Register clock pins below a net through clock buffers only: the registers
# that no clock gate stands before.
proc ungated_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::kit_clock_buffers} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Mean latency of a list of clock pins, or an empty string.
proc mean_latency {latency iterms} {
  set times [lmap iterm $iterms {expr {[dict exists $latency $iterm] ? [dict get $latency $iterm] : [continue]}}]
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Bring every group of the top's registers to one target arrival at the slow
# corner. Each region's ungated registers get clock buffers ahead of the
# region's buffer. A gate whose registers come late is fed instead by a
# buffered tap from the free-running net whose arrival, with the tap's
# buffers, best meets its need, and an early gate gets clock buffers ahead of
# it. The tree builder balances neither a region against the target nor gated
# trees against free ones when trees are built by region: in run T4 the gated
# registers of the south band spread from 4.59 to 5.63 ns, and hanging late
# gates directly on nearby leaf nets loaded those leaves until they were late
# themselves. Taps come only from nets that drive clock buffers alone, off the
# trunk. The first pass of a region adds whole buffers for 80% of its gap,
# since the buffers came out slower than counted and overshot the west end by
# 0.15 ns, and the second pass tops up the rest.
proc balance_clock_groups {port region_nets target margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_tree_buffer]
  foreach pass {1 2} {
    estimate_parasitics -placement
    set latency [register_latencies $port]
    foreach name $region_nets {
      set net [$block findNet $name]
      set mean [mean_latency $latency [ungated_registers $net]]
      if {$mean eq ""} {
        continue
      }
      set share [expr {$pass == 1 ? 0.8 : 1.0}]
      set count [expr {max(0, int(floor($share * ($target - $mean) / $::clock_buffer_delay)))}]
      set buffer [[net_driver $net] getInst]
      for {set step 0} {$step < $count} {incr step} {
        clock_buffer_before $buffer $master [centre $buffer]
      }
      puts [format "clock: pass %d, region %s at %.3f ns against %.3f ns, %d delay buffers" $pass $name $mean \
        $target $count]
    }
  }

  # Tap late gates from earlier nets, aiming a margin early.
  estimate_parasitics -placement
  set latency [register_latencies $port]
  set sources {}
  set loads [dict create]
  foreach source [free_clock_buffers $port] {
    set net [[$source findITerm X] getNet]
    set sinks [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $::kit_clock_buffers ? $iterm : [continue]}
    }]
    if {[llength $sinks] || [string match clkbuf_trunk_* [$source getName]]} {
      continue
    }
    dict set loads $source [expr {[llength [$net getITerms]] - 1}]
    lappend sources [list $source [get_property [get_pins "[$source getName]/X"] arrival_max_rise] {*}[centre $source]]
  }
  set tapped 0
  foreach gate [$block getInsts] {
    if {[$gate findITerm GCLK] eq "NULL"} {
      continue
    }
    set mean [mean_latency $latency [gated_registers $gate]]
    if {$mean eq "" || $mean <= $target + $margin} {
      continue
    }
    set input [$gate findITerm CLK]
    set now [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
    set goal [expr {$now - ($mean - $target) - $margin}]
    lassign [centre $gate] x y
    set best ""
    foreach entry $sources {
      lassign $entry source arrival sx sy
      if {[dict get $loads $source] >= $::clock_fanout} {
        continue
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      set stages [expr {int(floor($distance / $::clock_tap_step)) + 1}]
      set reach [expr {$arrival + $stages * ($::clock_buffer_delay + $::clock_wire_delay * $distance / $stages)}]
      if {$reach > $goal + $margin} {
        continue
      }
      set score [expr {abs($reach - $goal)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $source $sx $sy]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best score source sx sy
    set end [trunk_run [[$source findITerm X] getNet] $master [list [list $sx $sy] [list $x $y]] \
      $::clock_tap_step tap]
    $input disconnect
    $input connect $end
    dict incr loads $source
    incr tapped
  }
  puts "clock: $tapped late gates tapped from earlier nets"

  # Delay early gates, twice.
  foreach pass {1 2} {
    estimate_parasitics -placement
    set latency [register_latencies $port]
    set early 0
    set added 0
    foreach gate [$block getInsts] {
      if {[$gate findITerm GCLK] eq "NULL"} {
        continue
      }
      set mean [mean_latency $latency [gated_registers $gate]]
      if {$mean eq "" || $mean >= $target - $margin} {
        continue
      }
      set count [expr {int(floor(($target - $mean) / $::clock_buffer_delay))}]
      for {set step 0} {$step < $count} {incr step} {
        clock_buffer_before $gate $master [centre $gate]
      }
      incr added $count
      incr early
    }
    puts "clock: pass $pass, $early early gates delayed by $added buffers"
  }
  estimate_parasitics -placement
}

# Take clock buffers of the balancing chains out ahead of each region or
# clock gate whose registers come late on routed wires against the median
# register, one for each buffer delay of lateness. Chain buffers stand
# stacked beside one another, so bypassing one leaves no long wire. In run
# T6 the west end's chain of 38 buffers came out 0.35 ns late at global
# route, and the ring bridge's gated registers 0.43 ns late.
proc trim_late_groups {port region_nets margin} {
  set block [ord::get_db_block]
  set latency [register_latencies $port]
  set times [lsort -real [dict values $latency]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set groups {}
  foreach name $region_nets {
    set buffer [[net_driver [$block findNet $name]] getInst]
    lappend groups [$buffer findITerm A] [ungated_registers [$block findNet $name]]
  }
  foreach gate [$block getInsts] {
    if {[$gate findITerm GCLK] ne "NULL"} {
      lappend groups [$gate findITerm CLK] [gated_registers $gate]
    }
  }
  set trimmed 0
  set removed 0
  foreach {input registers} $groups {
    set mean [mean_latency $latency $registers]
    if {$mean eq "" || $mean <= $median + $margin} {
      continue
    }
    set count [expr {int(round(($mean - $median) / $::clock_buffer_delay))}]
    set taken 0
    while {$taken < $count} {
      set net [$input getNet]
      set driver [net_driver $net]
      if {$driver eq "" || ![string match clkbuf_balance_* [[$driver getInst] getName]]
          || [llength [$net getITerms]] != 2} {
        break
      }
      set chain [$driver getInst]
      set upstream [[$chain findITerm A] getNet]
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $chain
      odb::dbNet_destroy $net
      incr taken
    }
    if {$taken} {
      incr trimmed
      incr removed $taken
    }
  }
  puts [format "clock: %s median %.3f ns on routed wires, %d late groups lost %d chain buffers" $port $median \
    $trimmed $removed]
}

# Estimate the clock at Metal3's figures, where its long nets route, since
# the fitted Steiner figure (1.18 ohm a micron) holds for short leaf nets
# with many vias. With it the leaves' spread at global route fell from
# 1.32 ns to 0.63 ns in a trial of run T5's placement.
foreach corner {slow fast} {
  set_wire_rc -clock -corner $corner -layer Metal3
}
estimate_parasitics -placement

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
foreach index {0 1 2 3} {
  lappend regions south_$index [list [expr {$index ? $index * $die_width / 4.0 : $west_end}] 0.0 \
    [expr {($index + 1) * $die_width / 4.0}] $part_band_bottom] $south
}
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
set ::split_index 0
split_wide_clock_nets
detailed_placement

# Delay each region's registers, and those behind each clock gate, to the
# trunk's arrival at the partitions' pins plus the partition's characterised
# insertion delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap name $parts {get_property [get_pins $name/core_clk] arrival_max_rise}]
set pin_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set insertion [part_insertion $::env(BLOCK_VIEWS)/rds_part_slow.clock]
puts [format "clock: partitions' pins at %.3f ns, %.3f ns inside" $pin_arrival $insertion]
balance_clock_groups core_clk $region_nets [expr {$pin_arrival + $insertion}] $clock_leaf_margin

# banks ahead of the registers
clock_banks_early core_clk $clock_bank_advance
