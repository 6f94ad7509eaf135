# Spare cell islands

package require json

# Centres of the placed logic cells inside one box, in um. Cells that global
# placement left over a macro are skipped, since legalisation moves them off.
proc logic_points {x0 y0 x1 y1} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
    }
  }
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set covered 0
    foreach macro $macros {
      lassign $macro left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Nearest centre of each point, as lists of points by centre.
proc nearest_groups {points centres} {
  set groups [lrepeat [llength $centres] {}]
  foreach point $points {
    lassign $point x y
    set best 0
    set nearest Inf
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index
    }
    lset groups $best end+1 $point
  }
  return $groups
}

# Spread the islands over the logic of a box. Centres start spread along the
# box's longer side and first follow the logic's mean, then each moves to the
# point that halves the Manhattan extent of its own points, which lowers the
# largest distance from a logic cell to its island. Each site is then moved
# onto its nearest logic cell, so that no island lands on a macro.
proc island_sites {points count x0 y0 x1 y1} {
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int((($index + 0.5) / $count) * [llength $sorted])}]]
  }
  for {set round 0} {$round < 40} {incr round} {
    set moved {}
    foreach group [nearest_groups $points $centres] centre $centres {
      if {![llength $group]} {
        lappend moved $centre
        continue
      }
      if {$round < 10} {
        set sx 0.0
        set sy 0.0
        foreach point $group {
          set sx [expr {$sx + [lindex $point 0]}]
          set sy [expr {$sy + [lindex $point 1]}]
        }
        lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      } else {
        set sums [lmap point $group {expr {[lindex $point 0] + [lindex $point 1]}}]
        set differences [lmap point $group {expr {[lindex $point 0] - [lindex $point 1]}}]
        set u [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
        set v [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
        lappend moved [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
      }
    }
    set centres $moved
  }
  set sites {}
  foreach centre $centres {
    lassign $centre cx cy
    set nearest Inf
    set site $centre
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set site $point
      }
    }
    lappend sites $site
  }
  return $sites
}

# Build one island at a site: the mix in three short rows, with every input
# but the diodes' tied low through tie-offs of at most tie_fanout loads. The
# flops' clocks join the clock port's net, so that the tree balances them
# with the registers. Returns the island's cells.
proc build_island {island site mix tie_off tie_fanout clock_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells {}
  set index 0
  dict for {name count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $block [$db findMaster $name] spare_${island}_$index]
      incr index
    }
  }

  # tie every input low, the flops' clocks to the clock
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}
          || [[$inst getMaster] getName] eq $::antenna_cell} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set start 0} {$start < [llength $inputs]} {incr start $tie_fanout} {
    set number [llength $ties]
    set tie [odb::dbInst_create $block [$db findMaster $tie_off] spare_${island}_tieoff_$number]
    set net [odb::dbNet_create $block spare_${island}_tie_$number]
    [lindex [lmap iterm [$tie getITerms] {expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0] \
      connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }

  # rows of about a third of the island's width, centred on the site
  lassign $site x y
  set all [concat $cells $ties]
  set width 0
  foreach inst $all {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3 + 20000}]
  set height [[[lindex $all 0] getMaster] getHeight]
  set left [expr {round($x * 1000) - $row_width / 2}]
  set cursor $left
  set row_y [expr {round($y * 1000) - $height}]
  foreach inst $all {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $left + $row_width} {
      set cursor $left
      incr row_y $height
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
  return $all
}

# Islands of every region of the level: each region is a box in um, its
# island count and the clock port of each island's flop.
proc place_spares {regions} {
  set spec [json::json2dict [read [set file [open flow/spares.json]]]]
  close $file
  set wanted [dict get $spec levels $::design islands]
  set total [tcl::mathop::+ {*}[lmap region $regions {lindex $region 4}]]
  if {$total != $wanted} {
    error "spares: regions hold $total islands, flow/spares.json asks for $wanted"
  }
  set block [ord::get_db_block]
  set island 0
  set built {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1 islands clocks
    # A region whose cells all sit over a macro after global placement, such
    # as the top's east end, gets its islands spread along its middle.
    set points [logic_points $x0 $y0 $x1 $y1]
    if {[llength $points] >= $islands} {
      set sites [island_sites $points $islands $x0 $y0 $x1 $y1]
    } else {
      set sites {}
      for {set index 0} {$index < $islands} {incr index} {
        set share [expr {($index + 0.5) / $islands}]
        lappend sites [expr {$x1 - $x0 >= $y1 - $y0 ? [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}]]
          : [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $share * ($y1 - $y0)}]]}]
      }
    }
    foreach site $sites clock $clocks {
      set clock_net [[$block findBTerm $clock] getNet]
      lappend built {*}[build_island $island $site [dict get $spec island] [dict get $spec tie_off] \
        [dict get $spec tie_fanout] $clock_net]
      puts [format "spares: island %d at %.1f %.1f" $island {*}$site]
      incr island
    }
  }

  # Join the supplies before dont_touch, which global_connect respects. The
  # flops stay free, since a dont_touch sink stops the tree builder.
  global_connect
  foreach inst $built {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set tie_offs [llength [lsearch -all [lmap inst $built {$inst getName}] *_tieoff_*]]
  puts "spares: [expr {[llength $built] - $tie_offs}] spare cells and $tie_offs tie-offs in $island islands"
}
