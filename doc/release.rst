Bromo-RTE releases
==================

Bromo-RTE is the NVMe/TCP PDU-aligned retransmit engine of a storage target NIC, one
block per 400GbE port. It keeps the cumulative ACK, four SACK blocks and eight
outstanding PDU records for each connection, resends the whole PDU that holds the first
missing byte of each hole from host memory with fresh CRC32C digests, and releases a
command's completion once the peer has acknowledged the data digest of its last PDU.
The block is the flat ASAP7 block ``bromo_rte``, built with two slices for 512
connections and 22 SRAM macros. Releases 1.3 and 1.4 run at 1.5625 GHz (640 ps) at SS
0.63 V 100 C, and releases 1.0 to 1.2 at 1.475 GHz (678 ps).

Release 1.4
-----------

Release 1.4 mends six faults of release 1.3 at the ports and times the scan enable. It
keeps release 1.3's 640 ps grade, per-cycle throughput, outline, pins and pin order,
so it drops in where releases 1.2 and 1.3 stand. Replace release 1.3 with it: a target
controller that frees a command's buffer when its completion arrives can free one that
a resend of release 1.3 still reads. What changed:

- A completion or close response leaves South only after every resend that its slice
  queued before it has left East. Release 1.3 let held holes of a younger ACK count as
  searched for older holes still in compare.
- A hole that the search picks before its check takes its own held bit. In release 1.3
  a later operation's check could replace it while the search stalled, which gave a
  second fetch inside the hold-off or none at all.
- The append port has one register, and ``app_ready`` follows the queue of the slice
  that its word is for. In release 1.3 appends of a slice with room could wait in the
  shared port and dispatch registers behind appends of a full slice.
- An append taken after a close of its connection is dropped and counted in
  DROP_CLOSED_APPEND, or stored in the connection that a following open sets up. In
  release 1.3 one taken a cycle after the close could be stored and then discarded
  without a count.
- Each counter's error word names the connection of its own event. In release 1.3 the
  slice passed one connection a cycle for all its counters.
- An open or close issues only after the ACKs of its slice taken before it. In release
  1.3 an older ACK could be applied to the connection that an open had just set up.
- ``scan_en`` is timed in the ``shift`` mode, with its 2.5 ns budget at 200 MHz.
  Release 1.3 held it by case analysis in both modes, so no path from it was timed.

The interface specification and the integration notes give the rules that a reader
had to guess before, and four statements that were untrue are corrected. The layout is
release 1.3's flow run once on the mended RTL (run layout-14-1), and the whole
sign-off of ``signoff/bromo_rte-1.4.toml`` at commit 1796c52 (run full-9) ended in
SIGNOFF PASS with 29 checks in both modes, setup +8.9 ps at SS and hold +11.0 ps at
FF, and 0 changes to pins, pin order and outline against release 1.2. Under the
release bars (run release-5, at commit 1ea583a) it ended in SIGNOFF PASS with 30
checks.

==========================================  ===================  ===================
Figure                                      Release 1.3          Release 1.4
==========================================  ===================  ===================
clock at SS                                 640 ps               640 ps
sign-off verdict                            SIGNOFF PASS         SIGNOFF PASS
setup slack at SS (sign-off)                +13.56 ps            +8.9 ps
hold slack at FF (sign-off)                 +11.06 ps            +11.0 ps
mean register arrival at SS (sign-off)      319.4 ps             321.0 ps
port registers from that mean at SS         16.0 ps              12.4 ps
``scan_en`` in shift                        not timed            timed, +1,721 ps
synthesized cells                           118,856              116,933
placed and routed cells, spares included    145,955              140,957
SLVT share of the cells                     10.46%               13.22%
hold buffers, share of cell area            4.15%                3.66%
clock insertion at SS (own clock report)    319.6 to 362.2 ps    331.2 to 366.7 ps
clock skew with the memories at SS          42.6 ps              35.5 ps
power on the workload, TT (estimate)        249.3 mW             248.7 mW
static IR drop, VDD and VSS (estimate)      1.14% and 1.01%      1.14% and 1.01%
bench runs, coverage of lines               9, 99.85%            12, 100%
router violations                           0                    0
==========================================  ===================  ===================

What was not run or is estimated: the memories' insides and
their typical-only timing; DRC beyond the sampled windows; LVS beyond tracing;
crossings in the ``shift`` mode. Release 1.4's hand-off views are built
by ``make handoff`` (run handoff-6), each Liberty view read back against flat timing,
and the abstract's pins equal release 1.2's.

