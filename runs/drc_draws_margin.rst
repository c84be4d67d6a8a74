Further DRC draws on release 1.1
================================

Sign-off's DRC check runs the kit's deck on 172 of the die's 858 windows, drawn by the
run's seed. After the release run release-3, run drc-draws ran the check alone on the
same layout (margin-9, final DEF f58e7108, in the clean clone of commit c98fe8e) with
eight other seeds, each as ``signoff run signoff/bromo_rte_margin.toml --only drc
--seed N -j 5 --out build/signoff/drc_seedN`` (seeds 2 and 3 at ``-j 7``), three or two
at a time. Each such run is partial and signs nothing off; it only widens the sample.

====  =======  =================================================  ================
Seed  Verdict  What it showed                                     Time
====  =======  =================================================  ================
2     pass     0 violations on 172 windows; GDS equal to the      15 min 50 s
               database (wires, vias, pins, cells)
3     pass     the same                                           15 min 37 s
4     pass     the same                                           20 min 23 s
5     pass     the same                                           20 min 38 s
6     pass     the same                                           20 min 40 s
7     pass     the same                                           20 min 35 s
8     pass     the same                                           20 min 31 s
9     pass     the same                                           20 min 20 s
====  =======  =================================================  ================

Each report's drc lines read, for seed 2:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 947 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 172 of the die's 858 windows; --seed draws others
           note: 235766 markers lie in 18 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL bromo_rte-margin (not signed off): 1 passed; not run: ...

With release-3's default draw, nine draws of 172 windows ran with 0 violations. How
many distinct windows they cover was not counted, since the draws may overlap: at
least 172 and at most all 858 windows. The deck still did not run on the whole die in
one run, and the memories stay black boxes taken as their LEF pins.
