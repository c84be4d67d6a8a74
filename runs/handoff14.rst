Hand-off views of release 1.4
=============================

Run handoff-6 was ``make handoff THREADS=8 HANDOFF_RUN=handoff-6`` in the clean clone
of commit 8e7731c that ran full-8, on release 1.4's final layout layout-14-1 (DEF
943d336d). It wrote the 16 views of release 1.4 into ``build/bromo_rte/handoff``, each
Liberty view in a session of its own from that corner's extraction, with the
functional SDC at 640 ps and the shift SDC, which now leaves ``scan_en`` free. It then
built release 1.2's views from its commit in ``build/release-1.2`` and compared the
two abstracts. Every check passed.

.. code-block:: text

   handoff: VDD has 149 M9 straps, 149 M9 port shapes in the abstract, 0 straps missing
   handoff: VSS has 149 M9 straps, 149 M9 port shapes in the abstract, 0 straps missing
   check_sdc: func clk period 640.000000 ps, propagated
   check_sdc: shift clk period 5000.000000 ps, propagated
   check_views: LEF macro bromo_rte, 326.538 by 252.180 um, 1329 signal pins, supplies VDD VSS
   check_views: bromo_rte_ss.lib loads, its 1329 pins match the LEF
   check_views: bromo_rte_tt.lib loads, its 1329 pins match the LEF
   check_views: bromo_rte_ff.lib loads, its 1329 pins match the LEF
   manifest: build/bromo_rte/handoff/manifest.txt, 16 views of release 1.4, run handoff-6, at 8e7731c34948ce1f46e536dfab4fb67b93456a15
   compare_pins: 1331 pins in build/bromo_rte/handoff/bromo_rte.lef, 1331 in build/release-1.2/build/bromo_rte/handoff/bromo_rte.lef
   PASS pins equal

Each Liberty view was read into a top that holds one instance of the block and timed
with the block's functional constraints, and the routed netlist was timed flat with the
same corner's extraction. Both count the port budgets from the clock port. The largest
differences over the 13 interface directions, view less flat:

======  ===============================  ===============================
Corner  Setup                            Hold
======  ===============================  ===============================
SS      -0.8 ps, ``seg_`` outputs        +0.9 ps, ``app_`` inputs
TT      -0.5 ps, ``drsp_`` outputs       +0.9 ps, ``app_`` inputs
FF      -0.4 ps, ``drsp_`` outputs       +1.1 ps, ``app_`` inputs
======  ===============================  ===============================

The Liberty views are of the functional mode, in which ``scan_en`` is held at 0, so
they have no arc for it. The views were not read into a chip-level flow.
