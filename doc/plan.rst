Bromo-RTE plan
==============

Bromo-RTE is the retransmit engine of a storage target NIC. It keeps, for each of
512 NVMe/TCP connections (1,024 in the first plan), the cumulative ACK, four SACK blocks and the eight PDUs
that are still outstanding. When an ACK from the peer shows a hole, the engine finds
the PDU that holds the first missing byte and resends that whole PDU from host memory
with fresh CRC32C digests. When the cumulative ACK passes the data digest of a
command's last PDU, the engine releases that command's completion. Two engines sit on
each NIC, one per 400GbE port.

The block is one flat level, ``bromo_rte``, in ASAP7 at 1.5625 GHz (640 ps) at SS
0.63 V 100 C in release 1.3, the speed grade of releases 1.0 to 1.2 at 1.475 GHz
(678 ps). What you see at the ports is specified in the Bromo-RTE interface page.
This page describes how the engine is built, its floorplan and its clock and power
plans, and derives the main sizes and margins.

Organisation
------------

The connections are held in ``NUM_SLICES`` slices of 256 connections each. The
parameter may be 2 to 4; it is set to 2, the count nearest the planned 80,000 cells
at the first synthesis. The top bits of the connection number select the slice. Each slice has a
SACK scoreboard, a hole-to-PDU search, retirement and eleven single-port memories.
Shared logic takes the West ports, arbitrates resends, builds them from host memory and
merges completions onto the South port.

==========================  =============================================================
Module                      Job
==========================  =============================================================
``bromo_rte``               top, reset pin register, port registers, slice array
``rte_ack_ingress``         West ACK port, splits ACKs from configuration words
``rte_append_ingress``      West append port, routes each record to its slice
``rte_cfg_decoder``         configuration registers, counters, open and close, errors
``rte_slice``               one slice, its memories, search buffers, queues and fence
``rte_slice_sched``         operation queues, memory slots, forwarding, interlock, sweep
``rte_sack_scoreboard``     merge of an ACK into the stored state, holes and flags
``rte_retire``              records covered by the cumulative ACK, ring tail, completions
``rte_hole_search``         one hole per cycle mapped to its PDU record
``rte_resend_arbiter``      round robin over the slices' resend queues
``rte_resend_builder``      fetches, in-order data, realignment, digests, segment beats
``rte_crc32c``              CRC32C of one beat with any first and last byte
``rte_cpl_egress``          completions, errors and configuration responses to South
``rte_sram_256x128``,       wrappers of the kit's ``fakeram_256x128`` and
``rte_sram_256x64``         ``fakeram_256x64``
``rte_clock_gate``          wrapper of the kit's clock gate cell
``rte_skid``, ``rte_fifo``  register slice and flip-flop FIFO
==========================  =============================================================

Memories
--------

Each slice has eleven single-port macros, all addressed by the connection's index
within the slice.

=====================  ====================  =========================================
Instance               Macro                 Holds
=====================  ====================  =========================================
``u_rec0`` to          ``fakeram_256x128``   PDU record of ring slot 0 to 7
``u_rec7``
``u_sack_lo``          ``fakeram_256x128``   SACK blocks 0 and 1
``u_sack_hi``          ``fakeram_256x128``   SACK blocks 2 and 3
``u_state``            ``fakeram_256x64``    cumulative ACK, ring tail and fill, open
                                             flag, stored block count, a resent flag
                                             per ring slot and the resend stamp
=====================  ====================  =========================================

The state word is 64 bits: the cumulative ACK (32), the ring tail (3) and the number of
records held (4), the open flag, the number of stored SACK blocks (3), a resent flag for
each of the eight ring slots (8) and the tick of the connection's last resend (13). The
hold-off takes the 12 bits of hole flags and counts and the 9 spare bits of the first
plan, so it stays in the memory. An all-zero word is a closed connection,
so the reset sweep writes zeros.

The macro's only timing view is typical: 218 ps from clock to output and 50 ps of setup
and hold. Sign-off derates a typical-only view by 10%, so the design plans with 240 ps
and 55 ps. Figures that rest on this view are estimates. The kit's simulation model ORs
a write into the old word and drives X while the enable is low, so simulation uses the
project's own model of each macro (``tb/macros``), which writes the word and holds the
last read data.

Slice pipeline
--------------

