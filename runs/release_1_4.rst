Release 1.4: clean-clone run
============================

Release 1.4 adds the spare cells to the compact derivative and ECO 2 (revision 3) on it. This record gives the
release run of the final scripts (second release run); the first, on commit eb76704, is summarized at the end.
Figures through the SRAMs rest on their typical-only view and are estimates.

How the run was made
--------------------

One clean clone (no build folder, no lock folder beside it) ran ``make signoff``'s
per-level targets with ``SIGNOFF_FLAGS=--release``, so that each level's whole sign-off printed its release verdict:

1. At commit 5183902: ``make -k -j 2 signoff-frozen signoff-eco1 SIGNOFF_FLAGS=--release SIGNOFF_CORES=5`` built the
   kit views, the frozen synthesis and layout with its views, ECO 1's patched sources, synthesis and stages on that
   database, and ran both levels' whole sign-offs side by side, each followed by its own checks.
2. Pulled to commit fef0c09 (later commits change make targets, ECO 2's cone, the scan trace of the own check,
   records and the pending list; no input of the frozen level or ECO 1): ``make compact-place compact-views`` and
   ``make eco2-sources eco2-views`` built the derivative with spares and ECO 2 on its database.
3. ``make -k signoff-compact`` and ``make -k signoff-eco2`` (``SIGNOFF_FLAGS=--release``, four and five jobs) ran
   the two whole sign-offs with their own checks, the second starting once the frozen level's and ECO 1's had
   ended, since four at once do not fit in the machine's memory.

The runs were split so that the frozen level and ECO 1, whose inputs this release does not change, ran while the
derivative's final scripts were being settled; make's content stamps then rebuilt nothing of theirs at the later
commit. The whole run took from 23:05 to 00:57 (frozen level and ECO 1 with their own checks 55 minutes; the
derivative's and ECO 2's builds 12 minutes; their sign-offs with own checks 58 and 53 minutes, side by side; ECO
2's second whole sign-off 30 minutes).

Rebuilt layouts
---------------

- Release 1.1: the final DEF is release 1.1's, byte for byte (md5 9a008cab...).
- ECO 1: the ECO layout of release 1.2, byte for byte (md5 3ac48d9e...).
- The derivative with spares: route 23 of ``runs/compact_spares.rst``, the same DEF as the working build
  (md5 11370335...).
- ECO 2 on it: the same DEF as the working build of attempt 4 (md5 702316c3...), 150 nets routed again.

Verdicts, as printed
--------------------

.. code-block:: text

   SIGNOFF FAIL kiowa_rgbir (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 28 passed; failed: mutants, goals; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 27 passed; failed: mutants, electrical, record; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 28 passed; failed: mutants, electrical; not applicable: lock, rebuilt, levels, faults

With ``--release`` an item on the pending list fails instead of standing open. ``lock`` is not applicable in a
clone with no lock folder beside it; ``signoff lock`` passes in the working checkout. What failed:

- mutants, at all four levels: 25 of 30 caught against 26 (the shared survivor's proof cut off under its time
  limit in every run; the tool rows of ``signoff/pending``);
- ECO 1's rerouted nets, 406 against its plan's 400 (pending row);
- ECO 2's slew at ss: 7 pins on three nets over 0.75 ns, 0.960 ns at worst (pending row);
- ECO 2's ``record`` in the first run: ``runs/signoff.csv`` held an estimate of its excepted endpoints (16,140,
  from the derivative's figure) against the run's 16,150. The row now holds the run's figures (commit 175eb53), and
  ECO 2's whole sign-off ran again with ``--release`` on the same build (``build/signoff/kiowa_rgbir_eco2_release2``),
  which printed the second ECO 2 line above.

The derivative's and ECO 2's own-check rows of the first release run (skew, clock slew, tt clock-pin slew, scan
input antennas, ECO 2's setup, frozen via3 and met4) are gone: every one of those checks passes on these layouts.

Own checks
----------

.. code-block:: text

   frozen   reset_x, reset_x_netlist, scan_shift (1476,1477,1476,1477,1476,1477,1477,47), clock_slew (0.365 ns),
            clock_nets (122), aging_slack (+0.610, hold +0.097), signal_layers: PASS;
            clock report 2.713 to 3.306 ns, skew 0.593 ns: PASS
   ECO 1    the same checks PASS (scan_shift chain 3 at 1,485; aging +0.074, hold +0.097);
            clock report 2.713 to 3.306 ns, skew 0.593 ns: PASS
   derivative  reset_x, reset_x_netlist, scan_shift (1501 x 4, 1500 x 3, 47), clock_slew (0.376 ns), clock_nets
            (118), aging_slack (+0.675, unaged +1.148, hold +0.089), signal_layers, floorplan check: PASS;
            clock report 2.630 to 3.165 ns, skew 0.535 ns: PASS
   ECO 2    reset_x, reset_x_netlist, scan_shift (lengths unchanged), clock_slew (0.377 ns), clock_nets (118),
            aging_slack (+0.387, unaged +0.869, hold +0.089), signal_layers: PASS; clock report 2.631 to
            3.171 ns, skew 0.540 ns: PASS; count of changed nets 150, no frozen layer changed;
            floorplan check and chain check: FAIL in the run, PASS at commit 747c421 (below)

ECO 2's floorplan check and chain check failed in the release run although the scan flush passed: their chain
traces followed buffers and inverters only, and one chain of ECO 2 passes through the multiplexer that the scan
enable holds open behind ``u_unmix.matrix_stage2[1]`` (``runs/eco2.rst``, attempt 4). Both traces now follow such a
multiplexer or gate as the scan flush's trace does (commit 747c421). Run again in the same clone on the same build,
both pass (``scan_chains 8 chains of 1501 1501 1501 1501 1500 1500 1500 47 flops``; ``CHECK chains PASS``, the 20
used spare flops on chains 3 and 4); on the variant of attempt 4 without the scan term both fail, at 401 flops of
chain 3.

Landing checks
--------------

``make ci`` now runs its checks three at a time once the kit views exist (``CI_JOBS``), each sign-off and synthesis
with four jobs or threads; one after the other with eight they took 1,426 s in the landing of commit 2b1ae11. A
clean clone of fef0c09 ran ``.ci/run`` with every layout and sign-off held to three CPUs beside the release run,
and passed in 1,914 s. A clean clone of e07ec06 then ran ``.ci/run`` on the idle machine with nothing else
running: it passed in 779 s (13 minutes), within the aim of about 20. Nothing was moved out of CI.

The first release run (commit eb76704)
--------------------------------------

The first release run, on commit eb76704, rebuilt all four levels from a clean clone, releases 1.1 and 1.2 byte for
byte, and printed (without ``--release``) OPEN for the frozen level and ECO 1 and FAIL for the derivative's route 10
(antenna, clocks, record) and for ECO 2 on it (frozen, antenna, slack, clocks, electrical, record); the derivative's
own skew (0.679 ns) and clock slew (0.417 ns) checks failed. Routes 11 to 23 of ``runs/compact_spares.rst`` and
attempts 3 and 4 of ``runs/eco2.rst`` mended those. Its ``--release`` runs were not made.
