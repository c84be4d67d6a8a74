Protocol models
===============

Two Murphi models check the retransmit protocol of Bromo-RTE. They were written
beside the first slice RTL rather than before it, and their counterexamples changed
the slice's completion fence and close handling afterwards. The connection model follows the messages of one connection
through appends, ACKs, retirement, the hole search, the resend path and the
completion fence. The pipeline model follows one slice cycle by cycle, with its
state, SACK and record memories, the forwarding register and the interlock. Both
are checked with Rumur, which turns a model into a C verifier that explores every
reachable state.

Running the models
------------------

You need the Rumur package (``apt-get install rumur``) and gcc. Run them from the
top of the checkout:

.. code-block:: sh

   make model

The target generates each verifier, compiles it with ``-O2 -mcx16 -pthread``,
runs it on 8 threads and prints one line of progress per model. It fails when a
model reports an error, when a scenario that the model marks with ``cover`` is
never reached, when a liveness property fails, and when a model runs longer than
five minutes. Each log, with its counterexample trace, is in
``build/model/NAME.log``.

The run of the models' first landing gave these figures.

===========  ==========  ============  ======  =======
Model        States      Rules fired   Time    Result
===========  ==========  ============  ======  =======
connection   2,999,812   12,123,294    111 s   pass
pipeline     8,790,001   19,052,155    119 s   pass
===========  ==========  ============  ======  =======

Most of the time goes into the liveness proof after the states are explored. The
models were cut to these sizes to stay well inside the five minutes, as the
sections below describe.

Connection model
----------------

``model/connection.m`` holds one connection in one slice, together with its
transmit framer, its host buffers, the peer and the network. The engine side
follows the interface specification: the later cumulative ACK wins, blocks are
clipped, joined and the lowest kept, covered records retire from the tail and
release their completions, holes are reported when they appear or change and
again after the repeat threshold, and each reported hole is mapped to its record
in a copy taken with the ACK. Holes of one ACK in one record give one resend.
Resends go through a queue to the East port, where the network can lose them.
Completions and open and close responses wait in the completion queue for the
fence. A message that the receiving side does not expect stops the check with an
error.

=====================  =====================================================
Item                   Size in the model
=====================  =====================================================
sequence space         16 bytes, compared modulo 16
PDU length             1 or 3 bytes, digests included
ring                   3 slots
SACK blocks            2 received, 2 stored, so 2 holes
append queue           1 word, so a fourth append waits like a ninth
host buffers           4 PDUs at most, spanning at most 7 bytes
search                 the holes of one ACK
resend queue           1 resend
completion queue       4 words
repeat threshold       2
=====================  =====================================================

The peer keeps the bytes it has received. A sent PDU reaches it in any part, and
a resend arrives whole or not at all. Every ACK carries the peer's cumulative ACK
and none, one or both of its two lowest received runs as SACK blocks. The framer
sends a PDU and its append together, so the peer can ACK a PDU before the engine
takes its append. The host either closes a connection only when nothing is
outstanding, or aborts it at any time and opens it again. Sequence numbers are
rotated after every step so that the oldest byte that a host buffer holds is byte
12, which keeps the window across the wrap in most states and removes the states
that differ only by a rotation.

The fence is kept as the number of holes and resends still ahead of each
waiting completion, which is what the slice's counters measure once every entry
latches its passed fence (finding M2 below). An earlier version that kept 2-bit
counters themselves found M2, and the counts replace them because the counter
values only multiply the states by their rotations. A completion here waits for
the holes that entered the search before it. Counting the holes of the releasing
ACK as well, as the specification does, holds it a little longer and is also
safe.

The model checks the following.

- Ownership. A completion never leaves while a resend of a PDU of its command is
  still in the search or the resend queue, and the East port never fetches a
  buffer that the host freed on a completion or a close response.
- Data. A resend carries the record of the PDU whose buffer it fetches, and a
  completion leaves only when the peer has every byte of the command.
- Order. Completions leave in command order, once each, and responses match
  what the host asked for.
- No stuck connection. From every state, with a host that closes only idle
  connections, a state is reachable in which every command has completed and
  every open and close is answered. This covers the waiting fourth append, the
  append that arrives after its covering ACK and a lost resend that is repeated
  after the threshold.

It leaves out ACKs older than the stored cumulative ACK, invalid SACK blocks,
third and fourth blocks, SACK runs above the two lowest, resends lost in part,
other connections of the slice and the cycle timing, which the pipeline model and
the testbench cover. Stuck states are not checked in the abort runs, where the
host can always end the connection with a close.

Pipeline model
--------------