A slice runs one operation every two cycles. An operation is an ACK, an append, an open
or close, or a reset sweep step. The macros sample a read address at the end of odd
cycles and a write at the end of even cycles, so one read and one write fit into each
two-cycle turn. Cycles count from the ACK's transfer at the West port.

=====  ==============  ===============================================================
Cycle  Stage           Work
=====  ==============  ===============================================================
1      ingress         port register
2      dispatch        kind and slice decode; the scheduler picks an operation on its
                       issue cycle and drives address and read enables into the macros
3      read            all eleven macros read
4      capture         read data registered beside each macro; state and SACK blocks
                       taken from merge 2 or a pending write-back where they are newer
5      merge 1         new cumulative ACK, edges placed against it, compare matrices,
                       record ends against both ACKs
6      merge 2         union, four lowest blocks kept, retirement, holes, new state
                       word registered, records copied into a search buffer
7      holes           hold-off check 1: every hole start against every live record,
                       hits registered; write-back registers loaded, first hole to
                       the search, completion entry queued
8      compare 1       hold-off check 2: held holes, resent flags and stamp, straight
                       into the state write data; write-back reaches the macros;
                       the picked hole's hits selected
9      compare 2       one-hot hit, record select, held hole dropped, into the slice
                       resend queue
10     resend queue    ``resend_valid`` from the slice, queue bypassed when empty
11     arbiter         grant
12     builder         fetch tag, metadata FIFO
13     north port      ``dreq_valid``
=====  ==============  ===============================================================

An ACK that reaches its slice on the cycle between two issue cycles waits one cycle, so
the latency from an ACK to its fetch request is 13 or 14 cycles against the limit of 16.
The write-back is one cycle later than a plain count of stages suggests, because a write
four cycles after the read would fall on a read cycle. The state and blocks of an
operation two turns older are therefore taken from the write-back registers as well.

Merge 2 of one operation feeds merge 1 of the next operation two cycles later, which
is the one timing loop of the slice. The next operation read its memories before this
write-back, so when it is an ACK for the same connection it takes the state word and
the SACK blocks from the merge-2 register (the forwarding register). Any older
operation has already written back or sits in the write-back registers, which are
forwarded the same way. Forwarding loads the capture registers at the end of cycle 4
from merge 2's result, so merge 1 has no forwarding mux in its path. The resent flags and
the stamp are formed by the hold-off check after merge 2, so the forwarded word lacks
them: the merge 2 of the next operation takes them from the check instead, and an
operation two turns younger takes them with the write-back, which the check feeds. The
hold-off fields never enter merge 1, so the loop is unchanged. An operation that follows an open or close of the same connection waits one turn
instead of forwarding, and one that follows an append waits two turns, because an
append writes a record that the next reads would miss.

ACKs, appends and configuration operations wait in separate queues of two entries each,
bypassed when empty. The scheduler
shares the turns among the queues, so that ACKs at the full rate cannot hold back an
append or a close. An open or close issues only after the ACKs that were queued ahead
of it when it entered its queue, so an ACK taken before an open never reaches the
connection that the open sets up. The West edge counts the opens and closes of each
slice as the ACK port takes them, each append carries that count, and an append issues
only once its slice has issued as many opens and closes. An append taken after a close
therefore never reaches the connection as it stood before the close. An append whose
ring already holds eight records is never dropped.
It stays at the head of the slice's append queue and is retried after a later operation
of its connection has passed merge 2, because the framer can see the ACK that frees a
slot before the engine does. One append per slice is in flight at a time.

The eight records are read with the state into a capture register of 1,024 bits that
retirement uses. Merge 2 copies the records into one of two search buffers of 1,024 bits,
and the hold-off check and the search of that ACK's holes use this copy.
A later read would be wrong, because an append can reuse a slot once the tail has moved.
Each buffer is held from cycle 7 to cycle 10, so two buffers carry two holes per ACK at
one ACK per two cycles. The search stalls when the slice's resend queue (two entries) is
full. An ACK that reaches merge 2 while both buffers are held keeps its records in the
capture register and its holes in a deferred register until a buffer frees, and the
operation behind it is cancelled and issued again.

