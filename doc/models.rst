Protocol models
===============

Two Murphi models check the retransmit protocol of Bromo-RTE. They were written
beside the first slice RTL rather than before it, and their counterexamples changed
the slice's completion fence and close handling afterwards. The connection model
follows the messages of one connection through appends, ACKs, retirement, the
repeat hold-off, the hole search, the resend path, the completion fence and the
stale marks on appends. The pipeline model follows one slice cycle by cycle, with
its state, SACK and record memories, the forwarding register, the hold-off check
and the interlock. Both are checked with Rumur, which turns a model into a C
verifier that explores every reachable state.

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

The models with the repeat hold-off and the stale marks gave these figures. They
were run with the target's commands on 4 threads, not the target's 8, on a
machine that other jobs shared.

===========  ==========  ============  ======  =======
Model        States      Rules fired   Time    Result
===========  ==========  ============  ======  =======
connection   5,192,781   23,367,438    176 s   pass
pipeline     9,466,837   20,413,280    143 s   pass
===========  ==========  ============  ======  =======

Most of the time goes into the liveness proof after the states are explored, 98 s
of the connection model's 176 s and 108 s of the pipeline model's 143 s. On 4
threads the versions with the repeat threshold took 134 s (2,999,812 states) and
125 s (8,790,001 states). The models were cut to these sizes to stay well inside
the five minutes, as the sections below describe.

Connection model
----------------

``model/connection.m`` holds one connection in one slice, together with its
transmit framer, its host buffers, the peer and the network. The engine side
follows the interface specification: the later cumulative ACK wins, blocks are
clipped, joined and the lowest kept, and covered records retire from the tail and
release their completions. Each hole is mapped to the live record that holds its
first byte, in a copy taken with the ACK. A hole in a record whose resent flag is
clear is reported at once. A hole in a resent record is held off while the
connection's hold-off runs and reported once it has passed. A report sets the
record's flag and starts the hold-off again, and a hole that no record holds sets
neither. Holes of one ACK in one record give one resend. Resends go through a
queue to the East port, where the network can lose them. Completions and open and
close responses wait in the completion queue for the fence. A message that the
receiving side does not expect stops the check with an error.

The stamp is reduced to two values, running and passed. A report sets it running,
and the hold-off can end at any time after that, which covers every HOLDOFF value
and every arrival time of the next ACK. While no flag is set the model keeps the
value at passed, because it then decides nothing.

=====================  =====================================================
Item                   Size in the model
=====================  =====================================================
sequence space         16 bytes, compared modulo 16
PDU length             1 or 3 bytes, digests included
ring                   3 slots, each with a resent flag
hold-off               running or passed, one per connection
SACK blocks            2 received, 2 stored, so 2 holes
append path            1 word, so a fourth append waits like a ninth
host buffers           4 PDUs at most, spanning at most 7 bytes
search                 the holes of one ACK that are not held off
resend queue           1 resend
completion queue       4 words
=====================  =====================================================

The peer keeps the bytes it has received. A sent PDU reaches it in any part, and
a resend arrives whole or not at all. The peer sends an ACK only when a segment
has reached it or the transmit side has probed. While data is outstanding the
transmit side can probe at any time, as the interface specification asks of it for
a lost resend and a loss at the tail, so the model then lets the peer send an ACK
at any time. Every ACK carries the peer's cumulative ACK and none, one or both of
its two lowest received runs as SACK blocks. The framer sends a PDU and its append
together, so the peer can ACK a PDU before the engine takes its append. The host
either closes a connection only when nothing is outstanding, or aborts it at any
time, with appends waiting or on their way, and opens it again. Sequence numbers
are rotated after every step so that the oldest byte that a host buffer holds is
byte 12, which keeps the window across the wrap in most states and removes the
states that differ only by a rotation.

The append path holds one append on its way to the slice. A close or open marks it
stale when the word is accepted, if the append is then held in the West registers,
or when the word issues in the slice, if the append is then in the slice's append
queue. Which of the two holds is chosen at the acceptance, and the choice stands
for a stall of any length in the West registers. A stale append is dropped when it
reaches its turn, whether the connection is open or not and whether it waits for
a ring slot or not. The close response does not wait for appends.

The fence is kept as the number of holes and resends still ahead of each
waiting completion, which is what the slice's counters measure once every entry
latches its passed fence (finding M2 below). An earlier version that kept 2-bit
counters themselves found M2, and the counts replace them because the counter
values only multiply the states by their rotations. A completion here waits for
the holes that entered the search before it. Counting the holes of the releasing
ACK as well, as the specification does, holds it a little longer and is also
safe. For the same reason a held-off hole is left out of the search here. The
slice removes it from the search in the cycle after the hold-off check, or drops
it at compare 2 when it was picked before the check had finished, and counts it
for the fence either way, which only holds a later completion a little longer.

