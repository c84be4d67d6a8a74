Function checks on the hold-off RTL
===================================

Run function6 was sign-off's lock, design, bench, coverage and mutant checks
(``--only``, eight jobs) on the RTL of commit 56c209e and the testbench of commit
8e34d44. All five passed.

.. code-block:: text

   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 376 s
   coverage lines     99.849 % (at least 90), 1326 of 1328 covered
   coverage branches  99.346 % (at least 90), 456 of 459 covered
   mutants all        27 of 30 caught (1 set aside)
   mutants control    18 of 20 caught (1 proved equivalent)
   figures: bench_ack_per_cycle=1 bench_slice_ack_per_cycle=0.506 bench_holes_per_cycle=1
            bench_resend_bytes_per_cycle=32 bench_ack_to_resend_cycles=14

The bench's own lines for the held-off holes read 0.505 ACKs per cycle in one slice and
1.000 at the West port. The runs take 5.3 s together against the 40 s budget.

Uncovered: the deferred ACK with no holes that unfreezes the search at once
(``rte_hole_search.sv`` lines 347 and 348), the count of a fifth kept block in merge 2
(``rte_sack_scoreboard.sv`` line 681) and one branch of the slice's invalid-block
backlog (``rte_slice.sv`` line 890).

Survivors
---------

========  ========================================================  =====================
Mutant    Change                                                    Status
========  ========================================================  =====================
12        ``u_cpl_egress.later[2]`` inverted                        order between slices,
                                                                    free by the interface
14        constant bit in the arbiter's round-robin compare         order between slices,
                                                                    free by the interface
27        merge 2's ``start_before[50]`` stuck at 1                 new; not yet answered
                                                                    by a better test
95        ``merge_valid`` set through reset                         swaps search buffers
                                                                    only
101       the open or close interlock after an open or close        an order the
          of the same index stuck at 0                              interface leaves free
========  ========================================================  =====================

The reasons for 12, 14, 95 and 101 come from reading the RTL and the specification, as
for the frozen RTL, and no proof was run. Survivor 27 changes the order of two union
starts in merge 2; a case with received and stored blocks whose left edges meet in that
order would catch it, and it is not yet written.