The hold-off check compares the four hole starts with the eight records at once in
cycle 7 (32 compares of ``(hole - start) mod 2^32`` against the length) and registers
the hits. In cycle 8 it finds the held holes, forms the new resent flags (the live
slots' flags and every hole's record) and the stamp (the time base when any hole is
reported), and drives them into the state macro's write data, which the macro samples
at the end of cycle 8. The search picks one hole per cycle and takes the picked hole's
registered hits, so it has no compare of its own. A hole picked in cycle 7, before the
check has finished, is dropped at compare 2 if it turns out held. Every other held hole
is removed from the buffer's pending holes in cycle 8, so a held hole costs the search
at most that one pick, and a buffer whose holes are all held is released in cycle 8.
The held bit of a hole picked in cycle 7 is taken once, in the cycle after the pick,
while the check is still its own ACK's, and kept through any stall. The check of a
later operation replaces the held vector, so it must never reach a picked hole.

The check's compares are split by ring slot and sit in the channel beside each macro,
and only the hit flags and the selected 128-bit record leave the channel, so the
1,024-bit record bus stays inside the slice's channels.

Completion fence
----------------

A close is answered, and a completion released, only after every resend that its slice
queued before it has left the East port, so the host never frees a buffer that a fetch
still reads. Each slice counts the holes that enter its search, and each ACK keeps
that count as its mark beside its search buffer or in the deferred register. The search
reports the mark of the oldest ACK still in a buffer or the deferred register, so a
hole counts as searched only once its own ACK and every older ACK have left the search,
whatever order the two buffers finish in. Holes of a younger ACK that are held and
leave at once therefore never stand in for older holes still in compare. A completion
or close response records the entered count when it is formed in merge 2. Once the
search has reached that count, it takes the number of resends queued so far as its
resend mark, and it leaves the slice's completion queue once as many resends have left
the East port with their last beat.
A completion with no resend ahead of it leaves at once. The fence is per slice, so it
can also wait for another connection's resend in the same slice, which costs latency
only.

Shared resend path
------------------

The arbiter gives one grant per cycle. The builder issues one fetch request per cycle
while fewer than 16 fetches are outstanding. Sixteen PDUs of 4 KB are 64 KB, or 2,048
cycles of payload at 32 bytes per cycle, so they cover a host round trip of about
1.4 us at the full payload rate. Shorter PDUs need a shorter round trip. DMA data
returns in request order with an 8-bit tag, which is checked against the metadata FIFO.

The builder realigns the data so that the PDU starts at byte 0 of its first beat,
computes the header digest over the header and the data digest from the data offset to
the last data byte, and writes each digest over its field. A digest field can straddle
two beats, so the output beats are delayed by the CRC latency and patched.
``rte_crc32c`` takes a 32-byte beat with any first and last valid byte and is pipelined
over at least two stages.

Reset
-----

``rst_n`` is registered once at the pin and once more in each slice and for the shared
logic, so it reaches every control register two cycles after the pin. Every ready and
valid output is gated by the pin register, so it falls in the cycle after ``rst_n``
falls. The minimum reset length is four cycles: two cycles to reach every register and
two cycles in which the pipeline registers, queues and skid buffers are held clear.
After the reset each slice writes one state word per cycle in both slots for 256 cycles,
and the ready outputs stay low until the sweep ends.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is high, sized for 63% utilization,
counting cells and macros over the core. The first plan, for four slices, gave a core of
394 by 303 um with each slice three macros high. With two slices (the run record on the
slice count gives why) the core was derived from the synthesis of the RTL of commit
aa57367 (106,067 cells, 28,653 registers), and ``flow/floorplan.tcl`` holds the result
as fixed numbers of sites and rows.

=====================================  ==========================================
Item                                   Size
=====================================  ==========================================
20 macros of 256x128, 16.72 x 84 um    28,090 um2
2 macros of 256x64, 16.72 x 42 um      1,404 um2
cells with scan flops, synthesized     18,872 um2
the same plus 10% for repair and tree  20,760 um2
core at 63% utilization                79,768 um2
core, 1.3 to 1, whole sites and rows   322.218 x 247.860 um (5,967 x 918)
core area                              79,865 um2
die, 2.16 um around the core           326.538 x 252.180 um, 82,346 um2
=====================================  ==========================================