The model checks the following.

- Ownership. A completion never leaves while a resend of a PDU of its command is
  still in the search or the resend queue, and the East port never fetches a
  buffer that the host freed on a completion or a close response.
- Data. A resend carries the record of the PDU whose buffer it fetches, and a
  completion leaves only when the peer has every byte of the command.
- Order. Completions leave in command order, once each, and responses match
  what the host asked for.
- Hold-off. A resent flag is set only on a live ring slot, and the hold-off runs
  only while some flag is set.
- Stale appends. An append sent before a close never lands in the connection that
  is opened after it. This has no check of its own, because such an append breaks
  the ownership, data or order checks.
- No stuck connection. From every state, with a host that closes only idle
  connections, a state is reachable in which every command has completed and
  every open and close is answered. This covers the waiting fourth append, the
  append that arrives after its covering ACK and a lost resend that is repeated
  after the hold-off.

Rumur checks liveness as reachability. From every state that it explores, a state
in which the property holds must be reachable. The check therefore holds for the
runs in which every step that stays possible is taken in the end. For a lost
resend this fairness assumption asks that the hold-off ends, that the transmit
side probes while data is outstanding and no ACK comes, that the peer answers the
probe, and that the network does not lose every repeat.

It leaves out ACKs older than the stored cumulative ACK, invalid SACK blocks,
third and fourth blocks, SACK runs above the two lowest, resends lost in part,
other connections of the slice and the cycle timing, which the pipeline model and
the testbench cover. It also leaves out a stamp that reads as recent again after
the time base wraps, writes to HOLDOFF, an open of a connection that is already
open and a second append on its way to the slice. Stuck states are not checked in
the abort runs, where the host can always end the connection with a close.

Pipeline model
--------------

``model/pipeline.m`` holds one slice with two connections. Every clock edge is one
step. Odd cycles run the hold-off check of the operation in the merge 2 register,
write back its checked word, merge the operation that was read and issue the next
one. Even cycles read the memories and pass merge 1 into the forwarding register.
Merge 1 and merge 2 are computed together in the merge 1 step, which changes no
visible timing because the forwarding register is loaded at the end of merge 2
either way. The slice spreads the hold-off check over the two cycles after merge 2
and drives its result into the next operation's merge 2 and into the write-back
in the second of them. The model does the whole check in the step after merge 2,
ahead of that step's merge and write-back, which gives the same order.
An operation takes the state word and SACK block from the forwarding register when
the operation ahead of it was an ACK of the same connection, and the scheduler
holds an operation for one turn after an append, open or close of the same
connection. An append that finds the ring full stays at the head of its queue and
is issued again once a later ACK, open or close of its connection has passed
merge 2. The scheduler otherwise picks any waiting queue head or none, which
covers every fair arbiter and every back-pressure stall.

The state word carries a resent flag for each ring slot and the stamp, reduced to
running or passed. Merge 2 passes these hold-off fields through unchanged, and the
check clears the flags of freed slots, maps the hole to the live record that
holds its first byte, and reports it or holds it off. An operation of any kind
one turn behind an ACK of its connection takes the hold-off fields from the check
register, which holds the ACK's checked fields, and the rest of the word from the
forwarding register. An operation two turns behind reads the checked word after
its write-back, which stands for the bypass from the write-back register. The
hold-off of a connection can end before any odd cycle, and it then ends in every
copy of the connection's stamp at once, in the memory and in every pipeline
register.

=====================  =====================================================
Item                   Size in the model
=====================  =====================================================
connections            2 in one slice, symmetric
ring                   2 slots per connection
PDUs                   3 per connection, sequence counted in PDUs
SACK blocks            1 per connection, so 1 hole
resent flags           1 per ring slot
hold-off               running or passed, one per connection
queues                 1 ACK, 1 append, 1 configuration word
=====================  =====================================================

A reference copy of every connection is updated in issue order. Its hold-off
fields are updated in check order instead, because the check decides with the
hold-off as it stands in the check cycle. The model checks that the state word,
the SACK block and the live records that each operation merges are the ones that
every earlier operation of its connection produced, that the resent flags and
stamp that it takes are the ones that the check of the operation ahead of it left,
and that its completions, append wait and response are the ones of the reference.
It checks that completions are released in PDU order and only for PDUs that the
peer has, that the memories match the reference when the pipeline has drained,
that a waiting append always has a full ring or a retry on its way, and that from
every state every queue can drain. Record slots that no state word holds are
undefined, so an operation that used a dead slot stops the check.

