# Kiowa-RGBIR 100 MHz speed grade sign-off: revision 3 with the grade's pipeline patches, at a pix_clk of 10 ns,
# laid out on its own outline with spare cells
include = "signoff/kiowa_rgbir_fast.limits.toml"
design = "eco/kiowa_rgbir_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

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

# Layout: the grade's RTL synthesized at 10 ns, and the grade's own DEF and GDS
[files]
synth = "build/fast/synth/kiowa_rgbir.v"
def = "build/fast/layout/kiowa_rgbir.def"
gds = "build/fast/layout/kiowa_rgbir.gds"

# Scan flops, chains and their ports come in after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the RTL declares the scan ports with the outputs tied low"

[[timing.macro_pin]]
name = ["*.u_sram.u_macro/addr0", "*.u_sram.u_macro/wmask0"]
reason = "the SRAM view limits addr0 and wmask0 to a 0.04 ns transition, which no sky130hd driver meets at any corner; the flow reads a copy of the view without that limit, and the SDC holds these pins to 0.75 ns like other data pins"

