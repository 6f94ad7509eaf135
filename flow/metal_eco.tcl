# Metal-only change on a released base
source flow/lib.tcl
set ::clock_tree_built 1
load_stage base {slow fast}
set block [ord::get_db_block]
set patch_file $::env(PATCH)

# Copy each routed wire before the incremental global route, for the same
# reason as in the routed repair: the held nets get the router's own wires
# back, never a reordered copy that reads as a diagonal jog (DRT-1010).
set routed_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
  }
}

# Note each cell's place and master, which the patch must leave as they are.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Apply the patch. Each line moves one pin from the net that it is on to
# another, and names both, so that a patch written for another base stops
# here. A new net is made at its first use; "-" is no net. Names are written
# as in the netlist, and the database keeps bus brackets escaped.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set changed [dict create]
set moves 0
set stream [open $patch_file]
while {[gets $stream line] >= 0} {
  regsub {#.*} $line "" line
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} {
    continue
  }
  if {[llength $fields] != 4} {
    error "metal_eco: unread line '$line'"
  }
  lassign $fields cell pin from to
  set inst [$block findInst [escaped $cell]]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $cell has no pin $pin"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}]
  if {$now ne $from} {
    error "metal_eco: $cell/$pin is on $now, the patch expects $from"
  }

  # Spares and their tie nets are dont_touch, which bars a connection. Lift
  # it for the move and set it again, so that no later repair touches them.
  set touched [list $inst]
  if {$net ne "NULL"} {
    lappend touched $net
  }
  set held_back [lmap object $touched {expr {[$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $held_back {
    $object setDoNotTouch 0
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set changed [$net getName] $net
  }
  if {$to ne "-"} {
    set target [$block findNet [escaped $to]]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block $to]
      puts "metal_eco: new net $to"
    }
    set target_touch [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    $target setDoNotTouch $target_touch
    dict set changed [$target getName] $target
  }
  foreach object $held_back {
    $object setDoNotTouch 1
  }
  incr moves
}
close $stream
puts "metal_eco: $moves pins moved, [dict size $changed] nets changed"

# Check that no cell moved, was resized or was left without a load.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "metal_eco: cell $name was added"
  }
  if {[dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    error "metal_eco: cell $name moved or changed master"
  }
}
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers + $loads == 0} {
    puts "metal_eco: net $name is left empty and removed"
    dict unset changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    continue
  }
  if {$drivers != 1 || $loads == 0} {
    error "metal_eco: net $name has $drivers drivers and $loads loads"
  }
}

# Take up the changed nets' wires and route them globally.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Put the router's own wires back on the held nets.
dict for {name copy} $routed_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $changed $name]} {
    odb::dbWire_destroy $copy
    continue
  }
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}

