Release 1.0 from a clean clone
==============================

A fresh clone of commit 64ee8a2 (its flow, constraints and RTL are those of b46ff41; the commits between change
only documents and run records), with an empty build folder, ran ``make signoff`` as a new user would, then
``make handoff``, then ``signoff run signoff/kiowa_rgbir.toml --release -j 10``.

make signoff
------------

34 minutes 47 seconds: kit views, synthesis, layout to GDS, the views, the whole sign-off and the project's own
checks. The target ends with an error, as it must while a check fails, because the clock-net check misses.

.. code-block:: text

   SIGNOFF OPEN kiowa_rgbir (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt,
   levels, faults
   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1476,1477,1476,1477,1476,1477,1477,47
   CHECK clock_slew PASS worst=0.365ns at ss_100C_1v60/func:clock_level1_74/A
   CHECK clock_nets FAIL nets=122 off_rule=1
   CHECK aging_slack PASS wns=0.610 tns=0.000 unaged_wns=1.060 unaged_tns=0.000 hold=0.096
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10346 sinks, insertion 2.712 to 3.306 ns, skew 0.593 ns (limits 3.50 and 0.60)
   clock report: PASS

Every figure of the sign-off's report equals that of the recorded run of b46ff41 (the record check passes on all
19 recorded figures), but the bench's simulation time. The README's figures therefore stand as they are.

make handoff
------------

The hand-off set of the clean clone has the same files with the same sizes as the committed manifest. The
checksums agree but for the GDS, whose header carries the time it was written, and the two scan files, whose
first lines name the commit.

signoff --release
-----------------

25 minutes, exit status 1:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 561 s
   PASS  drc          3 of 3 items passed, 1406 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kiowa_rgbir (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release no row of the pending list may stay open, so the mutant tool row fails the release. The block is
released with its open items listed, and it is not signed off.
