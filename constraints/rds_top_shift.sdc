# rds_top scan shift mode

# core clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_max_transition -clock_path 0.6 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
set_max_transition -clock_path 0.6 [get_clocks ring_clk]

# The clocks meet only in the two four-phase handshakes of the ring bridge,
# whose data is held until the other side has synchronised the request. Each
# crossing is bounded to one core cycle and has no hold check.
set_max_delay 7.485 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 7.485 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Shift through the chains, with the reset pins driving the registers' resets
# directly and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# design rules
set_max_transition 1.5 [current_design]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# tester budgets at the shift clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports {rx* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 20.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set outputs [get_ports {tx* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 20.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# In shift the reset pins reach the registers through the synchronisers'
# bypass. They are bounded like the functional resets, so that the tester can
# release them within one functional cycle.
set_max_delay 7.485 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
