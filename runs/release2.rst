Release run of eco-6
====================

Run release-2 was ``signoff run signoff/bromo_rte.toml --release -j 8 --out
build/signoff/release`` in the clean clone of full-4 (record signoff_full4), after a
pull to commit 4044275. The commits after b8fe9e5 change only the README, the
integration notes, the release note and the run records, so the build folder of full-4
(eco-6, the final DEF with SHA-256 4c62932b...) stood for that commit. Sign-off hashes
the 29 inputs it reads (DEF, GDS, synthesized netlist, constraints, design file, RTL
and bench), and every hash in this run's report equals the one in full-4's. The run
took 2 hours 18 minutes at eight cores, in both modes (``func`` and ``shift``).

The verdict was SIGNOFF PASS under the release bars: 29 checks passed, and frozen,
antenna, rebuilt, levels and faults had nothing to judge. No check was left unrun, and
``signoff/pending`` was empty. The record check compared the run's 19 figures with
``runs/signoff.csv``, which full-4 wrote, and every one matched: the run gave the same
figures as full-4, to the last digit that sign-off prints.

=================  =========  ==========================================================
Check              Verdict    What it showed
=================  =========  ==========================================================
slack              pass       36 of 36: setup +4.7 ps at SS (func, rst_n to the reset
                              register), hold +4.2 ps at FF (scan shift)
electrical         pass       13 of 13: worst slew 289.8 ps against 320 ps at SS
clocks             pass       mean register arrival 324.9 ps SS, 255.9 ps TT, 220.4 ps
                              FF; port register skew 17.7 ps SS against 33.9 ps; clock
                              slew 31.0 ps at TT
ir                 pass       1.11% (7.75 mV) on VDD, 0.97% (6.82 mV) on VSS, worst
                              under the state memories
power              pass       242.2 mW on the workload at TT
routing            pass       0 violations, 0 shorts, 0 of 154,262 signal nets open
drc                pass       0 violations; the deck ran on 172 of the die's 858 windows
mutants            pass       28 of 30 and 18 of 20; survivors 12, 14, 95, 101
record             pass       19 of 19: every figure as recorded by full-4
goals              pass       the five bench figures and the die area within their bounds
=================  =========  ==========================================================

The report's last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2698 s
   PASS  corners      11 of 11 items passed, 2698 s
   PASS  exceptions   3 of 3 items passed, 6483 s
   PASS  constrained  19 of 19 items passed, 6485 s
   PASS  clocks       10 of 10 items passed, 6485 s
   PASS  sdc          20 of 20 items passed, 6487 s
   PASS  power        3 of 3 items passed, 6838 s
   PASS  ir           2 of 2 items passed, 7376 s
   PASS  routing      5 of 5 items passed, 8271 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_ack_per_cycle=1 bench_slice_ack_per_cycle=0.506 bench_holes_per_cycle=1 bench_resend_bytes_per_cycle=32 bench_ack_to_resend_cycles=14 synth_cells=1.1851e+05 die_area_um2=82346 core_area_um2=79865 cell_area_um2=22650 wire_length_um=1.5434e+06 power_mw=242.24 period_ns=0.678 setup_slack_ns=0.004677 hold_slack_ns=0.004194 timed_endpoints=1.148e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bromo_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Checks that passed earlier in the run: lock, size, structure, bench, design, coverage,
equiv, grid, lvs, rtl, gatesim, mutants, crossings, drc, placement, electrical,
parasitics and macros.

What the run left out, in its own notes, is what full-4 left out: the memories are
black boxes taken as their LEF pins, so DRC and LVS do not see inside them, and their
power, IR drop and timing rest on typical-only views; ASAP7 has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins; the DRC deck ran on a sample of
windows; the ``shift`` mode was not searched for crossings; glitch power is left out;
equivalence was proved with ``scan_en`` at 0, and 128 of 84,205 compare points (CRC32C
partial registers of the builder) rest on 20,000 random cycles; neither Liberty nor
the SDC limits fanout; nets with a non-default rule were held to the LEF's spacing.

The run before, release-1, on commit 9f07c76 with the same layout, was stopped after 22
checks had passed (record signoff_full4, The release run, stopped).
