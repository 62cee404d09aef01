Clock reach on the extracted layout
===================================

All figures here are the own clock report (``scripts/clock_report.tcl``) at ss_100C_1v60 with the aged derates,
on the routed layout with the slow-corner parasitics that sign-off extracts (its extraction was repeated by script
on each layout, and gave the sign-off's figure to the picosecond on the layout of commit 098a844). Register
clock-pin slew is at tt_025C_1v80 on the typical extraction. Every variant started from the same placement.

Where the builder's tree lost its time
--------------------------------------

The tree of commit 098a844 reached 3.19 to 3.78 ns (skew 0.59 ns). Its latest sink passed ten cells:

.. code-block:: text

   clock_root                          clkbuf_16   0.611  0.611   (port drive included)
   clock_trunk                         clkinv_16   1.066  0.455
   clock_spine_east                    clkinv_16   1.424  0.358
   six tree-builder levels             4 clkinv_16, 2 clkbuf_16   3.205  1.781
   u_csr.g_bank[8].u_gate.u_gate_copy4 sdlclkp_4   3.774  0.569
   sink                                            3.776

Stage count, not wire, is the cost, and the extracted wire on these nets is 0.155 fF/um on met4 and met5 alike
(0.087 fF/um in the empty west strip), with 24 fF more at each net's via stacks. A clkinv_16 keeps its edge
within the 0.4 ns clock slew limit up to about 0.33 pF at the slow corner, which is about 1,500 um of this wire.
The way from the pin to the middle of the sinks is about 2,500 um and the sinks spread over 2.4 x 1.4 mm, so at
least two stages carry the trunk and two more spread from the middle before the local levels.

Approach A: a designed top with a fixed number of inverter levels
-----------------------------------------------------------------

Root at the pin, trunk repeaters, hubs at the middle of the leaf drivers, then regions and taps, all clkinv_16,
with our own leaf buffers for the ungated sinks and the gate copies as before.

.. list-table:: Designed trees, extracted
   :header-rows: 1
   :widths: 40 16 8 14 22

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Clock slew at ss (ns)
     - Outcome
   * - 4 levels: root, 4 hubs, 16 regions, 64 taps
     - 2.65 to 3.35
     - 0.70
     - 0.51 to 0.55
     - root and hubs overloaded
   * - 6 levels: root, 2 repeaters, 6 hubs, 20 regions, 92 taps
     - 2.63 to 3.45
     - 0.82
     - 0.585
     - hubs and regions overloaded
   * - 8 levels, every load within 0.33 pF (estimate)
     - 3.04 to 3.84
     - 0.80
     - within 0.4
     - too slow
   * - 6 levels, hubs in angle sectors with a bank of two, lower levels by load
     - 2.39 to 3.22
     - 0.83
     - 0.47 at one region
     - skew, one hub overloaded
   * - the same with the skew trim on the global routes
     - 2.56 to 3.13
     - 0.57
     - 0.402 at one region
     - one hub 2 ps over the slew limit
   * - the same with far hubs moved toward their sectors
     - 2.67 to 3.27
     - 0.59
     - within 0.4
     - one hub net on met3 (clock-net rule)
   * - the same, that net routed again from new global routes
     - 2.69 to 3.30
     - 0.61
     - within 0.4
     - skew: a trimmed branch became the latest
   * - **the same, trimmed branches kept 0.10 ns clear of the latest (kept)**
     - **2.71 to 3.31**
     - **0.59**
     - **within 0.4**
     - **kept; one tap net on met3**

Three other ways to even the tree were tried. Matching each level's drivers by Liberty tables at build time left
0.63 to 0.86 ns of skew, since the placement estimates miss the routed clock arrivals by 0.3 to 0.5 ns. Trimming
after detailed routing on the router's own extraction left 0.88 ns. Trimming after detailed routing on the
sign-off's extraction reached 0.52 to 0.58 ns, but its weakened leaf gates broke the 150 ps clock-pin slew
(190 ps) and it came after the hold repair. The global routes foretell the routed arrivals to about 0.1 ns, so
the kept trim runs there, ahead of the repairs, which then see the trimmed tree.

Approach B: the tree builder with fewer, larger leaf groups
-----------------------------------------------------------

Gate copies of 8, 9 or 10 registers, leaf buffers of 24, the builder's capacitance limit at 0.15 to 0.17 and its
slew aim at 0.25 ns, below the same root and trunk:

.. list-table:: Builder variants, extracted
   :header-rows: 1
   :widths: 46 18 10 26

   * - Change from commit 098a844
     - Insertion (ns)
     - Skew (ns)
     - Outcome
   * - capacitance limit 0.15, gates of 10
     - 3.29 to 3.77
     - 0.48
     - insertion
   * - capacitance limit 0.17, gates of 10
     - 3.10 to 3.69
     - 0.59
     - insertion, clock-pin slew 151.3 ps
   * - capacitance limit 0.15, gates of 9
     - 3.20 to 3.62
     - 0.41
     - insertion, clock-pin slew 150.9 ps
   * - the same, leaf buffers of 24
     - 3.01 to 3.70
     - 0.69
     - insertion, skew
   * - the same, slew aim 0.25 ns
     - 3.37 to 4.02
     - 0.64
     - insertion, skew
   * - capacitance limit 0.15, gates of 8
     - 3.07 to 3.77
     - 0.70
     - insertion, skew

The builder's levels came to 0.25 to 0.32 ns each at these loads, but it kept six of them below the spine, and
its results moved by 0.2 ns between neighbouring settings.

Approach C: the register mass closer to the pin
-----------------------------------------------

With the placement density at 0.80 in place of 0.60 the logic packs tighter, but the tree builder then reached
3.29 to 3.97 ns (skew 0.68 ns) and global routing kept an overflow of 96. The latest sinks are the staging and
active matrix registers near the register port on the north edge, and the tree's reach is set by the spread of
all 10,346 sinks (median arrival 3.0 ns in the kept tree), so a guide for those registers alone was not run.

The kept tree
-------------

.. code-block:: text

   pix_clk: 10346 sinks, insertion 2.712 to 3.306 ns, skew 0.593 ns (limits 3.50 and 0.60)
   arrivals: 1% 2.855, 10% 2.943, median 3.078, 90% 3.243, 99% 3.285 ns
     stages to the latest sink:
       clock_root_0                       clkinv_16   0.548  0.548
       clock_trunk_0                      clkinv_16   0.963  0.415
       clock_level4_0 (bank)              clkinv_16   1.450  0.487
       clock_level3_3 (hub)               clkinv_16   1.870  0.421
       clock_level2_22 (region)           clkinv_16   2.358  0.488
       clock_level1_71 (tap)              clkinv_16   2.744  0.387
       u_csr.g_bank[8].u_gate.u_gate_copy5  sdlclkp_4  3.302  0.558
     stages to the earliest sink:
       clock_root_0                       clkinv_16   0.548  0.548
       clock_trunk_0                      clkinv_16   0.963  0.415
       clock_level4_1 (bank)              clkinv_16   1.445  0.482
       clock_level3_7 (hub)               clkinv_16   1.801  0.356
       clock_level2_4 (region)            clkinv_8    2.114  0.313
       clock_level1_14 (tap)              clkinv_16   2.403  0.289
       clock_leaf_40 (SRAM clock)         clkbuf_16   2.712  0.309

The register clock pins reach 149.8 ps at the typical corner, and no pin of either tree passes 0.4 ns at the slow
corner. The skew of 0.59 ns leaves 7 ps to the limit. What remains of it sits in the regions and taps, whose loads
still range from 0.1 to 0.33 pF, and in the leaves: the earliest sink is an SRAM clock pin, whose leaf buffer keeps
its clkbuf_16 because a weaker one broke the 150 ps at the pin (180 ps), and the lightest gates cannot be slowed
further for the same reason (sdlclkp_1 and clkbuf_2 leaves reached 165 to 195 ps). Neighbouring settings of the
trim moved the skew between 0.56 and 0.62 ns.

Up to commit b46ff41 one clock net above the leaves stayed off the rule: the tap net of 21 gate copies of the
guided filter within 70 x 45 um. The router's own antenna cure led it back onto met3 in every widening pass, even
when it was routed again from new global routes, and diodes placed on the global routes beforehand did not keep it
up.

Later, routed again without that cure, the net stayed on met4 and met5 but broke the via4 cut ratio at one gate's
clock pin (6.04 against 6.00), whose met4 island carries three via4 cuts and a single sdlclkp_2 gate. Routing
again after each diode, within the same session, moved other trunk nets and gave new violations in each round.
What held is the stage ``flow/11_clock_layers.tcl`` (commit 0d58418): it takes the last pass's wires as they
are, routes only the nets still below met4 without the cure, takes that route back when it shows antenna
violations, places a diode by each gate pin named (six: three on clock nets, three on signal nets that the route
moved), and routes once more. On that layout all 122 nets are on the rule and the skew is unchanged (0.593 ns,
2.713 to 3.306 ns on the same extraction); the whole sign-off of that layout is the run record of the clock-layer
stage.
