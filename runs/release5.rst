Release run of release 1.4
==========================

Run release-5 was ``signoff run signoff/bromo_rte-1.4.toml --release -j 8 --out
build/signoff/release`` in the clean clone of full-9 (record signoff14), after a pull to
commit 1ea583a. The commits after 1796c52 change the bench and reference model (the
slice fence check, record function8), the README and the run records, among them
``runs/signoff.csv`` as full-9 wrote it. Before the run, ``make final releases
THREADS=8`` in that clone rebuilt nothing in 37 s and found the final DEFs of releases
1.0, 1.1 and 1.2 bit for bit; release 1.4's final DEF was still full-9's (943d336d). The
run took 2 hours 36 minutes at eight cores, in both modes, on signoff 1.6d, the version
that ran full-9.

The verdict was the line below. The report lists no check as not run, and
``signoff/pending`` was empty.

.. code-block:: text

   SIGNOFF PASS bromo_rte-1.4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's figures with the ``bromo_rte-1.4`` rows of
``runs/signoff.csv``, which full-9 wrote:

.. code-block:: text

   listed: 0 figures are not in runs/signoff.csv (--record writes them)
   measured: 0 recorded figures were not measured
   bench_ack_per_cycle: 1, recorded as 1 (within 0.02)
   bench_ack_to_resend_cycles: 14, recorded as 14 (within 0.28)
   bench_holes_per_cycle: 1, recorded as 1 (within 0.02)
   bench_resend_bytes_per_cycle: 32, recorded as 32 (within 0.64)
   bench_slice_ack_per_cycle: 0.506, recorded as 0.506 (within 0.0101)
   cell_area_um2: 21765, recorded as 21765 (within 435)
   core_area_um2: 79865, recorded as 79865 (within 1.6e+03)
   die_area_um2: 82346, recorded as 82346 (within 1.65e+03)
   excepted_endpoints: 0, recorded as 0 (within 0.02)
   exceptions: 1, recorded as 1 (within 0.02)
   hold_slack_ns: 0.011042, recorded as 0.011042 (within 0.0128)
   period_ns: 0.64, recorded as 0.64 (within 0.0128)
   power_mw: 248.67, recorded as 248.67 (within 4.97)
   setup_slack_ns: 0.00893, recorded as 0.00893 (within 0.0128)
   synth_cells: 1.1691e+05, recorded as 1.1691e+05 (within 2.34e+03)
   timed_endpoints: 1.4113e+05, recorded as 1.4113e+05 (within 2.82e+03)
   wire_length_um: 1.5265e+06, recorded as 1.5265e+06 (within 3.05e+04)

Setup was +8.9 ps at SS and hold +11.0 ps at FF, the worst of both modes and three
corners, as in full-9. The bench, coverage, mutant and gate-level checks ran the bench
of commit 1ea583a, with the slice fence check: mutants 28 of 30 and 18 of 20 caught,
coverage 100% of lines and 100% of branches.

The report's lines, without its notes:

.. code-block:: text

   signoff 1.6d: bromo_rte-1.4 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  bench        15 of 15 items passed, 121 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 123 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  placement    4 of 4 items passed, 433 s
   PASS  mutants      2 of 2 items passed, 572 s
   PASS  crossings    4 of 4 items passed, 584 s
   PASS  frozen       3 of 3 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  lvs          7 of 7 items passed, 1016 s
   PASS  rtl          7 of 7 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  grid         7 of 7 items passed, 1990 s
   PASS  power        3 of 3 items passed, 3409 s
   PASS  macros       11 of 11 items passed, 3410 s
   PASS  electrical   13 of 13 items passed, 3879 s
   PASS  parasitics   3 of 3 items passed, 3882 s
   PASS  slack        36 of 36 items passed, 3894 s
   PASS  corners      11 of 11 items passed, 3895 s
   PASS  ir           2 of 2 items passed, 6081 s
   PASS  exceptions   3 of 3 items passed, 8318 s
   PASS  constrained  19 of 19 items passed, 8321 s
   PASS  clocks       10 of 10 items passed, 8321 s
   PASS  sdc          20 of 20 items passed, 8323 s
   PASS  routing      5 of 5 items passed, 9369 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bromo_rte-1.4: 30 passed; not applicable: antenna, rebuilt, levels, faults
