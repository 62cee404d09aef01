Speed grade: trial of revision 3 at 10 ns
==========================================

Revision 3 (the released RTL with its six patches, unchanged) was synthesized with the grade's constraints
(``constraints/fast``: pix_clk at 10 ns, the register port crossing and the reset release bounded by one 10 ns
period) and taken through the derivative's stages (floorplan, power grid, scan swap, global placement, scan
stitching, detailed placement with the spare modules, trial clock tree, final clock tree with its repairs, global
route with its repairs) by ``make fast-trial-synth fast-trial-place`` and the global-route stage of the same level
(commit 3e6a217, four threads pinned to CPUs 4 to 7). Timing is at ss_100C_1v60 with OCV, the 4% late aging derate
and 0.375 ns of setup uncertainty; paths through an SRAM use its typical-only view scaled by the derates, so those
figures are estimates. Path groups come from ``scripts/fast_paths.tcl`` (placement parasitics; ideal clocks before
the tree, propagated after it), which groups endpoints by unit and by the register buses at both ends.

Synthesis
---------

.. code-block:: text

   39,653 cells and 10 macros, 10,411 registers, area 3,295,943 um2 with the macros (451,163 um2 of cells)
   synthesis's own layout estimate: the 10 ns clock met with 0.04 ns to spare
   by unit: u_guided_filter 16,872, u_unmix 7,931, u_csr 5,194, u_tentative 3,677, u_line_buffer 2,637,
            u_matrix_store 2,633, u_stream_in 614, u_resample 56, top and resets 39

Revision 3 at 12.5 ns had 36,966 cells; the 10 ns target costs 7% more cells before layout.

Detailed placement (ideal clocks), on the derivative's floorplan at 60%
------------------------------------------------------------------------

WNS -1.395 ns, TNS -10.657 ns, 21 failing endpoints:

.. code-block:: text

   unit              count    worst       tns  from -> to
   u_guided_filter      10   -1.395    -9.596  u_guided_filter.blue_low -> u_guided_filter.blue_correction
   u_guided_filter       7   -0.216    -0.593  u_guided_filter.coefficient_product -> u_guided_filter.den_top
   u_unmix               3   -0.211    -0.451  u_matrix_store.row_coef -> u_unmix.product_stage4
   u_guided_filter       1   -0.016    -0.016  u_guided_filter.coefficient_operand -> u_guided_filter.coefficient_part0

The worst group is not logic: blue_low[20] drives a scan link to a spare flop that the spare stitching had just put
on its chain, 0.405 pF through one sdfxtp_1 (5.9 ns of slew), which the tree stage's repair buffers. The logic
groups are the coefficient product into the denominator (den_top, -0.216 ns), the unmixing products
(row_coef to product_stage4, -0.211 ns) and a coefficient operand (-0.016 ns).

After the clock tree and its repair (8_cts)
-------------------------------------------

The stage's own report, which repairs with scan_en and test_mode left free so that shift paths get hold repair:

.. code-block:: text

   pix_clk         u_unmix.product_stage4[0][21]/D                        +0.342 ns
   asynchronous    u_guided_filter.slot_strobe[13]/RESET_B (recovery)     -0.503 ns
   path delay      u_matrix_store.g_matrix[8].u_gate.u_gate_copy23_split/GATE  -0.125 ns
   hold            +0.150 ns (614 hold buffers)

The two failing groups are the reset pin's way through the test-mode bypass (pix_rst_n to the bypass multiplexer,
then 7.8 ns of repair buffers across the die to the far clear pins and clock-gate enables) against the 10 ns bound
from the reset pins; in the functional mode test_mode is 0 and the pin reaches only the synchronizers' first stages
(0.865 ns). The repair stopped early on it ("the miss is over 4% of the period"). Endpoints of pix_clk under 0.5 ns:

.. code-block:: text

   unit              count    worst       tns  from -> to
   u_unmix               3    0.342     1.049  u_matrix_store.row_coef -> u_unmix.product_stage4
   u_tentative           3    0.368     1.138  u_tentative.window -> u_tentative.green_stage1
   u_unmix              11    0.420     4.787  u_guided_filter.gf_g -> u_unmix.high_product_stage1
   u_guided_filter       1    0.439     0.439  u_guided_filter.top_odd -> u_guided_filter.top_i
   u_tentative           2    0.445     0.923  u_tentative.window[m1][m1] -> u_tentative.green_stage1[m1]
   u_guided_filter       1    0.481     0.481  u_guided_filter.coefficient_ir -> u_guided_filter.ir_high
   u_unmix               1    0.482     0.482  u_guided_filter.gf_g -> u_unmix.low_quotient_stage1
   u_guided_filter       1    0.489     0.489  u_guided_filter.coefficient_operand -> u_guided_filter.coefficient_part1
   u_guided_filter       1    0.495     0.495  u_guided_filter.top_operand -> u_guided_filter.top_high
   u_guided_filter       1    0.499     0.499  u_guided_filter.slot_pair_one -> u_guided_filter.window_g

SRAM half-cycle reads (read data to the capture flops, worst per macro) keep 2.595 ns (guided filter SRAM 3) to
3.372 ns; the held address to DROPPED_COUNT keeps 1.671 ns (``scripts/trial_paths.tcl``).

After global route and its repair (9_global_route)
--------------------------------------------------

Before the stage's repair, with global-route parasitics: WNS -0.632 ns (the test-mode reset way), TNS -24.544 ns,
pix_clk -0.412 ns at u_guided_filter.g_sram[3].sram_addr[8]. After it: pix_clk -0.091 ns at
u_guided_filter.g_sram[3].sram_addr[7] (TNS -0.120 ns), the reset way +1.339 ns, the crossing to held_rdata
+0.230 ns, hold +0.150 ns. The global route missed 3,510 tracks on 1,272 gcell edges, every one horizontal, all in
column C's single channel (the SRAM address nets pass there). Endpoints under 0.4 ns on placement parasitics:

