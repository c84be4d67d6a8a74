Hand-off views of release 1.2
=============================

Run handoff-4 was ``make handoff THREADS=8 HANDOFF_RUN=handoff-4`` in the working build
of commit 55c62a5, whose final layout is layout-12-2 (SHA-256 3edc24f5, the same DEF
that the clean sign-off run full-6 built). It wrote the 16 views of release 1.2 into
``build/bromo_rte/handoff``, each Liberty view in a session of its own from that
corner's SPEF, which is OpenROAD's extraction as sign-off makes it. It then built
release 1.1's views from its commit in ``build/release-1.1`` and compared the two
abstracts. Every check passed.

.. code-block:: text

   handoff: VDD has 149 M9 straps, 149 M9 port shapes in the abstract, 0 straps missing
   handoff: VSS has 149 M9 straps, 149 M9 port shapes in the abstract, 0 straps missing
   check_sdc: build/bromo_rte/handoff/bromo_rte_func.sdc loads
   check_sdc: build/bromo_rte/handoff/bromo_rte_shift.sdc loads
   check_views: LEF macro bromo_rte, 326.538 by 252.180 um, 1329 signal pins, supplies VDD VSS
   check_views: bromo_rte_ss.lib loads, its 1329 pins match the LEF
   check_views: bromo_rte_tt.lib loads, its 1329 pins match the LEF
   check_views: bromo_rte_ff.lib loads, its 1329 pins match the LEF
   compare_pins: 1331 pins in build/bromo_rte/handoff/bromo_rte.lef, 1331 in build/release-1.1/build/bromo_rte_margin/handoff/bromo_rte.lef
   PASS pins equal

The first try of the same command stopped in release 1.1's part: its manifest script
asks git for the commit, and ``make releases`` had exported release 1.1's files without
a repository. ``make releases`` now checks the commit out with a clone, and the second
try passed. The manifest of release 1.2 was written again after the documents were
committed, and names commit b1fe124 with no local changes; the views did not change.

Timing views read back
----------------------

Each Liberty view was read into a top that holds one instance of the block and timed
with the block's functional constraints, and the routed netlist was timed flat with
the same corner's SPEF. The largest differences over the 13 interface directions,
view less flat:

======  ===========================  ===========================
Corner  Setup                        Hold
======  ===========================  ===========================
SS      -1.4 ps, ``ack`` input       +0.8 ps, ``app`` input
TT      -0.5 ps, ``drsp`` output     +0.5 ps, ``app`` input
FF      -0.4 ps, ``drsp`` output     +0.3 ps, ``app`` input
======  ===========================  ===========================

Release 1.1's views (handoff-3) differed by up to 0.5 ps in setup and 1.2 ps in hold.
The views were not read into a chip-level flow, and they are not under sign-off's
rebuilt check.
