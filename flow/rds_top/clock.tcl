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

# Region of a point: the west end, one of the four north regions above the
# partitions, the east end, or a quarter of the south band.
proc clock_region {x y} {
  if {$x < $::west_end} {
    return west
  }
  if {$y >= $::part_band_top} {
    foreach index {0 1 2 3} {
      if {$x < [lindex $::clock_region_bounds [expr {$index + 1}]]} {
        return north_$index
      }
    }
    return north_3
  }
  if {$y >= $::part_band_bottom} {
    return east
  }
  return south_[expr {min(3, int($x / ($::die_width / 4.0)))}]
}

# Give each clock gate whose registers lie in more than one region a clone in
# every other region, with the same enables, and move each gate to the
# centre of its own registers. The report registers' gate drove registers
# 2.2 mm apart, whose leaf then missed the clock slew limit.
proc clone_gates_by_region {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set cloned 0
  foreach iterm [$root getITerms] {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] eq "NULL" || [$iterm getMTerm] ne [[$gate getMaster] findMTerm CLK]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set members [dict create]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        dict lappend members [clock_region {*}[centre [$load getInst]]] $load
      }
    }
    set regions [lsort -command {apply {{a b} {upvar members members
      expr {[llength [dict get $members $b]] - [llength [dict get $members $a]]}}}} [dict keys $members]]
    foreach region $regions {
      set loads [dict get $members $region]
      if {$region eq [lindex $regions 0]} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
        set net [odb::dbNet_create $block "[$output getName]_$region"]
        $net setSigType CLOCK
        foreach pin {GATE SCE CLK} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$target findITerm GCLK] connect $net
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        incr cloned
      }
      set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [centre [$load getInst]] 0}]] / [llength $loads]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex [centre [$load getInst]] 1}]] / [llength $loads]}]
      $target setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $target setPlacementStatus PLACED
    }
  }
  puts "clock: $cloned clock gates cloned by region"
}

# A clock buffer placed at a point, driving a new net, from a net.
proc clock_root_buffer {name from master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set output [odb::dbNet_create $block clk_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Root of each region: a root buffer at the region's root point, fed from its
# branch, and below it one buffer for the free-running registers and one for
# the clock gates' inputs, both beside the root. Groups are noted in
# ::clock_groups as region, then pairs of the pin where the group's delay is
# set and the instance whose registers it clocks.
proc hang_clock_roots {port roots} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_tree_buffer]
  set root [[$block findBTerm $port] getNet]
  set members [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $::kit_clock_buffers} {
      dict lappend members [clock_region {*}[centre [$iterm getInst]]] $iterm
    }
  }
  set ::clock_groups [dict create]
  set nets {}
  foreach {region point feed} $roots {
    if {![dict exists $members $region]} {
      continue
    }
    lassign $point x y
    set common [clock_root_buffer root_$region $feed $master $x $y]
    set gates [lmap iterm [dict get $members $region] {expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? $iterm : [continue]}}]
    set free [lmap iterm [dict get $members $region] {expr {$iterm in $gates ? [continue] : $iterm}}]
    set groups [list [[$block findInst clkbuf_root_$region] findITerm A] common]
    if {[llength $free]} {
      set net [clock_root_buffer region_$region $common $master [expr {$x + 5.0}] $y]
      foreach iterm $free {
        $iterm disconnect
        $iterm connect $net
      }
      lappend nets [$net getName]
      lappend groups [[$block findInst clkbuf_region_$region] findITerm A] clkbuf_region_$region
    }
    if {[llength $gates]} {
      set net [clock_root_buffer gates_$region $common $master [expr {$x - 5.0}] $y]
      foreach iterm $gates {
        $iterm disconnect
        $iterm connect $net
        lappend groups $iterm [[$iterm getInst] getName]
      }
      lappend nets [$net getName]
    }
    dict set ::clock_groups $region $groups
    puts [format "clock: region %s: %d free sinks, %d gates, root at %.0f %.0f" $region [llength $free] \
      [llength $gates] $x $y]
  }
  foreach {region iterms} $members {
    if {![dict exists $::clock_groups $region]} {
      error "clock: [llength $iterms] sinks of $port in region $region without a root"
    }
  }
  return $nets
}

# Registers that a group clocks: below a free-running region buffer or a
# clock gate.
proc group_registers {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst findITerm GCLK] ne "NULL"} {
    return [gated_registers $inst]
  }
  return [ungated_registers [[$inst findITerm X] getNet]]
}

