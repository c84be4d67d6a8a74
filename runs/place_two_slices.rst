Two-slice floorplan and placement
=================================

The four-slice layouts (run table, place-4s-a to place-4s-c) missed the clock by 211 to
541 ps at 76% to 82% utilization. With ``NUM_SLICES = 2`` three macros no longer fit
the core's height, so each slice became a stripe of three facing pairs of columns, two
macros high, with the SACK and state macros facing the middle channel beside the
scoreboard and the record macros facing the outer channels. The core is computed from
the synthesized cell area with scan flops plus 10%, and the 22 macros, at 63%.

=========================  ==================  ==================
Figure                     place-4s-c          place-2s-d
=========================  ==================  ==================
cells (synthesis)          181,057             104,888
core                       394 x 303 um        321.5 x 247.3 um
utilization, placed        77.3%               62.3%
WNS / TNS at SS            -353 ps / -328 ns   +19.6 ps / 0
routing resource used      29%                 19.7%, no overflow
static drop VDD / VSS      2.75% / 2.87%       1.36% / 1.57%
=========================  ==================  ==================

The worst ends of place-2s-d, all met, are in merge 1 of the scoreboard
(``u_sched.payload_low`` to ``u_scoreboard.ack_left_new``, +19.6 ps;
``sack_low_capture`` to ``u_scoreboard.mid_union_end``, +20.5 ps), the search's compare 2
(+21.1 ps) and the builder's data CRC (+21.1 ps). Paths to and from the macros have more
than 140 ps. Before timing repair merge 1 missed by about 190 ps, so these ends are held
by sizing and the clock tree may take their margin.

One run between them (RTL under edit, the first M9 straps of 1.0 um every 4.32 um) read
3.06% of static drop on VSS, over the 3% limit, at rail ends 3 to 4 um past the last via
stack. Straps of 0.5 um with each net every 2.16 um, the same M9 area, gave the figures
above at 6% less routing resource.

The placed-design check passed all seven items (32 chains of 891 and 892 flops, none
re-entering a stripe), and sign-off's early run on the placed DEF passed lock, taps,
sdc, constrained and exceptions. SLVT cells are the 132 clock gates (0.1%). Not yet
run: the clock tree, hold at FF, routing and the whole sign-off.
