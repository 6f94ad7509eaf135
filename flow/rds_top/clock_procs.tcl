# rds_top clock tree: procedures that the tree and the routed repair share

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

# Centre of a list of pins' cells, in um.
proc pins_centre {iterms} {
  set xs [lmap iterm $iterms {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [centre [$iterm getInst]] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Regroup pins grouped by region so that each joins the group whose centre
# lies nearest, in a few rounds, keeping the groups' names. A register near a
# region's edge then joins its neighbours across it: report_cause[12] stood
# 9 um inside north_0, 900 um from the rest of its group and 70 um from the
# north_1 group, and its leaf needed a slew buffer that put it 0.1 ns after
# every other register of the top.
proc cluster_by_location {groups} {
  if {[dict size $groups] < 2} {
    return $groups
  }
  set pins [concat {*}[dict values $groups]]
  for {set round 0} {$round < 4} {incr round} {
    set centres [dict map {name members} $groups {pins_centre $members}]
    set next [dict create]
    foreach iterm $pins {
      lassign [centre [$iterm getInst]] x y
      set best ""
      dict for {name point} $centres {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $nearest} {
          set best $name
          set nearest $distance
        }
      }
      dict lappend next $best $iterm
    }
    if {$next eq $groups} {
      break
    }
    set groups $next
  }
  return $groups
}

# Give each clock gate whose registers lie in more than one region a clone in
# every other region, with the same enables, and move each gate to the
# centre of its own registers. The report registers' gate drove registers
# 2.2 mm apart, whose leaf then missed the clock slew limit.
proc clone_gates_by_region {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set cloned 0
  set ::regional_gates {}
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
    set members [cluster_by_location $members]
    if {[dict size $members] > 1} {
      lappend ::regional_gates [$gate getName]
    }
    set regions [lsort -command {apply {{a b} {upvar members members
      expr {[llength [dict get $members $b]] - [llength [dict get $members $a]]}}}} [dict keys $members]]
    foreach region $regions {
      set loads [dict get $members $region]
      if {$region eq [lindex $regions 0]} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
        lappend ::regional_gates [$target getName]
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
  foreach module $::clock_root_modules {
    set members [join_module_sinks $members $module 500.0]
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

# Move a module's sinks that lie within a reach of its sinks in the region
# holding most of them into that region, other than its gates cloned by
# region, so that the paths among its registers share the tree down to one
# root. The top node's registers stood in the west end and in south_0, and
# its worst path, launched from the west root and captured from south_0's,
# had no common clock path to take the 5% derates off.
proc join_module_sinks {members module reach} {
  set own [dict create]
  dict for {region iterms} $members {
    foreach iterm $iterms {
      set name [[$iterm getInst] getName]
      if {[string match $module.* $name] && $name ni $::regional_gates} {
        dict lappend own $region $iterm
      }
    }
  }
  if {[dict size $own] < 2} {
    return $members
  }
  set home [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {region iterms} $own {llength $iterms}]] 0]
  set places [lmap iterm [dict get $own $home] {centre [$iterm getInst]}]
  set moved 0
  dict for {region iterms} $own {
    if {$region eq $home} {
      continue
    }
    set iterms [lmap iterm $iterms {
      lassign [centre [$iterm getInst]] x y
      set nearest [tcl::mathfunc::min {*}[lmap place $places {expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}}]]
      expr {$nearest <= $reach ? $iterm : [continue]}
    }]
    dict set members $region [lmap iterm [dict get $members $region] {expr {$iterm in $iterms ? [continue] : $iterm}}]
    dict lappend members $home {*}$iterms
    if {![llength [dict get $members $region]]} {
      dict unset members $region
    }
    incr moved [llength $iterms]
  }
  puts "clock: $moved sinks of $module joined its other sinks in $home"
  return $members
}

# Register clock pins of a net, or an empty list when the net drives
# anything else as well.
proc net_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::kit_clock_buffers || [$inst findITerm GCLK] ne "NULL"
        || [[$inst getMaster] isBlock]} {
      return {}
    }
    lappend found $iterm
  }
  return $found
}

