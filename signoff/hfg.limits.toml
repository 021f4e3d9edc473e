# Forecourt-HFG sign-off limits
kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-instance estimate
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# SRAM power estimates for IR analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x28 = 0.6

# Gray pointers, qualified FIFO words and asynchronous resets
[timing]
max_delay_ns = 0.941

# functional clocks
[[timing.clock]]
name = ["core_clk", "tx_fclk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["rx_fclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift, every domain on core_clk
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# RX lanes, center-aligned, data valid 260 ps either side of the rx_fclk edge at its pin
[[timing.port]]
name = ["rx_lane*"]
modes = ["func"]
input_ns = [0.260, 0.740]
against = "pin"

# TX lanes, every bit within a 50 ps window centred within 80 ps of the tx_fclk edge at its pin
[[timing.port]]
name = ["tx_lane*"]
modes = ["func"]
output_ns = [0.105, -0.105]
against = "pin"

# east device channels
[[timing.port]]
name = ["snpreq_*", "snprsp_*", "wb_*", "cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# AXI4-Lite on cfg_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_fwd_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tx_lines_per_cycle"
min = 0.5

[[goal]]
figure = "bench_rx_to_snoop_cycles"
max = 10

# outline at RTL freeze: 53% utilization of frozen cells, taps and SRAMs, 1.4 times taller than wide
[[goal]]
figure = "die_area_um2"
max = 39800
