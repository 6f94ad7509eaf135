# rds_part scan shift mode

# core clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_max_transition -clock_path 0.6 [get_clocks core_clk]

# Shift through the chains, with the reset pin driving the registers' resets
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

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {part_id* lnk_* evt_* chain_in_* scan_in*}]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set outputs [get_ports {res_* chain_out_* scan_out*}]
set_output_delay {*}$outside -max 3.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# In shift the reset pin reaches the registers through the synchroniser's
# bypass. It is bounded like the functional reset, so that the tester can
# release it within one functional cycle.
set_max_delay 7.485 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
