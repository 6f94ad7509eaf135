# rds_top flow settings

# design
set design rds_top
set sdc_func constraints/rds_top_func.sdc
set sdc_shift constraints/rds_top_shift.sdc
set hardened {rds_part}
set part_count 4
set bank_count 4

# synthesis and scan
set clock_period_ps 7485
set scan_chains 9
set scan_stitched 0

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
set bank_spacing 20.0

# placement
set place_density 0.55
