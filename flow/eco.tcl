# Clock balance and timing repair on the routed database
source flow/lib.tcl
set ::clock_tree_built 1
load_stage 7_route {slow fast}

# Copy each routed wire before extraction, which orders the wires into trees.
# The router reads a turn into a point with an extension as one diagonal
# segment (DRT-1010), and the ordered wires have such turns wherever a jog
# ends with a zero extension on a pin off the track grid: the banks' pins, the
# partitions' pins and the ports. The held nets get their copies back before
# routing.
set block [ord::get_db_block]
set routed_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set routed_wires [$net getName] $copy
  }
}

# Extract the routed wires and time each corner at sign-off's capacitance,
# 1.12 times the kit's nominal rules at the slow corner and 0.88 times at the
# fast one.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/7_eco_nominal.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec $::env(PYTHON) flow/scale_spef.py $out/7_eco_nominal.spef $out/7_eco_$corner.spef --factor $factor
  read_spef -corner $corner $out/7_eco_$corner.spef
}
puts [format "eco: routed, setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Note each net's pins and each cell's place, to find what the repair touches.
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup, then hold with the delay cells freed, and legalise the new
# and resized cells among the others, which stay where they are. The timing
# here is sign-off's own. Setup needs the repair too: a 3 mm path from the
# timer to the apply flag lost 0.54 ns from global route to extraction in run
# T9. Its margin covers the routing that follows and the clock nets that the
# balance above changed, which are timed here without wires: that path went
# from a repaired +0.169 ns to -0.042 ns in sign-off in run T13 (margin
# 0.15 ns), and with 0.3 ns the same routed database read +0.335 ns.
set eco_setup_margin 0.3
set eco_hold_margin 0.05
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Balance the clock on the extracted wires, where the skew is decided: the
# trunk reached the partitions' clock pins 0.38 ns sooner routed than at
# global route, where the top's roots were balanced, and the top's groups
# spread 0.350 ns (run T12). The top brings each group of registers back to
# the partitions' registers at its root; a partition delays the leaves that
# come more than its spread ahead of its latest register, which stood
# 0.303 ns apart in context in run P10. Like the slew buffers below, these
# come after the incremental global route starts.
source flow/clock.tcl
if {[file exists flow/$design/clock_procs.tcl]} {
  source flow/$design/clock_procs.tcl
  clock_groups_from_db
  set eco_clock_changes [trim_clock_roots core_clk [partition_register_arrival core_clk] $clock_eco_margin]
} else {
  set eco_clock_changes 0
  foreach port $clock_ports {
    incr eco_clock_changes [lift_early_leaves $port $clock_eco_spread]
  }
}

# Buffer the clock pins whose slew at the slow corner is over what sign-off's
# 150 ps at the typical corner allows: in run P8, 150.46 ps there read 0.195 ns
# here. A register 0.5 mm from its leaf's others read 154.27 ps in run T10.
# The buffers come after the incremental global route starts, or their nets
# get no guides and stay open (run T11).
set eco_clock_slew 0.17
set far [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > $eco_clock_slew} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend far [[$iterm getNet] getName] $iterm
  }
}
set master [[ord::get_db] findMaster $clock_leaf_buffer]
set index 0
dict for {name iterms} $far {
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [centre [$iterm getInst]] 0}]] / [llength $iterms]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms {lindex [centre [$iterm getInst]] 1}]] / [llength $iterms]}]
  set buffer [odb::dbInst_create $block $master clkbuf_eco_$index]
  set output [odb::dbNet_create $block clk_eco_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "eco: $index clock nets buffered for slew"

# Buffer the bank input pins whose slew at the slow corner is over 0.5 ns.
# The banks allow 0.595 ns there and 0.38 ns at the fast corner, where a cell
# input allows 1.5 ns, and the router can take a data net round its bank to
# the pins on the far edge: in run P16 a 0.8 mm net read 0.607 ns once
# extracted, which the global route's estimate had passed. A buffer just
# outside the bank's edge beside the pin leaves the long wire on a cell input.
set eco_bank_slew 0.5
set master [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $bank_master"] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $eco_bank_slew} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set edges [dict create south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  set gap 3000
  switch $side {
    south {set y [expr {[$box yMin] - $gap}]}
    north {set y [expr {[$box yMax] + $gap}]}
    west {set x [expr {[$box xMin] - $gap}]}
    east {set x [expr {[$box xMax] + $gap}]}
  }
  set buffer [odb::dbInst_create $block $master bankbuf_eco_$index]
  set output [odb::dbNet_create $block bank_eco_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: bank pin [get_full_name $pin] buffered, slew [format %.3f $slew] ns"
  incr index
}
puts "eco: $index bank pins buffered for slew"

# repairs
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_dont_use $kit_hold
repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
set_dont_use $kit_hold
puts [format "eco: repaired, setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed or moved, and take up their wires.
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
  # A cell resized in place keeps its pins' ids and its origin, but its pin
  # shapes move, so its nets count as changed too.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {![dict exists $places $cell] || [dict get $places $cell] ne [$inst getLocation]
        || [dict get $masters $cell] ne [[$inst getMaster] getName]} {
      set moved 1
    }
  }
  if {$moved} {
    dict set changed $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [dict size $changed] nets changed or moved"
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

# Boxes of the new, moved and resized cells, 1 um wider on each side for the
# vias that reach their pins
set cell_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
      || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    lappend cell_boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] \
      [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
  }
}