# Delay buffers ahead of a pin, or bypass the chain buffers already there
# when the count is negative. Chain buffers stand beside the pin's cell.
proc set_group_delay {input count location} {
  set master [[ord::get_db] findMaster $::clock_delay_buffer]
  set changed 0
  for {set step 0} {$step < $count} {incr step} {
    clock_buffer_on $input $master $location
    incr changed
  }
  for {set step 0} {$step < -$count} {incr step} {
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
    incr changed -1
  }
  return $changed
}

# Bring every group of the top's registers to a target arrival at the slow
# corner, by delay buffers at the group's root only: a chain common to the
# region at its root, then one ahead of the free-running registers' buffer
# and one ahead of each clock gate. A share below one takes part of the gap,
# since buffers come out slower in a chain than alone.
proc balance_clock_roots {port target share {removal 0}} {
  set block [ord::get_db_block]
  set latency [register_latencies $port]
  set added 0
  set worst 0.0
  dict for {region groups} $::clock_groups {
    set needs {}
    foreach {input name} [lrange $groups 2 end] {
      set mean [mean_latency $latency [group_registers $name]]
      if {$mean ne ""} {
        lappend needs $input [expr {$target - $mean}]
      }
    }
    if {![llength $needs]} {
      continue
    }
    set least [tcl::mathfunc::min {*}[dict values $needs]]
    set common [expr {int(floor($share * $least / $::clock_delay_buffer_delay))}]
    if {!$removal} {
      set common [expr {max(0, $common)}]
    }
    set root [lindex $groups 0]
    incr added [set_group_delay $root $common [centre [$root getInst]]]
    foreach {input need} $needs {
      set count [expr {int(round($share * ($need - $common * $::clock_delay_buffer_delay) / $::clock_delay_buffer_delay))}]
      if {!$removal} {
        set count [expr {max(0, $count)}]
      }
      incr added [set_group_delay $input $count [centre [$input getInst]]]
      set worst [expr {max($worst, abs($need))}]
    }
    puts [format "clock: region %s groups need %s ns, common %d buffers" $region \
      [join [lmap {input need} $needs {format %.3f $need}] " "] $common]
  }
  puts [format "clock: %s roots balanced to %.3f ns, largest gap %.3f ns, %d buffers" $port $target $worst $added]
  return $worst
}

# Arrival that the top's registers aim at: the partitions' registers, from
# the arrival at their clock pins and their characterised insertion delay.
proc partition_register_arrival {port} {
  set parts [instances_of [lindex $::hardened 0]]
  set arrivals [lmap name $parts {get_property [get_pins $name/$port] arrival_max_rise}]
  set pin [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set inside [part_insertion $::env(BLOCK_VIEWS)/[lindex $::hardened 0]_slow.clock]
  puts [format "clock: partitions' pins at %.3f ns, %.3f ns inside" $pin $inside]
  return [expr {$pin + $inside}]
}

# Balance the roots on routed wires: route globally, measure, set the roots'
# delays, and route the changed nets again, until the largest gap is within
# the margin.
proc balance_routed_roots {port margin passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -global_routing
    set target [partition_register_arrival $port]
    global_route -start_incremental
    set worst [balance_clock_roots $port $target 1.0 1]
    detailed_placement
    global_route -end_incremental
    puts [format "clock: routed pass %d, largest gap %.3f ns" $pass $worst]
    if {$worst <= $margin} {
      break
    }
  }
  estimate_parasitics -global_routing
  write_root_table $port [partition_register_arrival $port] $::out/5_cts_roots.rpt
  write_clock_structure $port $::out/5_cts_clock.txt
}

# Write the latency of every group at its root, as measured now, against
# the target arrival, and each bank's against the target less its advance.
proc write_root_table {port target file} {
  set latency [register_latencies $port]
  set stream [open $file w]
  puts $stream [format "target_ns %.3f" $target]
  puts $stream [format "%-10s %-48s %9s %8s %8s %8s %8s" region group registers mean_ns min_ns max_ns gap_ns]
  dict for {region groups} $::clock_groups {
    foreach {input name} [lrange $groups 2 end] {
      set times [lmap iterm [group_registers $name] {
        expr {[dict exists $latency $iterm] ? [dict get $latency $iterm] : [continue]}}]
      if {![llength $times]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $stream [format "%-10s %-48s %9d %8.3f %8.3f %8.3f %8.3f" $region $name [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$mean - $target}]]
    }
  }
  foreach name [instances_of $::bank_master] {
    set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts $stream [format "%-10s %-48s %9d %8.3f %8.3f %8.3f %8.3f" bank $name 1 $arrival $arrival $arrival \
      [expr {$arrival - ($target - $::clock_bank_advance)}]]
  }
  close $stream
}

