Release 1.7
===========

Release 1.7 gives revision 3 and the speed grade the frame configuration holds of the revision 3 plan, lays
revision 3 out anew by the derivative's rules as level ``kiowa_rgbir_rev3`` in place of ECO 2, lays the grade out
again on its new netlist, and corrects the interface specification where it left points open. The run record
Revision 3's frame configuration holds gives the runs that led here. Figures through the SRAMs rest on their
typical-only view and are estimates.

How the release was made
------------------------

The machine that built release 1.6 had been replaced, so the build folder started empty. Before any change, the
grade of release 1.6 was built again from the committed sources (netlist md5 6c903937, DEF md5 bc23dccf, byte for
byte release 1.6's).

The two changed levels were then built in the working checkout, each in its own folder, and signed off there with
``--record``, which renews their rows of ``runs/signoff.csv``:

- the speed grade: ``make fast-gds``, then ``make fast-signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` (layout g2,
  the stages of commit 86604f6, which commit fd31ce5 rebuilt byte for byte once its port buffers moved to a shared
  file); the grade's IR check ran again alone on the supply feed points that fd31ce5 corrects;
- revision 3: ``make rev3-gds``, then ``make rev3-signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` (layout r7, the
  stages of commit 2103dac).

A clean clone of commit 5490713 then built both levels again from nothing (``make rev3-gds`` and ``make fast-gds``
side by side, 13 minutes): revision 3's netlist (md5 6eada8ef), DEF (md5 5068e8d1) and GDS (digest e6977cf7...,
``scripts/gds_digest.py``), and the grade's netlist (md5 2fcfdf51), DEF (md5 672572a8) and GDS (digest
0c809c8c...), came out byte for byte those of the signed-off working build.

Not run in this release: a clean clone with ``--release`` at every level. The frozen level, ECO 1 and the derivative
were not rebuilt, since no file that they read changed after release 1.6 (``git diff 412abd2`` over their RTL,
patches, constraints, scripts, stage scripts and make includes shows only new files that they do not read); their
verdicts stay those of release 1.6's run. The continuous-integration check ran on a clean clone (below).

Verdicts, as printed
--------------------

.. code-block:: text

   SIGNOFF PASS kiowa_rgbir_rev3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiowa_rgbir_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. ``lock`` passed at both (the working checkout has the
lock folder beside it), and revision 3's configuration includes ECO 2's locked limits.

Own checks
----------

.. code-block:: text

   revision 3                                     speed grade
   CHECK reset_x PASS unknown=0 samples=536       CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0           CHECK reset_x_netlist PASS unknown=0
   CHECK scan_shift PASS 1505 x3, 1504 x4, 47     CHECK scan_shift PASS 1614 x2, 1613 x5, 47
   CHECK clock_slew PASS worst=0.364ns            CHECK clock_slew PASS worst=0.365ns
   CHECK clock_nets PASS nets=128 off_rule=0      CHECK clock_nets PASS nets=131 off_rule=0
   CHECK aging_slack PASS wns=0.614 hold=0.103    CHECK aging_slack PASS wns=0.982 hold=0.090
     (unaged_wns=1.093)                             (unaged_wns=1.354)
   CHECK signal_layers PASS nets_on_met5=0        CHECK signal_layers PASS nets_on_met5=0
   pix_clk: 2.615 to 3.100 ns, skew 0.485 ns      pix_clk: 2.605 to 3.120 ns, skew 0.515 ns
   clock report: PASS                             clock report: PASS
   floorplan check: PASS                          floorplan check: PASS
                                                  CHECK spare_reach PASS largest=125.0um

Against the levels they replace
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - ECO 2 (1.4)
     - Revision 3 (1.7)
     - Grade (1.6)
     - Grade (1.7)
   * - setup at ss, aged; hold at ff
     - +0.387 ns; +0.089 ns
     - +0.614 ns; +0.106 ns
     - +0.643 ns; +0.105 ns
     - +0.982 ns; +0.090 ns
   * - pix_clk skew; insertion (clock report)
     - 0.540 ns; 2.63 to 3.17 ns
     - 0.485 ns; 2.615 to 3.100 ns
     - 0.437 ns; 2.665 to 3.102 ns
     - 0.515 ns; 2.605 to 3.120 ns
   * - register clock-pin slew at tt; tree-pin slew at ss
     - 135.2 ps; 0.377 ns
     - 132.26 ps; 0.364 ns
     - 135.1 ps; 0.373 ns
     - 136.18 ps; 0.365 ns
   * - data slew at ss
     - 7 pins over (0.960 ns)
     - met
     - met
     - met
   * - IR drop; power (estimates)
     - 0.61%; 160.8 mW
     - 0.61%; 164.4 mW
     - 0.77%; 209.5 mW
     - 0.78%; 209.3 mW
   * - mutants; coverage
     - tool row; 100%
     - 26 of 30; 100%
     - 27 of 30; 100%
     - 27 of 30; 100%

The grade's IR figure of release 1.6 came from supply feed points 22 um inside the east edge; with the corrected
points release 1.7's layout gives 0.783% (0.773% with the old ones).

CI
--

A clean clone of commit d61bf55 ran ``.ci/run`` with an empty home folder in 14 minutes 24 seconds (864 s) and
passed, with the final layouts' aging and clock-net reports running beside it. The released levels' mutant checks
stand open on their tool rows, as before; revision 3's bench, mutants, coverage, equivalence (synthesized and
placed), placement with the floorplan check and early sign-off, and the grade's with the side-by-side comparison,
pass. The later commits change records, documents and ECO 2's configuration comment, which CI does not run.
