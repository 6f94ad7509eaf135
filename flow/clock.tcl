# Clock tree procedures

# Clock buffers below a clock port, ahead of any clock gate.
proc free_clock_buffers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::kit_clock_buffers} {
        continue
      }
      lappend found $inst
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $found
}

# Clock the banks ahead of the registers: each bank's clock pins get a buffer
# of their own, fed from the free-running tree net whose arrival at the slow
# corner comes nearest the registers' mean less the advance. The bank's read
# data then has more of the cycle, and its inputs' long hold time is met
# without delay cells.
proc clock_banks_early {port advance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_bank_buffer]
  estimate_parasitics -placement
  lassign [dict get [clock_arrivals $port] slow] count earliest mean latest
  set target [expr {$mean - $advance - $::clock_bank_buffer_delay}]
  set sources [free_clock_buffers $port]
  foreach name [instances_of $::bank_master] {
    set bank [$block findInst $name]
    set pins [lmap pin {A_CLK B_CLK} {$bank findITerm $pin}]
    set box [[lindex $pins 0] getBBox]
    set x [expr {[$box xMin] / 1000.0}]
    set y [expr {[$box yMin] / 1000.0}]

    # nearest arrival to the target, with wire counted at 0.05 ns a 100 um
    set best ""
    foreach source $sources {
      set net [[$source findITerm X] getNet]
      if {[llength [$net getITerms]] > $::clock_fanout} {
        continue
      }
      set arrival [get_property [get_pins [$source getName]/X] arrival_max_rise]
      lassign [centre $source] sx sy
      set score [expr {abs($arrival - $target) + 0.0005 * (abs($sx - $x) + abs($sy - $y))}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $source $arrival]
      }
    }
    if {$best eq ""} {
      error "clock: no free clock net with room for bank $name"
    }
    lassign $best score source arrival

    # a buffer just outside the bank's pin edge
    set index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf_bank_*]]
    set buffer [odb::dbInst_create $block $master clkbuf_bank_$index]
    set output [odb::dbNet_create $block clk_bank_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm X] getNet]
    [$buffer findITerm X] connect $output
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    set edge [$bank getBBox]
    set outside [expr {abs($y - [$edge yMin] / 1000.0) < 1.0 ? $y - 10.0 : $y + 10.0}]
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($outside * 1000)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: bank %s from %s at %.3f ns, target %.3f ns" $name [$source getName] $arrival $target]
  }
  estimate_parasitics -placement
}

# A buffer of the clock list on an instance's clock input, placed beside it.
proc clock_buffer_before {inst master location} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return [clock_buffer_on $input $master $location]
}

# A buffer of the clock list ahead of one clock pin.
proc clock_buffer_on {input master location} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clkbuf_balance_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master clkbuf_balance_$index]
  set net [odb::dbNet_create $block clk_balance_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round([lindex $location 0] * 1000)}] [expr {round([lindex $location 1] * 1000)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Delay each leaf net of a clock that reaches its registers earlier than a
# margin below the median arrival at the slow corner, with clock buffers
# ahead of its driver. Returns the count of leaves delayed and the spread.
proc balance_clock_leaves {port margin parasitics} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_tree_buffer]
  estimate_parasitics $parasitics
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $port] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend arrivals [$net getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  set means [dict map {name values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set sorted [lsort -real [dict values $means]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set low [expr {$median - $margin}]
  set early 0
  dict for {name mean} $means {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "" || $mean >= $low} {
      continue
    }
    set inst [$driver getInst]
    set count [expr {int(ceil(($low - $mean) / $::clock_buffer_delay))}]
    for {set step 0} {$step < $count} {incr step} {
      clock_buffer_before $inst $master [centre $inst]
    }
    incr early
  }
  set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  puts [format "clock: %s leaves from %.3f to %.3f ns, median %.3f: %d delayed" $port \
    [lindex $sorted 0] [lindex $sorted end] $median $early]
  return [list $early $spread]
}

# Delay each leaf whose registers come early on routed wires against a
# reference, by clock buffers ahead of its driver. The reference is the
# median leaf, or at a level with partitions their registers, which are
# first brought to the median by clock buffers ahead of their clock pins.
proc balance_routed_leaves {port margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_tree_buffer]
  set leaves [dict create]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $port] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $time
    lappend times $time
  }
  set reference [lindex [lsort -real $times] [expr {[llength $times] / 2}]]

  # partitions to the median
  set parts [expr {[llength $::hardened] ? [instances_of [lindex $::hardened 0]] : {}}]
  set pins [lmap name $parts {expr {[[$block findInst $name] findITerm $port] ne "NULL" ? $name : [continue]}}]
  if {[llength $pins]} {
    set arrivals [lmap name $pins {get_property [get_pins $name/$port] arrival_max_rise}]
    set inside [part_insertion $::env(BLOCK_VIEWS)/[lindex $::hardened 0]_slow.clock]
    set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside}]
    set count [expr {max(0, int(round(($reference - $registers) / $::clock_buffer_delay)))}]
    foreach name $pins {
      set pin [[$block findInst $name] findITerm $port]
      set box [$pin getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 10.0}]]
      for {set step 0} {$step < $count} {incr step} {
        clock_buffer_on $pin $master $location
      }
    }
    puts [format "clock: %s partitions' registers at %.3f ns against a median of %.3f ns, %d buffers ahead of each" \
      $port $registers $reference $count]
    set reference [expr {$registers + $count * $::clock_buffer_delay}]
  }

  # early leaves to the reference
  set delayed 0
  set added 0
  dict for {name values} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "" || $mean >= $reference - $margin / 2.0} {
      continue
    }
    set inst [$driver getInst]
    set count [expr {int(round(($reference - $mean) / $::clock_buffer_delay))}]
    for {set step 0} {$step < $count} {incr step} {
      clock_buffer_before $inst $master [centre $inst]
    }
    incr delayed
    incr added $count
  }
  puts [format "clock: %s leaves on routed wires from %.3f to %.3f ns, %d delayed by %d buffers to %.3f ns" $port \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $delayed $added $reference]
}

