# rds_part flow settings

# design
set design rds_part
set sdc_func constraints/rds_part_func.sdc
set sdc_shift constraints/rds_part_shift.sdc
set bank_count 3
set hardened {}

# synthesis and scan
set clock_period_ps 7485
set scan_chains 8
set scan_stitched 0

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
set bank_halo 2.0

# placement
set place_density 0.55
