Slice fence in the bench
========================

The interface holds a completion until every resend that its slice queued before it
has left the East port. The bench had counted only the resends of the completion's own
connection, so a completion that overtook another connection's resend in the same
slice went unseen.

The reference model now numbers every resend that it expects of a slice. An expected
completion takes the slice's next number when it is queued, and takes it again once
the releasing ACK's own resends are queued. The bench fails a South word while a
definite resend of its slice with a lower number is still to be fetched, or has been
fetched and has not yet left East. Optional resends, which the engine may leave out,
are not waited for. The per-connection check stays.

Seen to fail
------------

The new bench was run with the RTL of release 1.3 (commit 703c777) through sign-off's
bench check (``--only design,bench``). The ``search`` run now fails on the slice check,
ahead of the connection check that caught it before:

.. code-block:: text

   BENCH FAIL search: South word kind 0 connection 20 id 0100 ahead of slice 0's fence (resend 2 of connection 20 not yet out East)

The ``appends`` and ``meets`` runs failed as in record function7, and the nine older
runs passed, so no random run reached a completion ahead of another connection's
resend on that RTL.

Run function-8
--------------

Sign-off's lock, design, bench, coverage, mutant and gate-level checks (``--only``,
eight jobs) on commit 45482a5, with the synthesized and final netlists of run full-9.
All six passed, with the same scores as run function7.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  gatesim      24 of 24 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 599 s
   coverage lines     100 % (at least 90), 1373 of 1373 covered
   coverage branches  100 % (at least 90), 482 of 482 covered
   mutants all        28 of 30 caught (1 set aside)
   mutants control    18 of 20 caught (1 proved equivalent)

The four survivors are the same (13, 15, 96 and 103), so the slice check catches no
mutant that the connection check missed.

Not checked
-----------

- An optional resend that the engine does make is not held to the fence of a
  completion queued after it.
- No directed case puts a completion behind the resends of another connection alone.
  ``fence_own_resend`` queues eight resends of another connection of the slice ahead
  of the completion's own. How often the random runs reach such a case was not
  counted.