# Hang a clock port's sinks on regions, each with a buffer of its own at its
# sinks' centre, fed from the region's tap net. Regions are a flat list of
# name, box {x0 y0 x1 y1} in um and tap net; the first that holds a sink
# takes it. Returns the regions' nets.
proc hang_clock_regions {port regions master} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $::kit_clock_buffers} {
      lappend sinks $iterm
    }
  }
  set nets {}
  foreach {name box tap} $regions {
    lassign $box x0 y0 x1 y1
    set members {}
    set cx 0.0
    set cy 0.0
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend members $iterm
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
    }
    set sinks [lmap iterm $sinks {expr {$iterm in $members ? [continue] : $iterm}}]
    if {![llength $members]} {
      continue
    }
    set buffer [odb::dbInst_create $block $master clkbuf_region_$name]
    set net [odb::dbNet_create $block clk_region_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    $buffer setLocation [expr {round($cx * 1000)}] [expr {round($cy * 1000)}]
    $buffer setPlacementStatus PLACED
    lappend nets [$net getName]
    puts [format "clock: region %s: %d sinks, buffer at %.0f %.0f" $name [llength $members] $cx $cy]
  }
  if {[llength $sinks]} {
    error "clock: [llength $sinks] sinks of $port in no region"
  }
  return $nets
}

# Split each clock net with more loads than the kit's fanout limit into
# groups by place, each behind a clock buffer of its own at its centre. The
# tree builder can leave a 16-way net at the top of a small region's tree
# (clk_region_south_2 in run T6).
proc split_wide_clock_nets {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_tree_buffer]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] <= $::clock_fanout} {
      continue
    }
    set loads [lsort -real -index 1 [lmap iterm $loads {list $iterm {*}[centre [$iterm getInst]]}]]
    set groups [expr {int(ceil([llength $loads] / double($::clock_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set index 0} {$index < $groups} {incr index} {
      set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set name "clkbuf_split_[incr ::split_index]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "clk_split_$::split_index"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $buffer setPlacementStatus PLACED
    }
    incr split
  }
  puts "clock: $split clock nets over the fanout limit split"
}

# Nets that clock gates drive.
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [[$output getNet] getName]
    }
  }
  return $nets
}

# Clock buffers along a path of points, one every step and one at the end,
# from a net. Returns the net at the path's end.
proc trunk_run {net master points step {prefix trunk}} {
  set block [ord::get_db_block]
  set places {}
  set carried 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set at [expr {$step - $carried}]} {$at < $length} {set at [expr {$at + $step}]} {
      set share [expr {$at / $length}]
      lappend places [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set carried [expr {fmod($carried + $length, $step)}]
  }
  if {[llength $points] > 1} {
    lappend places [lindex $points end]
  }
  foreach place $places {
    set index 0
    while {[$block findInst clkbuf_${prefix}_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clkbuf_${prefix}_$index]
    set output [odb::dbNet_create $block clk_${prefix}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign $place x y
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# A partition's characterised insertion delay, from its views.
proc part_insertion {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^insertion_ns ([0-9.]+)$} $text -> value]} {
    error "clock: no insertion delay in $file"
  }
  return $value
}

# Region of a point beside the banks: west of them, in the channel below
# one of them, or below the lowest.
proc bank_region {x y} {
  set block [ord::get_db_block]
  set banks [lsort -real -decreasing -index 1 [lmap name [instances_of $::bank_master] {
    set box [[$block findInst $name] getBBox]
    list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]
  }]]
  if {$x < [lindex $banks 0 0] - $::bank_halo} {
    return west
  }
  set index 0
  foreach bank $banks {
    lassign $bank west bottom top
    if {$y >= $bottom - $::bank_halo} {
      return bank_$index
    }
    incr index
  }
  return below_$index
}