# Boxes of the cells whose pins the patch moved, 1 um wider on each side for
# the vias that reach their pins
set cell_boxes {}
set patched_cells [dict create]
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    dict set patched_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
dict for {name inst} $patched_cells {
  set box [$inst getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
    [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
}

# Hold every other routed net as special wiring while the changed nets are
# routed, as the routed repair does. A net with a shape over a patched cell
# stays an ordinary routed net, so that the router can take it up where it
# covers a pin. The router's patches are read from a DEF of the held wires.
write_def $out/metal_eco_held.def
set patches [dict create]
set file [open $out/metal_eco_held.def]
set name ""
set tech [[ord::get_db] getTech]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)} $line -> found]} {
    set name $found
  } elseif {[regexp {(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
      $line -> layer x y dx0 dy0 dx1 dy1]} {
    dict lappend patches $name [list [$tech findLayer $layer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
      [expr {$x + $dx1}] [expr {$y + $dy1}]]
  }
}
close $file
file delete $out/metal_eco_held.def
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set held [dict create]
set guides [dict create]
set near 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set boxes [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
  set vias {}
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
        set point [$shape cget -point]
        lappend vias [list $via [$point getX] [$point getY]]
      }
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Leave the net to the router if a shape lies over a changed cell.
  set xs [concat {*}[lmap item $boxes {list [lindex $item 1] [lindex $item 3]}]]
  set ys [concat {*}[lmap item $boxes {list [lindex $item 2] [lindex $item 4]}]]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set cells {}
  foreach cell $cell_boxes {
    lassign $cell cx0 cy0 cx1 cy1
    if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
      lappend cells $cell
    }
  }
  set over 0
  foreach item $boxes {
    lassign $item layer x0 y0 x1 y1
    foreach cell $cells {
      lassign $cell cx0 cy0 cx1 cy1
      if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
        set over 1
        break
      }
    }
    if {$over} {
      break
    }
  }
  if {$over} {
    incr near
    continue
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $vias {
    lassign $item via x y
    odb::dbSBox_create $swire $via $x $y STRIPE
  }
  foreach item $boxes {
    lassign $item layer x0 y0 x1 y1
    if {$layer ne "NULL"} {
      set direction [expr {$x1 - $x0 >= $y1 - $y0 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $direction
    }
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set held $net $copy
  dict set guides $net [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper]
  }]
  $net clearGuides
  $net setSpecial
}
puts "metal_eco: [dict size $held] nets held, $near over the patched cells left to the router"


# Clear the pins' stored access points ahead of each routing. The router
# computes them again and, when it writes them back, crashes on those that it
# kept for the pins of special nets (SIGSEGV in dbITerm::setAccessPoint).
proc clear_access_points {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Route the changed nets on their guides.
clear_access_points $block
detailed_route -output_drc $out/metal_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/metal_eco_antenna.rpt]
puts "metal_eco: $antennas antenna violations"

# Release the held nets to their own wires and guides. Fill was never taken
# out, so it stays exactly.
dict for {net copy} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
  foreach guide [dict get $guides $net] {
    lassign $guide layer via box congested jumper
    set restored [odb::dbGuide_create $net $layer $via $box $congested]
    if {$jumper} {
      $restored setIsJumper 1
    }
  }
}
check_placement -verbose
global_connect

# Write the database and the DEF before extraction, which drops the router's
# patches from the session.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Extract the routed wires and time both corners on them, at sign-off's
# capacitance: 1.12 times the kit's nominal rules at the slow corner and 0.88
# times at the fast one.
puts "metal_eco: extracting parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec $::env(PYTHON) flow/scale_spef.py $out/final.spef $out/final_$corner.spef --factor $factor
  read_spef -corner $corner $out/final_$corner.spef
}

# Time the worst setup and hold path through each changed net at each corner.
set report [open $out/metal_eco_paths.rpt w]
puts $report [format "%-28s %-6s %9s %9s" net corner setup_ns hold_ns]
set worst [dict create]
foreach name [lsort -dictionary [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  foreach corner {slow fast} {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_nets -quiet [string map {\\ ""} $name]] -path_delay $delay -corner $corner] 0]
      lappend slacks [expr {$path eq "" ? "untimed" : [format %.3f [sta::time_sta_ui [$path slack]]]}]
    }
    lassign $slacks setup hold
    puts $report [format "%-28s %-6s %9s %9s" [string map {\\ ""} $name] $corner $setup $hold]
    foreach {kind value} [list setup $setup hold $hold] {
      set key ${corner}_$kind
      if {$value ne "untimed" && (![dict exists $worst $key] || $value < [dict get $worst $key])} {
        dict set worst $key $value
      }
    }
  }
}
close $report
dict for {key value} $worst {
  puts "metal_eco: worst $key slack through the changed nets $value ns"
}

# report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_drv.rpt
set figures [clock_figures]
foreach port $clock_ports {
  set figures [dict merge $figures [check_clock_network $port]]
}
dict for {key value} $worst {
  dict set figures changed_nets_${key}_ns $value
}
dict set figures pins_moved $moves
dict set figures nets_changed [dict size $changed]
dict set figures drc_markers [drc_markers $out/metal_eco_drc.rpt]
dict set figures antenna_violations $antennas
report_stage final $figures