Release 1.3
-----------

Release 1.3 is the 640 ps speed grade of the block. The resend builder carries 32 bytes
a cycle, which is 377.6 Gb/s at 678 ps and exactly the 400 Gb/s of the port at 640 ps.
The function, the per-cycle throughput, the outline, the pins and the pin order are
those of release 1.2, so release 1.3 drops in where release 1.2 stands and resends at
line rate. Timed at 640 ps, release 1.2's layout failed 2,197 ends at SS, with a WNS of
-24.0 ps (run period-1): the West ACK and other inputs into their port registers,
``cpl_ready``, the slices' search compares and other register paths. Release 1.3 is
synthesized and laid out again at 640 ps, and no RTL changed. What changed and why:

- SLVT is free to repair from placement on. The clock tree was already SLVT, and
  release 1.2 had 1.23% of its cells in SLVT. Repair leaves most SLVT cells on paths
  with slack to spare, so before detailed routing the flow takes every SLVT cell with
  25 ps of setup slack back to LVT, which leaves 10.5% of the cells SLVT.
- Every repair buffers in SLVT. On an input path hold at FF binds, and an SLVT buffer
  costs 1.7 to 1.9 ps at SS for each ps of hold at FF, against 2.1 to 2.3 in RVT.
- Each input's port buffer is SLVT and sized to its wire after the tree and on the
  global routes. The port buffers are dont_touch, so repair never sized them, and at
  640 ps a BUFx2 on a long wire to its port register cost 79 ps.
- The tree stage mends only hold misses, and the ECO stage pads hold to 11 ps, 1 ps
  over the goal, because the padding on inputs is paid in setup.
- The pins are placed from release 1.2's final DEF, because placing them anew moved
  1,261 of them with the new netlist.
- The spare islands keep clear of every channel between macro columns, which moves six
  of them out of the middle channels into the pockets of the state macros' columns
  (design review R42).

The plan's timing budget of the 640 ps grade derives where the 38 ps came from, and
its changed sections were reviewed (design review, R45 to R56) before the release
layout. ``make -j 2 signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit
eba0bcd with an empty build folder (run full-7) built the layout from synthesis,
rebuilt releases 1.0, 1.1 and 1.2 bit for bit from their commits, ran the project's
own checks and ran the whole sign-off of ``signoff/bromo_rte-1.3.toml``, which
includes the locked limits, keeps pins, pin order and outline against release 1.2's
final DEF and sets goals of a 640 ps period and 10 ps of hold. It ended in SIGNOFF
PASS with 29 checks in both modes: setup +13.56 ps at SS and hold +11.06 ps at FF, the
worst of both modes and all corners, and 0 changes to the pins, the pin order and the
outline. The release bars have not been run on release 1.3 yet.

==========================================  ===================  ===================
Figure                                      Release 1.2          Release 1.3
==========================================  ===================  ===================
clock at SS                                 678 ps               640 ps
setup slack at SS (sign-off)                +13.96 ps            +13.56 ps
hold slack at FF (sign-off)                 +13.74 ps            +11.06 ps
synthesized cells                           118,514              118,856
placed and routed cells, spares included    142,952              145,955
cell area                                   21,997 um2           22,212 um2
SLVT share of the cells                     1.23%                10.46%
hold buffers, share of cell area            2.70%                4.15%
clock insertion at SS (own clock report)    331.6 to 364.0 ps    319.6 to 362.2 ps
clock skew with the memories at SS          32.4 ps              42.6 ps
power on the workload, TT (estimate)        241.2 mW at 678 ps   249.3 mW at 640 ps
leakage at TT (estimate)                    3.00 mW              3.20 mW
static IR drop, VDD and VSS (estimate)      1.10% and 0.97%      1.14% and 1.01%
router violations                           0                    0
==========================================  ===================  ===================

What was not run or is estimated: release 1.3's release bars, which come next; the
memories' insides and their typical-only timing; DRC beyond the sampled windows; LVS
beyond tracing; crossings in the ``shift`` mode. Release 1.3's hand-off views are
built by ``make handoff`` into ``build/bromo_rte/handoff`` (run handoff-5), each
Liberty view read back against flat timing, and the abstract's pins equal release
1.2's.

