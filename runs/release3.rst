Release run of margin-9
=======================

Run release-3 was ``signoff run signoff/bromo_rte_margin.toml --release -j 8 --out
build/signoff/release`` in the clean clone of full-5 (record signoff_margin), after a
pull to commit c98fe8e. The commits after 697e439 change only the README, the
integration notes, the release note, the plan, the layout pictures and the run
records, among them ``runs/signoff.csv`` as full-5 wrote it. Before the run,
``make eco-margin THREADS=8`` in that clone found every stage's inputs unchanged and
rebuilt nothing in 8 s, and the final DEFs were still release 1.0's (SHA-256
4c62932b...) and margin-9's (f58e7108...). Sign-off hashes the 30 inputs it reads
(both final DEFs, the GDS, the synthesized netlist, constraints, design file, RTL and
bench), and every hash in this run's report equals the one in full-5's. The run took
1 hour 56 minutes at eight cores, in both modes (``func`` and ``shift``).

The verdict was SIGNOFF PASS under the release bars: 30 checks passed, and antenna,
rebuilt, levels and faults had nothing to judge. No check was left unrun (the report's
list of checks not run is empty), and ``signoff/pending`` was empty. The record check
compared the run's 17 main figures with the ``bromo_rte-margin`` rows of
``runs/signoff.csv``, which full-5 wrote, and every one matched to the last digit that
sign-off prints; its two other items found no figure missing from the file and no
recorded figure unmeasured. Of the report's 100 figures, only the RTL simulation's run
time differs from full-5's.

=================  =========  ==========================================================
Check              Verdict    What it showed
=================  =========  ==========================================================
frozen             pass       7 of 7 against release 1.0's final DEF; logic and
                              clock_tree with the 18 spare flops under except
slack              pass       36 of 36: setup +18.1 ps at SS, hold +13.8 ps at FF, both
                              modes
electrical         pass       13 of 13
clocks             pass       10 of 10
ir                 pass       2 of 2; 1.11% on VDD, 0.97% on VSS
power              pass       242.3 mW on the workload at TT
routing            pass       5 of 5
drc                pass       3 of 3; the deck ran on 172 of the die's 858 windows
mutants            pass       28 of 30 and 18 of 20; survivors 12, 14, 95, 101
goals              pass       9 of 9: setup and hold slack of at least 10 ps, the five
                              bench figures and the die area
record             pass       19 of 19: the 17 figures as recorded by full-5
=================  =========  ==========================================================

The report's last lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2556 s
   PASS  corners      11 of 11 items passed, 2556 s
   PASS  power        3 of 3 items passed, 4564 s
   PASS  exceptions   3 of 3 items passed, 5998 s
   PASS  constrained  19 of 19 items passed, 5999 s
   PASS  clocks       10 of 10 items passed, 5999 s
   PASS  sdc          20 of 20 items passed, 6000 s
   PASS  ir           2 of 2 items passed, 6428 s
   PASS  routing      5 of 5 items passed, 6928 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_ack_per_cycle=1 bench_slice_ack_per_cycle=0.506 bench_holes_per_cycle=1 bench_resend_bytes_per_cycle=32 bench_ack_to_resend_cycles=14 synth_cells=1.1851e+05 die_area_um2=82346 core_area_um2=79865 cell_area_um2=22755 wire_length_um=1.5442e+06 power_mw=242.3 period_ns=0.678 setup_slack_ns=0.018107 hold_slack_ns=0.013791 timed_endpoints=1.148e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bromo_rte-margin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Checks that passed earlier in the run: lock, size, bench, structure, design, coverage,
equiv, crossings, grid, mutants, frozen, gatesim, lvs, rtl, placement, drc, macros,
electrical and parasitics. Full-5 passed 29 checks because its record check, which
wrote the figures, had nothing to compare.

What the run left out, in its own notes, is what full-5 left out: the memories are
black boxes taken as their LEF pins, so DRC and LVS do not see inside them, and their
power, IR drop and timing rest on typical-only views; ASAP7 has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins; the DRC deck ran on a sample of
windows; the ``shift`` mode was not searched for crossings; glitch power is left out;
equivalence was proved with ``scan_en`` at 0, and 128 of 84,205 compare points (CRC32C
partial registers of the builder) rest on 20,000 random cycles; neither Liberty nor
the SDC limits fanout; nets with a non-default rule were held to the LEF's spacing.
The project's own checks were not run again in this run: they ran in full-5 on the
same layout.