# Move each clock buffer whose pins lie in more than one bank region to the
# banks' west edge, whence every region is reached without a detour: a
# partition has no upright layer over a bank. A leaf buffer counts only its
# registers and stays with them, so that the long run into a channel between
# the banks is its input's: moved to the edge, a leaf drove registers 700 um
# away in the channel, 150.46 ps of clock slew at the typical corner against
# 150 ps, and its side of the tree came up to 0.25 ns late (run P8).
proc unbank_clock_buffers {port} {
  set block [ord::get_db_block]
  set edge [expr {[tcl::mathfunc::min {*}[lmap name [instances_of $::bank_master] {
    expr {[[[$block findInst $name] getBBox] xMin] / 1000.0}}]] - $::bank_halo - 10.0}]
  set moved 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set moves 0
    foreach inst [free_clock_buffers $port] {
      lassign [centre $inst] x y
      set own [bank_region $x $y]
      if {$own eq "west"} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set nets [list $output]
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ([[$load getMaster] getName] in $::kit_clock_buffers
            || [$load findITerm GCLK] ne "NULL")} {
          lappend nets [[$inst findITerm A] getNet]
          break
        }
      }
      set regions [list $own]
      set total 0.0
      set loads 0
      foreach iterm [concat {*}[lmap net $nets {$net getITerms}]] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [centre [$iterm getInst]] lx ly
        lappend regions [bank_region $lx $ly]
        set total [expr {$total + $ly}]
        incr loads
      }
      if {[llength [lsort -unique $regions]] > 1} {
        $inst setLocation [expr {round($edge * 1000)}] [expr {round($total / max($loads, 1) * 1000)}]
        incr moves
      }
    }
    incr moved $moves
    if {!$moves} {
      break
    }
  }
  puts "clock: moved $moved clock buffers to the banks' west edge"
}

# Registers below a clock gate, through clock buffers.
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::kit_clock_buffers} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm GCLK] eq "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}


# Delay each leaf whose earliest register comes more than a spread ahead of
# the latest register of a port, at the slow corner on the extracted wires,
# by clock buffers ahead of its driver. No leaf is brought past the latest
# register. Returns the count of buffers added.
proc lift_early_leaves {port spread} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_tree_buffer]
  set leaves [dict create]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $port] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $time
    lappend times $time
  }
  set latest [tcl::mathfunc::max {*}$times]
  set floor [expr {$latest - $spread}]
  set lifted 0
  set added 0
  dict for {name values} $leaves {
    set earliest [tcl::mathfunc::min {*}$values]
    set driver [net_driver [$block findNet $name]]
    if {$earliest >= $floor || $driver eq ""} {
      continue
    }
    set count [expr {int(ceil(($floor - $earliest) / $::clock_buffer_delay))}]
    set room [expr {int(floor(($latest - [tcl::mathfunc::max {*}$values]) / $::clock_buffer_delay))}]
    set count [expr {min($count, $room)}]
    set inst [$driver getInst]
    for {set step 0} {$step < $count} {incr step} {
      clock_buffer_before $inst $master [centre $inst]
    }
    incr lifted [expr {$count > 0}]
    incr added [expr {max(0, $count)}]
  }
  puts [format "clock: %s registers from %.3f to %.3f ns, %d leaves ahead of %.3f ns delayed by %d buffers" \
    $port [tcl::mathfunc::min {*}$times] $latest $lifted $floor $added]
  return $added
}

# Give each register that hangs on a clock net among clock buffers a leaf
# buffer of its own beside it, so that it sees as many stages as its
# neighbours. The tree builder leaves a few such registers, which then came
# first at their level: u_rx9.cause[0] 0.07 ns ahead of every other register
# of the top, on a net with three leaf buffers. Returns the count.
proc unmix_clock_nets {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_leaf_buffer]
  set mixed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::kit_clock_buffers} {
        incr buffers
      } elseif {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {$buffers} {
      lappend mixed {*}$registers
    }
  }
  set index 0
  foreach iterm $mixed {
    set buffer [odb::dbInst_create $block $master clkbuf_own_$index]
    set net [odb::dbNet_create $block clk_own_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    lassign [centre [$iterm getInst]] x y
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "clock: $index registers among clock buffers given a leaf buffer of their own"
  return $index
}