.. code-block:: text

   unit              count    worst       tns  from -> to
   u_guided_filter       5    0.117     1.264  u_guided_filter.pixel_delay -> u_guided_filter.red_high
   u_tentative           3    0.203     0.809  u_tentative.window -> u_tentative.green_stage1
   u_guided_filter       6    0.227     1.888  u_guided_filter.coefficient_product -> u_guided_filter.den_top
   u_unmix               1    0.234     0.234  u_matrix_store.thresholds -> u_unmix.low_quotient_stage1
   u_guided_filter       5    0.251     1.596  u_guided_filter.window_g -> u_guided_filter.coefficient_part2
   u_guided_filter       5    0.262     1.676  u_guided_filter.recip -> u_guided_filter.scale_low
   u_unmix               3    0.290     0.995  u_guided_filter.gf_g -> u_unmix.low_quotient_stage1
   u_guided_filter       1    0.309     0.309  u_guided_filter.coefficient_operand -> u_guided_filter.coefficient_part2
   u_guided_filter       1    0.333     0.333  u_guided_filter.top_odd -> u_guided_filter.top_i
   u_unmix               1    0.382     0.382  u_unmix.pixel_stage3 -> u_unmix.product_stage4
   u_tentative           2    0.383     0.770  u_tentative.window[m1] -> u_tentative.green_stage1[m1]
   u_guided_filter       1    0.385     0.385  u_guided_filter.pixel_delay -> u_guided_filter.blue_high

Path kinds
----------

.. list-table::
   :header-rows: 1

   * - kind
     - unit
     - groups (worst slack at the tree / after global route, ns)
   * - SRAM half-cycle reads
     - line buffer, guided filter
     - read_word captures +2.595 at the tree: no change needed
   * - guided filter SRAM address
     - guided filter
     - g_sram[3].sram_addr -0.412 before and -0.091 after the global route's repair, through the congested channel
   * - guided filter product buses and coefficients
     - guided filter
     - pixel_delay to red_high/blue_high (0.117), coefficient_product to den_top (-0.216 placed, 0.227),
       window_g and coefficient_operand to coefficient_part0..2 (0.251), coefficient_ir to ir_high (0.481)
   * - reciprocal and scale
     - guided filter
     - recip to scale_low (0.262)
   * - running-sum loop and its column sums
     - guided filter
     - top_odd to top_i (0.333), top_operand to top_high (0.495), slot_pair_one to window_g (0.499)
   * - unmixing products and quotients
     - unmixing
     - row_coef to product_stage4 (0.342, -0.211 placed), gf_g to high_product_stage1 (0.420, 11 endpoints),
       thresholds and gf_g to low_quotient_stage1 (0.234), pixel_stage3 to product_stage4 (0.382)
   * - tentative interpolation sums
     - tentative
     - window to green_stage1 (0.368 / 0.203), a ripple of twelve full adders in synthesis
   * - reset release through the test-mode bypass
     - all (reset tree)
     - -0.503 at the tree, +1.339 after the global route's repair; a layout matter, not RTL

Floorplan trials on the trial netlist
-------------------------------------

Each run took the same netlist through global route with one change to the derivative's floorplan (the settings
file named is the only difference; folders build/fast/trial_NAME):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - die um2
     - missing tracks
     - where
     - WNS after repair, ns
   * - trial
     - none (60%, column C channels 66.46 paired, 59.56 single)
     - 5,686,668
     - 3,510
     - column C single channel
     - -0.091
   * - u52
     - 52%
     - 6,546,140
     - 3,222
     - column C, north channel
     - +0.126
   * - ch66
     - channels 73.36 paired, 66.46 and 73.36 single, no caps
     - 5,686,368
     - 4,977
     - column C, two channels
     - +0.065
   * - sc30
     - single channels capped at 30%
     - 5,686,668
     - 3,169
     - column C paired channel
     - +0.152
   * - sc30f73
     - and paired 73.36
     - 5,686,368
     - 2,426
     - paired channel, east half
     - +0.392
   * - sc30p15
     - and paired cap 15%
     - 5,686,668
     - 3,432
     - paired channel
     - +0.402
   * - f80
     - caps 30%, paired 80.26
     - 5,686,370
     - 1,158
     - paired channel, east half
     - +0.207
   * - f87
     - caps 30%, paired 87.16
     - 5,686,368
     - 2,591
     - paired channel
     - +0.067
   * - a80
     - 55%, paired 80.26, singles 80.26 and 114.76, caps 30%
     - 6,194,397
     - 262
     - scattered
     - +0.201
   * - b80
     - 55%, paired 80.26, singles 73.36 and 121.66, caps 20%
     - 6,194,397
     - 64
     - scattered
     - +0.489

The horizontal nets in the over-full channels were the guided filter's SRAM write data and address and repair
buffers of nets that cross column C between strip BC and the east strip; wider channels alone drew more logic into
them. b80 is the grade's floorplan (``flow/fast/settings.tcl``); the grade's plan gives its reasons.

What the trial decides
----------------------

Revision 3 nearly meets 10 ns once the floorplan lets column C's channels route: the RTL changes go to the groups
above that keep under about 0.5 ns after the tree (the guided filter's products, coefficients, reciprocal and SRAM
address, the unmixing products and quotients, and the tentative sums), each to leave about 1 ns. The SRAM reads need
no change. The reset way through the test-mode bypass is left to the repair, and the crossing bound (held_rdata,
+0.230 ns) is watched at every later run.
