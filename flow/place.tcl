# Placement
source flow/lib.tcl
load_stage 3_pdn

# global placement with timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $out/4_1_global.odb

# Stitch the scan chains by the registers' global places.
source flow/scan.tcl
stitch_scan

# Place the spare islands among the placed logic, after the chains are
# stitched, so that no spare flop joins a chain.
source flow/spares.tcl
place_spares $spare_regions

# Buffer every port but the clock, with the buffers at the pins.
buffer_ports

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of every cell and bank
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $out/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_place_drv.rpt
report_stage 4_place
write_db $out/4_place.odb
write_def $out/4_place.def
