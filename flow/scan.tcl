# Scan chain stitching by location

# Follow a clock net back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# List the scan registers clocked from one port.
proc scan_registers {port} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL" && [clock_port [$clock getNet]] eq $port} {
      lappend found $inst
    }
  }
  return $found
}

# Pair each synchroniser's first stage with the register whose data input it
# drives, so that a chain never ends on a first stage: the first stage's only
# load stays its own second stage. Synthesis may name the second stage after
# the signal that it drives.
proc synchroniser_pairs {registers} {
  set pairs [dict create]
  foreach inst $registers {
    if {![string match "*.first\$*" [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && $other in $registers} {
        dict set pairs $inst $other
      }
    }
  }
  return $pairs
}

# Order units by columns along t, up one column and down the next.
proc serpentine {units column_width} {
  set keyed {}
  foreach unit $units {
    lassign $unit t r
    set column [expr {int(floor($t / $column_width))}]
    lappend keyed [list $column [expr {$column % 2 ? -$r : $r}] {*}$unit]
  }
  return [lmap unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lrange $unit 2 end}]
}

# Split ordered units into a number of runs of about equal register counts.
proc split_runs {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set runs {}
  set run {}
  set done 0
  foreach unit $units {
    lappend run $unit
    incr done [llength [lindex $unit 2]]
    if {[llength $runs] < $count - 1 && $done >= $total * ([llength $runs] + 1) / double($count)} {
      lappend runs $run
      set run {}
    }
  }
  lappend runs $run
  return $runs
}

# Units of one domain: {t r {registers}}, a synchroniser's two stages as one
# unit at its first stage.
proc scan_units {registers coordinates} {
  set pairs [synchroniser_pairs $registers]
  set seconds [dict values $pairs]
  set units {}
  foreach inst $registers {
    if {$inst in $seconds} {
      continue
    }
    set members [list $inst]
    if {[dict exists $pairs $inst]} {
      lappend members [dict get $pairs $inst]
    }
    lappend units [list {*}[{*}$coordinates {*}[centre $inst]] $members]
  }
  return $units
}

# Coordinates in a partition: along x, across y.
proc along_x {x y} {
  return [list $x $y]
}

# Coordinates around the top's loop: from the west end up to the north band,
# east along it, down the east end, west along the south band and up the
# west end to the partitions' scan pins.
proc around_loop {x y} {
  set west [expr {$::west_end / 2.0}]
  set east [expr {$::die_width - $::east_end / 2.0}]
  set north [expr {($::part_band_top + $::die_height) / 2.0}]
  set south [expr {$::part_band_bottom / 2.0}]
  set start $::scan_loop_start
  if {$x < $::west_end && $y >= $start && $y < $::part_band_top} {
    return [list [expr {$y - $start}] $x]
  }
  set t [expr {$north - $start}]
  if {$y >= $::part_band_top} {
    return [list [expr {$t + max($x - $west, 0.0)}] [expr {-$y}]]
  }
  set t [expr {$t + $east - $west}]
  if {$x >= $::die_width - $::east_end && $y >= $::part_band_bottom} {
    return [list [expr {$t + $north - $y}] [expr {-$x}]]
  }
  set t [expr {$t + $north - $south}]
  if {$y < $::part_band_bottom} {
    return [list [expr {$t + max($east - $x, 0.0)}] $y]
  }
  set t [expr {$t + $east - $west}]
  return [list [expr {$t + $y - $south}] $x]
}