The macros stand upright (R0 or MY), so that their M4 pins leave in M4's horizontal
direction, with their pin edges facing vertical channels. Two columns of macros face
each other across one channel, and the backs of neighbouring pairs abut. Three macros
(252 um) no longer fit the height, so each slice is a vertical stripe of three facing
pairs, two macros high, that holds its eight record macros, its two SACK macros and its
state macro. Records 0 to 3 face the stripe's first channel and records 4 to 7 its third.
The SACK and state macros face the middle channel, beside the scoreboard. The state
macro is half height and sits centred in its column, which leaves two pockets for logic.

====================================  =========================================
Item                                  Width
====================================  =========================================
12 macro columns of 16.72 um          200.6 um
6 channels of 13 um                   78.0 um
ingress channel at the west edge      12.0 um
total                                 290.6 um, about 32 um under the core width
====================================  =========================================

Two macros are 168 um high. The rest of the core height is split one part to a south
strip and two parts to a north strip. The north strip holds the arbiter and the builder
under the North pins and runs to the northeast corner for the East pins. The south strip
holds the completion egress, the reset registers and the clock trunk. The stripes run
west to east, slice 0 at the west. Only M1 to M4 are blocked over a macro, so buses that
cross a stripe run over the macros on M5 to M7.

=====================  ==============================================================
Rule                   Value
=====================  ==============================================================
pins                   ``ack_`` and ``app_`` west, ``dreq_`` and ``drsp_`` north,
                       ``seg_`` east beside the north strip, ``cpl_``, ``rst_n`` and
                       ``scan_`` south (each ``scan_in`` beside its ``scan_out``),
                       ``clk`` at the southwest corner
macro orientation      R0 or MY
channels               13 um, six of them, and a 12 um ingress channel
halos                  a placement keep-out around each macro
signal layers          M1 to M7
supply layers          M1 and M2 rails, M8 over the memories, M9 mesh
=====================  ==============================================================

The completion egress stays by its sources. Every word that it merges comes from the
north: the configuration decoder's response register (64 bits and a valid, which also
carry the error reports) sits in the north strip, and each slice's completion port
(28 bits and a valid) sits at the top of its stripe. The placer therefore puts the
egress at the north end of the channel between the slices, about 200 um from the
``cpl_`` pins. Only the completion word and its valid go south, into the South port
register.

The South port register (``u_cpl_port``), the buffers of the ``cpl_`` pins and
``reset_south`` are held in an exclusive region along the south core edge, centred on
the span of the ``cpl_`` pins. The region is 30 rows (8.1 um) high and as wide as a
third-full fill needs, and at least as wide as the pins' span. It also takes the logic
whose every load is one of its cells (the ``cpl_ready`` enables and multiplexers and the
output inverters, since synthesis names only the registers) and the buffer of any other
south pin within its span, so that ``rst_n`` and the scan pins keep their buffers. The
long wire from the egress then falls on the register-to-register hop into the port
register, which has the whole cycle, and ``cpl_ready`` and the ``cpl_`` outputs reach
only registers beside their pins.

The egress is held by its sources in a second exclusive region, 40 um wide, in the
north strip over the boundary between the two slices, 3 um above the macros. Without
it, the placer pulled the egress south after the port register, and the long wire fell
on the hops into the egress from the slices and the decoder.

In releases 1.0 and 1.1 the region was missing. The placer kept the port register and
its pin buffers by the egress and spread them along the channel, from about 10 to
170 um above the pins, and ``cpl_ready`` kept 12.5 ps (release 1.0) and 18.7 ps
(release 1.1) of its 288 ps inside share, because it had to reach port registers up to
about 145 um from its pin. The floorplan check holds every cell of the South port and
of its region within 15 um of the core edge and 12 um of the pins' span, on the placed
and on the final layout.

Spare cells
~~~~~~~~~~~

Spare cells let a later logic fix be made in metal only. The flow lays them out in
islands right after the first global placement, before the scan chains are stitched.
The islands stand near the points of a 50 um grid over the core, which gives 30 points
on the 322 by 248 um core. Each point moves to the nearest place within 20 um that has
logic around it (at least 60 cells in a square of 20 um), that keeps 8 um clear of
every macro and 5 um clear of the two regions, that lies neither between two macro
columns less than 14 um apart nor within 2 um of such a gap, at the height of either
column, and that lies at least 30 um from the last island. The channels between macro
columns, where the macros' M4 pins need the tracks, hold none, also beside the pockets
of the half-height state macro, where only one side has a macro at the island's
height. In release 1.2 the test asked for a macro on both sides at that height, so six
islands stood in the middle channels. In release 1.3 they stand in the pockets of the
state macro's column, and the floorplan check fails a layout with a spare cell in such
a channel. A point with no such place within 20 um looks as far as 30 um, which
reaches the pockets beside the state macros and the strip east of the slices. The
islands are legalized once and then fixed (FIRM), so later placement works around them.
The island report gives each island's place, the farthest logic cell from an island
and the share of cells more than 50 um from one.

