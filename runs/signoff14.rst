Whole sign-off of release 1.4
=============================

Run full-9 was ``make -j 2 signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone
of commit 1796c52 with an empty build folder. Make built release 1.4's layout, which came out as layout-14-1 again
(final DEF 943d336d), and beside it ``make releases`` rebuilt releases 1.0, 1.1 and 1.2
from their commits, bit for bit:

.. code-block:: text

   releases: release 1.0 final DEF rebuilt bit for bit, SHA-256 4c62932b6ae42c0b7aabb99eba9bba5008dd7889820490d1a186a82858ef7bc1
   releases: release 1.1 final DEF rebuilt bit for bit, SHA-256 f58e71085d678b321af40a5e0dd2f8defe2b4e7bc057dd1e82182ad0043982c0
   releases: release 1.2 final DEF rebuilt bit for bit, SHA-256 3edc24f595fc6edede269cad2faf2c37143ad4f70f546c3ac326594f07ca4ae7

It then ran the project's own checks of the final layout, which all passed, and the
whole ``signoff run signoff/bromo_rte-1.4.toml -j 8 --record`` in both modes
(``func`` and ``shift``). The sign-off took 2 hours 26 minutes, and the whole make 3
hours 8 minutes. Short bench runs shared its first ten minutes, and runs ci-13 and
function-8 shared the machine while sign-off timed the modes, one thread at a time. The
verdict:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 7099 s
   PASS  constrained  19 of 19 items passed, 7099 s
   PASS  sdc          20 of 20 items passed, 7100 s
   PASS  routing      5 of 5 items passed, 8732 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bromo_rte-1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 checks are lock, size, design, structure, bench, coverage, equiv, mutants,
frozen, lvs, rtl, gatesim, grid, crossings, drc, power, macros, placement, ir,
electrical, parasitics, slack, corners, sdc, constrained, exceptions, clocks, routing
and goals. The frozen check found 0 changes to the pins, the pin order and the outline
against release 1.2's final DEF, and ``signoff/pending`` was empty. The 17 figures of
release 1.4 are now in ``runs/signoff.csv``.

The constraint audit, which stopped run full-8, took 33 minutes for the ``shift`` mode
and about as long for the ``func`` mode here. Full-8 (commit 8e7731c, same final DEF)
had passed 23 checks with the same figures before it was stopped in that audit after 3
hours 45 minutes, while other runs shared the machine; it has no verdict.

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

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
setup slack, worst of modes, corners       +8.9 ps, func at SS (TT +77.8, FF +113.1)
hold slack, worst of modes, corners        +11.0 ps, func and shift at FF (TT +17.2)
``scan_en`` in the shift mode              +1,721 ps of setup at SS, to a clock gate
mean register arrival                      321.0 ps at SS, 251.8 at TT, 216.5 at FF
largest port register gap from that mean   12.4 ps at SS, 9.2 at TT, 10.4 at FF, 0 of
                                           1,877 over the 32 ps limit
clock skew, clock pin slew at TT           33.0 ps, 32.1 ps
power on the workload, TT (estimate)       248.7 mW, 201.8 mW of it in the memories
leakage at TT (estimate)                   3.25 mW
synthesized cells, routed cells            116,911 (the flow counts 116,933), 140,957
timed endpoints, exceptions                141,129; 1 exception, 0 excepted endpoints
static IR drop (estimate)                  1.14% VDD, 1.01% VSS
DRC                                        0 violations on 172 of 858 windows
mutants, coverage                          28 of 30 and 18 of 20; 100% and 100%
=========================================  ==========================================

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

Not run
-------

The release bars (``--release``) were not part of this run. The DRC deck ran on 172 of
the die's 858 windows, and the memories' timing, power and IR drop rest on their
typical-only views.
