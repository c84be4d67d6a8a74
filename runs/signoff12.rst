Whole sign-off of release 1.2
=============================

Run full-6 was ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit f1ecb71 with an empty build folder. Make built release 1.2's layout from
synthesis to the final GDS (final DEF SHA-256 3edc24f5, the same as layout-12-2's and
CI run ci-11's), rebuilt releases 1.0 and 1.1 from commit c98fe8e beside it with their
final DEFs bit for bit (4c62932b and f58e7108), ran the project's own checks of the
final layout and then the whole ``signoff run signoff/bromo_rte-1.2.toml -j 8`` in both
modes (``func`` and ``shift``). The sign-off took 2 hours 2 minutes.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 630 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  slack        36 of 36 items passed, 2992 s
   PASS  clocks       10 of 10 items passed, 6110 s
   PASS  power        3 of 3 items passed, 6487 s
   PASS  ir           2 of 2 items passed, 7080 s
   PASS  routing      5 of 5 items passed, 7339 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bromo_rte-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Antenna, rebuilt, levels and faults had nothing to judge, and record wrote the 17 main
figures under ``bromo_rte-1.2`` into ``runs/signoff.csv``, beside the rows of releases
1.0 and 1.1. ``signoff/pending`` was empty. The release bars were run afterwards in the
same clone as run release-4 (record release4), and passed.

Own checks
----------

=====================  =========  ===========================================================
Check                  Verdict    What it showed
=====================  =========  ===========================================================
floorplan, placed      pass       8 of 8; South port 429 cells, 0 outside its area
floorplan, final       pass       8 of 8; chains of 842 flops, none enters a stripe twice;
                                  South port 444 cells, 0 outside its area
scan shift             pass       26,944 flops on 32 chains, the 25 spare flops among them
four-state reset       pass       no control output unknown after reset
clock report           pass       insertion 331.6 to 364.0 ps at SS and 220.6 to 252.1 ps at
                                  FF, skew 32.4 and 31.5 ps
cell mix               pass       SLVT 1.23%, hold buffers 2.70% (7,036 cells), utilization
                                  65.0%
equivalence            pass       the final netlist equal to the RTL in 30 s
=====================  =========  ===========================================================

Sign-off figures
----------------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
setup slack, worst of modes, corners   +13.96 ps, func at SS
hold slack, worst of modes, corners    +13.74 ps, func at FF
clock skew among registers (SS)        28.8 ps
port registers from the mean (SS, FF)  12.9 ps and 8.3 ps
clock pin slew at TT                   34.1 ps, limit 60 ps
power on the workload, TT (estimate)   241.2 mW, 196.5 mW of it in the memories
static IR drop (estimate)              1.10% VDD, 0.97% VSS
cell area, placed cells                21,997 um2, 142,952
wire length                            1,554 mm
DRC                                    0 violations on 172 of 858 windows
mutants, coverage                      28 of 30 and 18 of 20; 99.85% and 99.56%
=====================================  ==========================================

Worst paths
-----------

The three worst setup paths at SS are West ACK inputs into their port registers:
``ack_data[208]`` into ``u_ack_port.out_data[208]`` at +13.96 ps, ``ack_data[124]`` into
``u_ack_port.spare_data[124]`` at +14.0 ps and ``ack_data[121]`` into
``u_ack_port.out_data[121]`` at +14.1 ps. Each input carries four hold buffers (128 ps)
ahead of its port buffer, because the input's minimum delay of 0 against port
registers clocked near the mean needs them, and the ECO stage stopped at its 14 ps
margin on the flow's timing.

The three worst hold paths at FF are ``g_slice[1].u_slice.u_sched.memory_read[6]``
into the enable of memory ``u_rec6`` at +13.74 ps, and two scan shift paths, into the
SI pins of ``u_sched.payload_high[54]`` and ``u_scoreboard.m2_sack[224]`` in slice 1, at
+14.0 ps. The memory's hold check rests on its typical-only view, derated by 10%, and
the shift paths on the ECO stage's 14 ps hold margin.