================  =====  ==========================================================
Cell              Count  Use
================  =====  ==========================================================
``INVx2``         2      inversion, or a buffer of two
``BUFx2``         2      buffering or delay
``NAND2x1``       2      two-input logic
``NOR2x1``        2      two-input logic
``AND2x2``        1      two-input logic
``OR2x2``         1      two-input logic
``XOR2x1``        1      parity and compare fixes
``AO22x1``        1      a two-input multiplexer with an inverter for its select,
                         since the kit has no multiplexer cell
``SDFHx1``        1      a state bit, with its scan pins
``TIELOx1``       1      holds every input of the island low
================  =====  ==========================================================

All cells are regular-Vt and named ``spare_N_KIND``. The gates and the tie are marked
dont_touch and their outputs are open. The scan flop's data input is tied low, its
clock is on the clock net before the tree is built, so that the tree builder gives it
a leaf like any register, and its scan enable is on ``scan_en``. The stitch therefore
puts it on a scan chain, and the shift check needs no exception for it.

In release 1.1 the spare cells came after routing, by ECO, and their flops were clocked
from leaves picked afterwards and were on no chain.

Port budgets
------------

A port budget is the delay outside the block. The share left inside is the period less
the budget and the 20 ps setup uncertainty. Budgets count from the mean clock arrival
at the registers, and registers on port paths must lie within 30 ps of that mean. The
budgets are absolute: a neighbour's clock to output and its wires do not shrink with
the period, so the 640 ps grade of release 1.3 keeps them and its inside shares are
38 ps smaller. Every minimum delay is 0.

=====================  ===========  ================  ================  ============
Interface              Budget (ps)  Inside at 678 ps  Inside at 640 ps  Edge
=====================  ===========  ================  ================  ============
``ack_``               340          318               280               west
``app_``               270          388               350               west
``dreq_``              305          353               315               north
``drsp_``              305          353               315               north
``seg_``               270          388               350               east
``cpl_``               370          288               250               south
``rst_n``, ``scan_``   370          288               250               south
=====================  ===========  ================  ================  ============

Every data input goes straight into a port register and every output comes straight
from one, so the inside share holds a wire across the strip and a buffer or two. The
ready inputs (``cpl_ready``, ``seg_ready``, ``dreq_ready``) also pass the enable logic
of their port registers, and a scan input goes to the first flop of its chain.

Timing budget of the 640 ps grade
---------------------------------

Release 1.3 is the same block at 1.5625 GHz (640 ps at SS), where the resend
builder's 32 bytes a cycle make the 400 Gb/s of the port. Every path loses 38 ps against
678 ps, and the port paths lose them from shares that are fixed outside. Release 1.2's
final layout timed at 640 ps on sign-off's extraction (run period-1, record grade13)
fails 2,277 endpoints at SS, with a WNS of -24.6 ps and a TNS of -25.6 ns. The hold
goal stays at 10 ps in both modes and at every corner. FF binds it: hold buffers are
1.7 to 1.9 times slower at SS than at FF and the clock tree only 1.45 times, so a path
that meets hold at FF meets it at TT and SS, and the shift mode has the same minimum
delays as the functional mode.

==================  ===========  ===============================================  ====================================
Class               At 640 ps    What holds it in release 1.2                     Where the time comes from
==================  ===========  ===============================================  ====================================
West ACK inputs     532 ends,    four RVT hold buffers of 133 ps at SS ahead      the spare FF hold slack (27.8 ps
                    -23.9 ps,    of an RVT port buffer, and the skid's            over the goal on the worst input,
                    -7.3 ns      multiplexer; the path keeps 37.8 ps of hold      about 60 ps at SS) and SLVT on the
                                 slack at FF                                      port buffer, the multiplexer and
                                                                                  the hold buffers
