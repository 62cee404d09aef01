Mutant survivors
================

``signoff run signoff/kiowa_rgbir.toml --only lock,design,bench,coverage,mutants -j 4`` at commit c340341, with
the reset-release checks added to ``test=reset_sweep``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 100% (979 of 979), branches 100% (382 of 382)
   OPEN  mutants      83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
                      control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The survivors are 8, 11, 12, 22 and 29 of the default draw and 92 of the control draw, as before. Each one was
rebuilt from the sign-off's mutated netlist in a copy of the bench that records every port in every clock cycle,
and all twelve runs were compared with the unmutated design: none of the six changes a port in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Survivor
     - What it changes
     - What was run
   * - 8, 29
     - word 2 of the line buffer loads in other slots of a group
     - ``make formal-mutants``: the line buffer proven equal at every output for the stream input's rows, and
       a copy that loads word 2 in slot 1 fails the proof
   * - 11
     - the first stage of the acknowledge synchronizer has no reset
     - bench ``test=reset_sweep`` with ``cfg_rst_n`` alone and with ``pix_rst_n`` while the acknowledge is high;
       every reset of the minimum length clears the stage before the front end leaves reset (design review R20)
   * - 12
     - an out-of-range element address of a write in the tentative window
     - the bench on a mutated copy of the RTL in the four-state simulator fails 10 of 12 runs; ``make
       array-fold`` shows the bench simulator folding such a write onto element -2
   * - 22
     - bit 3 of the IR residual product stuck at 1
     - ``make formal-mutants``: the guided filter proven equal signal by signal, and a copy with bit 10 stuck
       fails the proof
   * - 92 (control)
     - SRAM 0 of the guided filter enabled on odd rows in the write slot
     - argument only (design review R23); a proof needs the SRAM contents

The row ``kiowa_rgbir:mutants`` stays on the pending list as a tool row: survivor 12 is caught by the bench in a
four-state simulator and survives only because the sign-off's bench simulator folds the write. Counted as caught,
the draw reaches 26 of 30.

Not checked: the mutated netlist of survivor 12 itself in the four-state simulator, since the netlist writes the
negative indices as unsigned constants that it drops even without the mutant; the RTL copy stands in for it.

Speed grade
-----------

The grade's draw (``make fast-bench``: bench at 10 ns, mutants and coverage) on release 1.5's RTL patch left 8, 11,
12 and 31 and control 92, and passed (26 of 30). For release 1.6 the guided filter's coefficient product register
went back to its first form, the 48-bit sum of the two half sums with bits 47:11 taken (the other form had been
chosen to leave one mutant fewer, which the project's rule does not allow); the synthesized netlist is the same
file either way (md5 6c903937). The draw on the restored form then left a new survivor:

- 15: bit 8 of the sum's constant pad set, ``{coefficient_half_high, 12'h100}``, so that the sum is 256 higher while
  the round flag keeps its own bits; the covariance comes out one lower wherever the product's low 11 bits are 1792
  or more. An output can differ: in a scratch copy of the model with the same change, every existing case came out
  byte for byte the same (no case reached the carry), and 2 of 300 random and near-flat frames differed by one
  beat each. A directed case, ``covariance_carry`` (the grade's own case and bench patches: a guide alternating by
  700 codes inside each 2x4 block over small block offsets, epsilon 16, one mixing matrix in every slot), moves a_R
  from 442 to 441 in frame 0 at pair 51, so that the Bayer sample at row 16, column 207 reads 5558d6 for 5558d5.
  The unmutated grade passes it; the RTL with the mutant's change made by hand fails it with 30 beats (19 and 11 in
  frames 19 and 20). The design check allows twelve runs, so the noise run takes the new case after a second
  power-on reset (``+test=noise +then=covariance_carry``); the noise part runs as before.

With the new case the draw catches 15: 27 of 30 (2 more proved equivalent), control 19 of 20; coverage 100% of lines
(1,068) and branches (398); ``make fast-compare`` still passes six seeds. Survivors 8, 11 and 12 are the same changes as
the released levels' survivors of those numbers (rows above). The draw takes its points from the RTL, so the
restored form drew a set that differs from release 1.5's: survivor 31 of that draw was not looked into again.

Revision 3 on the derivative's rules
------------------------------------

Revision 3 with the frame configuration holds (``make rev3-bench`` and the level's whole sign-off) passes: 26 of 30
caught (3 more proved equivalent, among them the frozen level's survivor 22, bit 3 of the IR residual product,
which the sign-off proved in time in both runs), control 19 of 20; coverage 100% of lines (1,020) and branches
(397). The survivors are the kinds of the table above: the line buffer's word 2 loaded in another slot (its clock
gate's enable inverted, and the slot compare inverted), the acknowledge synchronizer's first stage without reset,
the out-of-range element address in the tentative window, and control 92. The line buffer, the synchronizer and
the tentative window are the frozen RTL's, so the proofs and runs named above stand for them; they were not run
again on revision 3's copies. One drawn mutant (10) falls in the lines of the two holds, ``frame_force`` inverted
at the unmixing copy's load, and it is caught, at both levels.
