# rds_top clock tree

source flow/rds_top/clock_procs.tcl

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
# its own. The top node's registers all hang on the root that holds most of
# them.
set roots {}
foreach index {0 1 2 3} {
  lappend roots north_$index [list [lindex $pins $index 0] $clock_trunk_y] [lindex $branches $index]
}
lappend roots east [list [expr {$die_width - $east_end / 2.0}] [expr {$part_band_top - 20.0}]] [lindex $branches 3]
foreach {region point net} $south_roots {
  lappend roots $region $point $net
}
lappend roots west [list [expr {$west_end / 2.0}] $west_y] $west
set clock_root_modules {u_top_regs}
set region_nets [hang_clock_roots core_clk $roots]

# Buffer the core clock's pin, with the trunk's rule.
set pin_net [buffer_clock_pin core_clk $master]
assign_ndr -ndr clock_trunk -net [$pin_net getName]

# A tree below each root, below each clock gate and for the ring clock, at
# most eight sinks a leaf since the kit's Liberty limits every fanout to
# eight, clocks included.
set trees [concat $region_nets [gated_clock_nets] [[[$block findBTerm ring_clk] getNet] getName]]

# Cluster the registers of every tree net into leaves before the tree is
# built. The tree builder clusters only nets of over 200 sinks, and left
# registers of the smaller region nets on wires of up to 850 um, 0.07 ns after
# every other register. Where it does cluster, one leaf of north_0 took
# registers 550 um apart. The leaf nets go to the builder's own skip command,
# so that it builds nothing below them, because set_cts_config -skip_nets
# fails in this OpenROAD.
set ::cluster_index 0
foreach name $trees {
  set net [$block findNet $name]
  set count [llength [net_registers $net]]
  if {$count > $clock_fanout} {
    foreach leaf [cluster_clock_sinks $net $clock_fanout $clock_cluster_diameter] {
      cts::set_skip_clock_nets $leaf
    }
  }
}
puts "clock: $::cluster_index leaf buffers"

clock_tree_synthesis -clk_nets [join $trees] \
  -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -buf_list $kit_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_fanout \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets -no_obstruction_aware
set ::split_index 0
split_wide_clock_nets
unmix_clock_nets

# Buffer the ring clock's pin once its tree is built, since the tree builder
# moved a buffer placed before it 370 um from the pin.
buffer_clock_pin ring_clk $master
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
trim_bank_clocks core_clk [partition_register_arrival core_clk] $clock_root_margin
detailed_placement
