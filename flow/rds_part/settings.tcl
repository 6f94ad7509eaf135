# rds_part flow settings

# design
set design rds_part
set sdc_func constraints/rds_part_func.sdc
set sdc_shift constraints/rds_part_shift.sdc
set bank_count 3
set hardened {}

# synthesis and scan
set keep_registers 0
set clock_period_ps 7485
set scan_chains 8
set scan_stitched 1
set scan_clocks [lrepeat 8 core_clk]
set scan_order bands
set scan_column 30.0
set scan_return_pattern {}
set scan_segment_end {}

# routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5
set grid_layers {Metal5 TopMetal1}
set bank_strap_layer Metal5
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# floorplan
set die_width 1515.84
set die_height 900.0
set core_margin 3.78
set utilisation_target 52.0
set bank_pin_channel 60.0
set bank_pin_strip 22.68
set bank_halo 2.0
# Rows stop 4 um short of a bank's west side, since at 2 um the rows' NWell
# came within 1.8 um of the bank's own (rule NW.b1).
set bank_halo_side 4.0

# placement
set place_density 0.55

# spare islands over the whole core: box in um, island count and the clock
# of each island's flop
set spare_regions [list [list 0.0 0.0 $die_width $die_height 8 [lrepeat 8 core_clk]]]

# Clock tree. Buffers stand 200 um apart on the tree's long wires, which
# gave 0.23 ns of skew at placement against 0.33 ns at 100 um.
set clock_ports {core_clk}
set clock_fanout 8
set clock_root_buffer sg13g2_buf_16
set clock_tree_buffer sg13g2_buf_16
set clock_leaf_buffer sg13g2_buf_8
set clock_cluster_diameter 60
set clock_buffer_distance 200

# The banks' inputs hold for up to 0.85 ns at the slow corner, and their read
# data arrives 5.5 ns after the clock, so the banks are clocked ahead.
set clock_bank_advance 0.6
set clock_bank_buffer sg13g2_buf_8
set clock_bank_buffer_delay 0.12

# Leaves more than a margin ahead of the median get delay buffers.
set clock_leaf_margin 0.1
set clock_skew_target 0.3
set clock_buffer_delay 0.09
# The top's trunk reaches the clock pin with a slew of 0.08 ns at the slow
# corner (run T12). The views' insertion delay is measured with it: with a
# sharp edge the partition read 1.823 ns, against 1.885 ns in context.
set clock_pin_slew 0.08
# The routed repair delays the leaves more than this ahead of the latest
# register, within the specification's 0.3 ns share and the 6 ps that the
# top's context added in run P10.
set clock_eco_spread 0.24

# Timing repair. The routed wires' slew and setup get margins, since the
# partition lost 0.75 ns between global route and extraction on slews of up
# to 3.6 ns that placement had not seen. A slew margin of 20% left 20 pins
# over the limit after extraction (run P5).
set setup_margin 0.1
set hold_margin 0.08
set route_setup_margin 0.2
set route_slew_margin 40

# routing
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