Apart from the reference, the model keeps the set of PDUs of each connection that
have been resent and not yet retired. It checks against this set that a PDU is
reported again only after the hold-off has passed and that a hole is held off only
in a PDU that was resent, and it checks that resent flags are set only on live
slots.

It leaves out the reset sweep, the search buffers and resend path, sequence wrap,
the stale marks and more than one SACK block, which the connection model and the
testbench cover. Inputs arrive only before odd cycles, which is where the
scheduler takes them.

Findings
--------

Each finding below was first seen as a counterexample of a model and is a
testbench case. All but M5 change the design, and the specification must carry
their rules. M1 also holds when the holes of the releasing ACK are counted,
because the hole that finds no record can come from a later ACK.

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
M3   An append sent before a close waits    Every append accepted no later than
     in the append queue while the close    a close or open of its connection is
     and a new open pass through the        marked stale, in the West registers
     configuration queue. The old append    when the word is accepted and in the
     then lands in the new connection.      slice's append queue when it issues.
                                            A stale append is dropped at its
                                            turn and counted in
                                            DROP_CLOSED_APPEND. The close
                                            response no longer waits for
                                            appends, and the host rule that
                                            stood in for the marks is gone.
M4   An append waits on a full ring and     An open or close of the connection
     the connection is closed. No ACK       that passes merge 2 also retries the
     comes after the close, so the append   waiting append.
     blocks the append queue of its slice
     for good.
M5   The last PDUs are lost and nothing     The engine resends only holes that
     after them is SACKed, so no hole is    SACK blocks bound. A tail loss needs
     ever reported.                         a retransmit timer or probe on the
                                            transmit side.
M6   With the marks of M3 off, an append    The marks of M3. They do not depend
     that waits for nothing is still in     on the ring being full.
     the append queue when the close, its
     response and a new open have passed.
     The new connection takes it as
     covered and releases a completion for
     a command whose buffers the host freed
     at the close response.
===  =====================================  =====================================

The models also rest on these rules, which the specification states with them:

- The merge 2 register holds the resulting state word and SACK blocks even for
  an operation that writes nothing (an ACK of a closed connection, a waiting
  append), because the next ACK of the same connection forwards from it.
- An append whose end is not later than the cumulative ACK is taken as covered,
  even when the ring is full.
- A hole that no record holds sets neither a flag nor the stamp, so the hole of
  an append that waits for a ring slot cannot keep restarting the hold-off of the
  tail record.
- A slot's flag is cleared in the check of the ACK that frees the slot, so an
  append that reuses the slot starts with a clear flag, also when it forwards
  from that ACK.
- Repeats need an ACK that is checked after the hold-off. A peer that has nothing
  to answer sends no ACK, so a lost resend is repeated only after the transmit
  side probes.

Checks seen to fail
-------------------

Each model was run once with a rule broken on purpose, then restored. The runs
used 4 threads, and the number of states at an error depends on how the threads
meet it.

==========  ==================================  ==============================
Model       Broken rule                         Result
==========  ==================================  ==============================
connection  fence as first planned (M1)         completion while a resend is
                                                queued, 174,275 states
connection  no stale marks (M3, M6)             completion of a command that
                                                is not outstanding, 545,956
                                                states
connection  no probe from the transmit side     liveness fails after a lost
                                                resend, 6,806,351 states
pipeline    no interlock after an append        stale state word, 547 states
pipeline    retry on ACKs only (M4)             a waiting append with no retry
                                                coming, 11,709 states
pipeline    merge 2 takes the unchecked         an append one turn behind an
            hold-off fields                     ACK takes a clear flag, 1,224
                                                states
==========  ==================================  ==============================

The constants ``FENCE_ORDERED``, ``STALE_MARKING`` and ``PROBE`` at the top of
the connection model and ``INTERLOCK``, ``RETRY_ON_CONFIG`` and
``CHECK_FORWARDING`` at the top of the pipeline model select the rules. Set one
false to see its counterexample again. To see M3 and M6, set ``STALE_MARKING``
false in ``model/connection.m`` and run:

.. code-block:: sh

   make model-connection

The target must fail within a few seconds with ``completion of a command that is
not outstanding`` and the trace in ``build/model/connection.log``. Set the
constant true again afterwards.