Known limits of release 1.3: the West ACK, scan and ``cpl_ready`` inputs are bound by
their hold padding and keep about 14 ps of setup; hold is 11 ps at FF in the flow's
reading, 1 ps over the goal; the clock skew rose to 42.6 ps at SS, within the 60 ps
limit; and the chains take twice the wire of chains ordered by place.

Release 1.2
-----------

Release 1.2 is a new layout of the frozen netlist, on release 1.1's outline, pins and
pin order, so that it drops in where release 1.1 stood. Release 1.1 had reached its
margins by an ECO on top of release 1.0's layout, and its records showed five faults
that only a new layout could fix at their cause:

- The South port register and its pin buffers were spread up the channel between the
  slices, up to about 170 um from the ``cpl_`` pins. They now stand in a region beside
  the pins, and the completion egress in a region by its sources in the north strip.
- Clock insertion at SS was 372.6 ps, 7.4 ps under the limit. The tree now aims its
  leaves at 55 ps of slew and routes every level above them wide, which gave 364.0 ps
  (4.0 ps over the 360 ps aim, record layout12) with 32.4 ps of skew.
- The spare cells came after routing, and their flops were on no scan chain. Spare
  islands are now laid out after the first global placement, 25 of them, with their
  flops clocked by the tree like any register and stitched into the chains.
- The hold margin came from 1,071 buffers added by ECO, because the worst hold paths
  were scan shift paths between gated branches of the clock. The chains are now
  ordered by the clock tree once it is built, which cut the shift paths that change
  clock driver from 14,890 to 1,161 and the hold buffers to 2.70% of the cell area,
  against 4.49% in release 1.1.
- The flow timed its routed stages on the layout tool's own extraction, which read the
  worst paths 6 to 7 ps better than sign-off. Every routed stage now reads OpenROAD's
  extraction, which is sign-off's, and the flow's worst paths agree with sign-off's
  within 0.8 ps. The ECO stage of the flow aims at 14 ps of setup and hold and fails
  under 10 ps, so no separate margin ECO is needed.

``make signoff`` with ``--record`` on a clean checkout of commit f1ecb71 with an empty
build folder (run full-6) built the layout from synthesis, rebuilt releases 1.0 and
1.1 bit for bit from their commit, ran the project's own checks and ran the whole
sign-off of ``signoff/bromo_rte-1.2.toml``, which includes the locked limits, keeps
pins, pin order and outline against release 1.1's final DEF and sets goals of 10 ps of
setup and hold. It ended in SIGNOFF PASS with 29 checks in both modes: setup
+13.96 ps at SS and hold +13.74 ps at FF, the worst of both modes and all corners.
The frozen check does not keep the logic, because every register whose scan input now
comes from another flop counts as changed (26,813 of them in a trial), and the proof
of equivalence with the RTL stands for it. ``signoff run signoff/bromo_rte-1.2.toml
--release`` in the same clone, pulled to commit 32eb5a9 (run release-4), then ended
in SIGNOFF PASS under the release bars, with 30 checks passed in both modes, the
record check matching full-6's 17 figures and every input hash equal to full-6's.

==========================================  ===================  ===================
Figure                                      Release 1.1          Release 1.2
==========================================  ===================  ===================
setup slack at SS (sign-off)                +18.1 ps             +13.96 ps
hold slack at FF (sign-off)                 +13.8 ps             +13.74 ps
placed and routed cells, spares included    150,924              142,952
cell area                                   22,755 um2           21,997 um2
hold buffers, share of cell area            4.49%                2.70%
clock insertion at SS (own clock report)    327.5 to 372.6 ps    331.6 to 364.0 ps
clock skew with the memories at SS          45.1 ps              32.4 ps
``cpl_ready`` setup slack at SS             +18.7 ps             +14.3 ps
``cpl_`` outputs setup slack at SS          +72.3 ps             +91.5 ps
power on the workload, TT (estimate)        242.3 mW             241.2 mW
static IR drop, VDD and VSS (estimate)      1.11% and 0.97%      1.10% and 0.97%
spare islands                               18, off the chains   25, on the chains
router violations                           0                    0
==========================================  ===================  ===================

What was not run or is estimated: the memories' insides and their
typical-only timing; DRC beyond the sampled windows; LVS beyond tracing; crossings in
the ``shift`` mode. Release 1.2's hand-off views are built by ``make handoff`` into
``build/bromo_rte/handoff`` (run handoff-4), each Liberty view read back against flat
timing, and the abstract's pins equal release 1.1's.