``cpl_ready``       67 ends,     an LVT hold buffer on the input, the enable      SLVT on the enable and its
                    -23.5 ps,    that fans out to the 64 port registers, and      multiplexers (about 30 ps) and on
                    -1.0 ns      port registers clocked 19 ps ahead of the mean   the hold buffers
search compare      270 ends,    16 levels of LVT logic, 537 ps                   SLVT on the path's cells, about
                    -24.6 ps,                                                     18% of their delay (95 ps)
                    -2.6 ns
other registers     930 ends,    logic depth in the slices and the builder        SLVT by repair, as above
                    -24.2 ps
other inputs        465 ends,    as the West ACK inputs (``drsp_``,               as the West ACK inputs; a scan
                    -23.5 ps     ``dreq_ready``, ``seg_ready``, ``app_``,         input has only its pin, its port
                                 ``scan_in``, ``rst_n``)                          buffer and its hold buffers
outputs             8 ends,      the output port register's clock to output and   SLVT by repair
                    -10.5 ps     its pin buffer
memory inputs       5 ends,      write data into the state macro                  SLVT by repair; the macros'
                    -4.5 ps                                                       typical view stays derated by 10%
==================  ===========  ===============================================  ====================================

On an input, hold at FF binds, and the hold padding sets what setup keeps. The levers
of the port rows therefore share one budget, the FF hold slack above the goal. A faster
port buffer pays only by its ratio of SS to FF delay against that of the hold buffers
that buy the FF delay back: a BUFx2 driving 24.4 fF sized up to a BUFx12f saves 44 ps
at SS and 22 ps at FF, and 22 ps of SLVT hold buffers cost 39 ps at SS, which leaves
5 ps. A threshold swap pays more, since RVT to SLVT on a BUFx2 saves 9.3 ps at SS for
3.1 ps at FF. Hold is padded to 11 ps at the ECO stage, 1 ps over the goal, because
each ps at FF costs about 1.8 ps at SS on these paths.

Hold buffers on inputs are paid in setup at SS: a buffer gives 1.7 to 1.9 ps at SS for
each ps of hold at FF in SLVT, 1.9 to 2.1 in LVT and 2.1 to 2.3 in RVT (the kit's
tables at 0.6 fF). Every repair therefore buffers in SLVT (Vt plan). Moving a port
register's clock later by d at SS gains d of setup on its inputs but moves its FF clock
by about d / 1.45, which costs 1.28 d at SS in SLVT hold buffers where hold binds, and
more with the derates. A later clock pays only where the FF hold slack is spare, and
the plan does not use it.

Port paths get no credit for the common part of the clock tree, because their launch
is the mean arrival: the 5% early and late derates take 10% of the insertion from
them, 33 ps at 330 ps. Each 10 ps of insertion is 1 ps on a port path, so the tree
is not the lever for them. On register paths the derates act only below the common
point of the two clocks, which the tree's depth sets.

The first layout at 640 ps (run layout-13-1: synthesis at 640 ps, SLVT free for repair)
closed every register path and every memory path at routing on sign-off's extraction,
and left 66 failing ends: 24 West ACK inputs (-19.8 ps), 40 ``cpl_ready`` ends
(-15.7 ps) and 2 scan inputs. On the worst ACK input a BUFx2 port buffer, dont_touch
since placement so that repair never sized it, drove 24.4 fF in 79 ps and gave the next
gate a slew of 161 ps, while the path kept 46.3 ps of hold slack at FF behind two hold
buffers put in at the clock tree stage on placement estimates. The flow therefore puts
an SLVT buffer back on any input that placement left without one, sizes each input's
port buffer to its wire in SLVT after the tree and again on the global routes, and
mends only hold misses at the tree stage, padding to the margin on the global routes.
With the review's fixes as well (design review, R45 to R56), the fourth layout
(layout-13-4) ends at +13.5 ps of setup at SS and +11.0 ps of hold at FF. Its worst
setup path is a scan input, bound by its hold padding, followed by register paths in
the slices at +14.3 ps. The same flow on release 1.2's pins (layout-13-5, release 1.3)
ends at +13.5 ps and +11.1 ps, with West ACK inputs as its worst setup paths.

If a port class still misses, the next lever is the RTL of ``cpl_ready``: a registered
ready would cut its enable from the pin, at the cost of a skid entry in every port that
it stalls. No RTL change is made unless a layout's report shows that the enable's depth
or fan-out cannot close.

