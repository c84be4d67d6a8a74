# Bromo-RTE

Bromo-RTE is the NVMe/TCP PDU-aligned retransmit engine of a storage target NIC. It
keeps the cumulative ACK, four SACK blocks and eight outstanding PDU records for each
connection, resends the whole PDU that holds the first missing byte of each hole from
host memory with fresh CRC32C digests, and releases a command's completion once the
peer has acknowledged the data digest of its last PDU. The block is one flat level,
`bromo_rte`, in ASAP7 at 1.475 GHz (678 ps) at SS 0.63 V 100 C, built with
`NUM_SLICES = 2`: 512 connections in two slices of 256, with 22 SRAM macros.

![final layout by unit: slices, resend builder and arbiter, West ingress, South egress, clock tree](runs/units.png)

The picture shows the final layout (eco-5): the 22 SRAM macros in three stripes, the
cells shaded by unit, the clock cells as red dots and the clock wires in white. The
routed layout is in [runs/route.png](runs/route.png).

A resent PDU is repeated only after a programmable hold-off (HOLDOFF, in ticks of 256
cycles, reset 244 = 42.35 us) since its connection's last resend, and a close or open
drops every append of its connection that was accepted before it and not yet stored.
Both rules were added after the RTL freeze (record
[rtl_after_freeze](runs/rtl_after_freeze.rst)).

## Targets and measured results

Figures come from the runs named in the last column; the run table and records are in
[runs/](runs/runs.rst). `eco-5` is the final layout: the RTL of commit 56c209e routed
on the frozen outline (route-5) and repaired by the ECO stage of the flow of commit
399f077. `pre5` is a partial sign-off of route-5 before the ECO (18 checks),
`function6` sign-off's function checks on the testbench of commit 8e34d44, and `full-2`
the last whole sign-off, which judged the frozen RTL's layout route-4. No whole
sign-off of eco-5 has run yet. Figures that rest on the memories' typical-only timing
view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 678 ps | setup WNS +4.8 ps (flow, SS alone); sign-off slack +12.3 ps on route-5 | eco-5, pre5 |
| hold at FF | met | hold WNS +10.1 ps (flow, FF alone); sign-off hold slack +4.2 ps on route-5 | eco-5, pre5 |
| cells | about 80,000 (106,000 at two slices) | 118,536 synthesized, 149,636 routed | eco-5 |
| connections, macros | 1,024 and 44 planned | 512 and 22 (two slices) | synth_slice_count |
| utilization | 63% at the start | 65.8% routed | eco-5 |
| cell area | none stated | 22,654 um2 of standard cells, 29,494 um2 of macros | eco-5 |
| outline | rectangle 1.3:1, die 82,340 to 82,350 um2 | die 326.538 x 252.180 um (82,346 um2), core 322.218 x 247.860 um | eco-5, pre5 |
| static IR drop per rail | 3% | 1.11% VDD, 0.97% VSS on route-4; not yet judged on eco-5 | full-2 |
| power, workload at 678 ps | none stated | 242.2 mW on route-4; not yet judged on eco-5 | full-2 |
| SLVT cells | at most 25% | 1.30% | route-5 |
| clock insertion | at most 380 ps | 365.2 ps at SS, 250.0 ps at FF (own clock report) | route-5 |
| clock skew with memories | within 60 ps | 41.7 ps at SS, 34.5 ps at FF (own clock report) | route-5 |
| hold buffers | under 7% of cell area | 4.16% (own cell check) | route-5 |
| router DRC, overflow | 0 | 0, 0; sign-off drc passed on route-5 | eco-5, pre5 |
| scan enable slew | 320 ps at SS | 149.5 ps | eco-5 |
| `ack_per_cycle` | at least 1.0 | 1.0 (1.000 with held-off holes) | function6 |
| `slice_ack_per_cycle` | at least 0.5 | 0.506 (0.505 with held-off holes) | function6 |
| `holes_per_cycle` | at least 1.0 | 1.0 | function6 |
| `resend_bytes_per_cycle` | at least 32 | 32 | function6 |
| `ack_to_resend_cycles` | at most 16 | 14 | function6 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | function6 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | function6 |

## Status

