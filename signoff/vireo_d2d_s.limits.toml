# Vireo-D2D derivative S, the south-edge link at 9.6 Gb/s: the specification's limits for the block with core_clk at 1.2 GHz
kind = "block"
kit = "asap7"

# about 48,000 cells planned; synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5 mW per register file at 1.0625 GHz, scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 2.83

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk", "tx_fwd_clk0", "tx_fwd_clk1", "tx_fwd_clk2", "tx_fwd_clk3"]
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.010, 0.025000]

[[timing.clock]]
name = ["cfg_clk", "rx_clk0", "rx_clk1"]
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.010, 0.050000]

# Clocks, scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# RX slices, against rx_clkN at the pin; the PHY's clock-to-output does not shrink with the clock
[[timing.port]]
name = ["rx0_data*", "rx1_data*"]
modes = ["func"]
input_ns = [0.150, 0.850]
against = "pin"

# TX slices, against the forwarded strobe at its pin; setup is 40% of the period
[[timing.port]]
name = ["tx0_data*", "tx1_data*", "tx2_data*", "tx3_data*"]
modes = ["func"]
output_ns = [-0.060, 0.333]
against = "pin"

# Fabric ports; the router sits in the notch and takes 40% of the period
[[timing.port]]
name = ["fab_tx_*", "fab_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# AXI4-Lite; the management neighbour is far, and its wire does not shrink
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

# Scan, shift only
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_tx_cycles_per_1000_beats"
max = 1032

[[goal]]
figure = "bench_rx_cycles_per_1000_beats"
max = 2063

[[goal]]
figure = "bench_tx_latency_cycles"
max = 11

# The L's bounding box, with the router's notch at the northeast corner, no larger than the east-edge
# block's 140.4 x 195.75 um
[[goal]]
figure = "die_area_um2"
max = 27484
