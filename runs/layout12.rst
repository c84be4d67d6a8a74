Release 1.2 layout
==================

Release 1.2 lays out the frozen netlist again, on release 1.1's outline, pins and pin
order, to fix at their cause five faults that the records of release 1.1 show: the
South port register spread up the channel, clock insertion 7.4 ps under its limit,
spare cells added after routing and off the scan chains, hold margins bought by an ECO
on top of the flow, and flow timing read on an extraction that is 6 to 7 ps kinder than
sign-off's. Every figure below was run at eight threads unless it says otherwise, and
timing comes from OpenROAD's extraction of the routed DEF, which is sign-off's.

Runs
----

layout-12-1 (flow of commit e7df4df before the review fixes). The South port region was
38 rows high over the pins' span only, 18 spare islands were laid after the first
global placement, the tree aimed its leaves at 55 ps of slew with no wide wires, and
the chains were ordered again by clock driver after the tree.

- The clock tree stage failed twice before it ran. The new stitch disconnected the
  input of a scan_out port buffer that placement had made dont_touch (ODB-0370), and the
  chain count before the order differed from the count after it, because the trace did
  not follow the inverter pairs that repair had put on some chain nets. The stitch now
  lifts dont_touch for the connection, and the trace follows buffers and inverters.
- The ECO reached +14.1 ps of setup and +14.0 ps of hold with 263 cells.
- The routed insertion at SS was 323.5 to 375.4 ps with 52.0 ps of skew, 2.8 ps later
  than release 1.1's tree.
- The floorplan check on the final DEF failed: chain 12 entered stripe 0, then 1, then 0
  again, because a flop took the stripe of its clock driver.

cts-trials (clock tree settings, on layout-12-1's placement, at four threads, each taken
through routing and timed by the own clock report at SS in the functional mode).

=================================================  ==========================  ==========
Tree settings                                      Insertion at SS (ps)        Skew (ps)
=================================================  ==========================  ==========
release 1.1's: leaf slew aim 37.5 ps, no wide wire  343.8 to 386.7 (fails)      42.9
leaf slew aim 55 ps (layout-12-1, eight threads)    323.5 to 375.4              52.0
the same, every gate ICGx4                          327.0 to 377.8              50.9
the same, wide wires on half the levels             323.2 to 365.0              41.8
the same, wide wires on every level above leaves    323.2 to 358.3              35.1
leaf aim 60 ps, wide wires on every level           316.4 to 353.7              37.3
leaf aim 55 ps, gates copied, 32 registers each     316.2 to 359.1              42.9
the same, wide wires on half the levels             314.5 to 357.0              42.5
=================================================  ==========================  ==========

The builder ignores ``-clone_clock_gates`` here: it copied none of the 134 gates. Copies
made by script (134 gates became 554) saved 16 ps, but the equivalence checker ended
INCONCLUSIVE after 885 s on that netlist, where the netlist without copies is proven in
33 s. The flow therefore makes no copies and takes the wide wires on every level. The
leaf aim of 60 ps was tried after layout-12-2 had been taken for sign-off: it saved
another 4.6 ps on the trial placement but left hold at -2.4 ps after routing, and it is
left for the next layout.

layout-12-2 (commit e7df4df). The review's fixes: the South port region is 30 rows high
and a third full, and it takes the logic that feeds only its cells and the buffers of
other south pins in its span; the egress has a region by its sources; a flop keeps the
stripe where it stands; spare points avoid the channels between facing macros and the
regions, and search up to 30 um; the tree routes every level above the leaves wide.

- Regions: ``south_port`` of 417 cells (81.5 um2), 138.6 to 168.9 um in x and 2.16 to
  10.26 um in y. ``cpl_egress`` of 964 cells (185.2 um2), 133.5 to 173.5 um in x and
  199.94 to 213.98 um in y.
- Spares: 25 islands of 14 cells. The farthest logic cell is 115.5 um from an island,
  and 6.4% of the cells are over 50 um from one.
- Clock tree stage: setup -2.1 ps, hold +10.0 ps, 3,459 hold cells (281.9 um2, 1.30%).
- Routing: no global overflow (22.67% usage), 0 router violations, setup -14.3 ps (TNS
  -76.1 ps) and hold +9.2 ps, 6,466 hold cells in all (529.4 um2, 2.41%).
- ECO: three passes, 40 and 37 threshold swaps in the last two, to +13.4 ps of setup
  and +14.0 ps of hold.
- Final timing, one corner a session: setup +13.4 ps at SS, hold +14.0 ps at FF.
- Own checks: floorplan (placed and final), cell mix, scan shift with the 25 spare
  flops on the chains, equivalence with the RTL in 33 s, and the clock report, all
  passed.

scan-order (layout-12-2's placement, the clock tree and routing stages run without the
new order, at eight threads).

