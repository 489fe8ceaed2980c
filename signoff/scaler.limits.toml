# Scaler block: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the 110,000-cell estimate
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# crossings and asynchronous inputs bounded by one clk period
[timing]
max_delay_ns = 7.0

# clocks by mode
# release 3.0: the 7.0 ns grade (142.9 MHz); the base part closed at 8.0 ns
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# GRAM port, north edge
# The array's decode and bit lines keep their 5.2 ns, so the block has 1.8 ns on each side at 7.0 ns.
[[timing.port]]
name = ["gram_*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

# source-driver bus and timing controller, south edge
[[timing.port]]
name = ["sd_*", "tcon_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# host stream, west edge
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# AHB-Lite slave, west edge
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# 571 Mpixel/s at 7.0 ns from the sustained workload's FIGURE pixels_per_cycle (500 at 8.0 ns)
[[goal]]
figure = "throughput_mpixel_s"
value = "bench_pixels_per_cycle * 1000 / period_ns"
min = 570

# latency from line start to the first beat, one fixed value of at most 13 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline fixed at RTL freeze: a 2:1 die at 62% utilization of the netlist as placed, scan flops
# included (about 1.75 mm2 of cells and 0.90 mm2 of SRAMs), within the estimate's 4.4 mm2
[[goal]]
figure = "die_area_um2"
min = 4250000
max = 4600000

# release 2.1: the clock tree closed (release 2.0: skew 0.506 ns)
[[goal]]
figure = "clock_skew_ns"
max = 0.20

# release 3.0: release 2.1's 92.0 mW at 8.0 ns scaled to 7.0 ns, the same energy per pixel
[[goal]]
figure = "power_mw"
max = 105.0
