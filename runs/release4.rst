Release run of release 1.2
==========================

Run release-4 was ``signoff run signoff/bromo_rte-1.2.toml --release -j 8 --out
build/signoff/release`` in the clean clone of full-6 (record signoff12), after a pull
to commit 32eb5a9. The commits after f1ecb71 change only the release and hand-off make
rules, a hand-off script, the README, the integration notes, the release note, the
plan, the design review, the layout pictures and the run records, among them
``runs/signoff.csv`` as full-6 wrote it. Before the run, ``make final releases
THREADS=8`` in that clone found every layout stage's inputs unchanged and rebuilt
nothing in 14 s; it checked commit c98fe8e out in ``build/release-1.1`` again, since
the release rule now makes a git checkout there, and found the final DEFs of releases
1.0 and 1.1 still bit for bit (SHA-256 4c62932b and f58e7108). Release 1.2's final DEF
was still full-6's (3edc24f5). Sign-off hashes the 30 inputs it reads (release 1.2's
and release 1.1's final DEFs, the GDS, the synthesized netlist, constraints, design
file, RTL and bench), and every hash in this run's report equals the one in full-6's.
The run took 2 hours 4 minutes at eight cores, in both modes (``func`` and
``shift``), on signoff 1.6d, the version that ran full-6.

The verdict was SIGNOFF PASS under the release bars: 30 checks passed, and antenna,
rebuilt, levels and faults had nothing to judge. The report's list of checks not run
is empty, and ``signoff/pending`` was empty. The record check compared the run's 17
main figures with the ``bromo_rte-1.2`` rows of ``runs/signoff.csv``, which full-6
wrote, and every one matched; its two other items found no figure missing from the
file and no recorded figure unmeasured. Of the report's 100 figures, only the RTL
simulation's run time differs from full-6's (3.27 s against 2.93 s).

=================  =========  ==========================================================
Check              Verdict    What it showed
=================  =========  ==========================================================
frozen             pass       3 of 3 against release 1.1's final DEF: pins, pin order
                              and outline with 0 changes
slack              pass       36 of 36: setup +13.96 ps at SS, hold +13.74 ps at FF,
                              both modes
electrical         pass       13 of 13
clocks             pass       10 of 10
ir                 pass       2 of 2; 1.10% on VDD, 0.97% on VSS
power              pass       241.25 mW on the workload at TT
routing            pass       5 of 5
drc                pass       3 of 3; 0 violations, the deck ran on 172 of the die's 858
                              windows
mutants            pass       28 of 30 and 18 of 20; survivors 12, 14, 95, 101
goals              pass       9 of 9: setup and hold slack of at least 10 ps, the five
                              bench figures and the die area
record             pass       19 of 19: the 17 figures as recorded by full-6
=================  =========  ==========================================================

The report's lines, without its notes:

.. code-block:: text

   signoff 1.6d: bromo_rte-1.2 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  bench        12 of 12 items passed, 102 s
   PASS  structure    7 of 7 items passed, 116 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  frozen       3 of 3 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  gatesim      18 of 18 items passed, 645 s
   PASS  rtl          7 of 7 items passed, 866 s
   PASS  grid         7 of 7 items passed, 1402 s
   PASS  placement    4 of 4 items passed, 1410 s
   PASS  lvs          7 of 7 items passed, 1752 s
   PASS  power        3 of 3 items passed, 2468 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  macros       11 of 11 items passed, 3031 s
   PASS  electrical   13 of 13 items passed, 3357 s
   PASS  parasitics   3 of 3 items passed, 3359 s
   PASS  slack        36 of 36 items passed, 3363 s
   PASS  corners      11 of 11 items passed, 3363 s
   PASS  ir           2 of 2 items passed, 3507 s
   PASS  exceptions   3 of 3 items passed, 6548 s
   PASS  constrained  19 of 19 items passed, 6549 s
   PASS  clocks       10 of 10 items passed, 6550 s
   PASS  sdc          20 of 20 items passed, 6551 s
   PASS  crossings    2 of 2 items passed, 6612 s
   PASS  routing      5 of 5 items passed, 7445 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_ack_per_cycle=1 bench_slice_ack_per_cycle=0.506 bench_holes_per_cycle=1 bench_resend_bytes_per_cycle=32 bench_ack_to_resend_cycles=14 synth_cells=1.1851e+05 die_area_um2=82346 core_area_um2=79865 cell_area_um2=21997 wire_length_um=1.5543e+06 power_mw=241.25 period_ns=0.678 setup_slack_ns=0.013961 hold_slack_ns=0.013743 timed_endpoints=1.1485e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bromo_rte-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Full-6 passed 29 checks because its record check, which wrote the figures, had
nothing to compare.

What the run left out, in its own notes, is what full-6 left out: the memories are
black boxes taken as their LEF pins, so DRC and LVS do not see inside them, and their
power, IR drop and timing rest on typical-only views; ASAP7 has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins and no device was extracted; the
DRC deck ran on a sample of windows, and 233,947 markers in 18 rules that stock blocks
break too were not judged; the IR drop is static, with ideal supplies on the M9 pin
shapes; the ``shift`` mode was not searched for crossings; glitch power is left out;
equivalence was proved with ``scan_en`` at 0 and the scan outputs not compared, and
128 of 84,230 compare points (CRC32C partial registers of the builder) rest on 20,000
random cycles; 16 mutants were set aside by rule without proof and redrawn; one set
of RC rules serves the slow and the fast corner; neither Liberty nor the SDC limits
fanout; nets with a non-default rule were held to the LEF's spacing, not to that
rule's. The project's own checks were not run again in this run: they ran in full-6
on the same layout.
