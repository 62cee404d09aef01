Release 1.4: clean-clone run
============================

Release 1.4 adds the spare cells to the compact derivative and ECO 2 (revision 3) on it. The release run was made
on a clean clone of commit eb76704, which holds every script and setting that a stage reads (later commits change
documents, records and the pending list). Nothing else ran on the machine's layout CPUs but the project's own
record work.

How the run was made
--------------------

``SIGNOFF_CORES=12 make signoff`` rebuilt the four levels from the clean clone in order: the kit views, the frozen
synthesis and layout to GDS and views, ECO 1's patched sources, synthesis and stages on that database, the
derivative with spares to GDS and views, and revision 3's sources, synthesis and ECO 2's stages on the
derivative's database. To finish within the session, the whole sign-offs then ran two levels at a time rather than
one after the other: the frozen level and ECO 1 as soon as their views existed, and the derivative and ECO 2 once
``make signoff`` had built everything (the script stopped ``make signoff`` as it reached its first sign-off, and
ran the same sign-off commands and own-check targets that its recipe runs). Each sign-off used six jobs.

The builds took 17 minutes for the frozen level and ECO 1 and 17 more for the derivative and ECO 2; the
first pair of sign-offs with their own checks took 41 minutes, the second pair 26 minutes for the sign-offs and
33 minutes for their own checks. The whole run started at 17:32 and ended at 19:19.

Rebuilt layouts
---------------

- Release 1.1: the final DEF is release 1.1's, byte for byte (md5 9a008cab...).
- ECO 1: the ECO layout of release 1.2, byte for byte (md5 3ac48d9e...).
- The derivative with spares: the same DEF as the working build of route 10 (md5 44494d3f...).
- ECO 2 on it: DEF md5 e1120b27...; 127 nets routed again; the per-layer GDS comparison with the derivative finds
  every base layer equal and differences on mcon, met1, via, met2, via2, met3, via3 and met4 (one tie net).

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN kiowa_rgbir (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN kiowa_rgbir_eco1 (not signed off): 28 passed; open: mutants, goals; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 25 passed; failed: antenna, clocks, record; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 23 passed; failed: frozen, antenna, slack, clocks, electrical, record; open: mutants; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone with no lock folder beside it; ``signoff lock`` passes in the working
checkout. ``record`` failed at the derivative and ECO 2 because ``runs/signoff.csv`` held route 5's figures and
ECO 2's estimates; it now holds this run's. The other failures stand in ``signoff/pending`` with their causes:

- the derivative: the register clock-pin slew at tt, 151.48 ps against 150 ps (route 5: 148.5 ps), and two scan
  input nets over the met4 antenna ratio, which route 5 did not have;
- ECO 2: the same two, via3 and met4 changed at one tie net (``spare_27_lo``), setup -1.718 ns on the force path
  and -0.029 ns on a read-back path, and 67 pins over the slew limit at ss.

Own checks:

.. code-block:: text

   frozen   reset_x, reset_x_netlist, scan_shift (1476,1477,1476,1477,1476,1477,1477,47), clock_slew (0.365 ns),
            clock_nets (122), aging_slack (+0.610), signal_layers: PASS; clock report 0.593 ns: PASS
   ECO 1    the same checks PASS (chain 3 at 1,485; aging +0.074); clock report 0.593 ns: PASS
   derivative  reset_x, scan_shift (1501 x 4, 1500 x 3, 47), clock_nets (118), aging_slack (+0.315),
            signal_layers, floorplan check: PASS; clock_slew FAIL 0.417 ns at clock_level2_0/A;
            clock report FAIL (2.581 to 3.260 ns, skew 0.679 ns)
   ECO 2    reset_x, reset_x_netlist, scan_shift, chains (lengths unchanged, the 15 used spare flops on chains
            2 to 4), clock_nets, signal_layers, floorplan check: PASS; clock_slew FAIL 0.417 ns; aging_slack FAIL
            (-1.718 ns aged, -1.150 ns unaged); clock report FAIL (skew 0.679 ns); the count of changed nets
            127 with FAIL on via3 and met4 (one net)

The ``--release`` runs of the four levels were not made: the session's time went to this run, and with the
failures above their verdicts would be FAIL at every level (at the frozen level and ECO 1 on the mutant score, as
in release 1.3's release runs).

The frozen level's own checks first ran outside ``make`` in this run and failed for want of the settings that
``make`` gives them (``CHECK reset_x FAIL missing:CHECK_SIMULATOR`` and the like), as a check that cannot run must;
``make checks`` then ran them with those settings.

Landing checks
--------------

CI now also runs revision 3's bench, mutants and coverage, its synthesis with the equivalence proof and its early
sign-off, and the derivative's flow with the spares. It was not timed on a clean clone before landing. From the
parts' times on this machine it is expected to take about 25 minutes on an idle machine, over the aim of about 20;
nothing was moved out of it.
