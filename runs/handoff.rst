Hand-off views from a clean checkout
====================================

Run handoff-2 was ``make handoff`` in a fresh clone of commit b8fe9e5 with an empty
build folder, at eight threads, on the final layout eco-6. The flow had run first in
that clone, from synthesis through the ECO stage to the final GDS, and its DEF came out
identical to eco-6's in the working build (SHA-256 4c62932b6a...). The views then took
about four minutes. Every check that the hand-off rules make passed: the abstract's M9
straps against the layout, each mode's constraints loaded alone with the netlist and
no message, and each timing view loaded beside the LEF with its pins matched.

.. code-block:: text

   handoff: VDD has 149 M9 straps, 149 M9 port shapes in the abstract, 0 straps missing
   handoff: VSS has 149 M9 straps, 149 M9 port shapes in the abstract, 0 straps missing
   check_views: LEF macro bromo_rte, 326.538 by 252.180 um, 1329 signal pins, supplies VDD VSS
   check_views: bromo_rte_ss.lib loads, its 1329 pins match the LEF
   check_views: bromo_rte_tt.lib loads, its 1329 pins match the LEF
   check_views: bromo_rte_ff.lib loads, its 1329 pins match the LEF
   manifest: build/bromo_rte/handoff/manifest.txt, 16 views of run bromo_rte at b8fe9e50f820538091d63d6a612e3efea6aa3019

The manifest that the run wrote:

.. code-block:: text

   view                         corner/mode  file                      bytes
   GDS                          -            bromo_rte.gds         314358148
   LEF abstract                 -            bromo_rte.lef           5737406
   Liberty                      ss, func     bromo_rte_ss.lib        3529556
   Liberty                      tt, func     bromo_rte_tt.lib        3467625
   Liberty                      ff, func     bromo_rte_ff.lib        3457729
   netlist                      -            bromo_rte.v            54354993
   netlist with supplies (LVS)  -            bromo_rte_lvs.v        79730421
   DEF                          -            bromo_rte.def         309222537
   SPEF                         ss           bromo_rte_ss.spef     246650544
   SPEF                         tt           bromo_rte_tt.spef     246650537
   SPEF                         ff           bromo_rte_ff.spef     246650540
   SDC                          func         bromo_rte_func.sdc       710698
   SDC                          shift        bromo_rte_shift.sdc      712027
   pin order                    -            bromo_rte_pins.tsv        70994
   clock report                 ss           clock_report_SS.txt        1512
   clock report                 ff           clock_report_FF.txt        1514

Each Liberty view was written in a session with only its own corner loaded, and their
clock-to-output arcs differ by corner: ``cpl_valid`` rises 468 ps after the clock pin
at SS, 355 ps at TT and 292 ps at FF (first entry of each table). The kit has one set
of RC rules, so the three SPEF files of 8.6 million lines differ only in the last digit
of about 200 values (194 lines between SS and TT, 220 between SS and FF).

An earlier run, handoff-1, built the same views in the same way from a clean clone of
commit eabc20f on eco-5, with the same checks passing. Not checked in either run: the
views were not read into a chip-level flow, and the GDS was not merged with memory
layouts, which the kit does not have.
