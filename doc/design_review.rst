Bromo-RTE design review
=======================

The plan was reviewed from the requirements and the plan alone, by working concrete
cases through it. Each row gives the case that failed, its severity, the fix that the
plan and the specification now carry, and the bench run or runs/ record that covers it.
A bench run is named by its plusargs (``test=NAME``).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Duplicate ACKs for one connection with one hole: the reported flag was set one
       cycle after the state word was registered, so the forwarded and the written word
       carried it clear and every duplicate resent the PDU.
     - serious
     - Holes, flags and counts are formed in merge 2 and travel in both words.
     - ``test=ordering`` (train of duplicate ACKs, one resend); pipeline model
   * - R2
     - A resend is lost, later ACKs keep the hole's bounds, the flag stays set and the
       command never completes.
     - serious
     - A 2-bit count per hole of ACKs that left it unchanged; the hole is reported
       again at the REPEAT threshold (default 3).
     - ``test=ordering`` (lost resend repeated, thresholds 3, 1 and 0); connection model
   * - R3
     - A 4,128-byte PDU at byte 16 of a DMA beat needs 130 DMA beats for 129 segment
       beats, so one beat per cycle cannot hold for unaligned PDUs.
     - serious
     - ``resend_bytes_per_cycle`` is measured with aligned buffers and lengths that are
       multiples of 32 bytes; the extra DMA beat is specified.
     - ``test=workload`` (figure); ``test=digests`` (unaligned PDUs, digests checked)
   * - R4
     - Back-to-back ACKs with two holes each: a buffer held from the read to the last
       record select gave 0.67 holes per cycle with two buffers.
     - serious
     - A capture register serves retirement; merge 2 copies the records into one of two
       search buffers held from cycle 7 to 10.
     - ``test=workload`` (``holes_per_cycle``, ``slice_ack_per_cycle``); pipeline model
   * - R5
     - Sixteen macro columns and eight 16 um channels need 395.5 um in a 390 um core.
     - serious
     - 13 um channels and a 12 um ingress channel, 383.5 um; the outline is derived
       again at RTL freeze.
     - floorplan check in CI; placed layout record in runs/
   * - R6
     - With LVT clock cells the leaf takes 107 ps at SS against 80 ps planned, and the
       insertion reaches about 395 ps against 380 ps.
     - serious
     - SLVT clock buffers and gates, the 130, 115 and 95 ps split with 17 ps of derate
       and 23 ps of margin, and a clock tree trial before the outline is frozen.
     - clock tree trial record in runs/ (split held with 12 ps to spare on estimated
       wires); clock report per sink group (routed skew 38.3 ps at SS, insertion at
       most 340.8 ps; run record clock_skew)
   * - R7
     - With one-beat PDUs, sixteen outstanding fetches give 16/L fetches per cycle for a
       round trip of L cycles.
     - serious
     - ``holes_per_cycle`` is measured over a burst of 16 holes from an idle builder;
       the round trip that 16 PDUs of 4 KB cover is specified.
     - ``test=workload`` (figure); ``test=stalls`` (long DMA latency, no 17th fetch)
   * - R8
     - Fetches are outstanding at a reset; the tags restart and an old response matches
       a new fetch, so wrong bytes go out with valid digests.
     - serious
     - The DMA read channel is reset with the block (integration notes); an unexpected
       tag is dropped and counted.
     - ``test=reset`` (DMA model reset in mid-resend); ``test=drops`` (stale tag)
   * - R9
     - A ninth append arrives ahead of the ACK that frees a slot and is dropped, so its
       command never completes.
     - serious
     - The append waits at the head of its slice's append queue; ``app_ready`` falls
       only when that queue is full.
     - ``test=ordering`` (ninth append ahead of its ACK); connection model
   * - R10
     - A close is answered while a resend of the connection is still to be fetched.
     - serious
     - The close passes the slice's fence and is answered only after every earlier
       resend has left the East port.
     - ``test=ordering`` (close with resends queued and ``seg_ready`` low);
       connection model
   * - R11
     - A sweep step as an operation took 512 cycles, and the ready outputs stayed high
       for three cycles of a four-cycle reset.
     - minor
     - The sweep writes in both slots; ready and valid outputs are gated by the pin
       register.
     - ``test=reset`` (minimum length, first reset cycle, first cycle after the sweep)
   * - R12
     - Two holes of one PDU revealed by two ACKs resend it twice.
     - minor
     - None: it costs bandwidth only, and the specification states it.
     - ``test=ordering`` (two resends expected)
   * - R13
     - With two slices and one ACK per cycle, each append costs the West port one ACK.
     - minor
     - The goals are peak rates with ACKs only; the workload's mixed phase reports its
       rates without a goal.
     - ``test=workload`` (mixed phase)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A hole in the last PDU of a command queues a resend; the late segment arrives and
       the next ACK covers the PDU, so the completion left at once and the host could
       free the buffer before the queued resend fetched it.
     - serious
     - Completions pass the same per-slice fence as a close; a completion with no
       earlier resend in its slice is not held.
     - ``test=ordering`` (completion after a queued resend); connection model; slice
       unit bench for the model's counterexamples (fence counting resends, fence
       staying passed)
   * - R15
     - An ACK that covers a PDU can be processed before that PDU's append, which then
       stores a record that no later window covers, so its completion is lost and the
       ring fills.
     - serious
     - An append whose end is not later than the stored cumulative ACK is not stored;
       its completion is released and it is counted in COVERED_APPEND.
     - ``test=ordering`` (append after its covering ACK)
   * - R16
     - A waiting append holds its slice, whose ACKs wait for the East port; a framer that
       stops ``seg_ready`` while ``app_valid`` waits deadlocks the pair.
     - serious
     - The integration notes require the framer to keep taking ``seg_`` beats while an
       append waits.
     - ``test=stalls`` (append port blocked while resends flow)
   * - R17
     - One lost segment among many later ones: every third ACK reports the hole again,
       so a 64 KB PDU is resent about 120 times before the first resend can be
       acknowledged.
     - serious
     - Open. The repeat rule counts ACKs, not time, and a time-based hold-off per PDU
       needs a timestamp that the state word has no room for beside its other fields.
     - ``test=ordering`` measures the resends of this case; listed in signoff/pending
   * - R18
     - The plan both dropped a ninth outstanding PDU (Ports) and kept it waiting (Slice
       pipeline).
     - serious
     - The ninth PDU is no longer a drop case; waiting is the only behaviour.
     - ``test=ordering`` (ninth append); interface page, Appends
