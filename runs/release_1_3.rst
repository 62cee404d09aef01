Release 1.3 runs
================

Release 1.3 adds the compact derivative to revision 2. Its layout and sign-off configuration are those of commit
1ffe9e8 (the final route of 16bb731 with the sign-off record and pending rows); later commits change documents,
reports and scripts that no stage reads.

Clean-clone rebuild and ``make signoff``
----------------------------------------

``git clone`` of 1ffe9e8 into an empty folder, then ``make signoff`` with an empty HOME, beside the release runs
below and a CI check. It rebuilt the frozen level from the RTL, ECO 1 on that database and the compact derivative
from revision 2's synthesis, and ran the whole sign-off and the own checks of each level in turn.

Every level rebuilt unchanged:

- release 1.1: the final DEF is release 1.1's (md5 9a008cab...); every view of ``make views`` has the sha256 of
  release 1.1's hand-off manifest (commit a262000) but the GDS, which has that manifest's size (117,083,980 bytes)
  and the same digest with its time stamps zeroed (``scripts/gds_digest.py``, a27600d7...) as the working build's
  GDS of release 1.1's database; release 1.1's GDS bytes themselves were not kept, so that last comparison is
  with the working build, not with the released file;
- ECO 1: the same ECO layout as release 1.2, byte for byte (DEF md5 3ac48d9e..., netlist md5 c564fe16...);
- the compact derivative: the same layout as the working build of 16bb731 (DEF md5 2cc57140..., GDS digest with
  time stamps zeroed da1df7ee...).

The printed verdicts and own checks:

.. code-block:: text

   SIGNOFF OPEN kiowa_rgbir (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   CHECK reset_x PASS, reset_x_netlist PASS, scan_shift PASS lengths=1476,1477,1476,1477,1476,1477,1477,47
   CHECK clock_slew PASS worst=0.365ns, clock_nets PASS nets=122 off_rule=0, signal_layers PASS
   CHECK aging_slack PASS wns=0.610 unaged_wns=1.060 hold=0.097
   pix_clk: 10346 sinks, insertion 2.713 to 3.306 ns, skew 0.593 ns; clock report: PASS

   SIGNOFF OPEN kiowa_rgbir_eco1 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   CHECK reset_x PASS, reset_x_netlist PASS, scan_shift PASS lengths=1476,1477,1476,1485,1476,1477,1477,47
   CHECK clock_slew PASS worst=0.365ns, clock_nets PASS nets=122 off_rule=0, signal_layers PASS
   CHECK aging_slack PASS wns=0.074 unaged_wns=0.520 hold=0.097
   pix_clk: 10354 sinks, insertion 2.713 to 3.306 ns, skew 0.593 ns; clock report: PASS

   SIGNOFF OPEN kiowa_rgbir_compact (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   CHECK reset_x PASS, reset_x_netlist PASS, scan_shift PASS lengths=1477,1478,1478,1477,1478,1478,1478,47
   CHECK clock_slew PASS worst=0.394ns, clock_nets PASS nets=118 off_rule=0, signal_layers PASS
   CHECK aging_slack PASS wns=0.699 unaged_wns=1.156 hold=0.088
   pix_clk: 10354 sinks, insertion 2.594 to 3.159 ns, skew 0.566 ns; clock report: PASS
   floorplan check: PASS

``make signoff`` ended with exit 0 after 1 hour 54 minutes (6,851 s). In this run the mutant proof of the shared
survivor was cut off at the frozen level (25 of 30) and at the derivative (25 of 30), and ended in time at the
ECO level (26 of 30), so the frozen level and the derivative ended OPEN on their mutant rows and the ECO on its
rerouted-net goal. Each run's figures matched ``runs/signoff.csv`` within 2% (the record check passed).

The lock check is not applicable in a clone with no lock folder beside it; it passed in the working copy
(``signoff lock``: LOCK PASS).

Release verdicts
----------------

``signoff run signoff/LEVEL.toml --release -j 4`` in the working build on the layouts of 1ffe9e8, one level after
another, beside the clean clone's run:

.. code-block:: text

   SIGNOFF PASS kiowa_rgbir_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The compact derivative's release run took 28 minutes; its mutant check proved the shared survivor in time
(26 of 30, and the note that nothing fails under its pending row), and the record check found every main
figure within 2% of ``runs/signoff.csv``. The ECO's release run took 34 minutes and failed on the rows that its
pending list holds open, which a release may not leave open: the mutant proof cut off (25 of 30) and the
rerouted-net goal (406 against 400). The frozen level's release run took 35 minutes and failed on its mutant row
alone (25 of 30), as at releases 1.1 and 1.2.

CI check
--------

``.ci/run`` on a clean clone of 25b1ee1 with an empty HOME and nothing else running: exit 0 in 14.6 minutes
(873 s). An earlier check on 66046a1, beside the clean clone's ``make signoff`` and a release run, also ended
with exit 0 (752 s). It runs the
derivative's lock and design check, its flow through detailed placement with the floorplan check, its early
sign-off on that placement and the equivalence proof of its placed netlist, after the checks of the two other
levels. An earlier check on eb8f8fb stopped at the derivative's lock target, which judged nothing in a clone
without the lock folder; the target now also runs the design check.
