Bromo-RTE interface
===================

Bromo-RTE keeps the retransmit state of 1,024 NVMe/TCP connections. You append every
PDU that the transmit framer sends, you pass every ACK from the peer, and the engine
answers with resent PDUs on the East port and with command completions on the South
port. This page gives what you see at the ports and in the configuration registers.
The pipeline behind them is described in the Bromo-RTE plan.

Clock, reset and handshake
--------------------------

Every port is sampled on the rising edge of ``clk``. Every interface is valid/ready.
A word moves in a cycle in which ``PREFIX_valid`` and ``PREFIX_ready`` are both high.
A sender must hold its data stable and keep ``valid`` high until the word moves. The
engine does the same on its outputs. Any output can be stalled for any number of
cycles, and the engine never drops an output word because of a stall.

``rst_n`` is active low and synchronous. It must stay low for at least four cycles.
The engine registers it at the pin, so every ``*_ready`` and ``*_valid`` output falls
in the cycle after the first edge at which ``rst_n`` is low. A word that moves in the
cycle in which ``rst_n`` first falls is discarded, and a resend whose last beat has not
moved by then ends without its last beat.

After ``rst_n`` rises, each slice writes one state word per cycle for its 256
connections and marks each one closed. The ready outputs (``ack_ready``,
``app_ready``, ``drsp_ready``) stay low until that sweep ends, which is at most 270
cycles after the first edge at which ``rst_n`` is high. The first word is taken in the
first cycle in which a ready output is high.

A reset clears the following:

=============================  ======================================================
State                          After reset
=============================  ======================================================
Connections                    all closed, no records, no SACK blocks
Queues and the resend path     empty, no fetch outstanding
DMA tag                        the next fetch gets tag 0
Counters                       zero, error reports armed
Repeat hold-off                HOLDOFF 244, time base 0, no resent flags or stamps
=============================  ======================================================

The engine does not keep fetches across a reset. The receive parser, the transmit
framer and the DMA read channel must be reset with the engine, so that no response to
a fetch from before the reset arrives after it. Functional state is lost after scan
shift, so a reset must follow shift before functional traffic.

Ports
-----

=================  ======  =====  ============================================  ==========
Port               Dir     Bits   Contents                                      Budget
=================  ======  =====  ============================================  ==========
``clk``            in      1      core clock, 1.5625 GHz                        southwest
``rst_n``          in      1      synchronous reset, active low                 370 ps
``ack_valid``      in      1      ACK or configuration word valid               340 ps
``ack_ready``      out     1      engine takes the word                         340 ps
``ack_data``       in      304    ACK word or configuration word                340 ps
``app_valid``      in      1      append valid                                  270 ps
``app_ready``      out     1      engine takes the append                       270 ps
``app_data``       in      144    append word                                   270 ps
``dreq_valid``     out     1      DMA fetch request valid                       305 ps
``dreq_ready``     in      1      DMA channel takes the request                 305 ps
``dreq_data``      out     96     DMA fetch request                             305 ps
``drsp_valid``     in      1      DMA read data valid                           305 ps
``drsp_ready``     out     1      engine takes the beat                         305 ps
``drsp_data``      in      290    DMA read data beat                            305 ps
``seg_valid``      out     1      resend segment beat valid                     270 ps
``seg_ready``      in      1      framer takes the beat                         270 ps
``seg_data``       out     352    resend segment beat                           270 ps
``cpl_valid``      out     1      completion word valid                         370 ps
``cpl_ready``      in      1      target controller takes the word              370 ps
``cpl_data``       out     64     completion, configuration response or error   370 ps
``scan_en``        in      1      scan shift enable, 0 in functional mode       2.5 ns
``scan_in``        in      32     scan chain inputs                             370 ps
``scan_out``       out     32     scan chain outputs (0 in the RTL)             370 ps
=================  ======  =====  ============================================  ==========

A budget is the delay outside the block, counted from the mean clock arrival at the
block's registers, with a minimum of 0. The budgets are the same for both speed grades,
so the share left inside the block for the wire, buffers and logic to or from its port
register is the period less the budget and the 20 ps setup uncertainty. In scan shift
(200 MHz) every port has 2.5 ns.