# Hang the registers of a clock net on leaf buffers, each at the centre of at
# most a fanout of registers that lie within a diameter of one another, and
# return the leaf nets. Clusters are grown from the westmost register left,
# nearest first.
proc cluster_clock_sinks {net size diameter} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_leaf_buffer]
  set pending [lsort -real -index 1 [lmap iterm [net_registers $net] {list $iterm {*}[centre [$iterm getInst]]}]]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending seed]
    set members [list $seed]
    set near [lsort -real -index 0 [lmap entry $pending {
      list [expr {abs([lindex $entry 1] - [lindex $seed 1]) + abs([lindex $entry 2] - [lindex $seed 2])}] $entry
    }]]
    foreach pair $near {
      lassign $pair distance entry
      if {[llength $members] >= $size || $distance > $diameter} {
        break
      }
      set fits 1
      foreach member $members {
        if {abs([lindex $entry 1] - [lindex $member 1]) + abs([lindex $entry 2] - [lindex $member 2]) > $diameter} {
          set fits 0
          break
        }
      }
      if {$fits} {
        lappend members $entry
      }
    }
    set pending [lmap entry $pending {expr {$entry in $members ? [continue] : $entry}}]

    # leaf buffer at the members' centre
    set index [incr ::cluster_index]
    set buffer [odb::dbInst_create $block $master clkbuf_cluster_$index]
    set output [odb::dbNet_create $block clk_cluster_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED
    lappend nets $output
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

# Slow-corner latency of a pin, midway between its early and late arrival
# as at the registers, so that the derates do not count.
proc pin_latency {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $found $clock slow]]
}

# Arrival that the top's registers aim at: the partitions' registers, from
# the latency at their clock pins and their characterised insertion delay.
# The pins are taken midway between early and late, as the registers and
# the views are: their late arrival counts the 5% late derate, which put the
# target 0.10 ns after the partitions' registers on the routed top.
proc partition_register_arrival {port} {
  set parts [instances_of [lindex $::hardened 0]]
  set arrivals [lmap name $parts {pin_latency [get_pins $name/$port] $port}]
  set pin [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set inside [part_insertion $::env(BLOCK_VIEWS)/[lindex $::hardened 0]_slow.clock]
  puts [format "clock: partitions' pins at %.3f ns, %.3f ns inside" $pin $inside]
  return [expr {$pin + $inside}]
}

# Balance the roots on routed wires: route globally, measure, move the
# groups more than the margin off the target, and route the changed nets
# again, until no group moves. Only the groups off the target move: setting
# every group again each pass (run T12) took a buffer off each region's
# common chain and put one back on each of its groups whenever one group
# stood a little late.
proc balance_routed_roots {port margin passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -global_routing
    set target [partition_register_arrival $port]
    global_route -start_incremental
    set changed [trim_clock_roots $port $target $margin]
    incr changed [trim_bank_clocks $port $target $margin]
    detailed_placement
    global_route -end_incremental
    puts [format "clock: routed pass %d, %d buffers added or bypassed" $pass $changed]
    if {!$changed} {
      break
    }
  }
  estimate_parasitics -global_routing
  write_root_table $port [partition_register_arrival $port] $::out/5_cts_roots.rpt
  write_clock_structure $port $::out/5_cts_clock.txt
}