**Not signed off.** The last SIGNOFF PASS (full-2, record
[signoff_full2](runs/signoff_full2.rst)) was of the frozen RTL's layout route-4. The
RTL has since changed for the two functional misses that were pending, and its layout
eco-5 has passed the flow's timing at SS and FF, the own checks (scan shift of the
routed netlist, four-state reset, clock report, cell mix), equivalence of the routed
and synthesized netlists with the RTL, 18 sign-off checks on route-5 (run pre5, record
[route5](runs/route5.rst)), whose one failure (two unbuffered ports) the ECO stage
fixed, and sign-off's bench and coverage checks. Not yet run on eco-5: the whole
sign-off (power, IR drop, gate-level simulation, electrical and the rest together, with
`--record`), and the release run. `signoff/pending` is empty. CI on a clean clone of
commit 86ca6b6 (run ci-6) passed in 21 min 29 s and rebuilt a final DEF identical to
eco-5's.

Weaknesses that no check fails on:

- Five mutants survive, with the bars met (record [function6](runs/function6.rst)).
  Two (12, 14) change only the round-robin order between slices, which the interface
  leaves free, and two of the control draw change nothing the interface defines: 95 sets
  the merge register through reset, which only swaps the two search buffers, and 101
  lets an open or close issue a turn early. These reasons come from reading the RTL and
  the specification, and no proof of them was run. Survivor 27 (an order bit of merge
  2's union starts stuck at 1) is new with the changed RTL and has no better test yet.
- The design has two slices (512 connections, 22 macros) against the four of the first
  plan, because four slices synthesized to 213,138 cells (record synth_slice_count).
- The hold-off repeats a lost resend only on an ACK checked after the hold-off, so the
  transmit side keeps a retransmit timer or probe (integration notes). The time base's
  wrap (2.1 million cycles) is reasoned in the design review, not simulated.

## Using it

The test command, which CI runs from a clean clone (`.ci/run`):

    make ci

It lints the RTL, runs the four-state reset check, the stale append unit test and
sign-off's lock, design, bench, mutant and coverage checks beside the flow, takes the full design through synthesis, placement, clock
tree, routing, the ECO stage and GDS with the timing at SS and FF, runs sign-off's early checks on the
placed DEF, holds the placed design to the floorplan and scan targets, shifts through
the scan chains of the placed and routed netlists, checks the routed clock tree and
cell mix, and proves the synthesized and routed netlists equal to the RTL. It fails on
a router DRC violation, an overflow, negative setup at SS or hold at FF, and on any
own check that misses without a row in `signoff/pending`. Other targets:

| target | what it does |
|---|---|
| `make lint` | lints the RTL |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | the two Murphi models (outside CI; needs Debian's rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the layout flow, one stage at a time; `eco` repairs what routing left |
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make equiv-synth`, `make equiv-routed` | the synthesized or routed netlist against the RTL |
| `make signoff` | the own checks of the routed layout, then the whole sign-off |
| `make handoff` | every hand-off view with its manifest (integration notes, Hand-off) |

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the design off. The project's own checks (four-state reset, scan
shift, clock report per sink group, cell mix) cover only what it does not measure. The
synthesis, layout, simulation and equivalence tools, their versions and the step each
one runs are listed in [tools/README.rst](tools/README.rst). The layout scripts use
OpenROAD's commands, the routed picture is drawn with OpenROAD and the picture by unit
with KLayout's Python module, and the ASAP7 kit is read from `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tests/` | the four-state reset check, the scan shift simulation and the stale append unit test |
| `tb/` | testbench, reference model, and the project's models of the memories and the clock gate cell |
| `model/` | Murphi models of one connection's messages and of the slice pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts: setup, floorplan, macros, pins, power grid, scan, placement, clock tree, routing, ECO, final, hand-off, reports |
| `tools/` | synthesis script and the make rules that name the tools, equivalence included |
| `scripts/` | the placed-design check, the clock report, the cell-mix check, the hand-off checks and the picture by unit |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | the plan, the interface specification, integration notes with the hand-off views, design review, models |
| `runs/` | the run table, run records and the layout pictures |

The design is one flat level, so no flat timing across a hierarchy applies.
