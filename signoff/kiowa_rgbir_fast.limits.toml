# Kiowa-RGBIR 100 MHz speed grade sign-off limits: the specification's limits with pix_clk at 10 ns, the SRAM
# power estimate scaled to that clock, and the block's outline as the ceiling on its die
kind = "block"
kit = "sky130hd"
# twice the grade's estimate of 42,000 cells (the design, its added pipeline registers and the spares)
cells = 84000

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.75
max_delay_ns = 10.0

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 10.0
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

# the receiver's and the ISP's budgets stay as the specification gives them in ns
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

# the SRAM macros have no characterized power: the 8 mW estimate at 80 MHz, scaled to 100 MHz
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# four line times of 1,376 clocks
[[goal]]
figure = "bench_latency_clocks"
max = 5504

# the block's outline at the specification's 1.6:1 and 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7323260
