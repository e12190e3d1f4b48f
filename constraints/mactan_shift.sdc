# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: both clock muxes pass scan_clk, so the core and bus trees shift as one domain.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so its switching into and out of shift is timed to every scan flop and clock gate test
# input, the lanes' scan_en pins among them.

# DERATES
# Every instance has slow and fast views, the lanes too, so none takes the 10% of a typical-only view.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# The tester drives every data input, rst_n and scan_en among them, and samples every output at scan_clk.
source /opt/signoff/sdc.tcl
set tester_inputs [get_ports {scan_in[*] scan_en rst_n in_data[*] in_valid[*] hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set tester_outputs [get_ports {scan_out[*] out_data[*] out_valid[*] hrdata[*] hreadyout hresp}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
