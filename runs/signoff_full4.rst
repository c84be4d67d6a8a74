Whole sign-off of eco-6
=======================

Run full-4 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
b8fe9e5 with an empty build folder. Make built the layout from synthesis to the final
GDS (the final DEF identical to eco-6's in the working build), ran the own checks of the
routed layout, and then the whole ``signoff run`` at eight cores, in both modes
(``func`` and ``shift``). The RTL is that of commit 56c209e, the testbench that of
commit 61e1607 and the flow that of b8fe9e5. The verdict was SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
``signoff/pending`` was empty. The whole make took 2 hours 20 minutes, the sign-off
itself 2 hours 12 minutes. The run wrote its main figures to ``runs/signoff.csv``.

=================  =========  ==========================================================
Check              Verdict    What it showed
=================  =========  ==========================================================
lock, design,      pass       118,514 synthesized cells, 26,919 registers
size, structure
bench              pass       12 of 12 runs, 4.8 s of RTL simulation together
coverage           pass       99.85% of lines, 99.56% of branches
mutants            pass       28 of 30 and 18 of 20 caught; survivors 12, 14, 95, 101
gatesim            pass       18 of 18: every run on the synthesized and final netlists,
                              from three random starts and from all ones
equiv, rtl         pass       with scan_en at 0; 128 of 84,205 compare points (CRC32C
                              partial registers of the builder) rest on 20,000 random
                              cycles
crossings          pass       0 crossings; ``shift`` only shifts and was not searched
placement, grid,   pass       149,601 cells, 22,650 um2, 65.8% with macros and taps;
macros                        die 326.538 x 252.180 um
routing            pass       0 router violations, 1.54 m of wire, 1.72 million vias
drc                pass       0 violations; the deck ran on 172 of the die's 858 windows
lvs                pass       metal and vias traced to the cells' pins (no LVS deck)
parasitics,        pass       one set of RC rules for every corner, 264.1 pF of wire
corners
slack              pass       36 of 36: setup +4.7 ps at SS (func), hold +4.2 ps at FF
electrical         pass       13 of 13: worst slew 289.8 ps against 320 ps at SS, no
                              port without a buffer
clocks             pass       mean register arrival 324.9 ps SS, 220.4 ps FF; port
                              register skew 17.7 ps SS; clock slew 31.0 ps at TT
sdc, constrained,  pass       114,804 timed endpoints, 2 exceptions covering none
exceptions
power              pass       242.2 mW on the workload at TT, 196.6 mW of it in the macros
ir                 pass       1.11% on VDD, 0.97% on VSS, worst under a state memory
goals              pass       the five bench figures and the die area within their bounds
=================  =========  ==========================================================

Lines from the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 100 s
   PASS  bench        12 of 12 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  grid         7 of 7 items passed, 375 s
   PASS  gatesim      18 of 18 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 700 s
   PASS  rtl          7 of 7 items passed, 726 s
   PASS  placement    4 of 4 items passed, 1504 s
   PASS  crossings    2 of 2 items passed, 1635 s
   PASS  lvs          7 of 7 items passed, 2656 s
   PASS  electrical   13 of 13 items passed, 2979 s
   PASS  parasitics   3 of 3 items passed, 2981 s
   PASS  slack        36 of 36 items passed, 2986 s
   PASS  corners      11 of 11 items passed, 2986 s
   PASS  power        3 of 3 items passed, 3272 s
   PASS  macros       11 of 11 items passed, 3279 s
   PASS  drc          3 of 3 items passed, 3380 s
   PASS  exceptions   3 of 3 items passed, 6828 s
   PASS  constrained  19 of 19 items passed, 6829 s
   PASS  clocks       10 of 10 items passed, 6829 s
   PASS  sdc          20 of 20 items passed, 6830 s
   PASS  ir           2 of 2 items passed, 6980 s
   PASS  routing      5 of 5 items passed, 7917 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bromo_rte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths and what limits them are in the record route5. What the run left out,
in its own notes: the memories are black boxes taken as their LEF pins, so DRC and LVS
do not see inside them, and their power and timing rest on typical-only views; ASAP7
has no LVS deck; the DRC deck ran on a sample of windows; the ``shift`` mode was not
searched for crossings; glitch power is left out; neither Liberty nor the SDC limits
fanout.

The run before: full-3
----------------------

Run full-3 was the same command in a fresh clone of commit eabc20f, on eco-5. Its slack
check failed one item, and it was stopped after 80 minutes once the cause was known:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 3270 s
         fail setup/func/SS: -0.003416 ns (at least 0), rst_n to reset_pin$_DFF_P_/D; 1 of 56852 endpoints miss, by 0.003416 ns in all

Lock, size, structure, design, bench, coverage, equiv, gatesim, rtl, mutants (27 of 30
and 18 of 20), crossings, lvs, grid, drc, electrical, parasitics, corners, power
(242.2 mW) and placement had passed by then. The flow had read the same path at
+4.8 ps. The ECO stage now repairs setup to +12 ps at SS (commit b8fe9e5), which gave
eco-6.

The release run, stopped
------------------------

The release run, ``signoff run signoff/bromo_rte.toml --release -j 14`` in the same
clone after a pull to commit 9f07c76 (documents and records only since b8fe9e5), was
started once full-4 had written the record, because sign-off refuses ``--release`` and
``--record`` in one run. It was stopped after 1 hour 44 minutes, during the timing
audit of the ``shift`` mode, because the machine's working time was ending. Under the release bars
22 checks had passed by then:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, lvs,
         rtl, drc, placement, grid, crossings, power, ir, electrical, parasitics, slack,
         corners, macros
   N/A   rebuilt, frozen, antenna

Clocks, sdc, constrained, exceptions, routing, goals, levels, faults and record were
not reached, so that attempt gave no verdict. The release run was then made again on
commit 4044275 with the same layout (run release-2, record release2) and passed.