``scan_en`` is held at 0 in functional mode and is timed only in scan shift, where it
may switch. It must settle at the pin within 2.5 ns of the mean clock arrival of the
last shift edge, and capture must come at least one shift period (5 ns) after that edge.
Inside the block the scan enable tree takes 354 to 564 ps at SS, and at least 192 ps at
FF, to reach the 26,785 SE pins and the 134 clock gate test enables (release 1.4).

=========================  ===========  ====================================  ======================================
Ports                      Budget (ps)  Inside at 640 ps (releases 1.3, 1.4)  Inside at 678 ps (releases 1.0 to 1.2)
=========================  ===========  ====================================  ======================================
``ack_``                   340          280                                   318
``app_``                   270          350                                   388
``dreq_``, ``drsp_``       305          315                                   353
``seg_``                   270          350                                   388
``cpl_``                   370          250                                   288
``rst_n``                  370          250                                   288
``scan_in``, ``scan_out``  370          250                                   288
=========================  ===========  ====================================  ======================================

Word layouts
------------

Bit 0 is the least significant bit of each data port. Reserved bits must be driven
0 on inputs and are 0 on outputs. The package ``rte_pkg`` holds the same layouts as
packed structures.

ACK word (``ack_data``, kind 0)

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
0           kind            0 for an ACK
10:1        connection      connection number, 0 to 1,023
42:11       cumulative_ack  next byte that the peer expects
45:43       block_count     SACK blocks present, 0 to 4
109:46      block 0         left edge in 77:46, right edge in 109:78
173:110     block 1         left edge in 141:110, right edge in 173:142
237:174     block 2         left edge in 205:174, right edge in 237:206
301:238     block 3         left edge in 269:238, right edge in 301:270
303:302     reserved
==========  ==============  ================================================

A SACK block covers the bytes from its left edge up to, but not including, its right
edge, as in TCP's SACK option.

Configuration word (``ack_data``, kind 1)

==========  ================  ================================================
Bits        Field             Meaning
==========  ================  ================================================
0           kind              1 for a configuration word
4:1         opcode            0 read, 1 write, 2 open, 3 close
12:5        tag               returned in the response
20:13       address           register address for read and write
52:21       write_data        data for write
62:53       connection        connection for open and close
94:63       initial_sequence  cumulative ACK of a connection that opens
303:95      reserved
==========  ================  ================================================

Append word (``app_data``)

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
9:0         connection      connection number
137:10      record          PDU record, below, shifted up by 10
143:138     reserved
==========  ==============  ================================================

PDU record (128 bits, as stored in a ring slot)

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
31:0        start           sequence number of the PDU's first byte
55:32       length          PDU length on the wire, digests included
63:56       header_length   header length in bytes (HLEN)
64          header_digest   the PDU carries a header digest
65          data_digest     the PDU carries a data digest
66          last            last PDU of its command
67          valid           ignored on input, set in a stored record
83:68       command_id      command whose completion this PDU may release
127:84      handle          host byte address of the PDU's first byte
==========  ==============  ================================================

DMA fetch request (``dreq_data``)

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
43:0        handle          host byte address of the PDU's first byte
67:44       length          bytes to read, the PDU length
75:68       tag             fetch tag
95:76       reserved
==========  ==============  ================================================

DMA read data beat (``drsp_data``)

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
255:0       data            byte i of the 32-byte aligned host word in 8i+7:8i
263:256     tag             tag of the fetch
264         first           first beat of the fetch
265         last            last beat of the fetch
270:266     first_byte      first valid byte of the beat
276:271     byte_count      valid bytes in the beat, 1 to 32
289:277     reserved
==========  ==============  ================================================

Resend segment beat (``seg_data``)

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
255:0       data            PDU bytes, byte 0 of the beat in 7:0
265:256     connection      connection number
297:266     first_sequence  sequence number of data byte 0
303:298     byte_count      valid bytes, 1 to 32, from byte 0
304         first           first beat of the PDU
305         last            last beat of the PDU
321:306     command_id      the record's command ID
351:322     reserved
==========  ==============  ================================================

Completion word (``cpl_data``)