Known limits of release 1.2: the insertion misses the 360 ps aim by 4 ps; ``cpl_ready``
keeps 4.4 ps less setup slack than in release 1.1, bounded by a hold buffer, its
enable logic and the port registers' early clock rather than by wire; six spare
islands stand in the middle channels beside the state macros' pockets; and the chains
take twice the wire of chains ordered by place.

Release 1.1
-----------

Release 1.1 is release 1.0's final layout with a margin ECO. Release 1.0 was signed off
at +4.7 ps of setup at SS, on ``rst_n`` into the reset registers, and +4.2 ps of hold
at FF, on scan shift paths between gated branches of a slice's clock. Flat timing at a
chip's top has read a block's internal hold 4 to 6 ps worse on this kit, so the block
must keep that margin itself. Release 1.0 also had no spare cells, so any later logic
fix would have needed a new placement.

The ECO is a script on release 1.0's final database (``make eco-margin``), and release
1.0's RTL, constraints and flow are unchanged, so ``make`` still rebuilds release 1.0's
layout bit for bit. The ECO made these changes:

- six cells on the ``rst_n`` paths moved to a faster threshold on the same footprint,
  the ``rst_n`` port buffer among them
- 1,071 hold buffers on every end under 14 ps of hold at FF, with release 1.0's cells
  held dont_touch, so that none was resized or moved
- 18 islands of spare cells (12 gates, a scan flop and a low tie each) on a 50 um grid,
  away from the macros and their channels
- an incremental route of the 2,177 nets that these changes touched, with 0 router
  violations

The ECO times the layout on OpenROAD's extraction with the kit's via resistances, which
writes the same parasitics as sign-off's. The layout tool's own extraction reads the
worst paths 6 to 7 ps better and had hidden part of release 1.0's shortfall.

``make signoff`` with ``--record`` on a clean checkout of commit 697e439 with an empty
build folder (run full-5) rebuilt release 1.0's layout bit for bit, ran the ECO and the
project's own checks of its layout, and ran the whole sign-off of
``signoff/bromo_rte_margin.toml``, which includes the locked limits, freezes the logic,
clock tree, pins, pin order, outline and placement against release 1.0, and sets goals
of 10 ps of setup and hold. It ended in SIGNOFF PASS with 29 checks in both modes:
setup +18.1 ps at SS and hold +13.8 ps at FF, the worst of both modes and all corners.
The frozen check lists only the 18 spare flops, which are new registers on the clock
tree.

Release 1.1 is commit c98fe8e. Its release run, ``signoff run
signoff/bromo_rte_margin.toml --release`` in a clean checkout of that commit (run
release-3), ended in SIGNOFF PASS under the release bars, with 30 checks passed in
both modes, no check left unrun and no item open. Its record check found the 17 main
figures equal to those that full-5 recorded. The commits after 697e439 change only
documents, pictures and run records, and both runs read the same inputs, hash for
hash.

==========================================  ===================  ===================
Figure                                      Release 1.0          Release 1.1
==========================================  ===================  ===================
setup slack at SS (sign-off)                +4.7 ps              +18.1 ps
hold slack at FF (sign-off)                 +4.2 ps              +13.8 ps
placed and routed cells                     149,601              150,924
cell area                                   22,650 um2           22,755 um2
hold buffers, share of cell area            4.16%                4.49%
power on the workload, TT (estimate)        242.2 mW             242.3 mW
static IR drop, VDD and VSS (estimate)      1.11% and 0.97%      1.11% and 0.97%
clock skew among registers (sign-off)       40.1 ps              39.6 ps
spare islands                               none                 18
==========================================  ===================  ===================

The figures of release 1.1 are from full-5, which release-3 repeated, and the hold
buffer share from full-5's own cell check. What the two runs did not run or estimates is what release 1.0's runs left out: the
memories' insides and their typical-only timing, DRC beyond the sampled windows, LVS
beyond tracing, and crossings in the ``shift`` mode.

Release 1.1's hand-off views are built by ``make handoff`` into
``build/bromo_rte_margin/handoff``, from the ECO's layout and sign-off's extraction,
and each Liberty view is read back into timing and compared with flat timing of the
routed netlist (integration notes, Hand-off views).

Release 1.1 keeps release 1.0's known limits below, except the thin hold margin. Its
spare flops stand off the scan chains, and the completion egress stays where release
1.0's placement put it, at the north end of the channel between the slices (the plan,
Floorplan), which costs the South port wire but meets its budget.

