Whole sign-off of release 1.4
=============================

Run full-8 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
commit 8e7731c. In that clone ``make releases THREADS=8`` had first rebuilt releases
1.0, 1.1 and 1.2 from their commits into an empty build folder, bit for bit, and
``make final THREADS=8`` at commit 40ed2b9 had built release 1.4's layout (run
layout-14-1). The commits between 40ed2b9 and 8e7731c changed ``design.json`` (the
bench's runs), so make ran synthesis again; it wrote the same netlist, and no later
stage ran. The final DEF is 943d336d.

.. code-block:: text

   releases: release 1.0 final DEF rebuilt bit for bit, SHA-256 4c62932b6ae42c0b7aabb99eba9bba5008dd7889820490d1a186a82858ef7bc1
   releases: release 1.1 final DEF rebuilt bit for bit, SHA-256 f58e71085d678b321af40a5e0dd2f8defe2b4e7bc057dd1e82182ad0043982c0
   releases: release 1.2 final DEF rebuilt bit for bit, SHA-256 3edc24f595fc6edede269cad2faf2c37143ad4f70f546c3ac326594f07ca4ae7

It then ran the project's own checks of the final layout and the whole ``signoff run
signoff/bromo_rte-1.4.toml -j 8`` in both modes (``func`` and ``shift``). The run did
not finish. After 3 hours 45 minutes it had passed 23 checks and was auditing the
``shift`` mode's constraints, one port after another in a single process, for the sdc,
constrained and exceptions checks; the ``func`` mode's audit had taken an hour alone.
Clocks, routing, levels, goals, faults and record had not printed, and the run was
stopped there, so release 1.4 has no verdict and
``runs/signoff.csv`` no rows for it. Full-7 took 2 hours 9 minutes in all on release
1.3; this run shared the machine with other runs for its first half.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 999 s
   PASS  lvs          7 of 7 items passed, 1734 s
   PASS  gatesim      24 of 24 items passed, 2209 s
   PASS  drc          3 of 3 items passed, 3395 s
   PASS  power        3 of 3 items passed, 3778 s
   PASS  ir           2 of 2 items passed, 6924 s
   PASS  electrical   13 of 13 items passed, 7603 s
   PASS  slack        36 of 36 items passed, 7630 s
   PASS  corners      11 of 11 items passed, 7630 s

The 23 checks that passed are lock, size, design, structure, bench, coverage, equiv,
mutants, frozen, lvs, rtl, gatesim, grid, crossings, drc, power, macros, placement, ir,
electrical, parasitics, slack and corners; antenna and rebuilt had nothing to judge.
Sign-off's early run on the placed DEF (run early-8) passed sdc, constrained and
exceptions in both modes with the new ``shift`` constraints, but that run times ideal
clocks and does not stand in for the final audit.

The frozen check found 0 changes to the pins, the pin order and the outline against
release 1.2's final DEF. ``signoff/pending`` was empty. The release bars have not been
run on release 1.4. The whole sign-off must be run again to reach a verdict.

Own checks
----------

=====================  =========  ===========================================================
Check                  Verdict    What it showed
=====================  =========  ===========================================================
floorplan, placed      pass       9 of 9; South port 421 cells, 0 outside its area; 25 spare
                                  islands, none between macro columns
floorplan, final       pass       9 of 9; 32 chains of 837 to 838 flops, none enters a stripe
                                  twice; South port 497 cells, 0 outside its area
scan shift             pass       26,785 flops on 32 chains, the spare flops among them
four-state reset       pass       no control output unknown after reset
clock report           pass       insertion 331.2 to 366.7 ps at SS and 220.2 to 247.8 ps at
                                  FF, skew 35.5 and 27.6 ps
cell mix               pass       SLVT 13.22%, hold buffers 3.66% (9,133 cells, none RVT),
                                  utilization 64.7%
equivalence            pass       the final netlist equal to the RTL in 73 s
=====================  =========  ===========================================================

Sign-off figures
----------------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
setup slack, worst of modes, corners   +8.9 ps, func at SS (TT +77.8, FF +113.1)
hold slack, worst of modes, corners    +11.0 ps, func and shift at FF (TT +17.2)
scan_en in the shift mode              +1,721 ps of setup at SS, to a clock gate
power on the workload, TT (estimate)   248.7 mW summed from the power table, 201.8 mW
                                       of it in the memories
leakage at TT (estimate)               3.25 mW
synthesized cells, routed cells        116,933 and 140,957
static IR drop (estimate)              1.14% VDD, 1.01% VSS
DRC                                    0 violations on 172 of 858 windows
mutants, coverage                      28 of 30 and 18 of 20; 100% and 100%
=====================================  ==========================================

Worst paths
-----------

The three worst setup paths at SS are inputs: ``scan_in[4]`` into the first flop of its
chain at +8.9 ps, and ``cpl_ready`` into ``u_cpl_port.out_data[28]`` and ``[37]`` at
+9.6 and +9.8 ps. Their minimum input delay of 0 counts from the mean arrival, so their
hold buffers at FF set what setup keeps. The flow's own extraction read this class
1.2 ps worse, +7.7 ps on ``cpl_ready`` (record layout14).

The three worst hold paths at FF, in both modes, are register paths in slice 1's search
buffer and capture registers (``stored[3]`` into ``stored[10]``, ``stored[16]`` into
``stored[51]``, ``captured[0]`` into ``captured[25]``), at +11.0 and +11.1 ps, where
the ECO stage padded hold to its 11 ps aim.

In the ``shift`` mode ``scan_en`` is now timed: its worst path reaches a clock gate's
test enable in slice 0's search buffer with +1,721 ps of setup at SS, and its hold is
not among the worst. Before release 1.4 both modes held it by case analysis.
