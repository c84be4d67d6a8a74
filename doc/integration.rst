Bromo-RTE integration notes
===========================

Each NIC holds two Bromo-RTE blocks, one per 400GbE port. A block is one flat hard
macro, ``bromo_rte``, in ASAP7, 326.538 by 252.180 um. Releases 1.3 and 1.4 are timed
at 1.5625 GHz (640 ps) at SS 0.63 V 100 C, the speed grade at which the resend
builder's 32 bytes a cycle make the port's 400 Gb/s; releases 1.0 to 1.2 are timed at
1.475 GHz (678 ps). It is built with two slices and serves connections 0 to 511. The
port behaviour is specified in the Bromo-RTE interface page, and the block's
construction in the Bromo-RTE plan.

These notes describe release 1.4, the layout of commit 40ed2b9 (layout-14-1), signed off
by its whole sign-off at commit 1796c52 (run full-9). It mends six faults of release 1.3
at the ports (release note, Release 1.4) and times ``scan_en`` in the shift mode. It has
the same per-cycle throughput, outline, pins and pin order as releases 1.2 and 1.3
(sign-off's frozen check against release 1.2's final DEF), so it drops in where they
stand. Replace release 1.3 with it: release 1.3 can send a completion before a resend
that still reads the command's buffer. Release 1.4 also passed the release bars (run
release-5). Releases 1.1 (commit c98fe8e) and 1.0 (commit 4044275) stay
available, and ``make releases`` rebuilds all three earlier releases bit for bit.

Neighbours
----------

============================  ==========================================================
Neighbour                     Connects to
============================  ==========================================================
receive parser                ``ack_`` (west): ACKs and in-band configuration words
transmit framer               ``app_`` (west) and ``seg_`` (east)
NIC DMA read channel          ``dreq_`` and ``drsp_`` (north)
NVMe target controller        ``cpl_`` (south)
NIC clock spine               ``clk`` at the southwest corner of the south edge
reset controller              ``rst_n`` (south)
scan controller               ``scan_en``, ``scan_in``, ``scan_out`` (south)
============================  ==========================================================

Rules at the ports
------------------

Every interface is valid/ready, sampled on the rising edge of ``clk``. A sender holds
its data and ``valid`` until the word moves, and the engine does the same on its
outputs. You can stall any output for any number of cycles without losing a word.
Reserved input bits must be driven 0, and reserved output bits are 0.

The engine relies on these rules from its neighbours:

- The receive parser, the transmit framer and the DMA read channel must be reset
  together with the block. The engine restarts its fetch tags at 0 after a reset, so a
  response to a fetch issued before the reset must never arrive after it.
- The DMA read channel must return fetches in request order, each as
  ``ceil((handle mod 32 + length) / 32)`` beats of the 32-byte aligned host words that
  hold the PDU, every beat with the tag of its request. The engine keeps at most 16
  fetches outstanding. It reads only the tag and the data of a beat, and drops a beat
  whose tag is not the oldest outstanding one (counted in DROP_DMA_TAG).
- The transmit framer must append a connection's PDUs in sequence order, each starting
  where the previous one ended.
- The transmit framer must not append a PDU that has a data digest and padding before
  its data. The record has no PDO, so the engine takes the data to follow the header
  and its digest directly (PDO equal to HLEN, plus 4 with a header digest) and would
  resend a padded PDU with a digest over its pad bytes. With data digests in use, the
  host's PDU data alignment (HPDA) must therefore be 0.
- The transmit framer must keep taking ``seg_`` beats while an append waits for
  ``app_ready``. An append can wait for an ACK that waits for the East port, so a
  framer that stops ``seg_ready`` while an append waits can stop both ports for good.
- A resend that is on the East port when ``rst_n`` falls ends without its last beat.
  The framer must discard such a partial PDU.
- The target controller may free a command's buffer as soon as its completion
  arrives, because the engine holds each completion until every earlier resend of its
  slice has left the East port. Completions of different slices can arrive in any
  order.

Connections are opened and closed by configuration words on the ACK port:

- Open a connection, and wait for the response to the open, before you send its first
  append or ACK.
- Close a connection only after its last command has completed or been abandoned. A
  close discards the connection's records without completions.
- An append accepted at the append port no later than the cycle in which the close is
  accepted at the ACK port is either stored and then discarded with the records, or
  dropped and counted in DROP_CLOSED_APPEND. Its error word can arrive before or after
  the response to the close. Such an append never reaches a connection that is opened
  later.
- Open a connection again only after the response to its close. An append accepted
  between a close and the response to the next open breaks this rule, and it can be
  stored in the new connection.
- An open of a connection that is already open sets it up again, discards its records
  without completions and drops its waiting append.
- A connection number from 512 up is not present in this build. Its ACKs and appends
  are dropped and counted in DROP_CONNECTION. An open or close of a connection that is
  not present returns status 3 and is not counted.

The engine repeats a lost resend only after the hold-off that HOLDOFF sets, in ticks
of 256 cycles. The reset value of 244 (about 42.35 us) covers a network round trip of
20 us plus a full resend path of 16 fetches of 64 KB. Program HOLDOFF to your
network's measured round trip plus the resend path's queue. A repeat needs an ACK that
is checked after the hold-off, so a lost resend that draws no further ACK is never
repeated. The transmit side must cover that case with its retransmit timer or with a
probe that draws an ACK, as it already must for a loss at the tail of a connection,
which the engine never reports. After an idle gap of more than 1.42 ms an old resend
stamp can read as recent, and the repeat then waits for one more hold-off or for a
later probe.

In functional mode ``scan_en`` must be held at 0. Functional state is lost in scan
shift, so you must reset the block after a shift and before functional traffic.

Clock
-----

The block has one clock, ``clk``, and nothing asynchronous. Its pin is on the south
edge at the southwest corner, where you tap the NIC clock spine. The same pin carries
the functional clock, 1.5625 GHz for releases 1.3 and 1.4, and the 200 MHz shift clock. The
block's constraints assume 20 ps of setup and 10 ps of hold uncertainty, and 5% early
and late derates.

The block contains its own tree from the pin to every flip-flop and memory clock pin.
At the top you treat ``clk`` as one sink whose insertion is the block's mean register
arrival, and you balance the spine so that the registers next to each port see their
clock at that time. The figures below are from release 1.4's final layout layout-14-1.

================================================  ===================  ===================  ===========
Figure                                            SS                   FF                   Run
================================================  ===================  ===================  ===========
insertion from the pin to every sink              331.2 to 366.7 ps    220.2 to 247.8 ps    layout-14-1
skew with the memory clock pins as sinks          35.5 ps              27.6 ps              layout-14-1
mean register arrival (budget reference)          321.0 ps             216.5 ps             full-9
largest gap of a port register from that mean     12.4 ps              10.4 ps              full-9
================================================  ===================  ===================  ===========

The insertion and skew come from the project's clock report, which reads the late
arrival at every flip-flop and memory clock pin, here on sign-off's extraction. The
mean register arrival is sign-off's. It is taken midway between the early and the late
arrival, over the flip-flops alone. The limits are 380 ps of insertion at every corner
and 60 ps of skew, and the plan keeps every port register within 30 ps of the mean.
Sign-off's clocks check held all 1,877 port registers within 32 ps of the mean at
every corner, and read the mean at 251.8 ps at TT. Release 1.3's mean was 319.4 ps at
SS and 214.8 ps at FF, so a spine balanced for release 1.3 sees release 1.4's
registers 1.6 ps later at SS and 1.7 ps later at FF.

Every data input enters a port register and every output leaves one. The budgets below
are the delay outside the block, counted from the mean register arrival, with a
minimum of 0. They are the same for both speed grades, so the share inside, the period
less the budget and the setup uncertainty, is 38 ps smaller at 640 ps.