Release 1.0
-----------

Release 1.0 is commit 4044275. Its release run, ``signoff run signoff/bromo_rte.toml
--release`` (run release-2), ended in SIGNOFF PASS under the release bars, with 29
checks passed in both modes and no item open. The whole sign-off before it, ``make
signoff`` with ``--record`` from a clean checkout of commit b8fe9e5 with an empty build
folder (run full-4), built the final layout from synthesis and also passed. The commits
between the two change only documents and run records, and both runs read the same
inputs, hash for hash.

Contents
~~~~~~~~

The release is one commit of the repository, given in the figures below, and the views
that ``make handoff`` builds from it.

=====================  ==============================================================
Part                   Contents
=====================  ==============================================================
RTL                    SystemVerilog, one module per file, ``NUM_SLICES = 2``
verification           testbench, reference model, the project's memory and clock gate
                       models, the four-state reset check, the scan shift simulation,
                       the stale append and time base wrap simulations and the two
                       Murphi models
constraints            the ``func`` and ``shift`` modes
layout flow            setup, floorplan, macros, pins, power grid, scan, placement,
                       clock tree, routing, ECO, final and hand-off scripts
sign-off               configuration, locked limits and the list of open items
documents              plan, interface, integration notes, design review, protocol
                       models and this page
run records            the run table and a record of each run that decided something
=====================  ==============================================================

Two changes came after the RTL freeze and are in this release. A resent PDU is now held
off by time, with the HOLDOFF register, in place of the count of ACKs (design review,
R17). An append that a close or an open of its connection leaves behind is now marked
stale and dropped, so it can no longer land in a connection that is opened later
(counterexample M3 of the protocol models, design review R21 and R29). The Bromo-RTE
interface page gives both rules in its sections Repeat hold-off and Appends.

Hand-off views
~~~~~~~~~~~~~~

The views are GDS, LEF, Liberty at SS, TT and FF, the routed netlist and its copy with
supply pins, DEF, SPEF at each corner, SDC of each mode, the pin order table, the clock
report per sink group at SS and FF, and a manifest. The Bromo-RTE integration notes
list each view with its use in the section Hand-off views. None is committed, and
``make handoff`` builds them into ``build/bromo_rte/handoff``. Run handoff-2 built them
from a clean checkout of commit b8fe9e5.

Known limits
~~~~~~~~~~~~

**Two slices.** The block has two slices, 512 connections and 22 macros, against the
four slices, 1,024 connections and 44 macros of the first plan. Four slices synthesized
to 213,138 cells, above the locked ceiling of 160,000 and above the size that sign-off
fits in one level on the build machine. Two slices are the count nearest the planned
80,000 cells within the accepted range of 2 to 4. Connections from 512 up are not
present, and their words are dropped and counted in DROP_CONNECTION.

**Typical-only memory view.** The kit's memories have only a typical timing view, which
sign-off derates by 10% at every corner. The slack of every path that starts or ends at
a memory, the power and the static IR drop rest on that view and are estimates. The kit
has no layout for the memories either, so the GDS holds them as empty cells, and DRC
and LVS did not see inside them.

**Mutant survivors.** Four mutants survive sign-off's mutant check of the release RTL,
with the bars met (28 of 30 and 18 of 20). Two of the full draw (12 and 14) change only
the round-robin order between slices. Two of the control draw change nothing that the
interface defines. Mutant 95 sets the merge register through reset, which only swaps
the two search buffers, and mutant 101 lets an open or close issue a turn early, an
order that the interface leaves free. These reasons come from reading the RTL and the
specification, and no proof of them was run.

**Probe duty of the hold-off.** The engine repeats a lost resend only on an ACK that is
checked after the hold-off, and it has no timer of its own. A lost resend that draws no
further ACK is therefore never repeated, and neither is a loss at the tail of a
connection reported. The transmit side's retransmit timer or a probe that draws an ACK
must cover both cases. After an idle gap of more than 1.42 ms an old resend stamp can
read as recent, and the repeat then waits for one more hold-off or for a later probe.

**Thin hold margin on shift paths.** Sign-off reads 4.2 ps of hold at FF on scan shift
paths inside a slice, where the flow reads 10.1 ps. Flat timing at the top has read a
block's hold 4 to 6 ps worse on this kit, so a flat chip run can show those paths at
about -2 to 0 ps. The integration notes give the margin to keep at the top.

