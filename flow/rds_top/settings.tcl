# rds_top flow settings

# design
set design rds_top
set sdc_func constraints/rds_top_func.sdc
set sdc_shift constraints/rds_top_shift.sdc
set hardened {rds_part}
set part_count 4
set bank_count 4

# synthesis
# Keep every register apart, since a merged copy loses its RTL name.
set keep_registers 1
set clock_period_ps 7485

# routing layers
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set grid_layers {TopMetal1 TopMetal2}
set bank_strap_layer Metal5
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# The die length follows from the partition's width, which the partition's
# utilisation sets.
set reader [interp create]
set part_width [$reader eval {source flow/rds_part/settings.tcl; set die_width}]
interp delete $reader

# floorplan
set west_end 200.0
set part_channel 30.0
set east_end 60.0
set die_width [expr {$west_end + $part_count * $part_width + ($part_count - 1) * $part_channel + $east_end}]
set die_height 1280.0
set part_band_bottom 270.0
set part_band_top 1170.0
set centre_gap 200.0
set core_margin 3.78
set bank_halo 2.0
set bank_halo_side 4.0
set bank_spacing 20.0

# placement
set place_density 0.55

# Spare islands stand in the north band above each partition, along the
# south band, in the east end and at the west end, where one island's flop
# is on the ring clock. Each region is a box in um, its island count and the
# clock of each island's flop.
set spare_regions {}
foreach index {0 1 2 3} {
  set x [expr {$west_end + $index * ($part_width + $part_channel)}]
  lappend spare_regions [list $x $part_band_top [expr {$x + $part_width}] $die_height 1 core_clk]
}
lappend spare_regions [list $west_end 0.0 $die_width $part_band_bottom 4 [lrepeat 4 core_clk]]
# Global placement leaves some of the east end's cells a few microns over the
# partition's edge, where legalisation then moves them.
lappend spare_regions [list [expr {$die_width - $east_end - 10.0}] $part_band_bottom $die_width $part_band_top 1 \
  core_clk]
lappend spare_regions [list 0.0 0.0 $west_end $die_height 2 {core_clk ring_clk}]

# Scan: eight core chains each run a segment of the top's loop, from the
# west end round the bands, and then enter partition 0; the ring chain
# snakes through the ring side of the bridge.
set scan_chains 9
set scan_stitched 1
set scan_clocks [concat [lrepeat 8 core_clk] ring_clk]
set scan_order loop
set scan_column 40.0
# The west-end return registers, which drive scan_out, end the core chains
# in the RTL and take partition 3's scan outputs.
set scan_return_pattern {scan_out*}
set scan_return_from [lmap chain {0 1 2 3 4 5 6 7} {format "u_part3/scan_out\[%d\]" $chain}]
set scan_loop_start [expr {($part_band_bottom + $part_band_top) / 2.0}]
set scan_segment_end [lmap chain {0 1 2 3 4 5 6 7} {format "u_part0/scan_in\[%d\]" $chain}]

# Clock. The trunk runs east in the north band to the partition array's
# centre and splits twice, with equal lengths, to the partitions' clock pins
# at their north centres. Each group of the top's registers hangs on a root
# at its branch's end, behind a chain of delay buffers placed at the root.
set clock_ports {core_clk ring_clk}
set clock_fanout 8
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_8
set clock_cluster_diameter 60
set clock_buffer_distance 200
set clock_trunk_y [expr {($part_band_top + $die_height) / 2.0}]
set clock_south_y [expr {$part_band_bottom / 2.0}]
# Trunk buffers stand 1 mm apart: at 500 um the partitions' pins saw the edge
# at 2.79 ns after the tree, which with the partition's 2.215 ns inside put
# its latest registers over the 5.1 ns insertion target. At 1 mm they see it
# at 2.64 ns (run T5).
set clock_trunk_step 1000.0
set clock_buffer_delay 0.09
set clock_delay_buffer sg13g2_buf_4
# A buffer of drive 4 in a chain takes 0.15 ns at the slow corner.
set clock_delay_buffer_delay 0.15
set clock_leaf_margin 0.1
# Half a delay buffer: a group's gap comes no closer in whole buffers.
set clock_root_margin 0.08
set clock_root_passes 3
# The routed repair moves a group back to the partitions' registers only when
# it stands more than half a delay buffer off.
set clock_eco_margin 0.08
set clock_bank_advance 0.6
set clock_bank_buffer sg13g2_buf_8
set clock_bank_buffer_delay 0.12

# Timing repair. The routed wires' slew and setup get margins, since the
# partition lost 0.75 ns between global route and extraction on slews of up
# to 3.6 ns that placement had not seen. A slew margin of 20% left 20 pins of
# the partition over the limit after extraction (run P5).
set setup_margin 0.1
# The top's hold margin covers the fast corner's drift from global route to
# extraction: 0.08 ns left 40 scan hops up to 0.125 ns short in sign-off
# (run T6).
set hold_margin 0.15
set route_setup_margin 0.2
set route_slew_margin 40

# routing
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3 TopMetal1 0.3}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