=========================  ===========  ================  ================  =====
Interface                  Budget (ps)  Inside at 640 ps  Inside at 678 ps  Edge
=========================  ===========  ================  ================  =====
``ack_``                   340          280               318               west
``app_``                   270          350               388               west
``dreq_``                  305          315               353               north
``drsp_``                  305          315               353               north
``seg_``                   270          350               388               east
``cpl_``                   370          250               288               south
``rst_n``                  370          250               288               south
``scan_in``, ``scan_out``  370          250               288               south
=========================  ===========  ================  ================  =====

In shift mode every port has 2.5 ns. The budgets hold for inputs driven at least as
strongly as ``BUFx4_ASAP7_75t_R`` and outputs loaded with at most 5 fF, which is what
sign-off assumed. At 640 ps the worst inputs keep about 9 ps of setup inside their
share (scan inputs and ``cpl_ready``, run full-9), so the budgets leave you no slack to
borrow: a neighbour that needs more than its budget must be met by a later clock at
the top, not by the block.

Reset
-----

``rst_n`` is synchronous and active low, so the reset controller must drive it from
``clk``. It must stay low for at least four cycles. The engine registers it at the pin,
and every ready and valid output falls in the cycle after the first edge at which
``rst_n`` is low. After ``rst_n`` rises each slice clears its 256 connections, and the
ready outputs (``ack_ready``, ``app_ready``, ``drsp_ready``) stay low until at most 270
cycles after the first edge at which ``rst_n`` is high. The first word is taken in the
first cycle in which a ready output is high.

Scan
----

The block has 32 scan chains, each ``scan_in`` pin beside its ``scan_out`` pin on the
south edge. Shift runs at 200 MHz with ``scan_en`` high, which opens every clock gate.
``scan_en`` is timed in the shift mode only, against the 200 MHz clock: your scan
controller must settle it within 2.5 ns of the mean clock arrival of the last shift
edge, and the capture edge must follow that edge by at least 5 ns. Its tree inside the
block takes 354 to 564 ps at SS and 192 to 299 ps at FF (release 1.4, make
scan-enable-report), and the shift mode leaves +1,720 ps of setup at SS and +157 ps of
hold at FF on it. The Liberty views are written in the functional mode, where ``scan_en`` is
held at 0, so they have no arc for it.
The chains invert, because the kit's scan flip-flops have only an inverted output. The
scan outputs are tied low in the RTL, so an RTL simulation of the top sees 0 on them.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, 0.5 um wide and alternating
every 1.08 um over the whole core. Feed them from the chip's mesh along their length.
The abstract gives each strap as a port shape of its pin.

=============================================  =================  ======
Figure                                         Value              Run
=============================================  =================  ======
power on the workload at 640 ps, TT            248.7 mW           full-9
memories' share of that power                  201.8 mW           full-9
leakage at TT                                  3.25 mW            full-9
static IR drop in the block, VDD               1.14%              full-9
static IR drop in the block, VSS               1.01%              full-9
=============================================  =================  ======

The figures are of release 1.4's final layout, from sign-off's power and IR checks of
run full-9. Release 1.3 drew 249.3 mW (run full-7), and release 1.2 drew 241.2 mW on the
same workload at 678 ps (run full-6). The sign-off configuration adds 5 mW for each 256x128
macro and 3 mW for each 256x64 macro to what the memories' Liberty states, 106 mW for
the 22 macros, so the power and the drop are estimates. The drop was computed with
ideal supplies at every M9 strap, against the specification's limit of 3% per rail at
TT. Drops at the two levels add, so the chip's grid up to the straps must stay within
what the block leaves, about 1.9% on VDD and 2.0% on VSS.

Timing margin
-------------

Release 1.4 keeps its own margin, from its own flow. Sign-off's timing of its final
layout (run full-9) leaves +8.9 ps of setup slack at SS at 640 ps, on a scan input into
the first flop of its chain, and +11.0 ps of hold slack at FF. Both modes and all three
corners meet the goal of 10 ps of hold. The flow pads hold to 11 ps and not further,
because on the input paths each ps of hold at FF costs about 1.8 ps of setup at SS. On
this kit flat timing at the top has read a block's internal hold 4 to 6 ps worse than
the block alone, so a flat chip run can show the block's worst internal hold paths at
about +5 to +7 ps, and no repair inside the block should be needed. Keep at least 6 ps
of hold margin at the top on every path through the block's ports, and time the block
by its netlist and SPEF or by its Liberty view, which agree within 0.9 ps at SS
(run handoff-6).

