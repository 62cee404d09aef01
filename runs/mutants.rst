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