# True for a register whose reset pin the reset drives, not a tie cell.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  set driver [net_driver [$reset getNet]]
  return [expr {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Move to the end of a run the unit nearest a port that ends on a register
# with a reset, so that the port's value is known after reset. In a partition
# a unit east of the banks' west edge and above their foot counts the detour
# round them, since no upright layer crosses a bank.
proc end_near {run port} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set banks [expr {$::scan_order eq "bands" ? [lmap name [instances_of $::bank_master] {[$block findInst $name] getBBox}] : {}}]
  if {[llength $banks]} {
    set west [expr {[tcl::mathfunc::min {*}[lmap bank $banks {$bank xMin}]] / 1000.0}]
    set foot [expr {[tcl::mathfunc::min {*}[lmap bank $banks {$bank yMin}]] / 1000.0}]
  }
  set best ""
  set index 0
  foreach unit $run {
    set last [lindex $unit 2 end]
    if {[has_reset $last]} {
      lassign [centre $last] x y
      set cost [expr {abs($x - $px) + abs($y - $py)}]
      if {[llength $banks] && $x > $west && $y > $foot} {
        set cost [expr {$cost + 2 * ($x - $west)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "scan: no register with a reset for $port"
  }
  set index [lindex $best 1]
  return [concat [lreplace $run $index $index] [list [lindex $run $index]]]
}

# Move a port from its net to another, and remove the tie cell that drove it.
proc move_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

# Join registers from a start net to an end, a port or a block's pin.
proc join_chain {start registers end enable} {
  set block [ord::get_db_block]
  set net $start
  set length 0.0
  set previous ""
  foreach inst $registers {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set new [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $new
    }
    set net [$output getNet]
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  if {[string match */* $end]} {
    lassign [split $end /] name pin
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  } else {
    move_port [$block findBTerm $end] $net
  }
  return $length
}

# Stitch every chain of the level by its registers' places.
proc stitch_scan {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set domains [lsort -unique $::scan_clocks]
  foreach port $domains {
    set chains {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
      if {[lindex $::scan_clocks $chain] eq $port} {
        lappend chains $chain
      }
    }
    set registers [scan_registers $port]

    # Return registers end their chains already in the RTL: each one's scan
    # input takes its chain's end from the block pin that the settings name
    # for the scan output that the register drives.
    set returns [lmap inst $registers {expr {[string match $::scan_return_pattern [$inst getName]] ? $inst : [continue]}}]
    foreach inst $returns {
      set output ""
      set nets [list [[$inst findITerm Q] getNet]]
      for {set depth 0} {$depth < 4 && $output eq "" && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach bterm [$net getBTerms] {
            set output [$bterm getName]
          }
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
              lappend next [[[$iterm getInst] findITerm X] getNet]
            }
          }
        }
        set nets $next
      }
      if {![regexp {^scan_out\[(\d+)\]$} $output -> chain]} {
        error "scan: return register [$inst getName] drives no scan output"
      }
      lassign [split [lindex $::scan_return_from $chain] /] name pin
      [$inst findITerm SCD] connect [[[$block findInst $name] findITerm $pin] getNet]
      [$inst findITerm SCE] connect $enable
    }
    set registers [lmap inst $registers {expr {$inst in $returns ? [continue] : $inst}}]
    puts "scan: $port: [llength $registers] registers in [llength $chains] chains, [llength $returns] return registers"

    # A segment that ends on a block's scan input driven by a head register
    # of the RTL ends on that register's scan input instead, and the head
    # register stays off the runs.
    set ends {}
    set heads {}
    foreach chain $chains {
      set end [expr {$chain < [llength $::scan_segment_end] ? [lindex $::scan_segment_end $chain] : "scan_out\[$chain\]"}]
      if {[string match */* $end]} {
        lassign [split $end /] name pin
        set driver [net_driver [[[$block findInst $name] findITerm $pin] getNet]]
        if {$driver ne "" && [$driver getInst] in $registers} {
          set head [$driver getInst]
          lappend heads $head
          [$head findITerm SCE] connect $enable
          set end "[$head getName]/SCD"
        }
      }
      lappend ends $end
    }
    set registers [lmap inst $registers {expr {$inst in $heads ? [continue] : $inst}}]
    if {[llength $heads]} {
      puts "scan: $port: [llength $heads] head registers end the segments"
    }

    # A partition bands its registers by height, one band a chain; the top
    # cuts its loop into runs. A lone chain snakes through its domain.
    if {[llength $chains] == 1} {
      set runs [list [serpentine [scan_units $registers along_x] $::scan_column]]
    } elseif {$::scan_order eq "bands"} {
      set bands [split_runs [lsort -real -index 1 [scan_units $registers along_x]] [llength $chains]]
      set runs [lmap band $bands {serpentine $band $::scan_column}]
    } else {
      set runs [split_runs [serpentine [scan_units $registers around_loop] $::scan_column] [llength $chains]]
    }
    foreach chain $chains run $runs end $ends {
      if {![string match */* $end]} {
        set run [end_near $run $end]
      }
      set registers [concat {*}[lmap unit $run {lindex $unit 2}]]
      set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length [join_chain $start $registers $end $enable]
      puts [format "scan: chain %d: %d registers to %s, %.0f um between registers" $chain [llength $registers] $end $length]
    }
  }
}