==========  ==============  ================================================
Bits        Field           Meaning
==========  ==============  ================================================
1:0         kind            0 completion, 1 configuration response, 2 error
11:2        connection      connection, or 0 where none applies
27:12       id              command ID, configuration tag, or error register
59:28       read_data       register value of a read, else 0
63:60       status          configuration status, else 0
==========  ==============  ================================================

Connections and slices
----------------------

The top bits of a connection number select its slice (``connection[9:8]``) and the
low eight bits select the connection within the slice. With ``NUM_SLICES`` slices,
connections from ``256 * NUM_SLICES`` up are not present. A connection must be opened
by a configuration word, and its response received, before its ACKs and appends are
sent. The framer must append a connection's PDUs in sequence order, each one starting
at the end of the one before. The first PDU after an open starts at its initial
sequence.

Sequence numbers are compared modulo 2^32. A number ``b`` is later than ``a`` when
``(b - a) mod 2^32`` lies from 1 to 2^31 - 1. The end of a record is
``(start + length) mod 2^32``, one past its last byte, its data digest included.

Appends
-------

An append stores its record in the next free slot of the connection's ring of eight.
The engine sets the record's valid bit itself.

=======================================  ===============================================
Case                                     Outcome
=======================================  ===============================================
ring has a free slot                     record stored at the ring head
ring holds eight records                 append waits at the head of its slice's append
                                         queue until an ACK frees a slot; never dropped
record's end is not later than the       not stored; a completion is released if
stored cumulative ACK                    ``last`` is set; counted in COVERED_APPEND
connection closed                        dropped, counted in DROP_CLOSED_APPEND
append accepted no later than a close    stored before the close takes effect, or
or open of its connection                dropped and counted in DROP_CLOSED_APPEND
connection not present                   dropped, counted in DROP_CONNECTION
=======================================  ===============================================

Appends and configuration words reach a slice by separate paths, so the engine settles
which connection an append belongs to by the cycles in which the words are accepted at
the West ports. An append accepted at the append port no later than the cycle in which
a close or an open of its connection is accepted at the ACK port belongs to the
connection as it stood before that word. It is either stored before the close or open
takes effect, and then discarded with the connection's other records, or it is dropped
and counted in DROP_CLOSED_APPEND, whether it waits for a ring slot or not. It never
reaches a connection that is opened later. An open of a connection that is already open
so drops that connection's waiting append. The error word of such a drop can leave the
South port before or after the response to the close or open.

An append accepted after a close and before the response to the next open breaks the
open rule below. It is dropped as closed, or stored in the new connection when it
reaches its slice after the open has taken effect.

Each slice has its own append queue of two words, and the port register holds one more
word. ``app_ready`` falls only while the word in the port register is addressed to a
slice whose append queue is full, so at most three appends of one slice are taken ahead
of its ring, and a waiting append holds up only the appends behind it at the port.

An append issues in its slice only after the slice has issued every open and close that
the ACK port took before the append. While such a word waits behind a configuration
response that a stalled South port holds, the appends of its slice wait too, and
``app_ready`` can fall.

The transmit framer must keep taking ``seg_`` beats while ``app_valid`` waits for
``app_ready``. An append waits for an ACK, the ACK can wait for the slice's search
buffers, and those wait for the East port, so a framer that stops ``seg_ready`` while
an append waits can stop the engine for good.

ACKs
----

An ACK word moves through these steps in its slice.

1. The connection is checked. An ACK for a connection that is not present is dropped
   and counted in DROP_CONNECTION. An ACK for a closed connection is dropped and
   counted in DROP_CLOSED_ACK.
2. The new cumulative ACK is the later of the stored one and the received one, so an
   old ACK never moves it back.
3. Blocks ``0`` to ``block_count - 1`` are read (at most four). A block is invalid
   when its right edge is not later than its left edge. An invalid block is ignored
   and counted in DROP_INVALID_SACK. A ``block_count`` of 5 to 7 counts once there and
   uses all four blocks. A block that reaches more than 2^31 - 1 bytes past the
   cumulative ACK is forbidden input. TCP's window of at most 2^30 bytes never
   produces one.
4. The stored and the received blocks are clipped to the bytes later than or equal to
   the new cumulative ACK, and a block left empty is discarded. Their union is formed,
   with blocks that overlap or touch joined into one, and the four lowest blocks are
   stored. Higher blocks are forgotten.
