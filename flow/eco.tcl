# Clock balance and timing repair on the routed database
source flow/lib.tcl
set ::clock_tree_built 1
load_stage 7_route {slow fast}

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
set block [ord::get_db_block]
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

# Count the nets whose pins changed or moved.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
      set moved 1
    }
  }
  incr touched $moved
}
puts "eco: $touched nets changed or moved"
global_route -end_incremental

# Route every signal net again on its guides, if anything changed or an
# antenna is left. Routing only the changed nets fails twice over: the
# router cannot read back its own wrong-way jogs to the off-grid pins of the
# banks, the partitions and the ports, written with a zero extension
# (DRT-1010, on all 2,739 such nets of T7), and with those nets taken up as
# well it leaves the nets that it rips up on the way broken (DRT-0206, 3,092
# nets in run T8), after which a second routing in the same session ended
# with 10,205 markers.
if {$touched || [check_antennas]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/7_eco_drc.rpt -verbose 1
} else {
  puts "eco: nothing to route"
  file copy -force $out/7_route_drc.rpt $out/7_eco_drc.rpt
}

# Repair antennas the new wires left, then fill.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out/7_eco_antenna.rpt]
  puts "eco: round $round, $violations antenna violations"
  if {!$violations} {
    break
  }
  # Pass fresh values: the literal 5 once reached the command as
  # '5o_antenna.rpt]' (STA-0574) after check_antennas had run.
  repair_antennas $antenna_cell -iterations [format %d 5] -ratio_margin [format %d 30]
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $out/7_eco_drc.rpt -verbose 1
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# report
set markers [drc_markers $out/7_eco_drc.rpt]
report_stage 7_eco [list drc_markers $markers antenna_violations [check_antennas]]
write_db $out/7_eco.odb
