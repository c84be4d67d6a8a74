Whole sign-off of route-4
=========================

Run full-2 was the whole ``signoff run`` of Bromo-RTE, in both modes (``func`` first,
then ``shift``), on the routed layout route-4 at commit ac83fc9: the RTL of the freeze
(aa57367), the flow of 55ecbd6 and the testbench of cb05a42. It ran at four cores with
``--record``. The verdict was SIGNOFF PASS after 2 hours 46 minutes: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The run wrote its main
figures to ``runs/signoff.csv`` (``--record``), against which the next whole run's
record check compares.

=================  =========  ==========================================================
Check              Verdict    What it showed
=================  =========  ==========================================================
lock, design,      pass
size, structure,
coverage, bench
equiv, rtl         pass       the routed netlist against the synthesized one and the
                              RTL, with scan_en at 0; 128 of 89,407 compare points
                              (CRC32C partial registers of the builder) rest on 20,000
                              random cycles
gatesim            pass       18 of 18: every run on the synthesized and final netlists,
                              from three random starts and from all ones
mutants            pass       28 of 30 and 18 of 20
crossings, grid,   pass
placement, lvs
drc                pass       3 of 3; the deck ran on 172 of the die's 858 windows
power              pass       242.2 mW on the workload run, activity without cell delays
electrical         pass       13 of 13, scan enable pins included
slack              pass       36 of 36: setup +17.1 ps at SS (func), hold +7.3 ps at FF
corners,           pass
parasitics
clocks, sdc,       pass       the timing audit of ``func`` at SS took most of the run
constrained,                  (about 85 minutes on one core)
exceptions
macros, routing,   pass       goals: the five bench figures within their bounds
goals
ir                 pass       1.11% on VDD, 0.97% on VSS
frozen, rebuilt,   N/A        nothing frozen, no committed views, no antenna rules in
antenna, levels,              the kit, no hardened level, no project fault, no earlier
faults, record                record to compare
=================  =========  ==========================================================

Lines from the report:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 99 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  bench        12 of 12 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  rtl          7 of 7 items passed, 718 s
   PASS  lvs          7 of 7 items passed, 754 s
   PASS  placement    4 of 4 items passed, 846 s
   PASS  gatesim      18 of 18 items passed, 1244 s
   PASS  crossings    2 of 2 items passed, 2493 s
   PASS  grid         7 of 7 items passed, 3034 s
   PASS  mutants      2 of 2 items passed, 3502 s
   PASS  drc          3 of 3 items passed, 3651 s
   PASS  power        3 of 3 items passed, 4195 s
   PASS  electrical   13 of 13 items passed, 4537 s
   PASS  parasitics   3 of 3 items passed, 4542 s
   PASS  corners      11 of 11 items passed, 4546 s
   PASS  slack        36 of 36 items passed, 4547 s
   PASS  ir           2 of 2 items passed, 6780 s
   PASS  exceptions   3 of 3 items passed, 8654 s
   PASS  constrained  19 of 19 items passed, 8655 s
   PASS  clocks       10 of 10 items passed, 8656 s
   PASS  sdc          20 of 20 items passed, 8658 s
   PASS  macros       11 of 11 items passed, 8874 s
   PASS  routing      5 of 5 items passed, 9656 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bromo_rte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What it left out, in its own notes: the memories are black boxes taken as their LEF
pins, so DRC and LVS do not see inside them, and their power and timing rest on
typical-only views; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to
the cells' pins and no device was extracted; the ``shift`` mode was not searched for
crossings; glitch power is left out.
