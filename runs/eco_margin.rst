Margin ECO: release 1.1 on release 1.0's final layout
=====================================================

Release 1.0 (layout eco-6) was signed off at +4.7 ps of setup at SS, on ``rst_n`` into
the reset registers, and +4.2 ps of hold at FF, on scan shift paths between gated
branches of a slice's clock. Release 1.1 is a script on that database,
``flow/eco_margin.tcl`` (``make eco-margin``), which aims at 10 ps of both as sign-off
reads them and adds spare cells. It writes ``build/bromo_rte_margin`` and leaves release
1.0's build as ``make`` rebuilds it. The runs below ran at eight threads on eco-6, and
the script of margin-9 is that of commit 697e439, which changes only a comment of it.

Extraction
----------

The layout tool's own extraction of eco-6 reads +11.9 ps of setup at SS and +10.1 ps of
hold at FF, one corner a session, where sign-off reads +4.7 ps and +4.2 ps (run slack7).
Giving its vias the kit's resistances changed nothing. OpenROAD's extraction of the same
DEF with the kit's rules and via resistances (``flow/extract_rc.tcl``) wrote the same
SPEF as slack7's, byte for byte after the header, and the layout tool's timer read
+4.69 ps and +4.20 ps on it. The ECO therefore times every round on that extraction, run
on a DEF of the database in hand. The difference that the route-5 record put down to
1.2 fF of extra load on the ``rst_n`` chain is this difference between the extractors.

The repair needs SS and FF in one session. There the input budgets' reference clock
arrival mixes the corners, so ``rst_n`` reads +0.9 ps of setup instead of +4.7 ps, and
hold at FF reads about 1.2 ps better than with FF alone. The ECO aims at 14 ps in that
session. The figures below are read one corner a session, as sign-off reads them.

Runs
----

=========  =============================================  ===================================
Run        Change                                         Result
=========  =============================================  ===================================
margin-1   six threshold swaps on the worst setup path,   setup +18.0 ps, hold +12.5 ps, but
           hold repair to 14 ps, 27 spare islands kept    hold repair upsized 63 of release
           6 um from the macros                           1.0's hold buffers and 30 of them
                                                          moved
margin-2   ``-match_cell_footprint`` on the repair        the same layout, bit for bit
margin-3   release 1.0's cells dont_touch during hold     1,071 hold buffers, 6 cells resized
           repair                                         (the swaps), one listed as moved
margin-4   every cell of release 1.0 put back and         one cell still listed as moved
           locked before legalization
margin-5   a count of moved cells after each step         margin-4's DEF bit for bit, no cell
                                                          moved after any step
margin-6   islands kept 8 um from the macros and 30 um    18 islands, setup +18.0 ps, hold
           apart, out of the 13 um channels               +12.6 ps
margin-7   quicker island search                          margin-6's DEF bit for bit; the own
                                                          clock report failed skew, 113.9 ps
                                                          at SS from ``spare_12_flop``
margin-8   spare flops only on leaves that clock only     skew 45.1 ps at SS, 38.2 ps at FF
           flops
margin-9   a leaf that gains a spare flop keeps its       0 router violations, setup +18.0 ps,
           wire and only gains a branch                   hold +13.0 ps
=========  =============================================  ===================================

In margin-7 each spare flop joined the nearest ungated leaf of the clock tree. One such
leaf also fed clock gates, which sit higher in the tree, and its spare flop was clocked
at 258.7 ps at SS, 69 ps before the earliest other sink. The own clock report of the
ECO's layout (``make signoff``) failed on 113.9 ps of skew over all sinks against 60 ps,
and the scan shift check had counted the 18 spare flops as unchained. The scan check now
passes a flop named ``spare_N_flop`` whose D, SI and SE a low tie drives, and fails one
of that name with any other input (a copy of the netlist with one spare's SI on
``scan_en`` failed with one flop unchained).

Margin-4 listed ``hold51555`` as moved by one site, but margin-5, which added only
reports, rebuilt margin-4's DEF bit for bit, and that DEF has the cell where release
1.0 has it. Why margin-4's list named it was not found. Sign-off's frozen check on
margin-5's layout (``--only frozen,structure,placement``) passed placement, pins,
pin order and outline and flagged only the 27 spare flops, under logic and clock_tree,
which the configuration now lists under ``except``. Structure and placement passed.

Before and after
----------------

===============================================  ===================  ===================
Figure                                           eco-6 (release 1.0)  margin-9
===============================================  ===================  ===================
setup WNS at SS, sign-off's extraction           +4.7 ps (slack7)     +18.0 ps
hold WNS at FF, sign-off's extraction            +4.2 ps (slack7)     +13.0 ps
ends under 14 ps of hold at FF (both corners)    1,040                2
cells added                                      none                 1,323: 1,071 hold
                                                                      buffers, 252 spare
                                                                      cells
cells resized                                    none                 6 (threshold swaps)
cells moved or removed                           none                 0
nets routed again                                none                 2,177
router violations                                0                    0
hold buffers (cells named hold*), share of      11,885, 4.16%        12,956, 4.49%
cell area
run time of the ECO                                                   231 s
===============================================  ===================  ===================

The swaps took ``port_buffer62241`` (the ``rst_n`` port buffer, dont_touch, so repair
leaves it) and four hold buffers on the reset paths from RVT to LVT, and one OR2 from
LVT to SLVT. Setup repair then had nothing left to do.

Worst paths after the ECO
-------------------------

These are sign-off's, from the whole sign-off of margin-9 (run full-5), at SS in the
``func`` mode for setup and at FF in both modes for hold.

=======  =========================================================  =========================
Slack    Path                                                       Limited by
=======  =========================================================  =========================
+18.1    slice 1 capture register of record slot 4 to the search    the compare of cycles 8
         buffer (setup)                                             and 9 over 1,024 record
+18.2    slice 0 merge 2 union start to the SACK copy (setup)       bits, and the merge of
+18.4    slice 1 search fresh flag to the deferred hole (setup)     cycle 6, which the ECO
                                                                    leaves as routed
+13.8    ``ack_data[201]`` to its port register (hold)              the port register's
                                                                    clock, about 30 ps after
                                                                    the budgets' reference
+14.0    slice 1 merge 2 first pair to union start, scan input      the hold repair's aim of
         (hold)                                                     14 ps with both corners
+14.0    resend builder entry 0 to entry 5, scan input (hold)       loaded
=======  =========================================================  =========================

The hold repair saw the ``ack_data`` paths above 14 ps with both corners loaded, and
FF alone reads them lower. The ``rst_n`` path, +4.7 ps before, now has more than 18 ps.