# Bring each bank's clock to the target arrival less the banks' advance, at
# the slow corner midway between early and late as the registers' latency,
# by adding or bypassing delay buffers ahead of its bank buffer. The banks'
# tree nets are chosen on their late arrival, which carries the 5% late
# derate, and so clocked the banks 0.61 to 0.78 ns ahead of the registers.
# Returns the count of buffers added or bypassed.
proc trim_bank_clocks {port target margin} {
  set block [ord::get_db_block]
  set step $::clock_delay_buffer_delay
  set changed 0
  foreach name [instances_of $::bank_master] {
    set pin [[$block findInst $name] findITerm A_CLK]
    set input [[[net_driver [$pin getNet]] getInst] findITerm A]
    set need [expr {$target - $::clock_bank_advance - [pin_latency [get_pins $name/A_CLK] $port]}]
    if {abs($need) <= $margin} {
      continue
    }
    set count [expr {int(round($need / $step))}]
    set got [set_group_delay $input $count [centre [$input getInst]]]
    incr changed [expr {abs($got)}]
    puts [format "clock: bank %s %.3f ns off its arrival, %d delay buffers" $name [expr {-$need}] $got]
  }
  return $changed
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
    set arrival [pin_latency [get_pins $name/A_CLK] $port]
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

# Clock gates below a net, through clock buffers.
proc gates_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        lappend found $inst
      } elseif {[[$inst getMaster] getName] in $::kit_clock_buffers} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# The groups of ::clock_groups, found again in a database that the tree
# stage wrote: each region's root buffer, its free-running registers'
# buffer and the clock gates below its gates' buffer.
proc clock_groups_from_db {} {
  set block [ord::get_db_block]
  set ::clock_groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_root_(.+)$} [$inst getName] -> region]} {
      continue
    }
    set groups [list [$inst findITerm A] common]
    set free [$block findInst clkbuf_region_$region]
    if {$free ne "NULL"} {
      lappend groups [$free findITerm A] clkbuf_region_$region
    }
    set gates [$block findInst clkbuf_gates_$region]
    if {$gates ne "NULL"} {
      foreach gate [gates_below [[$gates findITerm X] getNet]] {
        lappend groups [$gate findITerm CLK] [$gate getName]
      }
    }
    dict set ::clock_groups $region $groups
  }
  return [dict size $::clock_groups]
}

# Bring the groups whose mean arrival is more than a margin from the target
# back to it, on the routed and extracted clock, by adding or bypassing
# delay buffers at their roots. A region whose groups all miss the same way
# moves at its common root first. Groups within the margin stay as they are,
# so that the routed clock changes only where it must.
proc trim_clock_roots {port target margin} {
  set latency [register_latencies $port]
  set step $::clock_delay_buffer_delay
  set changed 0
  set moved 0
  set left {}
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
    set most [tcl::mathfunc::max {*}[dict values $needs]]
    set common 0
    if {$least > $margin} {
      set common [expr {int(floor($least / $step))}]
    } elseif {$most < -$margin} {
      set common [expr {-int(floor(-$most / $step))}]
    }
    set done [set_group_delay [lindex $groups 0] $common [centre [[lindex $groups 0] getInst]]]
    incr changed [expr {abs($done)}]
    foreach {input need} $needs {
      set rest [expr {$need - $done * $step}]
      if {abs($rest) <= $margin} {
        continue
      }
      set count [expr {int(round($rest / $step))}]
      set got [set_group_delay $input $count [centre [$input getInst]]]
      incr changed [expr {abs($got)}]
      incr moved
      if {$got != $count} {
        lappend left [format "%s %.3f" [[$input getInst] getName] [expr {$rest - $got * $step}]]
      }
    }
  }
  puts [format "clock: %s groups trimmed to %.3f ns: %d groups moved, %d buffers added or bypassed" \
    $port $target $moved $changed]
  if {[llength $left]} {
    puts "clock: groups left off the target, ns: [join $left {, }]"
  }
  return $changed
}

# A buffer beside a clock pin, taking every load of the pin's net, so that
# the pin drives one cell's input. The clock pin ran unbuffered to two
# buffers 1.2 mm apart, 0.351 pF, and the SDC's driving cell gave it a
# 0.56 ns transition against the clock's 0.6 ns limit. Returns the new net.
proc buffer_clock_pin {port master} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set net [$term getNet]
  set box [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5000), [$core xMax] - 20000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5000), [$core yMax] - 10000)}]
  set buffer [odb::dbInst_create $block $master clkbuf_pin_$port]
  set output [odb::dbNet_create $block clk_pin_$port]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s pin buffered at %.1f %.1f" $port [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return $output
}