5. Records whose end lies after the old cumulative ACK and not after the new one are
   covered. Covered records at the tail of the ring free their slots. Each covered
   record whose ``last`` bit is set releases its command's completion, once.
   Completions that one ACK releases leave in ring order, oldest record first.
6. The holes are formed from the stored blocks: hole 0 runs from the cumulative ACK
   to the left edge of block 0, and hole ``j`` from the right edge of block ``j - 1``
   to the left edge of block ``j``. An empty hole 0 is no hole.
7. Each hole is mapped to the live record that holds its first byte:
   ``(hole start - record start) mod 2^32`` is below the record's length. A hole that
   no record holds is dropped and counted in DROP_NO_RECORD, in every ACK that shows
   it. A hole that a record holds is reported or held off, by the rule below. A
   reported hole's record is resent. Holes of one ACK that fall in one record give
   one resend. A slice's resends leave in the order of its ACKs, and those of one ACK
   in hole order.

Repeat hold-off
---------------

The engine resends each PDU once and then holds it off for at least a round trip, so
that a resend can be acknowledged before it is repeated. Each connection keeps a resent
flag for each of its eight ring slots and a stamp, the time of its last resend.

- A hole in a record whose resent flag is clear is reported at once.
- A hole in a record whose resent flag is set is reported again only when more than
  HOLDOFF ticks have passed since the connection's stamp, that is when
  ``(now - stamp) mod 8192`` is greater than HOLDOFF. Otherwise it is held off: no
  resend and no counter.
- Every reported hole sets its record's flag, and an ACK with at least one reported hole
  sets the stamp to the time of its check. A hole that no record holds sets neither.
- Every hole of one ACK is checked against the stamp as it stood before that ACK.
- A record's flag is cleared when its slot is freed. Open, close, reset and the reset
  sweep clear every flag and the stamp.

The rule is per PDU and not per hole, so a hole that shrinks, grows or moves within a
resent PDU gives no resend until the hold-off has passed, and a hole in a PDU that was
not resent is reported at once. The stamp is per connection, so the first resend of
another PDU of the connection starts the hold-off again for the PDUs already resent.
Such restarts are bounded, because the ring cannot move past the tail record while its
hole stays. Design review R23 gives a bound of 14.

The time base counts ticks of 256 cycles (173.6 ns) modulo 8,192. It is 0 at the first
edge at which ``rst_n`` is high and first counts up 257 cycles after that edge, then
once every 256 cycles. An ACK's holes are checked in cycle 7 of the slice pipeline
(Bromo-RTE plan, Slice pipeline), seven cycles after the ACK moves at the West port when
it waits for nothing and later when it waits, so a bench must allow one tick either way
for an ACK near a tick boundary. With HOLDOFF set to ``H``, a repeat comes at the first
ACK checked at least ``256 H + 1`` and at most ``256 (H + 1)`` cycles after the check
that set the stamp.

=========  =====================================  ==========================
HOLDOFF    Hold-off                               Note
=========  =====================================  ==========================
0          1 to 256 cycles                        smallest
244        62,465 to 62,720 cycles (42.35 us)     reset value
1,023      261,889 to 262,144 cycles (177.6 us)   largest
=========  =====================================  ==========================

The reset value covers one round trip of a resend that waits behind a full resend
path: 16 fetches of 64 KB at 32 bytes per cycle take 32,768 cycles (22.2 us), and a
network round trip of 20 us is assumed, 62,268 cycles in all. Set HOLDOFF to the
measured round trip plus the resend path's queue for your network. A write to HOLDOFF
applies to every later check, hold-offs already running included, and an ACK accepted
before the write can be checked with either value.

A repeat needs an ACK that is checked after the hold-off. When a resend is lost and no
further ACK arrives, the PDU is not repeated, so the transmit side's retransmit timer or
a probe that draws an ACK must cover that case, as it covers a loss at the tail. The
stamp is compared modulo 8,192 ticks (1.42 ms), so after an idle gap of more than
1.42 ms an old stamp can read as recent. The repeat then waits for an ACK that is
checked after one more hold-off, or for a later probe when ACKs are sparse.

