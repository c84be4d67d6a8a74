Whole sign-off of release 1.1
=============================

Run full-5 was ``make signoff SIGNOFF_FLAGS=--record`` at eight threads in a fresh clone
of commit 697e439 with an empty build folder. Make built release 1.0's layout from
synthesis to the final GDS, with the final DEF identical to eco-6's (SHA-256 4c62932b),
ran the margin ECO on its database into ``build/bromo_rte_margin`` (layout margin-9,
DEF f58e7108, the same as the working build's), ran the project's own checks of the
ECO's layout, and then the whole ``signoff run signoff/bromo_rte_margin.toml`` in both
modes (``func`` and ``shift``). The verdict was SIGNOFF PASS: 29 checks passed, and
antenna, rebuilt, levels and faults had nothing to judge. Record wrote the 17 main
figures under ``bromo_rte-margin`` into ``runs/signoff.csv`` and left release 1.0's
rows as they were. ``signoff/pending`` was empty. The sign-off itself took 1 hour
56 minutes.

Two earlier tries of the same command in that clone stopped in the own checks before
sign-off. At commit 32f1769 the scan shift check counted the 18 spare flops as
unchained (fixed in commit 1a8e92b), and at commit 1a8e92b the clock report failed on
a spare flop clocked 69 ps early (fixed in commit 697e439, record eco_margin).

Own checks
----------

=====================  =========  ===========================================================
Check                  Verdict    What it showed
=====================  =========  ===========================================================
scan shift             pass       26,919 flops on 32 chains, 18 spare flops off the chains with
                                  D, SI and SE tied low
four-state reset       pass       664 cycles, no control output unknown after reset
clock report           pass       insertion 327.5 to 372.6 ps at SS and 219.8 to 258.0 ps at
                                  FF, skew 45.1 and 38.2 ps over all sinks with the memories
cell mix               pass       1.29% SLVT, hold buffers 4.49% of cell area, 65.9%
                                  utilization, outline 1.2949:1
equivalence            pass       the ECO's netlist equal to the RTL with scan_en at 0, in 45 s
=====================  =========  ===========================================================

The clock report reads sign-off's extraction, which release 1.0's own report did not,
so its insertion figures stand 4 to 7 ps above release 1.0's for the same tree.

Sign-off
--------

=================  =========  ==========================================================
Check              Verdict    What it showed
=================  =========  ==========================================================
lock, design,      pass       118,514 synthesized cells, 26,919 registers
size, structure
bench              pass       12 of 12 runs
coverage           pass       99.85% of lines, 99.56% of branches
mutants            pass       28 of 30 and 18 of 20 caught
gatesim            pass       18 of 18: every run on the synthesized and final netlists
equiv, rtl         pass       with scan_en at 0; 128 of 84,205 compare points (CRC32C
                              partial registers of the builder) rest on 20,000 random
                              cycles
frozen             pass       logic, clock tree, pins, pin order, outline and placement
                              against release 1.0, with the 18 spare flops under except;
                              1,323 cells added, 6 resized, 0 moved or removed, 2,233 nets
                              routed again
crossings          pass       0 crossings; ``shift`` only shifts and was not searched
placement, grid,   pass       150,924 cells, 22,755 um2, 65.9% with macros and taps
macros
routing            pass       0 violations, 0 opens, 0 shorts, 1.54 m of wire
drc                pass       0 violations; the deck ran on 172 of the die's 858 windows
lvs                pass       metal and vias traced to the cells' pins (no LVS deck)
parasitics,        pass       every loaded net extracted, one set of RC rules, 264.3 pF
corners                       of wire
slack              pass       36 of 36: setup +18.1 ps at SS, hold +13.8 ps at FF, both
                              modes
electrical         pass       13 of 13: worst slew 289.8 ps against 320 ps at SS
clocks             pass       mean register arrival 324.9 ps SS, 220.4 ps FF; port
                              register skew 17.2 ps SS, 10.3 ps FF; clock slew 31.0 ps
sdc, constrained,  pass       no unclocked register, no unconstrained endpoint, 2
exceptions                    exceptions covering none
power              pass       242.3 mW on the workload at TT, 196.6 mW of it in the macros
ir                 pass       1.11% on VDD, 0.97% on VSS, worst under a state memory
goals              pass       setup and hold slack of at least 10 ps, the five bench
                              figures and the die area
=================  =========  ==========================================================

Lines from the report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 700 s
           note: logic: frozen.except allows 18 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  drc          3 of 3 items passed, 1546 s
   PASS  slack        36 of 36 items passed, 3087 s
   PASS  constrained  19 of 19 items passed, 5973 s
   PASS  clocks       10 of 10 items passed, 5973 s
   PASS  ir           2 of 2 items passed, 6101 s
   PASS  routing      5 of 5 items passed, 6950 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=242.3 period_ns=0.678 setup_slack_ns=0.018107 hold_slack_ns=0.013791 ...
   SIGNOFF PASS bromo_rte-margin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What the run left out, in its own notes: the memories are black boxes taken as their
LEF pins, so DRC and LVS do not see inside them, and their power and timing rest on
typical-only views; ASAP7 has no LVS deck; the DRC deck ran on a sample of windows;
the ``shift`` mode was not searched for crossings. The release bars
(``--release``) were not applied in this run.
