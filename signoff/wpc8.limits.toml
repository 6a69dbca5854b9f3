# Limits of the block wpc at eight tracks (wpc8), from its specification
# The same block as wpc, built with eight tracks and eight SRAM macros, for the 32-track head
# that four blocks serve.

kind = "block"
kit = "sky130hd"

# Ceiling: twice the estimate of about 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
max_delay_ns = 12.0

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_wr"]
modes = ["func", "capture", "shift"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_rww"]
modes = ["func", "capture", "shift"]
period_ns = 12.004
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "capture", "shift"]
period_ns = 24.242
uncertainty_ns = [0.05, 0.7]

# Port budgets
[[timing.port]]
name = ["fmt_*"]
modes = ["func", "capture"]
input_ns = [0.8, 5.5]

[[timing.port]]
name = ["drv_*"]
modes = ["func", "capture"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["rb_*"]
modes = ["func", "capture"]
input_ns = [1.0, 6.1]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 9.7]
output_ns = [0.0, 9.7]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# Goals
[[goal]]
figure = "throughput_per_track_mbps"
value = "bench_throughput_mbps / bench_tracks"
min = 82.4

[[goal]]
figure = "bench_tracks"
min = 8
max = 8

# Eight tracks at one channel bit per track per cycle of 82.5 MHz: 660 Mb/s
[[goal]]
figure = "bench_throughput_mbps"
min = 659.0

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.584
max = 1.616

# Outline that 45% utilization of the core less the notch gives at eight tracks, within 3%.
# Estimated from the routed seven-track areas (standard cells 390,710 um2, seven macros
# 1,991,769 um2, taps as their share of the rows), with the logic scaled by the first synthesis
# counts at eight and seven tracks (43,529 / 38,061) and one more macro: about 3490 x 2181 um,
# 7.61 mm2. The band covers the logic estimate and the repair that a larger die adds.
[[goal]]
figure = "die_area_um2"
min = 7380000
max = 7840000

# Channel bit to driver pin
[[goal]]
figure = "bench_latency_cycles"
max = 9
