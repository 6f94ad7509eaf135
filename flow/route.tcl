# Detailed route and antenna repair
source flow/lib.tcl
set ::clock_tree_built 1
load_stage 6_groute {slow fast}

# route
puts "route: detailed routing"
detailed_route -output_drc $out/7_route_drc.rpt -verbose 1

# Input gate area of every kit cell pin, from the cell LEF
set gate_areas [dict create]
foreach lef $kit_lef {
  set stream [open $lef]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+ANTENNAGATEAREA ([0-9.]+)} $line -> area] && $pin ne ""} {
      dict set gate_areas $macro/$pin $area
    }
  }
  close $stream
}

# A diode that the router joins through a higher layer counts for nothing on
# the layers below it. In run T18 a fanout buffer on the west edge kept a
# Metal2 cumulative ratio of 253 against 200 through three rounds, with a
# diode beside it joined on Metal3. Give each gate still over its limit the
# smallest cell of its kind whose input gate divides the same metal to within
# the repair's 30% margin.
proc upsize_antenna_gates {report} {
  set block [ord::get_db_block]
  set needs [dict create]
  set pin {}
  set ratio 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst term]} {
      set pin [list [string map {\\ {}} $inst] $term]
    } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit] && [llength $pin] && $limit > 0} {
      set factor [expr {$ratio / $limit * 1.3}]
      if {![dict exists $needs $pin] || [dict get $needs $pin] < $factor} {
        dict set needs $pin $factor
      }
    }
  }
  close $stream
  set upsized {}
  dict for {pin factor} $needs {
    lassign $pin name term
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)[0-9]+$} $master -> kind] || ![dict exists $::gate_areas $master/$term]} {
      puts "route: no larger cell for $name ($master)"
      continue
    }
    set need [expr {[dict get $::gate_areas $master/$term] * $factor}]
    set best ""
    foreach candidate $::kit_approved {
      if {[string first $kind $candidate] != 0 || ![regexp {_[0-9]+$} $candidate] \
          || ![dict exists $::gate_areas $candidate/$term]} {
        continue
      }
      set area [dict get $::gate_areas $candidate/$term]
      if {$area >= $need && ($best eq "" || $area < [dict get $::gate_areas $best/$term])} {
        set best $candidate
      }
    }
    if {$best eq "" || ![$inst swapMaster [[ord::get_db] findMaster $best]]} {
      puts "route: no larger cell for $name ($master)"
      continue
    }
    puts "route: $name from $master to $best for its antenna ratio"
    lappend upsized $inst
  }
  return $upsized
}

# Repair antennas that the detailed wires left, with the fill taken out so
# that the diodes find room, and route again, checking each round's routing.
# Gates that the diodes leave over their limit are upsized, and then every
# net is routed again from its guides. An upsized cell routed in place left
# its nets and its neighbours' open at the moved pins (7 nets in the first
# release run of T19), and clearing the stale access points in place opened
# the clock trunks.
set block [ord::get_db_block]
for {set pass 1} {1} {incr pass} {
  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $out/7_route_antenna.rpt]
    puts "route: pass $pass, round $round, $violations antenna violations"
    if {!$violations || $round > 3} {
      break
    }
    remove_fillers
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
    detailed_placement
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route -output_drc $out/7_route_drc.rpt -verbose 1
  }
  if {!$violations || $pass > 2} {
    break
  }

  # upsize with every other cell locked, and renew the upsized cells' guides
  remove_fillers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set upsized [upsize_antenna_gates $out/7_route_antenna.rpt]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $upsized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  if {![llength $upsized]} {
    filler_placement $fill_cells
    break
  }

  # route every net again from its guides
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $out/7_route_drc.rpt -verbose 1
}

# report
set markers [drc_markers $out/7_route_drc.rpt]
estimate_parasitics -global_routing
report_stage 7_route [list drc_markers $markers antenna_violations [check_antennas]]
write_db $out/7_route.odb
