# Bromo-RTE

Bromo-RTE is the NVMe/TCP PDU-aligned retransmit engine of a storage target NIC. It
keeps the cumulative ACK, four SACK blocks and eight outstanding PDU records for each
connection, resends the whole PDU that holds the first missing byte of each hole from
host memory with fresh CRC32C digests, and releases a command's completion once the
peer has acknowledged the data digest of its last PDU. The block is one flat level,
`bromo_rte`, in ASAP7 at 1.475 GHz (678 ps) at SS 0.63 V 100 C, built with
`NUM_SLICES = 2`: 512 connections in two slices of 256, with 22 SRAM macros.

![final layout by unit: slices, resend builder and arbiter, West ingress, South egress, clock tree](runs/units.png)

The picture shows the final layout (eco-6): the 22 SRAM macros in three stripes, the
cells shaded by unit, the clock cells as red dots and the clock wires in white. The
routed layout is in [runs/route.png](runs/route.png).

A resent PDU is repeated only after a programmable hold-off (HOLDOFF, in ticks of 256
cycles, reset 244 = 42.35 us) since its connection's last resend, and a close or open
drops every append of its connection that was accepted before it and not yet stored.
Both rules were added after the RTL freeze (record
[rtl_after_freeze](runs/rtl_after_freeze.rst)).

## Sign-off and release

**Release 1.0, commit 4044275.** The release run,
`signoff run signoff/bromo_rte.toml --release -j 8` in the clean clone of full-4 (below)
pulled to commit 4044275 (run release-2, record [release2](runs/release2.rst)), ended in SIGNOFF PASS under the
release bars: 29 checks passed in both modes (`func` and `shift`), no check was left
unrun, frozen, antenna, rebuilt, levels and faults had nothing to judge, and
`signoff/pending` is empty. Its record check found every one of its 19 figures equal to
those in `runs/signoff.csv`. That file was written by the whole sign-off before it,
`make signoff SIGNOFF_FLAGS=--record` in the same clone at commit b8fe9e5 with an empty
build folder (run full-4, record [signoff_full4](runs/signoff_full4.rst)), which built
the final layout eco-6 from synthesis to GDS and also ended in SIGNOFF PASS (28 checks).
Sign-off refuses `--release` and `--record` in one run, so they are two runs. The
commits from b8fe9e5 to 4044275 change only documents and run records, and both runs
read the same 29 inputs, hash for hash. Commits after 4044275 change only the README,
the release note and the run records.

What these runs signed off: the RTL and its bench (the five bench figures, coverage and
mutants), the synthesized and final netlists (gate-level simulation of every bench run,
equivalence with the RTL), and the final layout eco-6 (placement, power grid, routing,
DRC on sampled windows, LVS by tracing, parasitics, timing of both modes at SS, TT and
FF, electrical limits, clocks, power and static IR drop). The project's own checks in
full-4 covered what sign-off does not measure: clock insertion and skew per sink group,
cell mix, scan shift and the four-state reset. What was not run or is estimated is
listed below.

`make handoff` in a clean clone of commit b8fe9e5 (run handoff-2, record
[handoff](runs/handoff.rst)) built every hand-off view with its manifest, and the
integration notes (`doc/integration.rst`) and the release note (`doc/release.rst`)
describe them. CI on a clean clone of commit 0da03dc (run ci-8) passed `make ci` in
17 min 51 s and rebuilt a final DEF identical to eco-6's.

Sign-off was first run on the layout before it, eco-5 (run full-3), and failed setup at
SS by 3.4 ps on the reset input, which the flow had read at +4.8 ps. The ECO stage now
repairs setup to +12 ps by the flow's reading, which gave eco-6 (record
[route5](runs/route5.rst), with the worst paths and what limits them).

## Targets and measured results

Figures come from the runs named in the last column; the run table and records are in
[runs/](runs/runs.rst). `release-2` is the release run of commit 4044275 on the final
layout `eco-6` (the RTL of commit 56c209e routed on the frozen outline and repaired by
the ECO stage of commit b8fe9e5). `full-4` is the whole sign-off of the same layout,
which gave the same figures and also synthesized it. `eco-6` names the flow's own
reports and the project's own checks of that layout, which `make signoff` ran in full-4,
and which sign-off does not measure. Figures that rest on the memories'
typical-only timing view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 678 ps | setup slack +4.7 ps (sign-off, worst of both modes and three corners); the flow reads +11.9 ps | release-2, eco-6 |
| hold at FF | met | hold slack +4.2 ps (sign-off); the flow reads +10.1 ps | release-2, eco-6 |
| cells | about 80,000 (106,000 at two slices) | 118,514 synthesized, 149,601 placed and routed | release-2 |
| connections, macros | 1,024 and 44 planned | 512 and 22 (two slices) | synth_slice_count |
| utilization | 63% at the start | 65.8% routed, with macros and taps | release-2 |
| cell area | none stated | 22,650 um2 of standard cells, 29,494 um2 of macros | release-2 |
| outline | rectangle 1.3:1, die 82,340 to 82,350 um2 | die 326.538 x 252.180 um (82,346 um2), core 322.218 x 247.860 um | release-2 |
| static IR drop per rail | 3% | 1.11% VDD, 0.97% VSS (estimate) | release-2 |
| power, workload at 678 ps | none stated | 242.2 mW at TT, 196.6 mW of it in the memories (estimate) | release-2 |
| SLVT cells | at most 25% | 1.30% | eco-6 |
| clock insertion | at most 380 ps | 365.3 ps at SS, 250.0 ps at FF (own clock report) | eco-6 |
| clock skew with memories | within 60 ps | 41.7 ps at SS, 34.5 ps at FF (own clock report); 40.1 ps among registers (sign-off) | eco-6, release-2 |
| port registers against the mean arrival | within 30 ps | 17.7 ps at SS, 10.5 ps at FF; mean arrival 324.9 ps and 220.4 ps | release-2 |
| hold buffers | under 7% of cell area | 4.16% (own cell check) | eco-6 |
| router DRC, overflow | 0 | 0, 0; sign-off drc 0 violations on 172 of 858 windows | eco-6, release-2 |
| scan enable slew | 320 ps at SS | 149.5 ps | eco-6 |
| `ack_per_cycle` | at least 1.0 | 1.0 | release-2 |
| `slice_ack_per_cycle` | at least 0.5 | 0.506 | release-2 |
| `holes_per_cycle` | at least 1.0 | 1.0 | release-2 |
| `resend_bytes_per_cycle` | at least 32 | 32 | release-2 |
| `ack_to_resend_cycles` | at most 16 | 14 | release-2 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | release-2 |
| coverage | 90% of lines and branches | 99.85% of lines, 99.56% of branches | release-2 |

