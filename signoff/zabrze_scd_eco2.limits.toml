# Zabrze-SCD ECO 2 sign-off limits, the same as the block's, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# AHB fabric clock, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift, both clock ports from one tester source
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Bin stream from the adjacent channelizer
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite slave and interrupt
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock and reset entry
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
driver = "sg13g2_buf_8"

# Sustained block rate, from the workload run
[[goal]]
figure = "bench_block_cycles"
max = 600

# Outline frozen with the RTL: bounding box of the L at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2992650
