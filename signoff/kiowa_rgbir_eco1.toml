# Kiowa-RGBIR ECO 1 sign-off: the dropped-frame count on the release 1.1 layout
include = "signoff/kiowa_rgbir_eco1.limits.toml"
design = "eco/kiowa_rgbir_eco1.json"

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

# Layout: the patched RTL synthesized again, and the ECO stage's DEF and GDS
[files]
synth = "build/eco1/synth/kiowa_rgbir.v"
def = "build/eco1/layout/kiowa_rgbir.def"
gds = "build/eco1/layout/kiowa_rgbir.gds"

# Scan flops, chains and their ports come in after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the RTL declares the scan ports with the outputs tied low"

[[timing.macro_pin]]
name = ["*.u_sram.u_macro/addr0", "*.u_sram.u_macro/wmask0"]
reason = "the SRAM view limits addr0 and wmask0 to a 0.04 ns transition, which no sky130hd driver meets at any corner; the flow reads a copy of the view without that limit, and the SDC holds these pins to 0.75 ns like other data pins"

# Supplies are fed at both ends of every met5 strap, on the block pins at the west and east edges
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
  ["met5", 5.00, 1834.04], ["met5", 5.00, 1894.04], ["met5", 5.00, 1954.04],
  ["met5", 5.00, 2014.04], ["met5", 5.00, 2074.04], ["met5", 3418.78, 34.04],
  ["met5", 3418.78, 94.04], ["met5", 3418.78, 154.04], ["met5", 3418.78, 214.04],
  ["met5", 3418.78, 274.04], ["met5", 3418.78, 334.04], ["met5", 3418.78, 394.04],
  ["met5", 3418.78, 454.04], ["met5", 3418.78, 514.04], ["met5", 3418.78, 574.04],
  ["met5", 3418.78, 634.04], ["met5", 3418.78, 694.04], ["met5", 3418.78, 754.04],
  ["met5", 3418.78, 814.04], ["met5", 3418.78, 874.04], ["met5", 3418.78, 934.04],
  ["met5", 3418.78, 994.04], ["met5", 3418.78, 1054.04], ["met5", 3418.78, 1114.04],
  ["met5", 3418.78, 1174.04], ["met5", 3418.78, 1234.04], ["met5", 3418.78, 1294.04],
  ["met5", 3418.78, 1354.04], ["met5", 3418.78, 1414.04], ["met5", 3418.78, 1474.04],
  ["met5", 3418.78, 1534.04], ["met5", 3418.78, 1594.04], ["met5", 3418.78, 1654.04],
  ["met5", 3418.78, 1714.04], ["met5", 3418.78, 1774.04], ["met5", 3418.78, 1834.04],
  ["met5", 3418.78, 1894.04], ["met5", 3418.78, 1954.04], ["met5", 3418.78, 2014.04],
  ["met5", 3418.78, 2074.04],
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
  ["met5", 5.00, 1864.04], ["met5", 5.00, 1924.04], ["met5", 5.00, 1984.04],
  ["met5", 5.00, 2044.04], ["met5", 5.00, 2104.04], ["met5", 3418.78, 64.04],
  ["met5", 3418.78, 124.04], ["met5", 3418.78, 184.04], ["met5", 3418.78, 244.04],
  ["met5", 3418.78, 304.04], ["met5", 3418.78, 364.04], ["met5", 3418.78, 424.04],
  ["met5", 3418.78, 484.04], ["met5", 3418.78, 544.04], ["met5", 3418.78, 604.04],
  ["met5", 3418.78, 664.04], ["met5", 3418.78, 724.04], ["met5", 3418.78, 784.04],
  ["met5", 3418.78, 844.04], ["met5", 3418.78, 904.04], ["met5", 3418.78, 964.04],
  ["met5", 3418.78, 1024.04], ["met5", 3418.78, 1084.04], ["met5", 3418.78, 1144.04],
  ["met5", 3418.78, 1204.04], ["met5", 3418.78, 1264.04], ["met5", 3418.78, 1324.04],
  ["met5", 3418.78, 1384.04], ["met5", 3418.78, 1444.04], ["met5", 3418.78, 1504.04],
  ["met5", 3418.78, 1564.04], ["met5", 3418.78, 1624.04], ["met5", 3418.78, 1684.04],
  ["met5", 3418.78, 1744.04], ["met5", 3418.78, 1804.04], ["met5", 3418.78, 1864.04],
  ["met5", 3418.78, 1924.04], ["met5", 3418.78, 1984.04], ["met5", 3418.78, 2044.04],
  ["met5", 3418.78, 2104.04],
]

# Against the routed database of release 1.1: pins, outline, placement and clock tree kept, and met5 unchanged
[frozen]
start = "build/layout/kiowa_rgbir.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5"]
# The eight counter flops are new sinks of the clock tree; the other names are the cells that the edit stage
# sweeps from the old read multiplexer tops, as its log lists them (removed ...)
except = [
  "u_csr.dropped_count*", "load_slew11319", "rebuffer10544", "rebuffer10652", "rebuffer10654",
  "rebuffer10661", "rebuffer10663", "rebuffer10664", "rebuffer10697", "rebuffer10698", "rebuffer10745",
  "rebuffer10746", "rebuffer10765", "rebuffer10774", "rebuffer12183", "rebuffer12278", "rebuffer6974",
  "rebuffer6993", "rebuffer7665", "rebuffer7666", "rebuffer7668", "rebuffer7669", "rebuffer7973",
  "rebuffer7974", "rebuffer7975", "rebuffer7976", "rebuffer8009", "rebuffer8010", "rebuffer8011",
  "rebuffer8012", "rebuffer8043", "u_csr._03873_", "u_csr._04074_", "u_csr._04079_", "u_csr._04080_",
  "u_csr._04088_", "u_csr._04089_", "u_csr._04090_", "u_csr._04091_", "u_csr._04092_", "u_csr._04185_",
  "u_csr._04186_", "u_csr._04187_", "u_csr._04190_", "u_csr._04191_", "u_csr._04196_", "u_csr._04197_",
  "u_csr._04198_", "u_csr._04199_", "u_csr._04299_", "u_csr._04300_", "u_csr._04301_", "u_csr._04302_",
  "u_csr._04303_", "u_csr._04394_", "u_csr._04395_", "u_csr._04407_", "u_csr._04408_", "u_csr._04500_",
  "u_csr._04501_", "u_csr._04504_", "u_csr._04505_", "u_csr._04509_", "u_csr._04510_", "u_csr._04513_",
  "u_csr._04514_", "u_csr._04515_", "u_csr._04591_", "u_csr._04592_", "u_csr._04601_", "u_csr._04602_",
  "u_csr._04603_", "u_csr._04604_", "u_csr._04605_", "u_csr._04698_", "u_csr._04700_", "u_csr._04701_",
  "u_csr._04709_", "u_csr._04710_", "u_csr._04805_", "u_csr._04806_", "u_csr._04815_", "u_csr._04816_",
  "u_csr._04915_", "u_csr._04917_", "u_csr._04918_", "u_csr._05011_", "u_csr._05012_",
]
reason = "ECO 1 adds the eight flops of DROPPED_COUNT to the clock tree, on one leaf, and removes the gates and repair buffers of the read data's old input cones, which nothing reads after the change"

# Targets of the ECO plan
[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
