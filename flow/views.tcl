# Abstract and timing views of a placed partition
source flow/lib.tcl
set corner $::env(CORNER)
set views $::env(BLOCK_VIEWS)
file mkdir $views

# placed layout at one corner
read_views $corner
read_db $out/4_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
estimate_parasitics -placement

# The clock port's driving cell would be counted into every arc of the model,
# so the clock enters with a sharp edge instead.
set_input_transition 0.0 [get_ports core_clk]

# write the views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