Release 1.3 kept +13.56 ps of setup at 640 ps and +11.06 ps of hold (run full-7).

Release 1.2 kept +13.96 ps of setup at 678 ps and +13.74 ps of hold (run full-6).

Release 1.1 kept +18.1 ps of setup and +13.8 ps of hold (run full-5), by a margin ECO
on release 1.0's layout.

Release 1.0 kept only +4.7 ps of setup and +4.2 ps of hold. If you still integrate
release 1.0, a flat chip run can show its shift paths at about -2 to 0 ps of hold, and
you must then repair hold on them at the top.

The Liberty views were written from the functional constraints without their driving
cells, so their arcs leave out the port driver. You set your own drivers at the top. A
view written with the driver counts it into every arc and shows a better hold than the
block has. Each view was written with only its own corner loaded, because with several
corners in one session the fast view takes the slow corner's clock to output.

Spare cells
-----------

Release 1.4 carries 25 islands of spare cells, so that a logic fix inside the block can
be made by a metal-only change. They are laid out by the placement flow, as in release
1.2, not added after routing as in release 1.1. Each island is about 3 um across and holds the cells
below, all regular-Vt, with every gate input on the island's own low tie
(``spare_N_tie``, net ``spare_N_low``) and every gate output open. The gates and the tie
are marked dont_touch.

================  =====  ===========================================================
Cell              Count  Instance names
================  =====  ===========================================================
``INVx2``         2      ``spare_N_inverter_0``, ``spare_N_inverter_1``
``BUFx2``         2      ``spare_N_buffer_0``, ``spare_N_buffer_1``
``NAND2x1``       2      ``spare_N_nand_0``, ``spare_N_nand_1``
``NOR2x1``        2      ``spare_N_nor_0``, ``spare_N_nor_1``
``AND2x2``        1      ``spare_N_and``
``OR2x2``         1      ``spare_N_or``
``XOR2x1``        1      ``spare_N_xor``
``AO22x1``        1      ``spare_N_mux``, a multiplexer with an inverter for its select
``SDFHx1``        1      ``spare_N_flop``
``TIELOx1``       1      ``spare_N_tie``
================  =====  ===========================================================

The spare flop is clocked by a leaf of the block's tree like any register, its D is
tied low, its SE is on ``scan_en``, and it stands on a scan chain between two
functional flops. To use a cell, you take its inputs off the tie and wire its inputs
and its output in metal. A spare flop that you use keeps its place on its chain, so
only its D and Q loads change. Each island has one flop and one XOR, so a fix that
needs two state bits draws on two islands about 50 um apart.

======  ==============  ======  ==============  ======  ==============
Island  Centre (um)     Island  Centre (um)     Island  Centre (um)
======  ==============  ======  ==============  ======  ==============
0       27.2, 19.2      9       97.2, 51.2      18      233.2, 177.2
1       27.2, 205.2     10      127.2, 205.2    19      227.2, 227.2
2       41.2, 227.2     11      119.2, 227.2    20      277.2, 19.2
3       77.2, 19.2      12      177.2, 19.2     21      301.2, 77.2
4       93.2, 77.2      13      179.2, 205.2    22      301.2, 123.2
5       93.2, 143.2     14      171.2, 227.2    23      277.2, 205.2
6       93.2, 177.2     15      227.2, 27.2     24      269.2, 227.2
7       77.2, 227.2     16      233.2, 77.2
8       127.2, 19.2     17      233.2, 143.2
======  ==============  ======  ==============  ======  ==============

The centres are from the die's lower left corner, as the flow laid them out before
legalization. No logic cell is more than 117.7 um from an island, and 10.7% of the
cells are more than 50 um from one. No island stands in a channel between macro
columns: islands 4 to 6 and 16 to 18 stand in the pockets above and below each slice's
state macro, at least 2 um clear of the channel beside it, where release 1.2 had them
in the channel itself.

