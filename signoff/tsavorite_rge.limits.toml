# Tsavorite-RGE sign-off limits, from the specification

kind = "block"
kit = "sky130hd"

# Planned size, above the first synthesis at CHANNELS = 3 (about 71,000
# cells); the synthesized netlist may reach 1.5 times this
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Static drop is taken with 5 mW in each SRAM
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Clocks in functional mode: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_pkt"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["clk_ts"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift: every domain on scan_clk
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Packet ports on clk_pkt
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 7.2]

# Time-base and strobe inputs on clk_ts
[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 11.25]

# Ring ports on clk_ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drive and load of every port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Every port in scan shift, on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Sustained aggregate sample rate of the workload, in MS/s: one sample every
# five 75 MHz core cycles per channel (15 MS/s), at CHANNELS = 3
[[goal]]
figure = "bench_msps"
min = 45.0

# Outline fixed at RTL freeze: die 2759 x 1854 um, 3:2, sized for 45%
# utilization on the first routed layout
[[goal]]
figure = "die_area_um2"
max = 5115186.0

# Utilization 45% of the core (cells, taps and macros), on the routed layout
[[goal]]
figure = "utilisation_pct"
max = 45.0
