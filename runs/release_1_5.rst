Release 1.5: clean-clone run
============================

Release 1.5 adds the 100 MHz speed grade (level ``kiowa_rgbir_fast``) beside the four levels of release 1.4. This
record gives the release run, made from one clean clone with ``--release`` at every level. Figures through the
SRAMs rest on their typical-only view and are estimates.

How the run was made
--------------------

One clean clone (no build folder, no lock folder beside it) ran ``make signoff``'s per-level targets with
``SIGNOFF_FLAGS=--release``, so that each level's whole sign-off printed its release verdict:

1. At commit f7d35d6: ``make -k -j 2 signoff-frozen signoff-eco1 signoff-compact signoff-eco2
   SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` built the kit views and the four released levels from nothing, and ran
   their whole sign-offs two at a time, each followed by its own checks (03:19 to 05:15, 116 minutes).
2. Pulled to commit 1b3f3a9, whose later changes touch the derivative's spare-site step and spare script only by an
   option that the derivative does not set: ``make -k compact-gds eco2-gds`` rebuilt the derivative with spares
   from its detailed placement on and ECO 2 on its database (10 minutes), to show that they rebuild unchanged.
3. Pulled to commit 67efed1 (a make rule of the grade's synthesis and the keys of its pending rows):
   ``make signoff-fast SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` built the speed grade (its patched sources,
   synthesis, layout and views) and ran its whole sign-off with its own checks (05:30 to 06:34, 63 minutes, the sign-off itself 39 minutes; a clean clone's ``.ci/run`` ran beside it for 18
   minutes).

Rebuilt layouts
---------------

- Release 1.1: the final DEF is release 1.1's, byte for byte (md5 9a008cab...), and its GDS the same up to the
  time stamps (``scripts/gds_digest.py``, a27600d7...).
- ECO 1: the ECO layout of release 1.2, byte for byte (DEF md5 3ac48d9e..., GDS digest 997902af...).
- The derivative with spares: release 1.4's route 23, byte for byte at both commits (DEF md5 11370335..., GDS
  digest 70242766...).
- ECO 2 on it: release 1.4's, byte for byte at both commits (DEF md5 702316c3..., GDS digest ac7b8781...).
- The speed grade: the working build's route 3 (DEF md5 d25c6032..., GDS digest 8411c204...); its synthesized
  netlist equals the working build's (md5 6c903937...), as do the four released levels' netlists.

Verdicts, as printed
--------------------

.. code-block:: text

   SIGNOFF FAIL kiowa_rgbir (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 28 passed; failed: mutants, goals; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 28 passed; failed: mutants, electrical; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kiowa_rgbir_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

With ``--release`` an item on the pending list fails instead of standing open. ``lock`` is not applicable in a
clone with no lock folder beside it; ``signoff lock`` passes in the working checkout. What failed:

- mutants, at the four released levels: the shared survivor's proof cut off under its time limit again (the tool
  rows of ``signoff/pending``); the speed grade's draw passes (26 of 30, 19 of 20 on the control draw);
- ECO 1's rerouted nets, 406 against its plan's 400 (pending row);
- ECO 2's slew at ss: 7 pins on three nets over 0.75 ns, 0.960 ns at worst (pending row);
- the speed grade: nothing. Its whole sign-off passed every check it runs, ``record`` included (the rows that the
  working build's run gave, commit 1b3f3a9), with setup +0.852 ns and hold +0.060 ns as in the working build.

The speed grade is therefore signed off by the sign-off command. Three of the project's own checks fail on its
clock tree (below), and stay open as pending rows of the project's own: the specification's skew limit and clock
slew limit are not met, whatever the sign-off command prints.

Own checks
----------

Every own check of the four released levels passed, as in release 1.4 (scan flush, four-state reset simulation of
the RTL and the netlist, clock slew, clock-net report, aging report, signal layers, clock report, floorplan check,
and ECO 2's chain check). The speed grade's own checks:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1615,1615,1615,1615,1614,1614,1614,47
   CHECK clock_slew FAIL worst=0.411ns at ss_100C_1v60/func:clock_level1_28/A
   CHECK clock_nets FAIL nets=130 off_rule=17
   CHECK aging_slack PASS wns=0.852 tns=0.000 unaged_wns=1.204 unaged_tns=0.000 hold=0.060
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 11312 sinks, insertion 2.484 to 3.234 ns, skew 0.751 ns (limits 3.50 and 0.60)
   cfg_clk: 47 sinks, insertion 1.093 to 1.357 ns, skew 0.264 ns (limits 3.50 and 0.60)
   clock report: FAIL
   floorplan check: PASS
   CHECK spare_reach PASS drivers=53294 largest=123.7um at=u_guided_filter.pixel_delay\[16\]\[12\]$_DFF_P_ within95=91.7um beyond=0 limit=138.0um

The same figures as the working build's: the three clock checks fail on the grade's clock tree (pending rows
``fast_own_checks``), every other own check passes.

Hand-off
--------

``make fast-handoff`` in the release clone (commit 67efed1) gathered the grade's set in ``build/handoff_fast``: GDS
and LEF, Liberty and SPEF of the slow, typical and fast corners (each written in a session of its own corner, from
constraints without the driving cells), the netlist with and without supplies, SDC of the functional and shift
modes, the scan description and full chain order, and the grade set-up scripts, with its manifest
(``runs/fast_handoff_manifest.txt``) and scan description (``runs/fast_scan_description.rst``). The hand-off sets of
the four released levels were not gathered again: their layouts and views are release 1.4's, whose manifests stand.