Memories
--------

The kit's memories (``fakeram_256x128`` and ``fakeram_256x64``) have only a typical
timing view, 218 ps from clock to output and 50 ps of setup and hold. Sign-off derates
their delays and checks by 10% at every corner. The following figures therefore rest
on that view and are estimates:

- the setup and hold slack of every path that starts or ends at a memory, at every
  corner
- the block's power and its static IR drop

The port timing and the Liberty views do not rest on the memories, because every port
is registered. The kit has no layout for the memories, so the GDS holds each of the 22
instances as an empty cell of its macro name, and the block's DRC and LVS did not see
inside them. The chip's memory layouts must be merged under those names.

Hand-off views
--------------

``make handoff`` builds every view of release 1.4 from a clean checkout into
``build/bromo_rte/handoff``, running the layout flow first where it has not run, then
builds release 1.2's views from its commit and compares the two abstracts pin by pin.
``make handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` build the views of
the earlier releases in ``build/release-1.2``. None of the views is committed. The
functional SDC of release 1.4 gives the 640 ps clock.

============  =========================  ================================================
View          File                       Contents and use
============  =========================  ================================================
GDS           ``bromo_rte.gds``          final layout with the kit's cells merged, for the
                                         chip's GDS merge and DRC
LEF           ``bromo_rte.lef``          abstract with the pins, the obstructions and the
                                         M9 straps as supply ports, for floorplanning and
                                         routing at the top
Liberty       ``bromo_rte_ss.lib``       timing view of the ``func`` mode at each corner,
              ``bromo_rte_tt.lib``       each from its own corner's parasitics in a session
              ``bromo_rte_ff.lib``       of its own, without port drivers, for timing the
                                         top
netlist       ``bromo_rte.v``            final routed netlist, for flat timing and gate
                                         simulation at the top
LVS netlist   ``bromo_rte_lvs.v``        the same netlist with supply pins, for LVS at the
                                         top
DEF           ``bromo_rte.def``          final placed and routed layout
SPEF          ``bromo_rte_ss.spef``      parasitics of the final layout at each corner, for
              ``bromo_rte_tt.spef``      flat timing with the netlist
              ``bromo_rte_ff.spef``
SDC           ``bromo_rte_func.sdc``     constraints of each mode, standalone, written
              ``bromo_rte_shift.sdc``    after the clock tree with every value resolved,
                                         for timing the block alone with its netlist and
                                         SPEF
pin order     ``bromo_rte_pins.tsv``     every pin with its direction, interface, side,
                                         layer and location in um
clock report  ``clock_report_SS.txt``    insertion per sink group (each slice's memories
              ``clock_report_FF.txt``    and registers, the shared registers, the port
                                         registers) and skew over all sinks
manifest      ``manifest.txt``           every view with its corner or mode and size, and
                                         the run and commit that made them
============  =========================  ================================================

The kit has one set of RC rules, so the extraction has one RC corner, and the three
SPEF files differ only by the corner in whose session they were written. The SPEF of
releases 1.1 to 1.4 is extracted as sign-off extracts, with the kit's via resistances,
so flat timing with it reads what sign-off reads. Release 1.0's SPEF came from the
layout tool's own extraction, which reads the worst paths 6 to 7 ps better. The Liberty
views therefore differ only in the cells' timing. Before it writes the manifest,
``make handoff`` loads each SDC file in a fresh session with only the kit, the
memories' views and the netlist, and fails on any message that reading it gives. It
also loads the abstract with the three timing views and fails unless their pins match.
Then it reads each Liberty view back into timing under a top that holds one instance
of the block, and times the routed netlist flat with that corner's SPEF, both with the
block's functional constraints. For release 1.4 (run handoff-6) every interface's
worst setup through the view lies within 0.8 ps of flat timing at SS, 0.5 ps at TT and
0.4 ps at FF, and its worst hold within 1.1 ps. The tables are in the run record of
release 1.4's hand-off views. The
abstract's 1,331 pins, supplies included, equal release 1.2's, shape for shape.
