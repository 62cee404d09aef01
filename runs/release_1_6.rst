Release 1.6: clean-clone run
============================

Release 1.6 closes the speed grade's clock tree (run record Speed grade clock closure) and keeps the four levels of
release 1.4 as they were. This record gives the release run, made from one clean clone with ``--release`` at every
level. Figures through the SRAMs rest on their typical-only view and are estimates.

How the run was made
--------------------

One clean clone (no build folder, no lock folder beside it) ran ``make signoff``'s per-level targets with
``SIGNOFF_FLAGS=--release``, so that each level's whole sign-off printed its release verdict:

1. At commit ec108a7 (release 1.5's last): ``make -k -j 2 signoff-frozen signoff-eco1 signoff-compact signoff-eco2
   SIGNOFF_FLAGS=--release SIGNOFF_CORES=5`` built the kit views and the four released levels from nothing, and ran
   their whole sign-offs two at a time, each followed by its own checks (07:08 to 09:03, 115 minutes).
2. Pulled to commit 59ee413, whose changes touch the tree stage and the routing stage that the frozen level and the
   derivative share (new level kinds and hooks that their settings do not use): ``make -k layout-gds eco-gds
   compact-gds eco2-gds`` rebuilt the frozen level, ECO 1, the derivative with spares and ECO 2 from their tree
   stages on (16 minutes), to show that they rebuild unchanged.
3. At the same commit: ``make signoff-fast SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` built the speed grade (its
   patched sources, synthesis, layout and views) and ran its whole sign-off with its own checks (from 10:31,
   10:31 to 11:31, 59 minutes: the build to 10:41, the sign-off to 11:10, the own checks after it; the hand-off
   set and its manifest followed, ``make fast-handoff``).

Rebuilt layouts
---------------

- Release 1.1: the final DEF is release 1.1's, byte for byte (md5 9a008cab...), and its GDS the same up to the
  time stamps (``scripts/gds_digest.py``, a27600d7...), at both commits.
- ECO 1: the ECO layout of release 1.2, byte for byte (DEF md5 3ac48d9e..., GDS digest 997902af...), at both commits.
- The derivative with spares: release 1.4's route 23, byte for byte at both commits (DEF md5 11370335..., GDS
  digest 70242766...).
- ECO 2 on it: release 1.4's, byte for byte at both commits (DEF md5 702316c3..., GDS digest ac7b8781...).
- The speed grade: the working build's layout p9, byte for byte (DEF md5 bc23dccf..., GDS digest 2791bce7...); its
  synthesized netlist is release 1.5's (md5 6c903937...).

Verdicts, as printed
--------------------

.. code-block:: text

   SIGNOFF FAIL kiowa_rgbir (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 28 passed; failed: mutants, goals; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 28 passed; failed: mutants, electrical; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kiowa_rgbir_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

With ``--release`` an item on the pending list fails instead of standing open. ``lock`` is not applicable in a
clone with no lock folder beside it; ``signoff lock`` passes in the working checkout. What failed, as in release
1.5:

- mutants, at the four released levels: the tool rows were tried again, and the shared survivor's proof was cut off
  under its time limit again (25 of 30 caught, 26 needed; 19 of 20 on the control draw);
- ECO 1's rerouted nets, 406 against its plan's 400 (pending row);
- ECO 2's slew at ss: 7 pins on three nets over 0.75 ns, 0.960 ns at worst (pending row);
- the speed grade: nothing. Its whole sign-off passed every check it runs, ``record`` included (the rows renewed
  from the working build's run, commit f77de03), with setup +0.643 ns and hold +0.105 ns.

Own checks
----------

Every own check of the four released levels passed at commit ec108a7, as in release 1.5 (scan flush, four-state
reset simulation of the RTL and the netlist, clock slew, clock-net report, aging report, signal layers, clock report,
floorplan check, and ECO 2's chain check). The speed grade's own checks at commit 59ee413:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1615,1615,1615,1615,1614,1614,1614,47
   CHECK clock_slew PASS worst=0.373ns at ss_100C_1v60/func:clock_level4_0/A
   CHECK clock_nets PASS nets=127 off_rule=0
   CHECK aging_slack PASS wns=0.643 tns=0.000 unaged_wns=1.031 unaged_tns=0.000 hold=0.105
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 11312 sinks, insertion 2.665 to 3.102 ns, skew 0.437 ns (limits 3.50 and 0.60)
   cfg_clk: 47 sinks, insertion 1.000 to 1.251 ns, skew 0.251 ns (limits 3.50 and 0.60)
   clock report: PASS
   floorplan check: PASS
   CHECK spare_reach PASS drivers=52850 largest=123.7um at=u_guided_filter.pixel_delay\[16\]\[12\]$_DFF_P_ within95=91.8um beyond=0 limit=138.0um

The speed grade is signed off by the sign-off command, and every one of the project's own checks passes on it:
release 1.5's three failing clock checks (clock report, clock slew, clock-net report) pass, and their pending rows
are gone. Against release 1.5 (both from their release runs, sign-off's parasitics at ss with aging unless stated):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup at ss; hold at ff
     - +0.852 ns; +0.060 ns
     - +0.643 ns; +0.105 ns
   * - pix_clk skew; insertion (project's clock report)
     - 0.751 ns; 2.484 to 3.234 ns
     - 0.437 ns; 2.665 to 3.102 ns
   * - register clock-pin slew at tt; tree-pin slew at ss
     - 145.96 ps; 0.411 ns (6 pins over 0.4 ns)
     - 135.1 ps; 0.373 ns
   * - clock nets above the leaves off the rule
     - 17 of 130
     - 0 of 127
   * - IR drop; power on the workload (estimates)
     - 0.81%; 210.2 mW
     - 0.77%; 209.5 mW
   * - mutants; coverage
     - 26 of 30; 100%
     - 27 of 30; 100%

The grade's hand-off set came from this clone (``runs/fast_handoff_manifest.txt``, commit 59ee413). Its mean
pix_clk arrival moved by +43 ps at ss, +28 ps at tt and +21 ps at ff (integration notes).

CI
--

A clean clone of commit f0dd256 ran ``.ci/run`` with an empty home folder in 14 minutes 34 seconds on a machine
otherwise idle, and passed (the released levels' mutant checks stand open on their tool rows, as in CI before; the
grade's bench, mutants, coverage, equivalence, placement, early sign-off and the side-by-side comparison pass). The
later commits of the release change records, the README and a make target that CI does not run.
