# Kiowa-RGBIR ECO 2 sign-off: revision 3 (the matrix selection forced for a frame) made in the metal layers of the
# compact derivative with spare cells
# ECO 2 is no longer built: revision 3 is laid out anew (signoff/kiowa_rgbir_rev3.toml), and this configuration
# judges ECO 2's layout as built at commit 412abd2.
include = "signoff/kiowa_rgbir_eco2.limits.toml"
design = "eco/kiowa_rgbir_eco2.json"

# Modes: the functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copy with an antenna gate area on each input pin, which the kit's LEF lacks
lef = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.req_x", "u_csr.ack_x"]
reason = "register port handshake: request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_write", "u_csr.held_addr", "u_csr.held_wdata", "u_csr.held_rdata"]
reason = "register port holding registers, stable while the request or acknowledge they travel with is high"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-flop synchronizer of their own domain"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the flops, so the scan patterns control every reset"

# Port budgets in the modes that the locked limits leave open. The functional ports keep their functional
# budgets in shift mode; in functional mode the pix_clk chains' scan ports take the stream budgets and the cfg_clk
# chain's the register port's, as the specification's constraints table gives.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Clocks, resets and the test controls have a driver and load only
[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Layout: revision 3 synthesized from the patched RTL, and the ECO stage's DEF and GDS
[files]
synth = "build/eco2/synth/kiowa_rgbir.v"
def = "build/eco2/layout/kiowa_rgbir.def"
gds = "build/eco2/layout/kiowa_rgbir.gds"

# Scan flops, chains and their ports come in after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the RTL declares the scan ports with the outputs tied low"

[[timing.macro_pin]]
name = ["*.u_sram.u_macro/addr0", "*.u_sram.u_macro/wmask0"]
reason = "the SRAM view limits addr0 and wmask0 to a 0.04 ns transition, which no sky130hd driver meets at any corner; the flow reads a copy of the view without that limit, and the SDC holds these pins to 0.75 ns like other data pins"

# Supplies are fed at both ends of every met5 strap, on the block pins at the west and east edges, as in the
# derivative's configuration (generated there by scripts/power_sources.py); ECO 2 keeps met5
[power]
sources.VDD = [
  ["met5", 5.00, 34.04], ["met5", 5.00, 94.04], ["met5", 5.00, 154.04],
  ["met5", 5.00, 214.04], ["met5", 5.00, 274.04], ["met5", 5.00, 334.04],
  ["met5", 5.00, 394.04], ["met5", 5.00, 454.04], ["met5", 5.00, 514.04],
  ["met5", 5.00, 574.04], ["met5", 5.00, 634.04], ["met5", 5.00, 694.04],
  ["met5", 5.00, 754.04], ["met5", 5.00, 814.04], ["met5", 5.00, 874.04],
  ["met5", 5.00, 934.04], ["met5", 5.00, 994.04], ["met5", 5.00, 1054.04],
  ["met5", 5.00, 1114.04], ["met5", 5.00, 1174.04], ["met5", 5.00, 1234.04],
  ["met5", 5.00, 1294.04], ["met5", 5.00, 1354.04], ["met5", 5.00, 1414.04],
  ["met5", 5.00, 1474.04], ["met5", 5.00, 1534.04], ["met5", 5.00, 1594.04],
  ["met5", 5.00, 1654.04], ["met5", 5.00, 1714.04], ["met5", 5.00, 1774.04],
  ["met5", 5.00, 1834.04], ["met5", 2992.82, 34.04], ["met5", 2992.82, 94.04],
  ["met5", 2992.82, 154.04], ["met5", 2992.82, 214.04], ["met5", 2992.82, 274.04],
  ["met5", 2992.82, 334.04], ["met5", 2992.82, 394.04], ["met5", 2992.82, 454.04],
  ["met5", 2992.82, 514.04], ["met5", 2992.82, 574.04], ["met5", 2992.82, 634.04],
  ["met5", 2992.82, 694.04], ["met5", 2992.82, 754.04], ["met5", 2992.82, 814.04],
  ["met5", 2992.82, 874.04], ["met5", 2992.82, 934.04], ["met5", 2992.82, 994.04],
  ["met5", 2992.82, 1054.04], ["met5", 2992.82, 1114.04], ["met5", 2992.82, 1174.04],
  ["met5", 2992.82, 1234.04], ["met5", 2992.82, 1294.04], ["met5", 2992.82, 1354.04],
  ["met5", 2992.82, 1414.04], ["met5", 2992.82, 1474.04], ["met5", 2992.82, 1534.04],
  ["met5", 2992.82, 1594.04], ["met5", 2992.82, 1654.04], ["met5", 2992.82, 1714.04],
  ["met5", 2992.82, 1774.04], ["met5", 2992.82, 1834.04],
]
sources.VSS = [
  ["met5", 5.00, 64.04], ["met5", 5.00, 124.04], ["met5", 5.00, 184.04],
  ["met5", 5.00, 244.04], ["met5", 5.00, 304.04], ["met5", 5.00, 364.04],
  ["met5", 5.00, 424.04], ["met5", 5.00, 484.04], ["met5", 5.00, 544.04],
  ["met5", 5.00, 604.04], ["met5", 5.00, 664.04], ["met5", 5.00, 724.04],
  ["met5", 5.00, 784.04], ["met5", 5.00, 844.04], ["met5", 5.00, 904.04],
  ["met5", 5.00, 964.04], ["met5", 5.00, 1024.04], ["met5", 5.00, 1084.04],
  ["met5", 5.00, 1144.04], ["met5", 5.00, 1204.04], ["met5", 5.00, 1264.04],
  ["met5", 5.00, 1324.04], ["met5", 5.00, 1384.04], ["met5", 5.00, 1444.04],
  ["met5", 5.00, 1504.04], ["met5", 5.00, 1564.04], ["met5", 5.00, 1624.04],
  ["met5", 5.00, 1684.04], ["met5", 5.00, 1744.04], ["met5", 5.00, 1804.04],
  ["met5", 5.00, 1864.04], ["met5", 2992.82, 64.04], ["met5", 2992.82, 124.04],
  ["met5", 2992.82, 184.04], ["met5", 2992.82, 244.04], ["met5", 2992.82, 304.04],
  ["met5", 2992.82, 364.04], ["met5", 2992.82, 424.04], ["met5", 2992.82, 484.04],
  ["met5", 2992.82, 544.04], ["met5", 2992.82, 604.04], ["met5", 2992.82, 664.04],
  ["met5", 2992.82, 724.04], ["met5", 2992.82, 784.04], ["met5", 2992.82, 844.04],
  ["met5", 2992.82, 904.04], ["met5", 2992.82, 964.04], ["met5", 2992.82, 1024.04],
  ["met5", 2992.82, 1084.04], ["met5", 2992.82, 1144.04], ["met5", 2992.82, 1204.04],
  ["met5", 2992.82, 1264.04], ["met5", 2992.82, 1324.04], ["met5", 2992.82, 1384.04],
  ["met5", 2992.82, 1444.04], ["met5", 2992.82, 1504.04], ["met5", 2992.82, 1564.04],
  ["met5", 2992.82, 1624.04], ["met5", 2992.82, 1684.04], ["met5", 2992.82, 1744.04],
  ["met5", 2992.82, 1804.04], ["met5", 2992.82, 1864.04],
]

# Against the routed database of the derivative with spares: no cell added, moved or resized, so the base layers
# (every cell in its place, fill included), the pins, the outline and the clock tree are kept, and of the metal
# the layers above met3, which carry the long signal wires, the clock branches, the supply straps and the clock
# trunk. The change is in the contacts to li1 and met1 to met3.
[frozen]
start = "build/compact/layout/kiowa_rgbir.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "ECO 2 wires spare cells of the derivative's base layers into revision 3's logic on mcon and met1 to met3 alone"

# Targets of the ECO 2 plan
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
