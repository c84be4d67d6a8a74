Runs
====

One row per run that decided something. Timing is at SS 0.63 V 100 C with scan flops,
5% OCV and 20 ps uncertainty; placed runs use an ideal clock. Hold, DRC and routing
figures stand blank until a run reaches that stage. Cell area counts the standard cells
without the macros (29,494 um2 at two slices), after the stage named, or at synthesis
where the run kept no later figure. Records of the runs are the other files in this
folder.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Utilization
     - Cell area (um2)
     - Record
   * - synth-4s-a
     - first full RTL, 4 slices
     - synthesis
     - 213,138
     - 
     - 
     - 
     - 
     - 
     - 
     - 30,570 (synthesized)
     - synth_slice_count
   * - place-4s-a
     - first full RTL, 4 slices
     - placement
     - 
     - -541
     - -849
     - 
     - 
     - 
     - 81.9%
     - 
     - synth_slice_count
   * - place-4s-b
     - d84279a, 4 slices
     - placement
     - 169,129
     - -211
     - -331
     - 
     - 0
     - 
     - 76.0%
     - 24,560 (synthesized)
     - synth_slice_count
   * - place-4s-c
     - 970a98d, 4 slices
     - placement
     - 181,057
     - -353
     - -328
     - 
     - 0
     - 
     - 77.3%
     - 
     - synth_slice_count
   * - place-2s-a
     - 970a98d, 2 slices
     - placement
     - 102,657
     - +13.8
     - 0
     - 
     - 0
     - 
     - 62.4%
     - 
     - place_two_slices
   * - place-2s-d
     - 34bbeb6 flow, RTL under edit
     - placement
     - 104,888
     - +19.6
     - 0
     - 
     - 0
     - 
     - 62.3%
     - 
     - place_two_slices
   * - place-2s-e
     - 3ae0ce0 (CI clone)
     - placement
     - 106,067
     - +27.6
     - 0
     - 
     - 0
     - 
     - 62.2%
     - 16,184 (synthesized)
     - ci: make ci passed
   * - route-2s-a
     - c8d88ff with fence edit
     - route
     - 
     - +12.5
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 64.0%
     - 
     - signoff_full1, clock_tree_trial
   * - full-1
     - route-2s-a
     - sign-off
     - 
     - slack pass
     - 
     - slack pass
     - 
     - drc pass
     - 
     - 
     - signoff_full1
   * - route-2s-b
     - aa77a3a to 7a3229e
     - route
     - 106,067
     - +9.5
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 
     - 16,184 (synthesized)
     - clock_tree_trial
   * - mutants-1
     - 8614976
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 20 of 30, 17 of 20 caught
   * - mutants-2
     - dca17f8
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 24 of 30, 17 of 20 caught
   * - mutants-3
     - 58a2c5d
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 28 of 30, 17 of 20 caught; coverage 100% lines, 99.5% branches
   * - mutants-4
     - cb05a42
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 28 of 30, 18 of 20 caught; coverage 100% lines, 99.5% branches; rtl_freeze
   * - route-4
     - RTL aa57367, flow 55ecbd6
     - route
     - 129,884
     - +5.7
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 64.1%
     - 21,306
     - clock_skew, equiv_scan_stitch, rtl_freeze
   * - ci-5
     - 9d36c70 (CI clone)
     - route
     - 129,884
     - +5.7
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 64.1%
     - 21,306
     - ci: make ci passed in 27 min 8 s; final DEF identical to route-4's
   * - full-2
     - route-4, ac83fc9
     - sign-off
     - 129,884
     - SIGNOFF PASS; slack +17.1
     - 0
     - slack pass, +7.3 (FF)
     - 
     - drc pass
     - 
     - 21,306
     - signoff_full2
   * - synth-5
     - fd59d8b
     - synthesis
     - 119,138
     - 
     - 
     - 
     - 
     - 
     - 
     - 17,221 (synthesized)
     - rtl_after_freeze
   * - route-5a
     - fd59d8b, flow cb627a7
     - clock tree
     - 144,755
     - -140.5
     - -40.2
     - +0.9 (FF)
     - 
     - 
     - 
     - 22,092
     - route5; stopped after the clock tree
   * - route-5b
     - 98a4062
     - route
     - 157,041
     - -20.6
     - -1.20
     - +3.4 (FF)
     - 0
     - 0
     - 66.6%
     - 23,345
     - route5, eco_first
   * - eco-5b
     - route-5b
     - ECO
     - 157,070
     - -16.8
     - -0.93
     - +6.3 (FF)
     - 0
     - 0
     - 
     - 23,346
     - eco_first; failed on setup, as it should
   * - route-5
     - 56c209e, flow ce93788
     - route
     - 149,590
     - +13.3
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 65.8%
     - 22,649
     - route5
   * - pre5
     - route-5, ce93788
     - sign-off, 18 checks
     - 
     - slack +12.3
     - 
     - slack +4.2 (FF)
     - 
     - drc pass
     - 
     - 22,649
     - route5; electrical failed on two port buffers
   * - eco-5
     - route-5, flow 399f077
     - ECO, final
     - 149,601
     - +4.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 65.8%
     - 22,650
     - route5; judged by full-3
   * - function6
     - 8e34d44
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 12 of 12, 99.8% of lines, 99.3% of branches, 27 of 30 and 18 of 20 caught; function6
   * - ci-6
     - 86ca6b6 (CI clone)
     - route, ECO, final
     - 149,601
     - +4.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 65.8%
     - 22,650
     - ci: make ci passed in 21 min 29 s; final DEF identical to eco-5's
   * - handoff-1
     - eabc20f (clean clone)
     - flow, hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff; 16 views, DEF identical to eco-5's
   * - full-3
     - eabc20f (clean clone)
     - whole sign-off, stopped
     - 
     - slack -3.4
     - 
     - slack +4.2 (FF)
     - 
     - drc pass
     - 65.8%
     - 22,650
     - signoff_full4; setup failed on rst_n, 19 checks passed, stopped after 80 minutes
   * - mutants-7
     - 61e1607
     - bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 12 of 12, 28 of 30 and 18 of 20 caught; survivor 27 caught by the SACK order case
   * - ci-7
     - 61e1607 (CI clone)
     - route, ECO, final
     - 149,601
     - +4.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 65.8%
     - 22,650
     - ci: make ci passed in 20 min 54 s beside full-3; final DEF identical to eco-5's
   * - eco-6
     - route-5, flow b8fe9e5
     - ECO, final
     - 149,601
     - +11.9
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 65.8%
     - 22,650
     - route5; final layout
   * - slack7
     - eco-6, b8fe9e5
     - sign-off slack, electrical
     - 
     - slack +4.7
     - 
     - slack +4.2 (FF)
     - 
     - 
     - 
     - 
     - route5; electrical 13 of 13
   * - handoff-2
     - b8fe9e5 (clean clone)
     - flow, hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff; 16 views, DEF identical to eco-6's
   * - full-4
     - b8fe9e5 (clean clone), eco-6
     - whole sign-off
     - 149,601
     - slack +4.7
     - 
     - slack +4.2 (FF)
     - 
     - drc pass
     - 65.8%
     - 22,650
     - signoff_full4; SIGNOFF PASS, 28 checks, 242.2 mW, IR 1.11%
   * - ci-8
     - 0da03dc (CI clone)
     - route, ECO, final
     - 149,601
     - +11.9
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 65.8%
     - 22,650
     - ci: make ci passed in 17 min 51 s; final DEF identical to eco-6's
   * - release-1
     - 9f07c76 (clean clone), eco-6
     - release run, stopped
     - 
     - slack +4.7
     - 
     - slack +4.2 (FF)
     - 
     - drc pass
     - 
     - 
     - signoff_full4; 22 checks passed under the release bars, stopped in the shift audit
   * - release-2
     - 4044275 (clean clone), eco-6
     - release run
     - 149,601
     - slack +4.7
     - 
     - slack +4.2 (FF)
     - 
     - drc pass
     - 65.8%
     - 22,650
     - release2; SIGNOFF PASS under the release bars, 29 checks, record matched
   * - margin-1
     - 56c209e, eco-6
     - margin ECO
     - 150,924
     - +18.0
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 
     - 
     - eco_margin; hold repair upsized 63 of release 1.0's hold buffers and moved 30
   * - margin-7
     - 56c209e, eco-6
     - margin ECO
     - 150,924
     - +18.0
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 65.9%
     - 22,755
     - eco_margin; own clock report failed, 113.9 ps of skew from a spare flop
   * - margin-9
     - 56c209e, eco-6
     - margin ECO
     - 150,924
     - +18.0
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 65.9%
     - 22,755
     - eco_margin; release 1.1's layout, no cell of release 1.0 moved
   * - handoff-3
     - 697e439 (clean clone)
     - hand-off views of release 1.1
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff_margin; 16 views, each Liberty view read back within 0.5 ps of setup and 1.2 ps of hold
   * - full-5
     - 697e439 (clean clone), margin-9
     - whole sign-off of release 1.1
     - 150,924
     - slack +18.1
     - 
     - slack +13.8 (FF)
     - 
     - drc pass
     - 65.9%
     - 22,755
     - signoff_margin; SIGNOFF PASS, 29 checks, goals of 10 ps met, 17 figures recorded
   * - ci-9
     - f95bdbc (clean clone), eco-6 and margin-9
     - make ci, with the margin ECO
     - 150,924
     - +18.0
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 65.9%
     - 22,755
     - ci: make ci passed in 18 min 2 s; both final DEFs identical to eco-6's and margin-9's
   * - release-3
     - c98fe8e (clean clone), margin-9
     - release run of release 1.1
     - 150,924
     - slack +18.1
     - 
     - slack +13.8 (FF)
     - 
     - drc pass
     - 65.9%
     - 22,755
     - release3; SIGNOFF PASS under the release bars, 30 checks, record matched full-5
   * - drc-draws
     - c98fe8e (clean clone), margin-9
     - sign-off's DRC alone, seeds 2 to 9
     - 
     - 
     - 
     - 
     - 
     - drc pass (8 of 8)
     - 
     - 
     - drc_draws_margin; 0 violations in each draw of 172 windows
   * - ci-10
     - c0d9d29 (clean clone), eco-6 and margin-9
     - make ci, with the margin ECO
     - 150,924
     - +18.0
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 65.9%
     - 22,755
     - ci: .ci/run with an empty HOME passed in 19 min 31 s; both final DEFs identical to eco-6's and margin-9's
   * - layout-12-1
     - frozen (aa57367 and after), flow of release 1.2 before its review
     - final, with the ECO stage
     - 142,614
     - +14.4
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 65.1%
     - 22,082
     - layout12: insertion 323.5 to 375.4 ps; chain 12 entered a stripe twice
   * - cts-trials
     - frozen, layout-12-1's placement
     - route, seven clock tree settings at four threads
     - 
     - -0.4 to +13.3
     - 
     - 
     - 0
     - 0
     - 
     - 
     - layout12: routed insertion 386.7 ps (release 1.1's settings) to 353.7 ps
   * - releases-1
     - c98fe8e, by make releases at e7df4df
     - releases 1.0 and 1.1 rebuilt from release 1.1's commit
     - 149,601 and 150,924
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
     - layout12: final DEFs 4c62932b and f58e7108, bit for bit
   * - layout-12-2
     - frozen, flow of commit e7df4df
     - final, with the ECO stage
     - 142,952
     - +13.4
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 65.0%
     - 21,997
     - layout12: insertion 331.6 to 364.0 ps, skew 32.4 ps; hold buffers 2.70%
   * - scan-order
     - frozen, layout-12-2's placement without the new chain order
     - route
     - 
     - -34.8
     - 
     - +4.2 (FF)
     - 0
     - 
     - 
     - 
     - layout12: 14,118 hold cells (4.90%) against 6,466 (2.41%) with it
   * - frozen-try
     - f1ecb71's configuration with logic kept, on layout-12-2
     - sign-off, frozen only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - layout12: 26,813 registers differ from release 1.1, so logic is left out
   * - peek-12
     - frozen, layout-12-2 at commit f1ecb71's configuration
     - sign-off, slack and electrical only
     - 142,952
     - +13.96
     - 0
     - +13.74 (FF)
     - 
     - 
     - 
     - 
     - layout12: the flow's worst paths within 0.78 ps of sign-off's
   * - ci-11
     - f1ecb71 (clean clone, empty HOME)
     - make ci
     - 142,952
     - +13.4
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 65.0%
     - 21,997
     - signoff12: .ci/run passed in 30 min 11 s beside full-6's layout, routed in 7 min 39 s; final DEF 3edc24f5
   * - full-6
     - f1ecb71 (clean clone, empty build folder)
     - make signoff, with --record
     - 142,952
     - +13.96
     - 0
     - +13.74 (FF)
     - 0
     - 0
     - 65.0%
     - 21,997
     - signoff12; SIGNOFF PASS, 29 checks, goals of 10 ps met, 17 figures recorded
   * - handoff-4
     - 55c62a5, layout-12-2
     - make handoff
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff12: 16 views, read back within 1.4 ps, abstract pins equal release 1.1's
   * - release-4
     - 32eb5a9 (clean clone of full-6), layout-12-2
     - release run of release 1.2
     - 142,952
     - +13.96
     - 0
     - +13.74 (FF)
     - 0
     - 0
     - 65.0%
     - 21,997
     - release4; SIGNOFF PASS under the release bars, 30 checks, record matched full-6
   * - period-1
     - frozen, release 1.2 (layout-12-2) at 640 ps
     - final, timed again
     - 142,952
     - -24.6 (sign-off -24.0)
     - -25.6
     - +13.74 (FF, sign-off)
     - 0
     - 0
     - 65.0%
     - 21,997
     - grade13: 2,277 failing ends by class; sign-off --only slack, 2,197 of 56,877 ends

   * - layout-13-1
     - synthesis at 640 ps, SLVT free for repair
     - ECO stage
     - 141,165 (tree stage)
     - -1.1
     - 
     - +13.8 (FF)
     - 0
     - 0
     - 
     - 21,642 (tree stage)
     - grade13: routed -14.4 ps, 66 failing ends, all inputs; SLVT 22.4%

   * - layout-13-2
     - as layout-13-1, port buffers SLVT and sized, tree-stage hold on misses
     - ECO stage
     - 146,905 (routed)
     - +9.6
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 
     - 22,271 (routed)
     - grade13: stopped on the 10 ps setup bar; SLVT 24.2%

   * - layout-13-3
     - as layout-13-2, threshold recovery, spare column rule
     - final
     - 147,743
     - +5.0
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 65.4%
     - 22,358
     - grade13: SLVT 10.6%; 1,575 RVT hold buffers; worst path cpl_ready

   * - layout-13-4
     - flow of commit ed9cae9 (design review R45 to R56)
     - final
     - 147,225
     - +13.5
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 65.4%
     - 22,277
     - grade13: SLVT 10.51%, hold buffers 3.53%, none RVT
   * - layout-13-5
     - flow of commit eba0bcd, release 1.2's pins (release 1.3)
     - final, with the ECO stage
     - 145,955
     - +13.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 65.2%
     - 22,213
     - grade13: DEF ce44ac4c; SLVT 10.46%, hold buffers 4.15%; insertion 319.6 to 362.2 ps at SS, skew 42.6 ps

   * - period-2
     - layout-13-5 against 678 ps
     - final, timed again
     - 145,955
     - +51.5
     - 0
     - 
     - 
     - 
     - 
     - 
     - grade13: no failing end at 678 ps

   * - handoff-5
     - layout-13-5
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff13: 16 views, Liberty within 2.0 ps of flat timing, pins equal release 1.2's

   * - early-7
     - layout-13-5's placed DEF
     - sign-off --early
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - SIGNOFF PARTIAL: lock, placement, exceptions, constrained and sdc passed
   * - full-7
     - eba0bcd (clean clone, empty build), layout-13-5
     - whole sign-off with --record
     - 145,955
     - +13.56
     - 0
     - +11.06 (FF)
     - 0
     - 0 on 172 of 858 windows
     - 65.2%
     - 22,212
     - signoff13: SIGNOFF PASS, 29 checks; frozen 0 changes against release 1.2; releases 1.0 to 1.2 rebuilt bit for bit
   * - ci-12
     - a18a2fc (clean clone, empty HOME)
     - .ci/run, make ci
     - 145,955
     - +13.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 65.2%
     - 22,213
     - signoff13: passed in 32 min 11 s on a machine with no other runs; final DEF ce44ac4c
   * - function-7
     - 9afd54c, RTL with the six function mends, twelve bench runs
     - sign-off --only lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function7: all passed; 100% of lines and branches, 28 of 30 and 18 of 20 mutants; thirteen new cases each fail on 703c777
   * - layout-14-1
     - 40ed2b9 (clean clone, empty build)
     - final
     - 140,957
     - +7.7
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 64.7%
     - 21,765
     - layout14: release 1.4, final DEF 943d336d; scan_en tree 354 to 564 ps at SS
   * - early-8
     - 858f2e3, layout-14-1's placed DEF
     - sign-off --early
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - SIGNOFF PARTIAL: lock, placement, exceptions, constrained and sdc passed with scan_en free in the shift mode
   * - full-8
     - 8e7731c (clean clone), layout-14-1
     - whole sign-off with --record, stopped before its end
     - 140,957
     - +8.9
     - 0
     - +11.0 (FF)
     - 0
     - 0 on 172 of 858 windows
     - 64.7%
     - 21,765
     - signoff14: 23 checks passed, then stopped in the shift mode's constraint audit; no verdict, no rows recorded
   * - handoff-6
     - layout-14-1
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - handoff14: 16 views of release 1.4, Liberty within 1.1 ps of flat timing, pins equal release 1.2's
   * - full-9
     - 1796c52 (clean clone, empty build)
     - make signoff, whole sign-off
     - 140,957
     - +8.9
     - 0
     - +11.0 (FF)
     - 0
     - 0 on 172 of 858 windows
     - 64.7%
     - 21,765
     - signoff14: SIGNOFF PASS, 29 checks in both modes; releases 1.0 to 1.2 bit for bit; final DEF 943d336d; 17 figures recorded
   * - ci-13
     - 1796c52 (clean clone, empty HOME)
     - .ci/run, make ci
     - 140,957
     - +7.7
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 64.7%
     - 21,765
     - signoff14: passed in 28 min 36 s beside run full-9's single-thread timing; final DEF 943d336d
   * - function-8
     - 45482a5
     - sign-off's function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function8: the bench holds South words to the slice's fence; bench, coverage 100%/100%, mutants 28/30 and 18/20, gatesim passed
   * - release-5
     - 1ea583a (full-9's clone)
     - signoff --release
     - 140,957
     - +8.9
     - 0
     - +11.0 (FF)
     - 0
     - 0 on 172 of 858 windows
     - 64.7%
     - 21,765
     - release5: SIGNOFF PASS under the release bars, 30 checks in both modes, in 2 h 36 min
