# CLOCKS
create_clock -name clk -period 978.8 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the clock muxes pass clk and hclk to the two trees.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
# Every instance has slow and fast views, the lanes too, so none takes the 10% of a typical-only view.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SAMPLE PORTS
source /opt/signoff/sdc.tcl
set sample_inputs [get_ports {in_data[*] in_valid[*]}]
set sample_outputs [get_ports {out_data[*] out_valid[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 380 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 380 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# AHB-LITE PORTS
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set bus [at_mean_arrival hclk]
set_input_delay {*}$bus -max 2000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 2000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# CORE RESET
# rst_n is asynchronous and reaches only the reset synchronizer. Bounding it to one core cycle keeps the reset latency of 4 and 6 cycles.
set_max_delay 978.8 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the release of rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# Each core-to-bus path ends at a two-flop synchronizer or at a register that the handshake holds for at least one core cycle.
set_max_delay 978.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The core-to-bus crossing is asynchronous, so its hold check means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Each bus-to-core path ends at a two-flop synchronizer or is held stable while its request crosses, at least one core cycle.
set_max_delay 978.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The bus-to-core crossing is asynchronous, so its hold check means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# hresetn enters the core domain only at its two-flop synchronizer. Its bound adds the 2.0 ns that it spends outside the block.
set_max_delay 2978.8 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# SCAN PORTS
# The delays only mark the ports as timed against clk. The shift mode holds their budget.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside 0 $scan_inputs
set_output_delay {*}$outside 0 $scan_outputs
# The chains carry no functional data while scan_en is 0; the shift mode times these ports against scan_clk.
set_false_path -from $scan_inputs -to [get_clocks clk]
# The bus registers have scan inputs only once the flops are swapped, so the bound below is set only then.
set bus_scan_inputs [get_pins -quiet -of_objects [all_registers -clock hclk] -filter "lib_pin_name == SI"]
if {[llength $bus_scan_inputs] > 0} {
  # Chain 8 starts on the bus tree, so its input is a core-to-bus crossing that must keep a bound. The shift
  # mode's hold buffers make it longer than one core cycle, and one bus cycle bounds it while it carries no data.
  set_max_delay 4000 -ignore_clock_latency -from $scan_inputs -to $bus_scan_inputs
}
# The chains carry no functional data while scan_en is 0; the shift mode times these ports against scan_clk.
set_false_path -to $scan_outputs
