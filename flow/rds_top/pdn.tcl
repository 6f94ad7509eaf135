# rds_top power grid
source flow/lib.tcl
load_stage 2_floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, TopMetal1 straps upright and TopMetal2 straps across.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps.
define_pdn_grid -name parts -macro -cells rds_part -grid_over_boundary
add_pdn_connect -grid parts -layers {TopMetal1 TopMetal2}

# Cross the banks' Metal4 supply pins with Metal5 straps, joined to TopMetal1.
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer $bank_strap_layer -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid banks -layers [list Metal4 $bank_strap_layer]
add_pdn_connect -grid banks -layers [list $bank_strap_layer TopMetal1]

pdngen

report_stage 3_pdn
write_db $out/3_pdn.odb
