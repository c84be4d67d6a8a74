Route-5: the hold-off RTL on the frozen outline
===============================================

Route-5 is the routed layout of the RTL of commit 56c209e (the time hold-off and the
stale appends, record rtl_after_freeze) on the frozen outline, built by the flow of
commit 399f077 at eight threads. The ECO stage of commit b8fe9e5 (run eco-6) is its
last repair and gives the final layout. It took three layouts and two ECO runs to get
there.

=========  =======================================  ===================================
Run        Change                                   Result
=========  =======================================  ===================================
route-5a   first layout of the hold-off RTL         -140.5 ps at SS after the clock
           (fd59d8b)                                tree, from the check's hits through
                                                    the held holes into the buffer
                                                    release and the clock gates;
                                                    stopped
route-5b   release and deferred load from           -20.6 ps at SS routed, from the
           registers only (98a4062)                 fresh flags through the record
                                                    select into the compares; the ECO
                                                    reached -16.8 ps (record eco_first)
route-5    per-slot copies of the fresh flags,      +13.3 ps at SS and +7.5 ps at FF
           held holes on any hit (56c209e);         routed; one scan_en leaf at 319.8 ps
           clock gate test enables moved to their   of slew before the gates were moved,
           nearest scan_en leaf in the route        149.5 ps after
           stage (commit ce93788)
eco-5      port buffers put back by the ECO stage   +4.8 ps at SS, +10.1 ps at FF;
                                                    sign-off -3.4 ps at SS on rst_n
                                                    (run full-3)
eco-6      the ECO stage aims setup at +12 ps       +11.9 ps at SS, +10.1 ps at FF;
           (b8fe9e5)                                sign-off +4.7 ps and +4.2 ps
                                                    (run slack7)
=========  =======================================  ===================================

The ECO stage found six input ports (``app_data[6]``, ``app_data[8]``, ``app_data[9]``,
``app_valid``, ``cpl_ready``, ``rst_n``) whose net reached logic with no buffer,
because repair during timing-driven placement takes a port buffer out before placement
marks the port buffers dont_touch. Sign-off's electrical check on route-5 before the
ECO failed on two of them (``port_buffers: app_valid, cpl_ready``). The stage put a
buffer back beside each port and repaired what that cost in two passes, with 11 cells
added, 3 resized and 28 nets routed again, and 0 router violations.

The whole sign-off of eco-5 (run full-3) then read ``rst_n`` to ``reset_pin`` at
-3.4 ps at SS, where the flow read +4.8 ps. The path's cells had the same delays in
both, but sign-off's extraction gave each of its nets up to 1.2 fF more load (12.0
against 11.0 fF on the first inverter's output), and the five inverters lost 8 ps. The
ECO stage now counts a setup slack under 12 ps at SS as a failure and repairs to that
margin. On route-5 it again put the six port buffers back, and its second pass upsized
four inverters of the ``rst_n`` chain (7 cells resized in all, 34 nets routed again, 0
router violations). Sign-off's slack check on eco-6 (run slack7, ``--only
slack,electrical``) read +4.7 ps of setup at SS and +4.2 ps of hold at FF, 36 of 36, and
electrical passed 13 of 13.

Figures
-------

========================================  ==================  ===================
Figure                                    Target              eco-6 (final)
========================================  ==================  ===================
setup WNS at SS, one corner loaded        >= 0                +11.9 ps
hold WNS at FF, one corner loaded         >= 0                +10.1 ps
router violations, overflow               0                   0, 0
synthesized cells, registers              about 106,000       118,536, 26,919
routed cells                                                  149,601
standard cell area                                            22,650 um2
utilization with macros and taps          at most 72%         65.8%
SLVT cells                                at most 25%         1.30%
hold buffers                              under 7% of area    4.16%
scan enable slew at SS                    at most 320 ps      149.5 ps
clock insertion at SS / FF                at most 380 ps      365.3 / 250.0 ps
clock skew with macro pins at SS / FF     at most 60 ps       41.7 / 34.5 ps
========================================  ==================  ===================

The clock and cell figures come from the own clock report per sink group and the own
cell check of eco-6, which make signoff ran in run full-4. The ECO changed no clock
net, and its latest sink reads 0.1 ps later than on route-5.

The worst paths
---------------

The paths below are sign-off's, from its slack check of eco-6 (run slack7,
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``). The flow's worst
figures on the same layout are 7 ps better at SS and 6 ps better at FF.

Setup at SS:

.. code-block:: text

   rst_n (in, 370 ps budget) -> reset_pin                            +4.7 ps
     port buffer BUFx4 (R) 59 ps, five inverters 118 ps, capture clock 58 ps before the reference
   rst_n (in) -> north_open                                          +6.0 ps
     the same port buffer and four inverters, then AND2x4 30 ps
   rst_n (in) -> reset_east                                          +10.1 ps
     the same chain as the first, into a low-Vt flop with 8 ps less setup time

All three are the reset input. Sign-off counts the 370 ps budget from a reference
register whose clock arrives at 349 ps (late, with 5% derate), and the four registers
that take ``rst_n`` (``reset_pin``, ``reset_east``, ``reset_north``, ``north_open``)
get their clock at 291 ps (early). The port buffer is a regular-Vt cell that the
ECO stage puts back and that repair does not resize, and the chain of five inverters
spreads the reset to registers on the north and east sides. Every other endpoint has
more than +12 ps.

Hold at FF:

.. code-block:: text

   g_slice[0].u_slice.g_capture[0].captured[68] -> g_capture[3].captured[69] (SI)   +4.2 ps
     clock-to-output 42 ps straight into SI, capture clock 44 ps after the launch
   g_slice[0].u_slice.sack_write_data[133] -> g_capture[3].captured[70] (SI)        +5.0 ps
     clock-to-output 42 ps, capture clock 37 ps after the launch
   g_slice[0].u_slice.g_search_buffer[1].g_slot[6].stored[101]
     -> g_search_buffer[0].g_slot[6].stored[103] (SI)                               +6.8 ps
     clock-to-output 38 ps and one hold buffer 20 ps, capture clock 52 ps after the launch

These are scan shift paths, flop to flop on a chain, each between two gated branches of
the slice's clock, where the capture flop's clock comes 37 to 52 ps after the launch flop's. Hold
repair leaves them at its 10 ps margin by the flow's reading.

To get more setup margin, the next changes would be to place the four reset registers
beside the ``rst_n`` pin and drive them from one low-Vt buffer, to clock them from a
later leaf, and to give the port registers their own clock branch balanced to the
reference. For hold, the capture and search buffers' gated branches could be balanced
more tightly, or the chain order changed so that no shift path crosses between them.

Sign-off on route-5
-------------------

A partial sign-off (``--only``, 18 checks, run pre5) judged route-5 before the ECO:

.. code-block:: text

   PASS  size, structure, placement, equiv, crossings, lvs, rtl, drc, grid, macros,
         parasitics, slack (36 of 36), corners, exceptions, constrained, clocks, sdc, routing
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: app_valid, cpl_ready
   figures: setup_slack_ns=0.012312 hold_slack_ns=0.004194 cell_area_um2=22649

The ECO output eco-5 was then judged by the whole sign-off full-3, which failed setup
at SS on ``rst_n`` (above), and eco-6 by the slack and electrical checks of run slack7.
The whole sign-off of eco-6 is recorded in signoff_full4.
