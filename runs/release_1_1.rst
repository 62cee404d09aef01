Release 1.1 from a clean clone
==============================

A fresh clone of commit 3121424 (its flow, constraints and RTL are those of 94a6e94; the commit between records
the sign-off), with an empty build folder, ran ``make kit synth layout-place layout-gds views`` (3 minutes 40
seconds), then ``signoff run signoff/kiowa_rgbir.toml --release -j 10`` (28 minutes 40 seconds), then ``make
checks checks-clock``. The clone has no shared lock folder beside it, so the lock check had nothing to compare;
it passed in the whole run of 94a6e94, which had.

Layout
------

The clone's final DEF and synthesized netlist are byte for byte those of the working build from which 94a6e94
was signed off; the GDS differs only in its header's time stamp. The stage that routes the last upper clock net
again printed the same two tries and the same six pin diodes.

signoff --release
-----------------

Exit status 1:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 704 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1712 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kiowa_rgbir (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults

Every figure of the report equals that of the whole sign-off of 94a6e94 but two: the mutant score (25 of 30
here, 26 of 30 there) and the bench's simulation time. The mutant check's proof of survivor 22 was cut off at its
20 s CPU limit in this run, as in three runs of the check alone, where the whole run of 94a6e94 decided it in
4.4 s; with 25 of 30 the check fails, and at a release the pending row may not stay open. Release 1.1 is
therefore not signed off.

The project's own checks
------------------------

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1476,1477,1476,1477,1476,1477,1477,47
   CHECK clock_slew PASS worst=0.365ns at ss_100C_1v60/func:clock_level1_74/A
   CHECK clock_nets PASS nets=122 off_rule=0
   CHECK aging_slack PASS wns=0.610 tns=0.000 unaged_wns=1.060 unaged_tns=0.000 hold=0.097
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10346 sinks, insertion 2.713 to 3.306 ns, skew 0.593 ns (limits 3.50 and 0.60)
   cfg_clk: 47 sinks, insertion 1.209 to 1.218 ns, skew 0.010 ns (limits 3.50 and 0.60)
   clock report: PASS

All pass, with the figures of the run of 94a6e94 (8 minutes 50 seconds).

make signoff at 8ffadbe
-----------------------

A second fresh clone, of commit 8ffadbe (the release's flow, with stages that depend on content stamps of their
sources), ran ``make signoff`` as a new user would: 43 minutes 14 seconds, exit status 0.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 946 s
   SIGNOFF OPEN kiowa_rgbir (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt,
   levels, faults
   CHECK clock_nets PASS nets=122 off_rule=0
   CHECK aging_slack PASS wns=0.610 tns=0.000 unaged_wns=1.060 unaged_tns=0.000 hold=0.097
   pix_clk: 10346 sinks, insertion 2.713 to 3.306 ns, skew 0.593 ns (limits 3.50 and 0.60)
   clock report: PASS

Every other own check passed as in the run of 94a6e94. Every figure of the report equals that run's but the
mutant score (25 of 30, the proof of survivor 22 cut off again) and the bench's simulation time.