With no SACK block there is no hole, so a loss at the tail of a connection, with
nothing after it acknowledged, is never reported. The engine has no timer, so the
transmit side must probe or retransmit such a tail itself.

Resends
-------

A resend fetches the whole PDU from host memory and sends it on the East port with
fresh digests.

- The fetch request carries the record's handle and length and an 8-bit tag. Tags
  start at 0 after reset and count up by one for each request, modulo 256.
- At most 16 fetches are outstanding. A fetch is outstanding from its request until
  its last data beat moves.
- The DMA channel returns the fetches in request order. A fetch returns
  ``ceil((handle mod 32 + length) / 32)`` beats of the 32-byte aligned host words that
  hold the PDU. The first beat has ``first`` set and ``first_byte`` equal to
  ``handle mod 32``, the last has ``last`` set, and ``byte_count`` counts the valid
  bytes from ``first_byte``. The engine counts beats and bytes from its own request,
  so it does not read these four fields, and a beat's tag and data are all it uses.
- A beat whose tag is not the tag of the oldest outstanding fetch is dropped and
  counted in DROP_DMA_TAG. The engine then waits for the expected beat.
- The segment beats carry the PDU realigned, byte 0 of the PDU in byte 0 of the
  first beat. Every beat carries 32 bytes except the last, which carries the rest.
  Bytes past ``byte_count`` are 0. ``first_sequence`` is the record's start plus 32 times
  the beat's index. A PDU that does not start at byte 0 of its host word can take one
  more DMA beat than segment beats.
- With ``header_digest`` set, bytes HLEN to HLEN + 3 carry the CRC32C of bytes 0 to
  HLEN - 1. With ``data_digest`` set, the last four bytes carry the CRC32C of the
  bytes from the data offset to the fifth byte from the end, where the data offset is
  HLEN, plus 4 with a header digest. The digest of an empty range is 0. Whatever the
  host holds in a digest field is replaced.
- The record has no PDO. In a PDU with a data digest the data must follow the header
  and its digest directly (PDO equal to HLEN, plus 4 with a header digest), because a
  PDU with padding before its data would be resent with a digest over its pad bytes.
  With data digests in use, the host's PDU data alignment (HPDA) must therefore be 0.
- CRC32C is the Castagnoli CRC (reflected polynomial 0x82F63B78, initial value and
  final XOR 0xFFFFFFFF), and a digest field holds it least significant byte first.

A resend has left the East port when its last beat has moved.

Completions and the fence
-------------------------

A completion is released when the cumulative ACK covers the end of a record whose
``last`` bit is set, or when such a record is appended already covered. A completion,
and the response to an open or close, is held until every resend that its slice queued
before it has left the East port. It leaves the South port only in a cycle after the
last beat of each resend that holds it. Holes still in the slice's search count as
queued, and so do the holes of the ACK that releases the completion. A completion that
has passed its fence stays passed while it waits for the South port. The target
controller can therefore free a command's buffer at once. A completion with no such
resend ahead of it is not held.

A close does not wait for appends. The appends that belong to the closing connection are
dropped as the Appends section gives. Open a connection again only after the response
to its close.

The South port carries completions, configuration responses and errors.

- A slice's completions and open and close responses leave in the order released.
- Between slices, and between slices and register responses, the order is free.
- A configuration word that meets a stalled South port waits for it. Further
  configuration words wait, up to eleven in all with the South port stalled, and
  fewer when completions or error words also wait for the port. ``ack_ready`` then
  falls, and ACKs behind them wait as well. Opens and closes of present connections
  go on to their slices and wait there, so more of them can be taken.

Configuration
-------------

Every configuration word gets exactly one response of kind 1 with its tag in ``id``.

========  ==========================================================================
Opcode    Action and response
========  ==========================================================================
read      ``read_data`` holds the register; status 1 and ``read_data`` 0 for an
          unknown address
write     the register is written; status 1 for an unknown or read-only address
open      the connection's state is set to the initial sequence as cumulative ACK,
          no blocks, no records and no holes, and it is open; an open connection is
          set up again and its records are discarded without completions
close     the connection is closed and its records are discarded without
          completions; the response waits for the fence
other     status 2
========  ==========================================================================

