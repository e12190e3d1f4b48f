kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.979
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["in_data", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_symbols_per_cycle"
min = 416
