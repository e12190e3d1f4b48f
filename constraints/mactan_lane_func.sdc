# CLOCK
set clk_period 978.8
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow sets clock_tree_built once the tree exists, and sign-off always does.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan_en is held low, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its delays carry 10% either way and its setup checks 10% more.
set history_ram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $history_ram
set_timing_derate -late -cell_delay 1.10 $history_ram
set_timing_derate -late -cell_check 1.10 $history_ram

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SAMPLE PORTS
# 380 ps at the top plus 50 ps for the top's port buffer and margin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set sample_inputs [get_ports {in_data[*] in_valid}]
set sample_outputs [get_ports {out_data[*] out_valid}]
set_input_delay {*}$outside -max 430 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 430 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# CHAIN PORTS
# Both neighbours register these at the pin, so each side of the channel gets half the period.
set half_period [expr {$clk_period / 2}]
set chain_inputs [get_ports {req_in_* rsp_in_* rst_n}]
set chain_outputs [get_ports {req_out_* rsp_out_*}]
set_input_delay {*}$outside -max $half_period $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $half_period $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# SCAN PORTS
# The chains hop between neighbours like the request chain, so they get the same budget here.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $half_period $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $half_period $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
