Route-5: the hold-off RTL on the frozen outline
===============================================

Route-5 is the routed layout of the RTL of commit 56c209e (the time hold-off and the
stale appends, record rtl_after_freeze) on the frozen outline, built by the flow of
commit 399f077 at eight threads, with the ECO stage (run eco-5) as its last repair. It
took three layouts to get there.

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
eco-5      port buffers put back by the ECO stage   +4.8 ps at SS, +10.1 ps at FF
=========  =======================================  ===================================

The ECO stage found six input ports (``app_data[6]``, ``app_data[8]``, ``app_data[9]``,
``app_valid``, ``cpl_ready``, ``rst_n``) whose net reached logic with no buffer,
because repair during timing-driven placement takes a port buffer out before placement
marks the port buffers dont_touch. Sign-off's electrical check on route-5 before the
ECO failed on two of them (``port_buffers: app_valid, cpl_ready``). The stage put a
buffer back beside each port and repaired what that cost in two passes, with 11 cells
added, 3 resized and 28 nets routed again, and 0 router violations.

Figures
-------

========================================  ==================  ===================
Figure                                    Target              eco-5 (final)
========================================  ==================  ===================
setup WNS at SS, one corner loaded        >= 0                +4.8 ps
hold WNS at FF, one corner loaded         >= 0                +10.1 ps
router violations, overflow               0                   0, 0
synthesized cells, registers              about 106,000       118,536, 26,919
routed cells                                                  149,636
standard cell area                                            22,654 um2
utilization with macros and taps          at most 72%         65.8%
SLVT cells                                at most 25%         1.30%
hold buffers                              under 7% of area    4.16%
scan enable slew at SS                    at most 320 ps      149.5 ps
clock insertion at SS / FF                at most 380 ps      365.2 / 250.0 ps
clock skew with macro pins at SS / FF     at most 60 ps       41.7 / 34.5 ps
========================================  ==================  ===================

The clock figures come from the own clock report per sink group on route-5 before the
ECO, which changed no clock net. The cell mix is from the own cell check of route-5;
the ECO added 11 buffers.

The worst paths
---------------

Setup at SS, after the ECO (``reports/final_ss_setup.rpt``):

.. code-block:: text

   rst_n (in, 370 ps budget) -> reset_pin                            +4.8 ps
     port buffer 59 ps, five inverters of a rebuffered chain 118 ps, capture clock 59 ps early
   cpl_ready (in, 370 ps budget) -> u_cpl_port.out_data[56]          +7.5 ps
     port buffer 30 ps, OR2x6 40 ps, fanout tree to 64 output registers 88 ps
   cpl_ready (in) -> u_cpl_port (another output register)            +8.3 ps

Both are input budgets: the port registers are clocked up to 60 ps before the mean
register arrival that the budgets count from, and the port buffers that the ECO put
back add 30 to 60 ps. Inside the block the worst setup paths before the ECO were the
hold-off check's cycle 7 (``start_fresh`` to ``deferred_info``, +13.3 ps; the capture
register through the 3-input compare to ``check_hits``, +14.2 ps), 20 logic stages with
the capture flops clocked 38 to 52 ps earlier than the launch.

Hold at FF (``reports/final_ff_hold.rpt``):

.. code-block:: text

   g_slice[0].u_slice.served[3] -> u_completion_queue.entry[1][24]   +10.1 ps
   u_ack_ingress.held[149] -> u_ack_queue.spare_data[111]            +10.1 ps
   u_builder.g_entry[7].stored[31] -> g_entry[8].stored[31] (SI)     +10.3 ps

These are shift paths, flop to flop on the scan chain or a queue's load, with the
capture clock 20 to 45 ps after the launch on a gated branch. Hold repair leaves them
at its 10 ps margin.

To get more setup margin, the next changes would be to give the port registers their
own clock branch balanced to the mean arrival, to keep the port buffers through
placement's repair (dont_touch before timing-driven placement), and to split the
hold-off check's compare over cycles 6 and 7 by comparing the candidate hole starts
from the merge register. For hold, the gated branches of the search buffers could be
balanced more tightly with the free branch.

Sign-off on route-5
-------------------

A partial sign-off (``--only``, 18 checks, run pre5) judged route-5 before the ECO:

.. code-block:: text

   PASS  size, structure, placement, equiv, crossings, lvs, rtl, drc, grid, macros,
         parasitics, slack (36 of 36), corners, exceptions, constrained, clocks, sdc, routing
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: app_valid, cpl_ready
   figures: setup_slack_ns=0.012312 hold_slack_ns=0.004194 cell_area_um2=22649

The ECO output (eco-5) has not been through sign-off. The function checks ran apart
(run function6: bench 12 of 12, coverage, mutants 27 of 30 and 18 of 20, record
function6). No whole sign-off of route-5 has run, so runs/signoff.csv
still holds full-2's figures.