An open or close of a connection that is not present returns status 3 and is not
counted. The response to an open or close carries the connection.

Registers

========  ======================  ======  ========  ===================================
Address   Name                    Access  Reset     Contents
========  ======================  ======  ========  ===================================
0x00      ID                      RO      --        0x425254 in 31:8, NUM_SLICES in 7:0
0x01      HOLDOFF                 RW      244       repeat hold-off in ticks, in 9:0;
                                                    bits 31:10 ignored on write and
                                                    read as 0
0x02      STATUS                  RO      --        fetches outstanding in 12:8, each
                                                    from the engine's request until
                                                    the engine takes its last data
                                                    beat; up to two requests not yet
                                                    moved on ``dreq`` count, as does
                                                    a fetch whose last beat has moved
                                                    and waits in the ``drsp`` port
                                                    register
0x10      DROP_CONNECTION         RW      0         ACKs and appends for connections
                                                    not present
0x11      DROP_CLOSED_ACK         RW      0         ACKs for closed connections
0x12      DROP_INVALID_SACK       RW      0         invalid SACK blocks
0x13      DROP_CLOSED_APPEND      RW      0         appends for closed connections
0x14      DROP_NO_RECORD          RW      0         reported holes that no record holds
0x15      DROP_DMA_TAG            RW      0         DMA beats with an unexpected tag
0x16      COVERED_APPEND          RW      0         appends already covered
========  ======================  ======  ========  ===================================

The counters are 16 bits wide, read as 32 bits, and stop at 0xFFFF. A write of any
value clears a counter. A clear takes effect when the decoder forms the write's
response, so an event of a word accepted before that response has left the South port
can be counted before or after the clear.

Errors
------

When one of the counters DROP_CONNECTION to DROP_DMA_TAG leaves zero, one error word
(kind 2) goes out on the South port with the counter's address in ``id`` and the
connection of the event (0 for a DMA beat). Later events of that counter are only
counted until the counter is cleared, which arms its report again. COVERED_APPEND
reports no error.

Order of requests that meet
---------------------------

ACKs, appends, and opens and closes reach a slice by separate paths and wait there in
separate queues. The engine keeps the order of each slice's ACKs and of each slice's
appends. It processes an open or close after every ACK of its slice taken before it,
and an append after every open or close of its slice taken before it. No other order
between the three kinds is kept, although ACKs and configuration words share a port.
An ACK and an append of one connection are processed in either order
unless the append's slice operation has ended before the ACK reaches the West port,
which takes 9 cycles from the append's transfer when its slice is idle. The outcome of
each order is defined below. In the same way, send a connection's first append or ACK
only after the response to its open.

=================================================  =====================================
Requests                                           Outcome
=================================================  =====================================
append processed before an ACK of its connection   the ACK sees the record
ACK processed before the append whose hole it      DROP_NO_RECORD for that hole
shows
ACK that covers the end of a PDU processed         covered on arrival, completion
before the PDU's append                            released if ``last``
ninth append ahead of the ACK that frees a slot    waits, then stored
open or close with ACKs of that connection         each ACK is taken before the open or
queued                                             close, or dropped after it, and
                                                   never applies to the connection
                                                   that an open sets up
ACK accepted after a close, before its response    taken before the close or dropped
                                                   after it
close with resends queued                          response after they leave East
two holes in one PDU, one ACK                      one resend
two holes in one PDU, two ACKs                     one resend, the second held off
                                                   until the hold-off has passed
HOLDOFF write while hold-offs run                  later checks use the new value
completions from several slices                    order between slices free
configuration response behind a stalled            waits, and the ACK port stops as
completion port                                    Completions and the fence gives
two ACKs of one connection                         processed in arrival order
=================================================  =====================================

Throughput and latency
----------------------

=========================  ==========================================================
Figure                     Value
=========================  ==========================================================
ACKs at the West port      one per cycle, ACKs spread over the slices
ACKs per slice             one per two cycles
holes per slice            one per cycle
resend payload             32 bytes per cycle for aligned PDUs at full DMA rate
ACK to fetch request       at most 16 cycles, engine idle, one hole
=========================  ==========================================================

Appends and configuration words take slice turns from ACKs, so these are peak rates.