Vt plan
-------

Synthesis maps LVT and RVT cells, as in release 1.2, with SLVT only in the clock gate.
From placement on, SLVT is free to repair: setup repair and sizing may take any cell to
SLVT, and the clock tree is SLVT as before. Every repair buffers in SLVT only, hold
repair and the hold steps of setup repair alike, for the ratio in the timing budget,
and the port buffers of inputs are SLVT. Repair leaves most of its SLVT cells on paths
with slack to spare: on the second layout at 640 ps (run layout-13-2) the share reached
23.6% after routing and 24.2% after the ECO stage, and 31,800 of the 32,300 SLVT logic
and hold cells had more than 20 ps of setup slack at SS. So before detailed routing the
flow takes SLVT cells back to LVT on the same footprint, from the cell with the most
slack down, wherever the slack at the cell's output stays at 25 ps or more, and undoes
a swap that leaves less. Clock cells, clock gates, dont_touch cells (the port buffers
and the scan enable tree), registers and cells of two outputs stay SLVT, because the
slack at a register's output misses the checks at its inputs. The cell check holds the
SLVT share under the specification's 25% of cells, counted over every cell but fillers
and taps.

Leakage at TT is about ten times higher for each step of threshold: a BUFx2 leaks
0.14 nW in RVT, 1.36 nW in LVT and 13.7 nW in SLVT, and an INVx1 0.05, 0.49 and
5.1 nW. Even at the full 25% of some 148,000 cells, SLVT would add about 0.5 mW at
TT to a workload power of 241 mW (release 1.2), under 0.3%, and leakage at SS 100 C is
about seven times that at TT. Sign-off measured 3.20 mW of leakage at TT on release
1.3, against 3.00 mW on release 1.2 (runs full-7 and full-6).

Clock plan
----------

The clock enters at the southwest corner, so the farthest sinks are about 690 um of
wire away. Every flip-flop and every macro clock pin must be reached within 380 ps at
every corner, with skew within 60 ps counting the macro clock pins as sinks. Release
1.2 aims at 360 ps at SS, 20 ps under the limit. A trunk of four nets runs from the pin
towards the die centre on M6 (horizontal) and M7 (vertical) with a double-width,
double-spacing rule. Below it the tree builder makes its own levels, from the trunk's
end to the clock gates and leaf buffers, and every level above the leaves is routed at
double width and spacing too. Clock buffers and gates are SLVT, because LVT clock cells
miss the insertion budget.

Release 1.3 keeps release 1.2's tree: the same trunk, leaf aim, wide upper levels and
SLVT clock cells, with the limit of 380 ps at every corner and skew within 60 ps. At
640 ps the tree is not the lever (Timing budget of the 640 ps grade): a port path gets
1 ps for each 10 ps of insertion, and register paths lose only the derated part below
their common point. The tree therefore stays as it is, and the leaf aim of 60 ps, which
cost hold on its trial, is not taken. The port registers of the West and South ports sit
near the clock's entry and arrive 18 to 20 ps ahead of the mean at SS; they stay there,
within the 30 ps that sign-off allows, because a later clock on them would cost more in
hold buffers than it gains in setup.

The shares below are measured at the latest register of each release's routed tree,
with sign-off's extraction at SS. The late derate of 5% is part of each share.

=============================  ===========  ===========  ===========
Share at SS (ps)               First plan   Release 1.1  Release 1.2
=============================  ===========  ===========  ===========
trunk, pin to centre           130          126          148
builder's levels to the gate   115          107          129
clock gate and its subtree     95           139          87
margin to 380 ps               40           8            16
total                          380          380          380
=============================  ===========  ===========  ===========

Release 1.1's tree lost its time below the clock gates. A gate drives up to 256
registers spread over 40 to 80 um, and with leaves aimed at 37.5 ps of slew the builder
put three buffers under each gate. The latest register therefore sat 34 ps behind its
gate and 103 ps behind three more buffers, and the builder padded the ungated branches
with buffers to match, so that the memories sat nine buffers deep. Release 1.2 aims the
leaves at 55 ps of slew at SS, about 42 ps at TT against the 60 ps limit on clock pins,
so that a gate's subtree needs one level less, and routes the upper levels wide, which
took the routed insertion from 375.4 to 358.3 ps on a trial placement (run record
layout12). On the final layout the latest register is reached at 364.0 ps, 4 ps over
the aim. Its gate drives the SACK write data, spread over some 50 um, and the gate's
subtree still takes 87 ps. Copies of such gates over compact groups of registers would
cut it, but the equivalence checker could not prove a netlist with copies, so the flow
makes none.