# Write the clock network's buffers and wires as straight lines from each
# driver to its loads, by kind, for the clock picture.
proc write_clock_structure {port file} {
  set block [ord::get_db_block]
  set stream [open $file w]
  set box [$block getDieArea]
  puts $stream [format "die %.2f %.2f %.2f %.2f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $stream [format "block %.2f %.2f %.2f %.2f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [net_driver $net]
    if {$driver eq ""} {
      set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set from [list [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMin] / 1000.0}]]
      set kind trunk
    } else {
      set from [centre [$driver getInst]]
      regexp {^clkbuf_([a-z]+)} [[$driver getInst] getName] -> kind
      if {![info exists kind] || $kind ni {trunk root region gates balance}} {
        set kind tree
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set to [centre $inst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set to [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      }
      puts $stream [format "wire %s %.2f %.2f %.2f %.2f" $kind {*}$from {*}$to]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [[$inst getMaster] getName] in $::kit_clock} {
          lappend nets [$output getNet]
        }
      }
    }
    unset -nocomplain kind
  }
  close $stream
}

# Estimate the clock at Metal3's figures, where its long nets route, since
# the fitted Steiner figure (1.18 ohm a micron) holds for short leaf nets
# with many vias.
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
# regions' bounds halfway between the partitions' pins
set clock_region_bounds [list $west_end]
foreach index {0 1 2} {
  lappend clock_region_bounds [expr {([lindex $pins $index 0] + [lindex $pins [expr {$index + 1}] 0]) / 2.0}]
}
lappend clock_region_bounds $die_width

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

# The south band's branch: down the centre channel, then east and west along
# the band to each quarter's root.
set south [trunk_run $split $master [list [list $centre $clock_trunk_y] [list $centre $clock_south_y]] \
  $clock_trunk_step]
set occupied {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend occupied [clock_region {*}[centre [$iterm getInst]]]
  }
}
set south_roots {}
foreach index {0 1 2 3} {
  if {"south_$index" ni $occupied} {
    continue
  }
  set x [expr {$index ? ($index + 0.5) * $die_width / 4.0 : ($west_end + $die_width / 4.0) / 2.0}]
  lappend south_roots south_$index [list $x $clock_south_y] [trunk_run $south $master [list [list $centre $clock_south_y] \
    [list $x $clock_south_y]] $clock_trunk_step]
}

# The west end's branch: from the clock pin down to the end's middle.
set west_y [expr {$die_height / 2.0}]
set west [trunk_run $port_net $master [list [list [expr {$west_end / 2.0}] $port_y] \
  [list [expr {$west_end / 2.0}] $west_y]] $clock_trunk_step]
puts "clock: trunk of [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_trunk_*]] buffers"

# Double width and spacing on the trunk, so that its routed delay follows
# the estimate.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Clone the clock gates whose registers spread over regions.
clone_gates_by_region core_clk

# Roots: each north region at its partition's branch end, the east end at
# partition 3's, each south quarter at its branch end and the west end at
# its own.
set roots {}
foreach index {0 1 2 3} {
  lappend roots north_$index [list [lindex $pins $index 0] $clock_trunk_y] [lindex $branches $index]
}
lappend roots east [list [expr {$die_width - $east_end / 2.0}] [expr {$part_band_top - 20.0}]] [lindex $branches 3]
foreach {region point net} $south_roots {
  lappend roots $region $point $net
}
lappend roots west [list [expr {$west_end / 2.0}] $west_y] $west
set region_nets [hang_clock_roots core_clk $roots]

# A tree below each root, below each clock gate and for the ring clock, at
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

# Delay the groups to the partitions' registers, in two passes at the
# placement estimate.
set_propagated_clock [all_clocks]
foreach share {0.8 1.0} removal {0 1} {
  estimate_parasitics -placement
  balance_clock_roots core_clk [partition_register_arrival core_clk] $share $removal
  detailed_placement
}
estimate_parasitics -placement

# banks ahead of the registers
clock_banks_early core_clk $clock_bank_advance