============================================  ==============  ==============
Figure                                        Chains by place  Chains by tree
============================================  ==============  ==============
shift paths that change clock driver          14,890           1,161
shift paths that change clock gate            12,245           941
chain length, flop to flop                    57,356 um        119,332 um
hold cells after the clock tree stage         8,276 (2.93%)    3,459 (1.30%)
hold cells after routing                      14,118 (4.90%)   6,466 (2.41%)
setup after routing                           -34.8 ps         -14.3 ps
============================================  ==============  ==============

Of the 26,912 shift paths, those that cross from one clock driver to another fell by a
factor of 13, and the hold cells by more than half. The chains are twice as long in
wire, which routing took with no overflow.

Clock insertion
---------------

The best routed insertion at SS is layout-12-2's, 331.6 to 364.0 ps with 32.4 ps of
skew, against release 1.1's 327.5 to 372.6 ps and 45.1 ps. It misses the 360 ps aim by
4.0 ps. The latest register, ``g_slice[1].u_slice.sack_write_data[70]``, is reached so:

=================================  ============  ==========
Stage                              Arrival (ps)  Share (ps)
=================================  ============  ==========
trunk, pin to the die centre       148.3         148.3
builder's levels to the gate       277.1         128.8
gate's own subtree and the sink    364.0         86.9
=================================  ============  ==========

The gate of the SACK write data drives a register spread over some 50 um, so the builder
puts a root buffer and a level of leaves under it, 87 ps in all. Copies of the gate
would cut that, as the trials show, but they are left out until they can be proven.

Releases 1.0 and 1.1
--------------------

``make releases`` at commit e7df4df (run releases-1) took the files of release 1.1's
commit c98fe8e, rebuilt release 1.0's layout and the margin ECO on it at eight threads,
and held both final DEFs to their SHA-256::

    releases: release 1.0 final DEF rebuilt bit for bit, SHA-256 4c62932b6ae42c0b7aabb99eba9bba5008dd7889820490d1a186a82858ef7bc1
    releases: release 1.1 final DEF rebuilt bit for bit, SHA-256 f58e71085d678b321af40a5e0dd2f8defe2b4e7bc057dd1e82182ad0043982c0

Frozen logic
------------

Sign-off's frozen check, with ``logic`` kept against release 1.1's final DEF, ran on
layout-12-2 (run frozen-try)::

    FAIL  frozen       3 of 4 items passed, 288 s
            fail logic: 26813 changes: app_spare_connection[0] (its cell or an input differs), ...

Every register whose scan input now comes from another flop, or whose cell changed
threshold, counts as changed, so the configuration keeps pins, pin order and outline
only, and the proof of equivalence with the RTL stands for the logic.

Checks that failed once
-----------------------

- The floorplan check on release 1.0's placed DEF: ``FAIL South port: 198 cells of the
  South port, 187 outside 142.7 to 164.8 um in x and 15 um above the core edge``, and
  ``no region south_port``.
- The floorplan check on layout-12-1's final DEF: ``chain 12 enters a stripe twice
  (stripes 0, 1, 0)``.
- The scan shift check with ``--chained-spares`` on release 1.1's final netlist:
  ``scan: 18 flip-flops are on no chain`` and ``SCAN FAIL``.
- The abstract pin comparison on a copy of release 1.1's abstract with one rectangle of
  ``ack_valid`` moved by 0.1 um: ``FAIL 1 differences``.

Flow timing against sign-off
----------------------------

Sign-off's ``--only slack,electrical`` on layout-12-2's final DEF (run peek-12) read
setup +13.96 ps at SS and hold +13.74 ps at FF, the worst of both modes and all
corners; its SS parasitics equal the flow's final SPEF after the header. The flow's
worst paths, from the layout tool's timer on that SPEF with one corner loaded, are
+13.4 ps and +14.0 ps. Each path that either side reads as worst was timed on the other
side. For sign-off's side of the flow's worst setup paths, which sign-off's report does
not list, OpenSTA read the same DEF, SPEF and constraints, and gave sign-off's printed
figures to 0.05 ps on the paths that it does list.

=============================================================  ========  ========  ======
Path (endpoint)                                                Flow      Sign-off  Gap
=============================================================  ========  ========  ======
setup, ``u_ack_port.out_data[208]`` (sign-off's worst)         +14.15    +13.96    0.19
setup, ``u_ack_port.spare_data[124]``                          +14.26    +14.00    0.26
setup, ``g_slice[0]...mid_union_start[6]`` (flow's worst)      +13.41    +14.19    0.78
setup, ``g_slice[1]...mid_union_end[7]``                      +13.68    +14.15    0.47
hold, ``g_slice[1].u_slice.u_rec6.u_macro/ce_in`` (sign-off)   +14.21    +13.74    0.47
hold, ``g_slice[1]...payload_high[54]/SI`` (flow's worst)      +14.04    +14.05    0.01
hold, ``g_slice[1]...m2_sack[224]/SI``                         +14.05    +14.05    0.00
=============================================================  ========  ========  ======

Every gap is under 1 ps, against 6 to 7 ps when the flow read the layout tool's own
extraction (release 1.1's margin ECO record).
