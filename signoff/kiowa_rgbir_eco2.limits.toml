# Kiowa-RGBIR ECO 2 sign-off limits: the compact derivative's limits, since ECO 2 changes only the metal of its layout
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.75
max_delay_ns = 12.5

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "mean"

# signal nets stop at met4; met5 carries the supply straps and the clock trunk
[routing]
top_layer = "met5"

# the SRAM macros have no characterized power
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

[[goal]]
figure = "bench_latency_clocks"
max = 5504

# The derivative's outline: 60% starting utilization of the revision 2 netlist (cells and the ten SRAMs) at 1.6:1,
# with about 20 um around the core for pins and tie cells, and a few rows of rounding
[[goal]]
figure = "die_area_um2"
max = 5700000
