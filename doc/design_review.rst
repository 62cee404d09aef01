Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each worked
concrete cases through it (area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, the design's own hazards) and reported only faults with a failing case. A
second reading of the plan and the requirements later added R13 to R16, the testbench found R17 and R18, and the
sign-off's mutant check left the survivors of R19 to R23. The plan and the specification were fixed as below, and
each finding has the test or run named in the last column.

Bench runs are named by their plusargs (``test=NAME``). Model checks are ``python3 model/kiowa_model.py
--selftest`` and ``python3 model/float_compare.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Eight recursive column sums per cell column need 152 bits and the four SRAMs give 102. Cut to 96 bits, each
       second moment keeps about 11 bits, so var(G) of ordinary texture (100 to 3,600 codes²) follows rounding and
       can go negative.
     - high
     - Column sums per pair of cell columns: 191 bits in six words, 320 pairs over four SRAMs, six reads and six
       writes in sixteen clocks, a window of three pairs. var(G) clamped at zero, epsilon at least 16 codes².
     - Model: floating-point study on flat, noisy (sigma 10 to 40) and textured frames against the bounds of the
       specification's Algorithm section. Bench: ``test=noise``, a low-contrast noise frame against the model.
   * - R2
     - A reset of one domain while a request or acknowledge sits in a synchronizer: the front end clears the held
       address and data, and the pix side writes 0x0000 to address 0x00, or the pix side clears the read data
       and ``csr_ack`` rises with 0x0000.
     - high
     - Held address, write data and read data are registers without reset, loaded only on an accepted transfer.
       A new request waits for the synchronized acknowledge to fall. The specification states each outcome.
     - Bench: ``test=reset_sweep`` (two seeds), each reset alone and both together at the minimum length, asserted
       in each cycle of a write and of a read, from a random start state, with the outcome checked; and
       ``test=reset_traffic``, resets in mid-traffic.
   * - R3
     - Mirroring about the last column and row (odd indices) puts R samples on B sites, so every frame's right and
       bottom three columns and rows are wrong.
     - high
     - Mirror about an even index: columns 0 and W-2, rows 0 and H-2.
     - Model self-test (mirroring example). Bench: ``test=edges``, a saturated red edge and a blue edge on the
       right and bottom borders against the model.
   * - R4
     - Register writes take effect coefficient by coefficient, so a frame mixes an old and a new matrix row, and
       width or height can change mid-frame.
     - medium
     - Width, height, Bayer phase and epsilon taken at TUSER. Matrices and thresholds go to a staging set and are
       copied at the first TUSER after a commit.
     - Bench: ``test=commit``, writes and a commit in mid-frame; that frame uses the old set throughout and the
       next frame the new one.
   * - R5
     - The end-of-frame flush paced at 1,376 clocks per line overruns short lines: at width 16 with four blanking
       lines the next frame overwrites row H-6 about 800 clocks before the flush reads it.
     - medium
     - Flush paced by the measured period of the last input line; vertical blanking of at least four such periods.
     - Bench: ``test=back_to_back``, widths 16, 24 and 1280 back to back at the minimum blanking.
   * - R6
     - The residual step needs G at the same-plane sites on rows r-2 to r+2, but the tentative stage gave G only on
       the centre row.
     - high
     - Tentative G over the 5x5 neighbourhood from the 7-row window.
     - Model self-test (vectorised against per-pixel code). Bench: ``test=edges``, random mosaics covering every
       site type and both row parities at four sizes, bit-exact against the model.
   * - R7
     - The recursive column sums are never cleared, so output row 0 takes a quarter of its statistics from the
       previous frame's bottom.
     - medium
     - The state after the first two cell rows is written from those rows alone.
     - Bench: ``test=back_to_back``, frames of different content back to back, first rows of each frame against
       the model.
   * - R8
     - Unmixing computed all three corrected colours though only one leaves each pixel: eight of twelve
       multipliers served nothing.
     - medium
     - The Bayer phase selects the matrix row before the multiply, so four multipliers remain.
     - Bench: ``test=edges``, all four Bayer phases; ``test=thresholds``, every threshold at and just below a pixel's
       ratio. Synthesis: cell count of ``kr_unmix`` in the trial netlist
       record.
   * - R9
     - Clock insertion from the southwest pin, estimated from the ss Liberty with the 1.092 derate, is about
       4.1 ns against 3.5 ns, and the first macro row filled the southwest corner.
     - high
     - A level-by-level clock budget; root and first repeater in a macro-free southwest corner; the last trunk
       repeater drives the spine; clock gates are the leaf drivers.
     - Run: the clock insertion and skew report on the trial tree at placement and on every routed layout.
   * - R10
     - The SRAM view limits ``addr0`` and ``wmask0`` transition to 0.04 ns, which no sky130hd driver meets, and the
       flow's repair stops on it.
     - medium
     - Pins listed under the sign-off configuration's macro pins with the reason; the flow reads a run-time copy
       of the view without that limit; the SDC holds them to 0.75 ns.
     - Run: sign-off electrical check on the routed layout.
   * - R11
     - Port 0 uses two macro edges and port 1's tie pins lie on three others. Placed flush side by side, the first
       macros' control pins faced the core edge and the tie pins sat on the core boundary.
     - medium
     - Three columns of MX/R0 pairs sharing channels; orientations chosen so control pins face a strip or
       channel; ties in the channels; a 20 um die margin.
     - Run: the floorplan check in CI (orientations, keep-outs, pin sides) and the placement picture.
   * - R12
     - The logic budget of 11.5 ns left out the scan flop's clock-to-output (0.78 ns derated).
     - low
     - Budget restated as about 10.6 ns.
     - Run: placed slow-corner timing in the trial netlist record.
   * - R13
     - The R and B covariances used a G mean over all cells of the pair while R's product sum covered only R's
       cell, so on a grey ramp a came out -1.86 and +3.86 on alternate cell rows instead of 1.
     - high
     - One G per pair and cell row, the sum of its four samples, used in the G and G² sums and in all three
       product sums. No field grows.
     - Model: the grey ramp case of the floating-point study (a within the stated bound of 1 on every row).
       Bench: ``test=noise`` and ``test=edges`` against the model.
   * - R14
     - A staging set of one matrix loses matrices loaded before streaming (each load overwrote the last) and mixes
       two sets while a host updates several matrices.
     - high
     - The staging set holds every matrix and threshold and is copied whole at TUSER. Any staging write withdraws a
       pending commit.
     - Bench: ``test=commit`` and ``test=registers``, the whole set written and committed, a commit withdrawn by a
       staging write, and a commit taken at the minimum vertical blanking with the old frame's tail checked.
   * - R15
     - Column sums without fraction bits stay one LSB low, which gives a covariance error of mean x LSB (500
       codes² in a step-to-stripes case) and a of about 136 where it should be 0.
     - high
     - Eight fraction bits on the R and B mean sums and seven on the G and IR sums, in the 32 spare bits of the six
       words. Epsilon's minimum of 16 codes² covers the remaining overstatement of var(G) (at most mean G/512).
     - Model: the step-to-stripes case of the floating-point study (covariance error 3.8 codes², a = 0).
   * - R16
     - A pix reset after the acknowledge, with the host still holding ``csr_req``, repeats the transfer and can
       complete the next read with the old data.
     - high
     - The front end drops its request as soon as the synchronized acknowledge arrives and holds ``csr_ack`` until
       ``csr_req`` falls. The minimum pix reset covers the request's return to zero.
     - Bench: ``test=reset_sweep``, pix resets placed either side of the acknowledge's arrival with ``csr_req``
       held, then a read of another register that must return its own value.
   * - R17
     - Under the shortest vertical blanking (4T) the next TUSER can come about 30 clocks after the last flush
       row's column beat, while that row's last pixels are still some 40 clocks from the unmixing stage. A matrix
       copy at TUSER then unmixed them with the new set.
     - medium
     - The commit is taken at the edge after the frame start edge and the copy made 130 cycles after the frame
       start; a staging write arriving in between waits for the copy.
     - Bench: ``test=commit``, a commit taken by a TUSER one clock after the last flush row, with the old frame's
       last row checked against the old set.
   * - R18
     - A clock-gated bank with a reset value gets no clock edge while a reset is held from power-up, so in
       simulation the active matrices stayed at their start values instead of the identity.
     - medium
     - Each bank's clock gate also opens while its domain's reset is asserted.
     - Bench: ``test=registers`` and ``test=reset_sweep``, reset values read from a random start state; the
       unmixed output of frames after a reset against the identity set.
   * - R19
     - Sign-off mutant: bit 27 of the element address of one write to ``kr_tentative``'s window inverted, which
       puts the address out of the array's range. The language drops such a write, but the bench simulator
       folds it back onto element -2, so the mutant simulates as the original and survives the bench.
     - low
     - None in the design. With the mutant applied to a copy of the RTL, the bench in the four-state simulator
       fails 10 of its 12 runs (all but the two ``test=reset_sweep`` runs, which stream no frames).
     - ``make array-fold``: a small array written out of range in both simulators, which fails while they differ.
   * - R20
     - Sign-off mutant: the first stage of ``kr_csr``'s acknowledge synchronizer without its reset, so it goes on
       sampling the pix side's acknowledge during ``cfg_rst_n``.
     - none
     - None needed. The reset drops the request level at once, and the pix side drops its acknowledge within
       three ``pix_clk`` cycles (50 ns with a late synchronizer stage). The front end leaves reset at the second
       ``cfg_clk`` edge after the pin rises, more than 240 ns after it fell, so the stage holds 0 by then like
       the reset one, and no port can differ.
     - Bench: ``test=reset_sweep``, ``cfg_rst_n`` alone and with ``pix_rst_n`` while the acknowledge is high, at
       200, 240 and 400 ns, then a read in the first cycle after the reset whose ``csr_ack`` must rise at the
       sixth to eighth ``cfg_clk`` edge after the pin rises.
   * - R21
     - Sign-off mutant: bit 3 of the IR residual product (``ir_low`` in ``kr_guided_filter``) stuck at 1.
     - none
     - None needed. The residual step keeps bits 10 and up of a sum whose low seven bits come from that product
       alone, so bit 3 never carries into the result.
     - ``make formal-mutants``: the mutated module proven equal to the original signal by signal (6,306
       equivalences), and a copy with bit 10 stuck instead fails the proof.
   * - R22
     - Sign-off mutants: the enable of ``kr_line_buffer``'s word 2 clock gate inverted, or its slot comparison
       inverted, so the word 2 registers load in the wrong slots of each group of eight columns.
     - none
     - None needed. Word 2 carries columns 5 to 7 of a group (column 5 in part) and is read only while they
       leave. Row beats start at column 0 and advance one a clock, and no SRAM read is captured after slot 3 of a
       group, so both mutants load word 2 before column 5 leaves. Their other loads come while columns 0 to 4
       leave, which do not read word 2, or while no column is valid and the output registers hold.
     - ``make formal-mutants``: each mutated module proven equal to the original at every output, by induction
       over ten cycles and from a start of zeros for eleven, for the row stream of the stream input (a row's
       beats on consecutive clocks from column 0, none in reset, scan shift off), with the clock gates taken
       as register enables. A copy that loads word 2 in slot 1 fails the proof. The same proofs with the stream
       input in front of the line buffer and every sensor pin, register input and reset free, and a proof by
       k-induction that the stream input keeps that row stream for every input, close the assumption (E16).
   * - R23
     - Sign-off mutant of the control draw: the ``write_slot & ~row_odd`` term of SRAM 0's enable in
       ``kr_guided_filter`` stuck at 1, so that SRAM is enabled in every cycle of a pair's access window.
     - none
     - None needed. The extra accesses are reads of the word last addressed, whose data arrives when neither
       lane takes that SRAM, reads on output row 0, whose data the update ignores, and on odd rows the six
       writes of even rows. An odd row carries each pair's sums unchanged from the words read in the same slot,
       so those writes store what was just read. A row cut short by TUSER can leave a wrong word at its last
       pair, but the next frame's row 0 writes every pair before any read.
     - Argument only. A proof needs the SRAM contents.

ECO 1
-----

The ECO 1 plan (the dropped-frame count of revision 2) was reviewed before the first ECO run by a reader who had
only the requirements, the change and the plan, and who worked the clock arrival at the new flops, hold, the scan
order and the register's outcomes through it. E1 to E14 are that review's findings, E15 was found by the bench
copy, and E16 answers the question that the change asked about survivors 8 and 29. Runs of the ECO are named in
the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The malformed-input table's conditions overlap. A TUSER beat with TLAST while W is 8 meets CONFIG and
       LINE_SHORT for the new frame, and a TUSER inside line H-1 meets FRAME_SHORT and BLANKING for the old one.
       A counter that adds every pulse would count 6 where the specification gives 5, and 5 where it gives 4.
     - high
     - The counter adds the OR of each group: the frame being received or started (line errors, CONFIG) and the
       frame before the TUSER (FRAME_SHORT, BLANKING). The stream input raises one flag for each frame in these
       cases, and the interface specification now says which (Dropped frames).
     - Bench: ``test=malformed`` frames 32 to 37, a TUSER inside an inner line, inside line H-1, and a TUSER
       with TLAST while W is 8, each with STATUS and DROPPED_COUNT checked before and after.
   * - E2
     - The plan's bench left the outcomes unreached: saturation, a clear or a read at the edge of a loss, each
       reset alone with a count above 0, an access in the first cycle after each reset.
     - high
     - The bench copy keeps its own count of lost frames from the stream rules and checks each outcome in the
       existing runs.
     - Bench: ``test=reset_sweep`` (both seeds) for the loss edge, 254 CONFIG beats and two losses at 254 and
       255, and the resets; ``test=reset_traffic``, ``test=registers`` and ``test=malformed`` for the counts.
   * - E3
     - The leaf rule looked only at fanout. Today the register clock pins keep 0.7 ps to the clock slew limit at
       the typical corner (150 ps), and a clkbuf_4 with 16 sinks in two clusters reads 186.8 ps there.
     - high
     - The leaf must have room by its buffer's drive (12 sinks on clkbuf_4, 16 on clkbuf_8, 20 on clkbuf_16),
       and the new flops are placed beside the leaf's sinks. Every other clock net is held whole in routing.
     - ``signoff`` clocks and the own ``clock_slew`` check on the ECO layout, at every corner and mode; the
       failing leaf is recorded in the ECO run table.
   * - E4
     - The leaf net that gains the new flops is routed again, so its old sinks arrive later, and hold into them
       loses margin with no repair on unchanged cells.
     - medium
     - Only that leaf net of the clock moves. Hold is judged on the extracted ECO layout.
     - ``signoff`` slack (hold, both modes, slow and fast corners) and ``make eco-checks-clock``.
   * - E5
     - Hold was planned at the fast corner only and on the scan links only; a link from an early leaf to a late
       one can miss at the slow corner.
     - medium
     - Hold is judged by the sign-off at every corner and mode; a link that misses gets a delay cell.
     - ``signoff`` slack on the ECO layout.
   * - E6
     - A hand-written edit of the read path (an OR of the count at 0x09, bits 8 and 9 inverted at 0x01) takes
       about 14 cells, against the plan's 72 added and 87 removed.
     - low
     - None. The change is brought in as the new synthesis built it, cut where the database already has the same
       function, as the change asks; the cells are counted as goals.
     - ``signoff`` equiv and frozen on the ECO layout (cells_added, cells_removed).
   * - E7
     - Signatures taken with ``test_mode`` at 0 make the reset behind the test-mode bypass equal to the
       synchronizer output in front of it, so the new flops' reset could come from the synchronizer.
     - medium
     - Scan enable and ``test_mode`` take random values like every other input in the signatures.
     - Own checks on the ECO netlist: the scan flush of every chain and the reset check; ``signoff`` crossings.
   * - E8
     - An antenna diode on a swept net either keeps the old gates alive or is left on a dead net.
     - medium
     - The sweep removes a diode whose net has no other load; new diodes come only from the route stage.
     - ``signoff`` antenna and placement on the ECO layout.
   * - E9
     - Fill taken out and put back over the whole die would count as thousands of cells removed and added.
     - medium
     - Fill is put back by the same rule at the same sites and keeps its names; only the removed and added logic
       cells count.
     - ``signoff`` frozen (placement item, cells_added, cells_removed).
   * - E10
     - The counter and the read multiplexer lie about 700 um apart, so the count's nets carry over 100 fF and
       small new gates break the 0.75 ns slew limit.
     - medium
     - New gates with long outputs take their strongest size, and slew and load are repaired on the changed
       nets alone, with every cell and net of release 1.1 held.
     - ``signoff`` electrical on the ECO layout.
   * - E11
     - The plan left out the ECO's records: CI, sign-off configuration, runs, README, integration notes, the
       scan description and the unchanged LEF.
     - medium
     - Each has its place: ``make ci`` runs the ECO bench and mutants, ``make signoff`` both levels, ``make
       handoff`` the hand-off set of revision 2 with its LEF compared with release 1.1's.
     - The run table, the integration notes and the release notes of 1.2.
   * - E12
     - The nearest chain flop could be a ``cfg_clk`` flop, and one chain grows by eight.
     - low
     - Only ``pix_clk`` chain flops are taken; the chain lengths are given in the scan description.
     - Own scan flush on the ECO netlist through all eight chains.
   * - E13
     - The clear reads the held address, a ``cfg_clk`` register, so the path to the counter crosses clocks.
     - low
     - The register port's bound of 12.5 ns from the holding registers to ``pix_clk`` covers the new endpoints.
     - ``signoff`` crossings, constrained and slack (path delay group).
   * - E14
     - The signature seed decides nets that are 1 in about 64 of 65,536 patterns, so another seed could build
       another ECO.
     - low
     - The seed is fixed, and such rare nets are never matched; the cell table counts inverters apart.
     - Two runs of the cone script give the same patch.
   * - E15
     - A TUSER inside line 3 or later of a frame cuts the output row built from that line: the burst stops short
       of W beats, without TLAST. The interface specification of revision 1 described every output row as W
       beats.
     - medium
     - The design is unchanged; the interface specification (ISP stream) now states the cut row, for both
       revisions.
     - Bench: ``test=malformed`` frame 34, a TUSER at column 20 of line H-1, with the cut burst's length and
       the missing TLAST checked.
   * - E16
     - Survivors 8 and 29 were proved equal only for rows that keep the stream rules. A row whose input line is
       cut by a line error completes as a whole output row: can they show there?
     - none
     - None needed. After a line error the stream input still sends the row's W beats on consecutive clocks from
       column 0 (with raw TDATA), and a TUSER only ends a row or starts one at column 0, so every row keeps the
       rule. The specification leaves such a row's samples open where the filter window reaches past the cut.
     - ``make formal-mutants``: the stream input's row stream proven by k-induction for every input, and both
       mutants proven equal with the stream input in front of the line buffer and every input free.

Compact derivative
------------------

The compact derivative plan, as committed before the derivative's first layout, was reviewed by a reader who had
only the requirements, the description of the derivative (its function, outline and what stays the
specification's) and the plan, and who worked the macro and channel fit, the read half cycle, the clock arrival,
IR drop, scan, and the pin and keep-out rules through it. The review ran beside the first floorplan trial, and
its findings came back after that trial's global route and before the second trial and any detailed routing. D1
to D13 are that review's findings. Runs of the derivative are named in the run table and its records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Column C's two single channels are 59.56 um, under the 60 um floor of the specification's floorplan
       (section Floorplan). A 686-row outline (2,935.7 x 1,865.9 um, 1.573:1, the same 5.670 mm² die) keeps
       66.46 um in every channel of column C.
     - high
     - Kept: 681 rows at 1.597:1. The derivative's outline is fixed at 1.6:1, and its floorplan is designed again,
       with channels derived from the nets that cross them: 66 nets along a single channel take 33% of its
       87 met3 and 117 met1 tracks, and the 686-row outline would move the ratio 1.7% from 1.6:1 to give those
       channels room they do not use. The plan states the 59.5 um floor as the derivative's own and says why
       (Channels); the frozen level keeps 60 um.
     - Floorplan check (``macro_spacing``, 59.6 um, and ``outline``, 1.597:1); trial 2's congestion map, with no
       over-full routing cell in either single channel (runs/compact_trial.rst); detailed route without
       violations; sign-off ``drc``.
   * - D2
     - The read half cycle rests on the SRAM's typical-only view, and nothing keeps the capture flops under their
       pins; ``dout0`` may drive only 27.6 fF.
     - high
     - The kit has no slow view of the SRAM. As at the other levels, the sign-off times it with its typical view
       and the wider derate of the specification's constraints (1.144 late, 0.90 early), and every figure through
       an SRAM is marked as an estimate. No scaled view is made up. The capture flops are the RTL's read-data
       registers, which timing-driven placement keeps beside their pins; the load on each ``dout0`` pin is checked.
     - Trial paths: read half cycle +3.80 to +4.76 ns per SRAM on placement parasitics (estimate,
       runs/compact_trial.rst); on the final layout +3.50 to +4.81 ns on the sign-off's parasitics
       (runs/compact.rst); sign-off ``slack`` and ``electrical`` (capacitance on ``dout0``) passed.
   * - D3
     - Release 1.1 kept 0.7 ps of clock-pin slew margin at tt; at ss the same tree would be 0.56 to 0.64 ns,
       over the 0.4 ns limit.
     - high
     - None needed: the 0.7 ps is the margin to the specification's 150 ps limit on register clock pins at the
       typical corner, not to 0.4 ns. The 0.4 ns clock slew limit is held at every pin of the tree at every
       corner and mode, at ss too, by the own check; the tree's cells are sized at ss (clkinv_16 up to 0.33 pF).
     - Own check ``clock_slew`` on the derivative's layout (every corner and mode): it failed on the first route
       (0.436 ns) and on the fifth (0.421 ns), each on a tap net that the trim or the clock ECO had weakened, and
       passes on the final layout at 0.394 ns; sign-off ``clocks`` (register clock-pin slew at tt, 149.04 ps).
       runs/compact.rst.
   * - D4
     - The plan gives no corner or derate for the 3.23 ns insertion; with 4% aging and 5% OCV on underated ss
       figures it would be 3.53 ns.
     - high
     - The plan's delays are release 1.1's extracted figures at ss, 1.60 V, 100 C with the aged late derate, as
       the clock report computes them, and now says so (Clock plan).
     - Own clock report (``make compact-checks-clock``) on the sign-off's ss parasitics: 2.594 to 3.159 ns on the
       final layout; sign-off ``clocks``.
   * - D5
     - The plan's ranges give 0.66 ns of unbalanced spread, and nothing shows the trim recovers 60 ps or more.
     - high
     - The finding held: the first route's extracted skew was 0.617 ns, with trimmed branches among the latest
       and line buffer 2's lone SRAM clock the earliest. A clock ECO after detailed routing
       (``flow/compact/10_detail_route.tcl``) gives weakened drivers on late branches their cells back, holds
       clearly early leaf drivers back and puts a delay buffer on a lone early SRAM clock.
     - runs/compact_trial.rst (0.442 ns, placement estimate); runs/compact.rst (routes 1 to 6); own clock report
       on the final layout: 0.566 ns.
   * - D6
     - Column C's paired channel has about 98 met3 tracks for 132 nets and relies on met1 over the halos; pin
       access along the data edges is not planned.
     - medium
     - Trial 1 found the channel over-full at its west mouth (560 of 695 missing tracks), with the guided filter's
       logic packed into its rows; a partial blockage of 30% during global placement cleared it (trial 2, 186
       missing tracks in all, none there). The router reached every macro pin.
     - runs/compact_trial.rst (both congestion maps); detailed route without violations; sign-off ``drc`` and
       ``lvs``.
   * - D7
     - The SRAM view limits ``addr0`` and ``wmask0`` to a 0.04 ns transition, which a shared address net cannot
       meet, and ``din0`` to the default 0.5 ns.
     - medium
     - As at the other levels: the 0.04 ns limit is listed in the sign-off configuration under its macro pins with
       the reason, and the SDC holds those pins to 0.75 ns (requirements, timing budget). The other pins keep the
       view's limits.
     - Sign-off ``electrical`` and ``sdc``.
   * - D8
     - The hub point, a tenth of the way from the leaf drivers' middle toward the pin, falls inside line buffer 4.
     - medium
     - The point is the tree script's target; its cells are legalized to the nearest free rows, as on release 1.1,
       whose point also fell in a line-buffer SRAM. The routed trunk and the delays of each level are measured.
     - Own clock report (delay of each level) and own ``clock_nets`` check (layers and width of every net above
       the leaves).
   * - D9
     - The ``pix_clk`` pin on met2 puts the port's net below met4.
     - medium
     - None needed: the pin's net climbs to met4 within the flow's 8 um allowance for pin access, as on release
       1.1, and the clock-net check counts any longer stretch below met4.
     - Own ``clock_nets`` check; sign-off ``routing``.
   * - D10
     - The IR scaling covers only met5; the rails and met4 straps under the denser strips see about 1.6 times the
       current density. The plan calls 22.4 mW of SRAM power leakage.
     - low
     - Even at 1.6 times release 1.1's whole drop the estimate is 1.0% against 2%. The plan's power wording is
       corrected: the 102.4 mW is the SRAMs' 8 mW each as the requirements count it, and the rest is their share
       of the estimate, not leakage.
     - Sign-off ``ir`` (estimate, from the SRAMs' typical-only model).
   * - D11
     - Shift-mode hold between flops on different leaves is not planned; chain ends over the columns lie far from
       the south-edge pins; the configuration chain runs from the register port to the south edge.
     - low
     - The flow's repairs time scan enable free, so every shift path gets hold repair, as at the other levels; the
       scan ports take the shift budgets of the constraints.
     - Own ``scan_shift`` flush through all eight chains; sign-off ``slack`` in the shift mode.
   * - D12
     - The plan puts the first trunk repeater at the pin in one place and 1,080 um along the trunk in another. The
       south MX macros' port-1 ties (``addr1`` and ``clk1``) face the core's south edge.
     - low
     - The plan now says the root is at the pin and the repeater along the trunk. The port-1 pins are tied by tie
       cells that the router reaches from the rows beside the macro, through the 19 um die margin if needed.
     - Detailed route without violations; sign-off ``lvs`` and ``drc``.
   * - D13
     - Figures: the paired channel is 66.38 um and the line-buffer channel 149.18 um (the south tops stand 0.08 um
       above the grid); the single channels hold 6 rows, the paired 9 and the line-buffer pair 39.
     - low
     - Corrected in the plan.
     - Floorplan log of the derivative (macro places).

Spares and ECO 2
----------------

The spare cell plan and the ECO 2 plan, as committed before the first layout with spares, were reviewed by a reader
who had only the requirements, the description of revision 3, the spares and ECO 2 (function, spare kinds,
connections, frozen masks and goals), and the two plans. The reader worked the spare kinds near the changed logic,
wire length against setup and slew, hold and scan on the spare flops, the frame-start sampling, equivalence and the
masks through them. The findings came back before the first layout with spares, and the module was changed before
that layout (S2, S5). S1 to S12 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The force multiplexer sits on the ratio count's path into ``matrix_stage2`` with no slack budget in the
       plan. A ``mux2_1`` 115 to 300 um away adds about 0.85 to 1.5 ns at the slow corner with aging.
     - high
     - The plan gives the derivative's signed-off slack on those four endpoints (+1.243 to +2.562 ns, release
       1.3). The drivers of changed inputs are assigned first, beside those inputs, with the count on a data input
       and the held force on the select.
     - Not met in the first form: the mapping put an AND ahead of the multiplexer and the force path missed setup
       by 1.692 ns at ss; keeping the multiplexer (attempt 2) left -1.187 ns (ECO 2 run record). Revision 3's
       second form registers the force beside the index and selects behind ``matrix_stage2``, ahead of the row
       read (+2.03 ns unaged on the derivative), and the cone mends it with one multiplexer on each
       ``matrix_stage2`` output (ECO 2 plan, section The cone). Sign-off ``slack`` on the ECO layout (release
       record).
   * - S2
     - Slew of long new nets: a ``_1`` output reaches 0.75 ns at about 216 um of wire, and one ``buf_4`` a module
       is too few.
     - high
     - Two ``buf_4`` a module. The assignment puts a spare buffer on a new net driven by a ``_1`` cell over
       about 200 um.
     - Not met with two buffers a module: the ten buffers near the cone ran out after 13 nets, old drivers reached
       spares 150 to 500 um away and the read decode reached 3.13 ns of slew (ECO 2 run record). The spare plan now
       holds four ``buf_4`` a module, and the assignment buffers each net beyond its driver's reach beside the
       driver. Sign-off ``electrical`` on the ECO layout (release record, and the pending row while pins remain
       over).
   * - S3
     - Hold at ff on new paths between flops on different leaves: the shortest path (clock to output and one
       multiplexer, about 0.27 ns) fails where the leaves differ by more than about 0.22 ns.
     - medium
     - The new flops' launch and capture are on the same balanced tree as the rest (skew 0.566 ns over the whole
       die, far less between neighbouring leaves). A hold miss takes a spare buffer or another flop; the plan says
       so.
     - Sign-off ``slack`` (hold at ss and ff) on the ECO layout.
   * - S4
     - The reset of a used spare flop is not named; a wrong reset net would leave CONTROL's new fields out of a
       domain's reset.
     - medium
     - Each new flop's ``RESET_B`` joins the net of the register that synthesis gives it, found by function like
       every other cut net (the same net as its sibling's: ``phase``, ``frame_phase``, ``frame_phase_held``).
     - Own ``reset_x`` on the ECO netlist; sign-off ``equiv`` and ``crossings``.
   * - S5
     - The and-or mapping needs seven ``and2`` and seven ``or2`` where six modules hold six of each.
     - medium
     - Two ``and2`` and two ``or2`` a module; the mapping may use NAND, NOR, AOI and OAI as well.
     - ECO 2 run record (cells mapped by kind and the modules used).
   * - S6
     - The used spares keep their instance names, so registers of revision 3 meet differently named flops; the
       plan said an unused spare has no path to a register, but its output drives the next flop's scan input.
     - medium
     - The plan's sentence is corrected. Both equivalence checks pair registers by function, not by name.
     - Sign-off ``equiv`` on the ECO layout; the placed netlist's equivalence in CI.
   * - S7
     - One tie cell reaches about 44 pins.
     - low
     - None needed: ``conb_1`` allows 1.79 pF at the slow corner, the limits set no fanout bar, and the tie nets
       carry no transition.
     - Sign-off ``electrical`` on the derivative.
   * - S8
     - "via3 and met4 unchanged unless the router needs met4" cannot stand in a fixed [frozen] table; clock nets
       on the lower layers must not be moved aside.
     - medium
     - ``via3`` and ``met4`` are frozen with ``via4`` and ``met5``: the ECO routes on ``met1`` to ``met3`` only,
       with every clock net held, and antenna cures are layer changes within those layers.
     - Sign-off ``frozen`` on the ECO layout; the per-layer GDS comparison of the hand-off.
   * - S9
     - The rerouted-net estimate leaves out the tie cell's second net per module and the reset nets.
     - medium
     - The plan counts every category and sets one goal.
     - Sign-off ``goals`` (``nets_rerouted``) on the ECO layout.
   * - S10
     - The spares raise the placed density by about 0.95 points, while the plan said utilization does not move.
     - low
     - The plan states it: 60% of the synthesized netlist sets the core, and the spares bring the placed cells to
       about 61%.
     - Floorplan check of the derivative with spares.
   * - S11
     - The matrix-set copy follows the input frame start while the force follows the unmixing stage's first
       pixel; with blanking shorter than the pipeline the last rows of a frame would meet the new set with the old
       force.
     - low
     - None in the design: the copy's delay is revision 1's, set so that the previous frame has left the unmixing
       stage at the specification's minimum blanking, and the force changes nothing there.
     - Bench run with a force and a COMMIT in the same frame (revision 3's bench).
   * - S12
     - The plan writes the clamp for 10 matrices where the requirements plan 8.
     - low
     - The plan states that the design is built with 10 stored matrices and gives the clamp as NUM_MATRICES - 1.
     - Bench runs over indices 10 to 15.

Speed grade
-----------

The speed grade plan, as written before the grade's first routed run, was reviewed by a reader who had only the
requirements, the work request for the grade and the plan. The reader worked the half-cycle SRAM read with the aged
macro derate, the running-sum loop, the sensor input and the east output, the crossings at 10 ns, the matrix copy
and the frame configuration against the deeper pipeline, hold at ff, IR drop and the spare reach through them, with
numbers. F1 to F11 are that review's findings; the fixes went into the plan before the grade's first routed run,
and the tests and runs are those named (the grade's run records and release record hold their results).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - SRAM read in half a cycle: 5.0 ns less 0.61 ns of derated access leaves 3.7 ns, but the plan gives no
       source for the macro's 1.144 derate, a typical-only view carries no slow-corner slow-down, and the falling
       edge's duty-cycle error is in no budget.
     - medium
     - The plan states the derate (10% OCV for a typical-only view times 4% aging, the constraints' own), marks
       every SRAM path an estimate, and keeps the read's slack above 1.2 ns, about the access time doubled again
       at the slow corner plus a duty-cycle error of 0.2 ns.
     - Sign-off ``slack`` at ss with aging on the routed grade; the read half cycle per macro from the path report
       (``scripts/trial_paths.tcl``) in the grade's run record.
   * - F2
     - The running-sum loop has no figure in the plan; at about 1 ns a carry a ripple wider than 8 bits would miss
       8.5 ns.
     - medium
     - The one-cycle loops are green_sum and green_top_sum (14-bit accumulations over each pair of cell columns,
       the register fed back through one adder); the column-sum update into the right_* registers follows them.
       Their worst slack is reported on the grade's placed and routed runs.
     - Path report to green_sum, green_top_sum and right_* in the grade's run record; sign-off ``slack``.
   * - F3
     - Ports against the clock's mean arrival: one register may sit the whole 0.6 ns skew from the mean, not half;
       the final add that the unmixing change moves ahead of the resampling unit's output registers has no figure.
     - low
     - The plan takes the full skew (3.1 ns left on the input, 3.2 ns on the output, about 1 ns used); the port
       budgets are the sign-off's (against the mean arrival, as the locked limits give), and the moved add is
       reported.
     - Sign-off ``slack`` (port paths at ss with aging) and the path report into the resampling unit's output
       registers in the grade's run record.
   * - F4
     - The crossing bound of one 10 ns period ignores clock latency and skew (up to 0.6 ns), more than the trial's
       +0.230 ns on held_rdata, unless the request launches after the held words.
     - medium
     - Reasoned in the plan from the RTL: the held words and the request launch on the same cfg_clk edge; the pix
       side acts on the second synchronizer stage's output, so the held words are read no earlier than the second
       pix_clk edge after the request is first sampled, and have two periods less setup. The bound of one period
       leaves a whole period for skew and settling; it is kept at one period, as on the released levels.
     - Sign-off ``crossings`` and ``exceptions``; the bounded paths' slack in the grade's run record; the bench's
       register tests at 10 ns.
   * - F5
     - One clock more in the guided filter against the matrix copy and the frame configuration at the frame start.
     - medium
     - The copy waits 128 clocks after the TUSER that took the commit, and under the shortest vertical blanking
       the previous frame's last pixels reach the unmixing stage up to about 60 clocks after it (61 with the added
       clock), so 67 clocks remain. Each row holds the epsilon that it takes with its first column, so the added
       clock needs no epsilon stage; x, y, first and last ride the lengthened pixel delay line.
     - Revision 3's bench at 10 ns on the grade's RTL (its commit, edges, back-to-back and threshold runs), and
       a differential bench of revision 3 against the grade (``tests/fast_compare``) with writes at every clock
       from 8 before to 8 after a frame's first pixel, comparing every output beat one clock later.
   * - F6
     - The plan does not treat hold: new register-to-register paths without logic (the added pixel delay stage,
       the registered pair base), SRAM address pins against a typical-only view, and hold buffers in column C's
       channels.
     - medium
     - The flow repairs hold at both corners with its margin and in the shift paths (scan enable free in the
       repair sessions), as on the derivative; the plan says so and the grade's records give hold at ff.
     - Sign-off ``slack`` (hold at ss, tt and ff, both modes) and the hold figures against the derivative's in the
       grade's run record.
   * - F7
     - IR drop holds (0.75 to 0.82% estimated) but compares with the whole 2%.
     - low
     - The block's own limit is 2% per rail (the locked limit); the integration notes give the figure for a top.
     - Sign-off ``ir`` at the grade's power (SRAMs at 10 mW each, an estimate).
   * - F8
     - The 150 um spare reach is the or4_1's; the and2_1 reaches 138 um, the stop limit of 160 um passed both,
       the tree's legalization moves buffers by up to 10 um, and cells added by the tree and the repairs were
       never measured.
     - high
     - Reach set by the and2_1, less 10 um for the tree's moves: 125 um at placement on a 110 um grid, the stage
       stopping past it; a second pass after the global route's repair covers the cells that the tree and repairs
       add; the routed layout is measured against 138 um.
     - ``make fast-check-spares`` (scripts/checks/spare_reach.py, seen to fail on a made-up layout and on the
       first routed layout without the second pass: 151 drivers beyond 138 um, the farthest 284.4 um).
   * - F9
     - Budget arithmetic: at 12.5 ns the register-to-register budget is 11.0 ns, not 10.6 ns, and the SRAM read's
       4.97 ns, not 4.8 ns; the 0.3 ns of clock pessimism is not derived.
     - low
     - Corrected in the plan; the pessimism is the late/early derate spread (0.142) over about 2.1 ns of
       non-common clock path.
     - None beyond the corrected text.
   * - F10
     - Column C's congestion with the grade's larger netlist: the trial netlist still missed 64 tracks at 55%.
     - medium
     - The grade's netlist is taken to detailed routing only with the global route's overflow near the trial's
       and no edge short of tracks; the fallback is 50% utilization (6.8 mm², within the goal), keeping the caps.
     - The global route of the grade's netlist and the router's violation count in the grade's run record.
   * - F11
     - Clock tree margins cannot be checked: the derivative's insertion and skew are not given, and the trunk rule
       is double width and double spacing, not "full width".
     - low
     - The plan gives release 1.4's derivative (insertion 2.630 to 3.165 ns, skew 0.535 ns) and the rule as
       written.
     - The clock report and clock-net report of the routed grade.

Results of the covering runs (the grade's run record and its whole sign-off on build/fast, stages of commit
9971c16): F1, the SRAM reads pass the sign-off's ``slack`` (setup +0.852 ns over all paths, estimates through the
SRAMs); F2, the loop registers are inside that slack; F3, ports pass ``slack`` against the mean arrival; F4,
``crossings`` and ``exceptions`` pass and the bench's register tests pass at 10 ns; F5, the bench passes with a
latency of 4,169 clocks and the side-by-side bench finds 0 mismatches over six seeds with writes at every clock
from 8 before to 8 after a frame's first pixel (its third-register case, epsilon's added stage skipped, shows no
port difference under legal input: epsilon reaches the filter at least 29 clocks after the previous frame's last
column); F6, hold at ff +0.060 ns in both modes; F7, IR drop 0.81% (estimate); F8, the routed layout's farthest
logic driver is 123.7 um from a spare buffer (limit 138 um); F10, the grade's global route missed 137 tracks with no
edge short of tracks, and detailed routing ended without violations; F11, the grade's skew is 0.751 ns, over the
limit (open, four tree variants tried, ``signoff/pending``).

Speed grade clock tree
----------------------

The grade's clock architecture changed after release 1.5 (its plan, section Clock tree). The change was reviewed
by a reader who had no part in it, from the plan, the tree, trim, clock ECO, delay-matching, lone-register and
clock-layer scripts, and the stage decompositions, checks and sign-off figures of the candidate layouts (p2 above
all: even level loads with delay matching). F12 to F24 are that review's findings, with the fix taken and the
covering run; the results are those of the grade's run record for its clock (Speed grade clock closure) and of the
whole sign-off of its final layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F12
     - Two tree pins of p2 over the 0.4 ns slew limit at ss on the sign-off's parasitics (clock_level2_0/A
       0.418 ns, clock_level3_3/Y 0.405 ns): a hub with one far level-2 driver at an estimated 0.30 pF, which the
       estimates' 16% error puts over the 0.33 pF a clkinv_16 can drive; the hub placement returns its last place
       without a word when no place meets the limit, and the trunk's 0.33 pF is not checked.
     - high
     - A hub moves out until it carries at most 0.25 pF by the estimates; a run whose hub meets that nowhere is cut
       in two runs with a hub each (13 hubs, 0.220 to 0.250 pF); the bank has four inverters (six put 0.372 pF on
       the trunk repeater); the configuration clock's root inverter moves beside its pin (its input had 0.396 ns,
       207.7 um from the pin).
     - The project's clock slew check at every corner and mode on the final layout's sign-off parasitics; the
       sign-off's clocks and electrical checks.
   * - F13
     - Hold at ff after delay matching: +0.047 ns, five scan-shift paths capturing behind the buffer before
       clock_level1_3, with no hold repair after detailed routing; a slower cell from the list would miss.
     - high
     - The delay-matching step gives up a buffer whose branch has an endpoint within 0.08 ns of a hold miss at the
       fast corner; the final tree needs no buffer, and the step is off in the grade's settings.
     - Sign-off ``slack``: hold at ff in both modes on the final layout.
   * - F14
     - The delay-matching step chose cells on the extraction from before the buffers (1,736 warnings of pins and
       nodes missing from the level-2 nets), and round 2 took back buffers that round 1 had chosen; the step ends
       with a print, over the target, and nothing fails.
     - high
     - Taken as a limit of the step: the extraction refuses a layout whose level-2 wire still ends on the pin that a
       buffer took over, so the timer estimates the cut wires; on candidate p4 the routed result read 0.655 ns
       against 0.544 ns before the buffers. The step is off in the final settings and recorded as an attempt.
     - The step's before-and-after lines on p2, p3 and p4 (Speed grade clock closure).
   * - F15
     - The smallest delay-matching step is about 0.35 ns (only clkbuf_4 was chosen), so sinks 0.58 to 0.625 ns
       early cannot be corrected; the goal's premise (0.09 ns between the flow's extraction and the sign-off's) held
       on release 1.5 only (0.010 and 0.018 ns on the grade's candidates).
     - medium
     - As F14: the final closes skew at the levels (hub load and cut runs) without delay matching; the extraction
       offsets are given per layout in the plan.
     - The final layout's clock report on the sign-off's parasitics.
   * - F16
     - The skew budget is one pair's split by stage, not a bound on each stage; the global route's skew read below
       the sign-off's on every layout, so a gate of 0.58 ns there passes layouts that sign off near 0.745 ns.
     - medium
     - The plan states the budget as an allowance for the latest-less-earliest split by stage, gives the final
       layout's split against it, and uses the global route only to screen; candidates are judged on the routed
       layout with the sign-off's parasitics.
     - The stage decomposition of the final layout on the sign-off's parasitics (``scripts/clock_stages.tcl``).
   * - F17
     - The plan said every hub drives two level-2 drivers and the bank has equal loads; the code built hubs of one
       to three and bank inverters of two to four.
     - medium
     - The plan describes what the code builds: runs by load (one to three level-2 drivers a hub), heavy runs cut,
       and the bank's four inverters balanced by load.
     - The tree stage's log of the final layout (drivers and estimated loads by level).
   * - F18
     - The lone-register step and the settings of the moment had never run, and were not committed.
     - medium
     - Committed; the final layout is built from the committed files in the working build and again in a clean
       clone for the release, and its whole sign-off and own checks run on it.
     - The working build's whole sign-off and the release run (``--release``) of the grade.
   * - F19
     - The antenna fallback in the clock-layer stage: its premise (a diode does not count on via4) against the
       kit's diffusion ratio for via4; it gave back the strongest cell (clkbuf_4 to clkbuf_16) rather than the one
       the trim replaced; the wider cell's nets are rerouted with no met5 check; nothing measures skew afterwards;
       never exercised.
     - medium
     - The premise stands as measured: on candidate p1 the open-tool report gave via4 "Required ratio 6.00
       (VIOLATED)" at 6.04 with one to five diodes, while met5's side-area limit took the diode (4,756); the
       fallback now gives back one step of the trim (sdlclkp_2 to sdlclkp_4, clkbuf_4 to clkbuf_8); the finishing
       stage routes again with the met5 and antenna checks; the final clock report measures the result.
     - Candidate p1's clock-layer stage rerun with the fallback (0 violations at the fourth try), p4's (clock_leaf_43
       to clkbuf_8, 0 violations); the final layout's clock report, signal-layer check and the sign-off's antenna
       check.
   * - F20
     - Delay-matching buffers legalized two rows from their driver, with narrow stretches at the pins; the
       clock-net report not run on p2.
     - medium
     - The clock-net report runs on every routed candidate; the final layout has no delay-matching buffer.
     - The clock-net report: p2 0 of 130 nets off the rule; the final layout's.
   * - F21
     - The delay-matching script was not a make prerequisite of the routing stage.
     - low
     - The grade's stage stamps take it, and the configuration root script with the tree stage.
     - ``make -n`` after a change of either rebuilds the stage.
   * - F22
     - The tree's level walk orders nets by object handle, which may follow memory addresses.
     - low
     - None in the code; the byte-for-byte rebuild in a clean clone is the test.
     - The release run's rebuild of the grade against the working build (DEF md5 and GDS digest).
   * - F23
     - Insertion on the flow's extraction came within 37 ps of 3.5 ns on p2.
     - low
     - The sign-off's parasitics judge insertion; the plan and record give both figures.
     - The final clock report on both extractions.
   * - F24
     - Spare modules' leaf buffers stand up to 423.5 um from their flops, a wire that no level's estimate counts.
     - low
     - None: the leaf stays beside the nearest leaf driver (a leaf at the module lengthened level-1 nets by up to
       438 um and broke antennas in the grade's first form); the typical-corner clock-pin slew covers the spare
       flops.
     - The sign-off's register clock-pin slew at tt and the clock report's spare-flop stages on the final layout.

Results of the covering runs (the run record Speed grade clock closure, and the whole sign-off of build/fast on the
stages of commit 5fd528c with the project's own checks): F12, the clock slew check's worst pin is 0.373 ns at
clock_level4_0/A at ss (0.236 ns at tt, 0.177 ns at ff, none over 0.4 ns), the sign-off's clocks and electrical
checks pass, and the configuration clock's root stands 52.7 um from its pin; F13, hold at ff +0.105 ns in both
modes, with no delay-matching buffer; F14 and F15, the step's results on p1 to p4 are in the record, and it is off;
F16, the final split by stage is bank 0.067, hub 0.016, level 2 0.053, level 1 0.090, leaf driver 0.210 and leaf
net 0.001 ns (0.437 ns), within each allowance; F17, the tree stage's log gives 78 level-1 drivers at 0.257 to
0.299 pF, 24 level-2 drivers at 0.170 to 0.262 pF, 13 hubs at 0.220 to 0.250 pF and four bank inverters at 0.232 to
0.260 pF; F18, the whole sign-off passed 29 checks (record then renewed) and every own check passed; F19, the
final layout's clock-layer stage gave three weakened leaf drivers one step back (clock_leaf_43 to clkbuf_8, two gate
copies to sdlclkp_4) and ended with 0 violations at its fourth and last try, which leaves no try in hand; the
signal-layer check finds no signal net on met5 and the sign-off's antenna check passes; F20, 0 of 127 clock nets off the rule; F21, the stamps are in the grade's make
include; F22, the release run's rebuild of the grade (release 1.6 record); F23, insertion 2.665 to 3.102 ns on the
sign-off's parasitics, 2.885 to 3.300 ns on the flow's extraction; F24, the register clock-pin slew at tt is 135.1 ps
worst (the sign-off), the spare flops included.

Revision 3's frame configuration holds
--------------------------------------

The epsilon hold of revision 3 and the speed grade (revision 3 plan, section Frame configuration in the pipeline)
was read, before its first layout, by a reader who had no part in it, from the interface specification, the
patched RTL of both designs and the mend. The reader worked the row timing cycle by cycle, every kind of early
TUSER and line error, the other readers of the stream input's frame registers, and the four-state start, and
measured the cases in a directed bench against the reference model. H1 is that reading's one finding; the hold of
the unmixing stage's copy was added for it before the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - W = 16, CONTROL written from 0 to 3 during lines 0 to 2, line 3 without TLAST on column 15 and the next
       TUSER on the following clock. Output row 0 is sent whole, and its pixels 0 to 7 use no sample at or past the
       cut, but the unmixing stage took BAYER_PHASE 3 for it (pixel (0, 0) gave the B sample), since the stream
       input had loaded the next frame's CONTROL at E0 + 17 and row 0 reached the unmixing stage at E0 + 33. The
       same for MATRIX_FORCE and MATRIX_INDEX, for GAP on column W-1, and for W of 24 and 32 (TUSER from E0 + W to
       E0 + 32, E0 + 33 on the grade); W = 40 and up pass.
     - low
     - A copy of the three fields taken with output row 0's first column at the guided filter's input (E0 + 7)
       feeds the unmixing stage (seven registers in the top level).
     - The ``malformed`` run's narrow frame with CONTROL changed (``make rev3-bench``, ``make fast-bench``); the
       reader's sweeps of the TUSER from E0 + 16 to E0 + 40 for W = 16, 24 and 32.

Cases that the reading worked and that pass with the holds: BLANKING at every offset from W - 2 to W + 32 after
each mirrored row for W = 16, 64 and 1280 with width and height changed between the frames (93 runs a sweep, bit
for bit with the model; the design without the epsilon hold fails 39 of them), line 3 without TLAST with the
TUSER from E0 + W to E0 + W + 13, FRAME_SHORT, frames ignored for CONFIG (``frame_eps`` loads only for an accepted
frame), lines before the first TUSER, a pix reset in mid-frame, and random start values of every register without
a reset. The margins of the epsilon hold are those of the revision 3 plan (22 edges to spare, 21 on the grade).
``epsilon`` starts unknown and is read only by the denominator's data registers once a row has loaded it, which
was shown by reading and by two-state runs from random start values, not in a four-state simulation.

Revision 3's layout takes the grade's clock tree, which rows F12 to F24 reviewed, with level 2's wire estimate
counting the way around the SRAMs (revision 3 plan, section The layout). That estimate had no separate reading; the
clock report and the sign-off's clocks check on the final layout cover it.
