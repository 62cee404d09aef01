Release 1.2 runs
================

Release 1.2 is revision 2, the ECO 1 layout, on commit 19339bb for the layout and the sign-off configuration
(later commits change documents, reports and the clock report's stage tables only).

Clean-clone rebuild and ``make signoff``
----------------------------------------

``git clone`` of 19339bb into an empty folder, then ``make signoff`` with an empty HOME. It rebuilt the frozen
level from the RTL and then ECO 1 on that database, and ran the whole sign-off and the own checks of each level in
turn, beside the release run of the ECO below (two sign-offs at once for part of the time).

The release 1.1 database rebuilt unchanged: the final DEF is the one of release 1.1 (md5 9a008cab...), and every
view of ``make views`` equals the sha256 of release 1.1's hand-off manifest (commit a262000) but the GDS, whose
only difference is the time stamps of its library and cell records (equal sha256 with those zeroed). The ECO
stages then gave the same ECO layout as the working build of 19339bb, byte for byte (DEF md5 3ac48d9e...,
netlist md5 c564fe16...).

``make signoff`` ended with exit 0 after 1 hour 29 minutes (peak resident set of one process 9.6 GB):

.. code-block:: text

   SIGNOFF OPEN kiowa_rgbir (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   CHECK reset_x PASS, reset_x_netlist PASS, clock_slew PASS worst=0.365ns, clock_nets PASS nets=122 off_rule=0
   CHECK scan_shift PASS lengths=1476,1477,1476,1477,1476,1477,1477,47
   CHECK aging_slack PASS wns=0.610 unaged_wns=1.060 hold=0.097; signal_layers PASS
   pix_clk: 10346 sinks, insertion 2.713 to 3.306 ns, skew 0.593 ns; clock report: PASS

   SIGNOFF OPEN kiowa_rgbir_eco1 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   CHECK reset_x PASS, reset_x_netlist PASS, clock_slew PASS worst=0.365ns, clock_nets PASS nets=122 off_rule=0
   CHECK scan_shift PASS lengths=1476,1477,1476,1485,1476,1477,1477,47
   CHECK aging_slack PASS wns=0.074 unaged_wns=0.520 hold=0.097; signal_layers PASS
   pix_clk: 10354 sinks, insertion 2.713 to 3.306 ns, skew 0.593 ns; clock report: PASS

In this run the frozen level's mutant check counted 25 of 30 (the proof of survivor 22 cut off) and the ECO's 26
of 30 (the same mutant, survivor 24 there, proved in time), so the ECO ended OPEN on its rerouted-net goal alone,
and the sign-off noted that nothing failed under the ECO's mutant row. The row stays, since the next run may cut
the proof off again. The lock check is not applicable in a clone with no lock folder beside it; it passed in the
working copy.

The ECO's release verdict
-------------------------

``signoff run signoff/kiowa_rgbir_eco1.toml --release -j 6`` on the ECO layout of 19339bb, in the working build:

It took 40 minutes beside the clean clone's run. Every check passed but the two that the pending list holds
open, which a release may not leave open:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1548 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  goals        6 of 7 items passed, 0 s
         fail nets_rerouted: 406 (at most 400)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults

The record check found every main figure within 2% of the whole run of a56e5ce.

The frozen level's release verdict
----------------------------------

The frozen level is release 1.1's database, unchanged (above). ``signoff run signoff/kiowa_rgbir.toml --release
-j 6`` on it, in the working build, beside the clean clone's run (34 minutes):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1432 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL kiowa_rgbir (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

As at release 1.1, the proof of survivor 22 was cut off at its CPU limit in this run.

Landing checks
--------------

``.ci/run`` on a clean clone of 271151b (the commit before the records of the whole ECO run; the flow and
configuration are those of 19339bb), with an empty HOME, beside the two sign-off runs above: exit 0 in 14 minutes
12 seconds. Its ECO part applied the patches, ran the patched bench (16 of 16), coverage (100% and 100%) and
mutants (OPEN, 25 of 30 under the tool row), synthesized the patched RTL and ran the early sign-off on it (SIGNOFF
PARTIAL, every check run passing).

``.ci/run`` again on a clean clone of c7f46fb, with nothing else running: exit 0 in 9 minutes 26 seconds. In that
run the frozen level's mutant check ended OPEN (25 of 30) and the ECO's passed (26 of 30).