The leaf share follows from that slew limit, which allows about 40 flip-flops on one
clock gate at TT. Each 256x128 macro has 139 input pins that need 55 ps of hold at
every corner, and hold buffers must stay under 7% of the cell area. The first plan
therefore scheduled the macro clock pins about 25 ps ahead of the register mean. This
layout departs from it: the memories stay on the clock net, where the tree builder
balances them with the registers. On one placement the early schedule gave 51.8 ps of
skew and 456 um2 of hold cells, and the balanced tree 27.4 ps and 442 um2, so clocking
the memories early saved no hold buffers and cost most of the skew budget. The
memories now arrive within a few picoseconds of the register mean, on either side of
it, and memory hold rests on hold repair within the 7% limit. Clock gates come
from ``rte_clock_gate`` on every wide register with an enable, with the test enable on
``scan_en``. In ``shift`` every gate is open.

Power plan
----------

The core rails are on M1 and M2, and the block's supply pins are its M9 straps. M9
runs over the whole core and feeds the rails through via stacks from M9 down to M2.
M8 is laid only over the memories, where it joins M9 to the macros' M4 supply pins.

The first plan put the M8 and M9 mesh over the whole core, and this layout departs
from it on M8. A via stack from an M9 strap cannot reach the rail under it where an M8
strap of the other net covers that spot, so a full M8 mesh would cut off the rails from
the straps that feed them. Between the memories M9 therefore feeds the rails directly.
The M9 straps alternate between the two nets every 1.08 um, because the thin M1 and M2
rails between two stacks set most of the drop. Each rail stack is kept to two cuts and
minimum metal, so that M3 to M7 stay free for signals under the straps.

=====================================  ========================================
Item                                   Value
=====================================  ========================================
20 macros of 256x128 at 5 mW           100 mW
2 macros of 256x64 at 3 mW             6 mW
static IR drop limit per rail at TT    3%
M9 straps                              0.5 um, every 1.08 um, nets alternating
M8 straps over the memories            1.6 um, pitch 10.8 um
=====================================  ========================================

The placed layout's estimate of static drop at TT is 1.4% on VDD and 1.6% on VSS (run
place-2s-d in the run table). With the straps twice as far apart, the rail ends at the
core edge and beside the macros in the channels reached 3.1%.

At most 25% of the cells may be SLVT. The clock tree needs about 2%.

Scan
----

Full scan with 32 chains (``scan_in``, ``scan_out``, ``scan_en``), stitched by location
after the first global placement, so that no chain crosses a slice stripe more than
once. ASAP7's scan flops have only an inverted output and no asynchronous reset, so the
chains invert and every reset is synchronous. The scan ports stand in the RTL with the
outputs tied low, so the RTL, the netlist and the LEF have the same ports. In ``shift``
(200 MHz, ``scan_en`` high) every clock gate is open. Functional state is lost after a
shift, so a reset must come before functional traffic.

Once the clock tree is built, the chains are ordered again by the tree. Each flop takes
the place of the cell that drives its clock pin (a leaf buffer or a clock gate), so the
flops of one leaf follow each other on a chain, and the chains are cut from that order
as before: balanced to one flop, west to east onto the same pins, each entering a
stripe once, since a flop keeps the stripe where it stands. A shift path between two
leaves, and above all between two gated branches, sees the skew between them and needs
hold buffers. On one placement, the shift paths that change clock driver fell from
14,890 to 1,161 of 26,912, and the hold cells after routing from 14,118 (4.90% of the
cell area) to 6,466 (2.41%). The chains cost twice the wire, 119 mm against 57 mm from
flop to flop, which routing took with no overflow. The spare flops are on the chains
like any other register.

Verification
------------

The interface page and a transaction-level reference model in SystemVerilog came before
the RTL. The testbench, written from the interface page, compares the engine with the
model on every port. Where the specification leaves the order free, it compares each
slice's stream or the set of words. Two Murphi models check the protocol of one
connection and the slice pipeline cycle by cycle; they are described on the models page.
