Function mends of release 1.4
=============================

Six cases broke the interface specification at the ports on the RTL of release 1.3
(commit 703c777). Each was mended at its cause, and each has a case in one of three new
bench runs (``search``, ``appends`` and ``meets``), which bring the bench to its limit
of twelve runs. A case runs alone with ``+case=NAME``.

==========================================  ======================  ========================
Fault                                       Mend                    Cases
==========================================  ======================  ========================
a completion left South before a resend     the search reports the  ``fence_younger_held``,
queued ahead of it had left East, because   mark of the oldest ACK  ``fence_own_resend``
held holes of a younger ACK counted as      still in it
searched for older holes still in compare
a hole picked before its check took the     the held bit is taken   ``held_after_append``,
held bit of any later operation while the   once, in the cycle      ``held_after_cover``,
search stalled                              after the pick          ``fresh_after_held``
an append of a slice with room waited       one port register that  ``behind_full``,
behind appends of a full slice in the       dispatches to the       ``queue_limit``
shared port and dispatch registers          slice queues
an append taken after a close was stored    appends carry the count ``close_append``,
in the connection as it stood before it     of opens and closes     ``close_append_later``,
                                            taken before them       ``close_append_open``
an error word named the connection of       each counter takes the  ``no_record_invalid``,
another counter's event in the same slice   connection of its own   ``no_record_closed``
                                            event
an ACK taken before an open was applied to  an open or close waits  ``ack_open``
the connection that the open set up         for the ACKs queued
                                            ahead of it
==========================================  ======================  ========================

Before and after
----------------

Each case was run alone with the bench binary that sign-off's bench check built, once
on the RTL of commit 703c777 with the testbench of commit e160b31, and once on the RTL
of commit e160b31. Every case failed on the old RTL with the line below, and every run
passed on the new one.

.. code-block:: text

   appends behind_full: BENCH FAIL appends: unexpected error word for register 0014 connection 286
   appends queue_limit: BENCH FAIL appends: append of connection 31 taken while 3 appends wait in slice 0's queue
   appends close_append: BENCH FAIL appends: close_append: 0 DROP_CLOSED_APPEND error words for the append of 41 taken in T + 1, 1 expected
   appends close_append_later: BENCH FAIL appends: close_append_later: 0 DROP_CLOSED_APPEND error words for the append of 42 taken in T + 2, 1 expected
   appends close_append_open: BENCH FAIL appends: unexpected error word for register 0014 connection 45
   search fence_younger_held: BENCH FAIL search: South word kind 0 connection 20 id 0100 ahead of its fence (1 of 2 resends left East)
   search fence_own_resend: BENCH FAIL search: South word kind 0 connection 30 id 0100 ahead of its fence (0 of 1 resends left East)
   search held_after_append: BENCH FAIL search: unexpected fetch handle 55800000000 length 300
   search held_after_cover: BENCH FAIL search: unexpected fetch handle 16000000000 length 200
   search fresh_after_held: BENCH FAIL search: fresh hole at 7c182f35: 0 resends of connection 353, expected 1
   meets no_record_invalid: BENCH FAIL meets: error word for register 0014 names connection 511, expected one of 294
   meets no_record_closed: BENCH FAIL meets: error word for register 0014 names connection 510, expected one of 293
   meets ack_open: BENCH FAIL meets: unexpected South word kind 0 connection 296 id 010b

Three existing checks had followed the old append port and were changed to the
interface's rule: the ordering run's stale close beside a full slice, the stale unit
test's count of held appends, and the appends run's queue limit, which now counts two
appends in the slice queue and one in the port register. The reference model now fences
a completion behind the resends of the ACK that releases it as well, which the
interface asks for and which the old model left out.

Run function-7 was sign-off's lock, design, bench, coverage and mutant checks
(``--only``, four jobs) on commit 9afd54c. All five passed.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 357 s
   PASS  coverage     3 of 3 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 794 s
   coverage lines     100 % (at least 90), 1373 of 1373 covered
   coverage branches  100 % (at least 90), 482 of 482 covered
   mutants all        28 of 30 caught (1 set aside)
   mutants control    18 of 20 caught (1 proved equivalent)
   figures: bench_ack_per_cycle=1 bench_slice_ack_per_cycle=0.506 bench_holes_per_cycle=1
            bench_resend_bytes_per_cycle=32 bench_ack_to_resend_cycles=14

The five throughput figures are those of release 1.3. The twelve runs take 3,312 to
309,457 cycles each. The ``drops`` run now ends after 20,023 cycles against 44,614,
because the invalid-block events no longer wait in a backlog.

Survivors
---------

The four survivors are the same four places as in release 1.3, under new numbers:
13, the South egress's slice order (``later[2]``), and 15, a constant of the arbiter's
round robin, both an order between slices that the interface leaves free; 96,
``merge_valid`` set through reset, which only swaps the search buffers; and 103, the
interlock of an open or close behind an operation of the same index stuck at 0, an
order the interface leaves free. These reasons come from reading the RTL and the
specification, and no proof of them was run.

Not run or weak
---------------

- The bench checks the fence per connection, while the interface's fence is per slice,
  so ``fence_own_resend`` does not check that the other connection's resends left
  first.
- The held-bit cases sweep the number of resends queued ahead from 3 to 8, and only 6
  reached the fault on the old RTL.
- ``ack_open`` sees the old ACK only through its effect on the new PDUs, and accepts
  DROP_CLOSED_ACK either way, since the interface does not say whether an ACK dropped
  at an open is counted. The mended RTL takes such an ACK before the open.
- The invalid-block backlog of the old RTL had no case of its own; the mend removed it.
- No gate-level run of the new cases was made apart from sign-off's gatesim check.