## What was not run or is estimated

- The memories have only a typical timing view, which sign-off derates by 10%. The
  slack of every path at a memory, the power and the IR drop rest on it and are
  estimates. The memories have no layout, so DRC and LVS see only their LEF pins.
  ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and
  no device is extracted. Sign-off's DRC deck ran on 172 of the die's 858 windows.
  The `shift` mode is not searched for crossings, and glitch power is left out.
- Hold is 4.2 ps at FF on scan shift paths inside a slice. Flat timing at the top has
  read a block's hold 4 to 6 ps worse on this kit, so a flat chip run can show those
  paths at about -2 to 0 ps (integration notes, Timing margin).
- Four mutants survive, with the bars met. Two (12, 14) change only the round-robin
  order between slices, which the interface leaves free, and two of the control draw
  change nothing the interface defines: 95 sets the merge register through reset,
  which only swaps the two search buffers, and 101 lets an open or close issue a turn
  early. These reasons come from reading the RTL and the specification, and no proof
  of them was run.
- The design has two slices (512 connections, 22 macros) against the four of the first
  plan, because four slices synthesized to 213,138 cells (record synth_slice_count).
- The hold-off repeats a lost resend only on an ACK checked after the hold-off, so the
  transmit side keeps a retransmit timer or probe (integration notes). The wrap of the
  time base is simulated at RTL only (`make wrap`), not at gate level, and an idle gap
  longer than the wrap (1.42 ms) against a set stamp is not simulated.
- The ECO stage's handling of a pin that the router cannot reach (DRT-1231) has not run
  on a real layout, because no ECO run has met one.
- The hand-off views were checked on their own (straps, pins, standalone constraints)
  but not read into a chip-level flow, and they are not under sign-off's rebuilt check.

## Using it

The test command, which CI runs from a clean clone (`.ci/run`):

    make ci

It lints the RTL, runs the four-state reset check, the stale append and time base wrap
simulations and sign-off's lock, design, bench, mutant and coverage checks beside the
flow, takes the full design through synthesis, placement, clock tree, routing, the ECO
stage and GDS with the timing at SS and FF, runs sign-off's early checks on the placed
DEF, holds the placed design to the floorplan and scan targets, shifts through the scan
chains of the placed and routed netlists, checks the routed clock tree and cell mix,
and proves the synthesized and routed netlists equal to the RTL. It fails on a router
DRC violation, an overflow, negative setup at SS or hold at FF, and on any own check
that misses without a row in `signoff/pending`. Other targets:

| target | what it does |
|---|---|
| `make lint` | lints the RTL |
| `make bench` | sign-off's lock, design and bench checks |
| `make stale`, `make wrap` | the stale append simulation and the hold-off across the time base's wrap |
| `make model` | the two Murphi models (outside CI; needs Debian's rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the layout flow, one stage at a time; `eco` repairs what routing left |
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make equiv-synth`, `make equiv-routed` | the synthesized or routed netlist against the RTL |
| `make signoff` | the own checks of the routed layout, then the whole sign-off (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | every hand-off view with its manifest (integration notes, Hand-off views) |

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the design off, and `signoff run signoff/bromo_rte.toml --release`
applies the release bars. The project's own checks (four-state reset, scan shift,
clock report per sink group, cell mix, the stale append and wrap simulations) cover
only what it does not measure. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). The layout scripts use OpenROAD's commands, the
routed picture is drawn with OpenROAD and the picture by unit with KLayout's Python
module, and the ASAP7 kit is read from `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tests/` | the four-state reset check, the scan shift simulation, and the stale append and time base wrap simulations |
| `tb/` | testbench, reference model, and the project's models of the memories and the clock gate cell |
| `model/` | Murphi models of one connection's messages and of the slice pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts: setup, floorplan, macros, pins, power grid, scan, placement, clock tree, routing, ECO, final, hand-off, reports |
| `tools/` | synthesis script and the make rules that name the tools, equivalence included |
| `scripts/` | the placed-design check, the clock report, the cell-mix check, the hand-off checks and the picture by unit |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | the plan, the interface specification, integration notes with the hand-off views, design review, models, release note |
| `runs/` | the run table, run records and the layout pictures |

The design is one flat level, so no flat timing across a hierarchy applies.