# Hold every other routed net as special wiring while the changed nets are
# routed. The router rips up and reroutes the nets in its way, and a held net
# then changes its masks or is left open (DRT-0206, 3,092 nets in run T8).
# Special wiring is an obstacle that it never takes up. Each box is kept
# exactly, since a stripe has no extension at its ends, and the guides go,
# since the router would find them connected to no pin (DRT-0218). A net
# with a shape over a new, moved or resized cell stays an ordinary routed
# net, so that the router can take it up where it covers a pin. The router
# drops the wires of special nets when it writes its result, so each held
# net keeps a copy of its wire aside.
#
# The wire iterator leaves out the router's patches (RECT in the DEF), and a
# held net without them let a rerouted clock net pass 0.17 um from one on
# Metal2 in run P13, so the patches are read from a DEF of the held wires.
write_def $out/7_eco_held.def
set patches [dict create]
set file [open $out/7_eco_held.def]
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
file delete $out/7_eco_held.def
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
  # Take up its whole wire, so that the router routes it whole from its
  # guides: left with its wires, a 1.2 mm clock pin net over a trimmed trunk
  # buffer came back open in two pieces (scratch repeat of run T20).
  if {$over} {
    odb::dbWire_destroy [$net getWire]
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
puts "eco: [dict size $held] nets held, $near over the changed cells left to the router"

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

# Route the changed nets, if any, on their guides.
if {[dict size $changed] || [check_antennas]} {
  clear_access_points $block
  detailed_route -output_drc $out/7_eco_drc.rpt -verbose 1
} else {
  puts "eco: nothing to route"
  file copy -force $out/7_route_drc.rpt $out/7_eco_drc.rpt
}

# Repair antennas the new wires left. The diodes are legalised with every
# other cell locked, since a held net cannot follow a moved pin. The held
# nets are special wiring here, which the check does not see.
set antenna_rounds 5
for {set round 1} {1} {incr round} {
  set violations [check_antennas -report_file $out/7_eco_antenna.rpt]
  puts "eco: round $round, $violations antenna violations"
  if {!$violations || $round > $antenna_rounds} {
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Pass fresh values: the literal 5 once reached the command as
  # '5o_antenna.rpt]' (STA-0574) after check_antennas had run.
  repair_antennas $antenna_cell -iterations [format %d 5] -ratio_margin [format %d 30]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  clear_access_points $block
  detailed_route -output_drc $out/7_eco_drc.rpt -verbose 1
}

# Release the held nets to their own wires and guides, then fill. The
# placement is checked only now, since the checker takes a held net's shapes
# on Metal1 for a blockage (DPL-0010). The guides stay for the estimates
# that the RC check compares with the extraction.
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
filler_placement $fill_cells
check_placement -verbose
global_connect

# report
set markers [drc_markers $out/7_eco_drc.rpt]
report_stage 7_eco [list drc_markers $markers antenna_violations [check_antennas]]
write_db $out/7_eco.odb
