# CLOCK
# In shift mode the top's clock mux puts scan_clk on the lane's clk pin.
set clk_period 10000
create_clock -name scan_clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The flow sets clock_tree_built once the tree exists, and sign-off always does.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# SCAN PORTS
# scan_en is left free, so both its switching into and out of shift and the clock gates' test inputs are timed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set half_period [expr {$clk_period / 2}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $half_period $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $half_period $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# DATA PORTS
# The top's registers and port buffers drive and sample these on scan_clk too, so they get the same budget.
set data_inputs [get_ports {in_data[*] in_valid req_in_* rsp_in_* rst_n}]
set data_outputs [get_ports {out_data[*] out_valid req_out_* rsp_out_*}]
set_input_delay {*}$outside -max $half_period $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $half_period $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