``model/pipeline.m`` holds one slice with two connections. Every clock edge is one
step: odd cycles write back the merge 2 register, merge the operation that was
read and issue the next one, and even cycles read the memories and pass merge 1
into the forwarding register. Merge 1 and merge 2 are computed together in the
merge 1 step, which changes no visible timing because the forwarding register is
loaded at the end of merge 2 either way. An operation takes the state word and
SACK block from the forwarding register when the operation ahead of it was an ACK
of the same connection, and the scheduler holds an operation for one turn after an
append, open or close of the same connection. An append that finds the ring full
stays at the head of its queue and is issued again once a later ACK, open or close
of its connection has passed merge 2. The scheduler otherwise picks any waiting
queue head or none, which covers every fair arbiter and every back-pressure stall.

=====================  =====================================================
Item                   Size in the model
=====================  =====================================================
connections            2 in one slice, symmetric
ring                   2 slots per connection
PDUs                   3 per connection, sequence counted in PDUs
SACK blocks            1 per connection
repeat threshold       2
queues                 1 ACK, 1 append, 1 configuration word
=====================  =====================================================

A reference copy of every connection is updated in issue order. The model checks
that the state word, the reported flag and count of the hole, the SACK block and
the live records that each operation merges are the ones that every earlier
operation of its connection produced, and that its completions, hole report,
append wait and response are the ones of the reference. It checks that
completions are released in PDU order and only for PDUs that the peer has, that
the memories match the reference when the pipeline has drained, that a waiting
append always has a full ring or a retry on its way, and that from every state
every queue can drain. Record slots that no state word holds are undefined, so an
operation that used a dead slot stops the check.

It leaves out the reset sweep, the search buffers and resend path, sequence wrap
and more than one SACK block, which the connection model and the testbench
cover. Inputs arrive only before odd cycles, which is where the scheduler takes
them.

Findings
--------

Each finding below was first seen as a counterexample of a model and is a
testbench case. The first four change the design, and the specification must
carry their rules. M1 also holds when the holes of the releasing ACK are
counted, because the hole that finds no record can come from a later ACK.

===  =====================================  =====================================
#    Case                                   Decision
===  =====================================  =====================================
M1   A completion counts every finished     The fence is kept in order. A
     hole against one captured count. A     completion first waits until the
     hole that finds no record finishes     search has taken every hole that
     at once, so it can stand in for an     entered before it. It then captures
     earlier resend that has not left the   the count of resends pushed so far
     East port, and the completion leaves   and waits for that many resends to
     before that resend.                    leave the East port.
M2   A completion that waits at a stalled   Each completion queue entry latches
     South port sees the finished count     its fence as passed when the count
     run half the counter past its          reaches its captured value. The
     captured value and then reads it as    compare runs on every entry in every
     not yet reached.                       cycle.
M3   An append sent before a close waits    A close response also waits until
     in the append queue while the close    every append that its slice had
     and a new open pass through the        queued before the close has been
     configuration queue. The old append    taken, and so dropped as an append
     then lands in the new connection.      of a closed connection.
M4   An append waits on a full ring and     An open or close of the connection
     the connection is closed. No ACK       that passes merge 2 also retries the
     comes after the close, so the append   waiting append.
     blocks the append queue of its slice
     for good.
M5   The last PDUs are lost and nothing     The engine resends only holes that
     after them is SACKed, so no hole is    SACK blocks bound. A tail loss needs
     ever reported.                         a retransmit timer or probe on the
                                            transmit side.
===  =====================================  =====================================

The models also rest on these rules, which the specification states with them:

- The merge 2 register holds the resulting state word and SACK blocks even for
  an operation that writes nothing (an ACK of a closed connection, a waiting
  append), because the next ACK of the same connection forwards from it.
- An append whose end is not later than the cumulative ACK is taken as covered,
  even when the ring is full.
- With a threshold of 0 the count of an unchanged hole stops at 3, so it never
  wraps to 0 and repeats.
- Repeats need later ACKs. A peer that stops sending ACKs gets no repeat.

Checks seen to fail
-------------------

Each model was run once with a rule broken on purpose, then restored.

==========  ==================================  ==============================
Model       Broken rule                         Result
==========  ==================================  ==============================
connection  repeat threshold 0                  liveness fails after a lost
                                                resend, 3,837,888 states
connection  fence as first planned (M1)         completion while a resend is
                                                queued, 99,671 states
connection  close without waiting for appends   completion of a command that
            (M3)                                is not outstanding, 731,557
                                                states
pipeline    no interlock after an append        stale state word, 385 states
pipeline    retry on ACKs only (M4)             liveness fails, 8,871,133
                                                states
==========  ==================================  ==============================

The constants ``FENCE_ORDERED``, ``CLOSE_WAITS_FOR_APPENDS``, ``INTERLOCK`` and
``RETRY_ON_CONFIG`` at the top of the models select the rules, and you can set one
false to see its counterexample again.