Sign-off also leaves some things unchecked. ASAP7 has no LVS deck, so the GDS's metal
and vias are traced to the cells' pins and no device is extracted. The DRC deck ran on
172 of the die's 858 windows. The ``shift`` mode is not searched for clock-domain
crossings, and glitch power is left out. The ECO stage's handling of a pin that the
router cannot reach has not run on a real layout, and the hand-off views have not
been read into a chip-level flow.

Rebuilding the release
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit, with the installed tools and the ASAP7
kit under ``$FLOW_HOME``, these targets rebuild the release. The tools, their versions
and the step that each one runs are listed on the Tools page of the repository.

=====================  ==============================================================
Target                 What it does
=====================  ==============================================================
``make ci``            the source checks, the flow through routing to the GDS with the
                       timing at SS and FF, the early sign-off checks, the project's
                       own checks and the equivalence proofs
``make final``         the layout flow alone, from synthesis to the final GDS
``make signoff-1.0``   the final layout, the project's own checks of it, then the whole
                       sign-off
``make handoff-1.0``   the hand-off views and their manifest
=====================  ==============================================================

Since release 1.3, ``make signoff`` and ``make handoff`` serve release 1.3. From any
later commit, ``make signoff-1.2`` and ``make handoff-1.2`` run release 1.2's targets
in a checkout of commit 90a78a2 (``build/release-1.2``), and ``make signoff-1.0`` and
``make handoff-1.0`` run the two targets above through that checkout's rules, in a
checkout of commit c98fe8e (``build/release-1.2/build/release-1.1``), whose flow
rebuilds release 1.0's layout bit for bit. ``make releases`` checks the final DEFs'
SHA-256 of releases 1.0 to 1.2. In that checkout ``make signoff-1.0`` runs the
sign-off command as

.. code-block:: text

   signoff run signoff/bromo_rte.toml -j 8 --out build/signoff/full

and the release is signed off only when its last line reads SIGNOFF PASS.
``signoff run signoff/bromo_rte.toml --release`` applies the release bars as well, under
which no item may stay open.

Release figures
~~~~~~~~~~~~~~~

Every figure comes from the release run release-2 of commit 4044275, whose figures
equal those of the whole sign-off full-4 of commit b8fe9e5, or, where the run says
eco-6, from the flow's reports and the project's own checks of the same layout, which
``make signoff`` ran in full-4. A figure that rests on the memories' typical view is an
estimate.

=========================================  =====================  ======================  =========
Figure                                     Limit                  Measured                Run
=========================================  =====================  ======================  =========
sign-off verdict, both modes               SIGNOFF PASS           PASS, 28 checks         full-4
release run                                SIGNOFF PASS           PASS, 29 checks         release-2
setup slack at SS, 678 ps                  at least 0             +4.7 ps                 release-2
hold slack at FF                           at least 0             +4.2 ps                 release-2
synthesized cells                          at most 160,000        118,514                 release-2
placed and routed cells                                           149,601                 release-2
die area                                   82,340 to 82,350 um2   82,346 um2              release-2
utilization with macros and taps           63% at the start       65.8%                   release-2
static IR drop, VDD and VSS                3% per rail            1.11% and 0.97%         release-2
power on the workload, TT                                         242.2 mW                release-2
SLVT cells                                 at most 25%            1.30%                   eco-6
clock insertion at SS and FF               at most 380 ps         365.3 and 250.0 ps      eco-6
clock skew with the memories, SS and FF    at most 60 ps          41.7 and 34.5 ps        eco-6
mean register arrival at SS and FF                                324.9 and 220.4 ps      release-2
hold buffers                               under 7% of area       4.16%                   eco-6
router DRC violations                      0                      0                       release-2
scan enable slew at SS                     at most 320 ps         149.5 ps                eco-6
``ack_per_cycle``                          at least 1.0           1.0                     release-2
``slice_ack_per_cycle``                    at least 0.5           0.506                   release-2
``holes_per_cycle``                        at least 1.0           1.0                     release-2
``resend_bytes_per_cycle``                 at least 32            32                      release-2
``ack_to_resend_cycles``                   at most 16             14                      release-2
mutants caught, full draw and control      26 of 30, 14 of 20     28 of 30, 18 of 20      release-2
coverage of lines and branches             90%                    99.85% and 99.56%       release-2
=========================================  =====================  ======================  =========
