# Bromo-RTE

Bromo-RTE is the NVMe/TCP PDU-aligned retransmit engine of a storage target NIC. It
keeps the cumulative ACK, four SACK blocks and eight outstanding PDU records for each
connection, resends the whole PDU that holds the first missing byte of each hole from
host memory with fresh CRC32C digests, and releases a command's completion once the
peer has acknowledged the data digest of its last PDU. The block is one flat level,
`bromo_rte`, in ASAP7 at 1.475 GHz (678 ps) at SS 0.63 V 100 C, built with
`NUM_SLICES = 2`: 512 connections in two slices of 256, with 22 SRAM macros.

![release 1.1's final layout by unit: slices, resend builder and arbiter, West ingress, South egress, clock tree, spare islands](runs/units.png)

The picture shows release 1.1's final layout (margin-9): the 22 SRAM macros in three
stripes, the cells shaded by unit, the clock cells as red dots, the clock wires in white
and the 18 spare islands framed in magenta. It is drawn by `scripts/unit_picture.py`
from the final DEF. The routed layout, drawn by `flow/image.tcl`, is in
[runs/route.png](runs/route.png).

A resent PDU is repeated only after a programmable hold-off (HOLDOFF, in ticks of 256
cycles, reset 244 = 42.35 us) since its connection's last resend, and a close or open
drops every append of its connection that was accepted before it and not yet stored.
Both rules were added after the RTL freeze (record
[rtl_after_freeze](runs/rtl_after_freeze.rst)).

## Sign-off and release

**Release 1.1, commit c98fe8e.** Release 1.1 is a
margin ECO on release 1.0's final layout, `flow/eco_margin.tcl` (`make eco-margin`):
1,071 hold buffers, six threshold swaps on the `rst_n` paths and 18 islands of spare
cells, with no cell of
release 1.0 moved, removed or resized beyond those swaps, so that the block keeps 10 ps
of setup and hold by itself and a later logic fix can be made in metal only (record
[eco_margin](runs/eco_margin.rst)). The RTL, constraints and flow of release 1.0 are
unchanged. The release run,
`signoff run signoff/bromo_rte_margin.toml --release -j 8` in a clean clone of commit
c98fe8e (run release-3, record [release3](runs/release3.rst)), ended in SIGNOFF PASS
under the release bars: 30 checks passed in both modes, no check was left unrun, and
its record check found all 17 figures equal to those that the whole sign-off before
it wrote into `runs/signoff.csv`. That sign-off, `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of commit 697e439 with an empty build folder (run full-5, record
[signoff_margin](runs/signoff_margin.rst)), rebuilt release 1.0's final layout bit for
bit, ran the ECO and the project's own checks on its layout, and ran the whole
sign-off of `signoff/bromo_rte_margin.toml` with SIGNOFF PASS in both modes: 29 checks
passed, antenna, rebuilt, levels and faults had nothing to judge, record wrote its 17
figures beside release 1.0's, both goals of 10 ps were met, and `signoff/pending` is
empty. The commits between 697e439 and c98fe8e change only documents, pictures and
run records, and both runs read the same inputs, hash for hash. Each run took
1 h 56 min.

**Release 1.0, commit 4044275.** The release run,
`signoff run signoff/bromo_rte.toml --release -j 8` in a clean clone of commit 4044275
(run release-2, record [release2](runs/release2.rst)), ended in SIGNOFF PASS under the
release bars: 29 checks passed in both modes (`func` and `shift`), and no check was
left unrun. Its record check found every one of its 19 figures equal to those that the
whole sign-off before it wrote into `runs/signoff.csv`, `make signoff SIGNOFF_FLAGS=--record`
at commit b8fe9e5 (run full-4, record [signoff_full4](runs/signoff_full4.rst)). Release
1.0's layout, eco-6, is still what `make final` builds into `build/bromo_rte`, and
full-5 rebuilt it with the same DEF (SHA-256 4c62932b). `make signoff-1.0` runs its own
checks and its whole sign-off, `signoff run signoff/bromo_rte.toml --release` its release
bars, and `make handoff-1.0` its hand-off views.

What full-5 and release-3 signed off: the RTL and its bench (the five bench figures, coverage and
mutants), the synthesized and final netlists (gate-level simulation of every bench run,
equivalence with the RTL), and release 1.1's final layout margin-9 (frozen against
release 1.0, placement, power grid, routing, DRC on sampled windows, LVS by tracing,
parasitics, timing of both modes at SS, TT and FF, electrical limits, clocks, power and
static IR drop). The project's own checks in full-5 covered what sign-off does not
measure: clock insertion and skew per sink group, cell mix and hold buffer area, scan
shift through every chain, the four-state reset and the equivalence of the ECO's
netlist with the RTL. What was not run or is estimated is listed below.

`make handoff` in the same clone (run handoff-3, record
[handoff_margin](runs/handoff_margin.rst)) built every hand-off view of release 1.1 and read each Liberty view back into timing
against flat timing of the routed netlist. CI on a clean clone of commit f95bdbc (run
ci-9) passed `make ci` in 18 min 2 s, with the margin ECO and its timing at SS and FF
in it, and rebuilt both final DEFs bit for bit (release 1.0 4c62932b, release 1.1
f58e7108); `.ci/run` with an empty HOME on a clean clone of commit c0d9d29 (run ci-10)
passed in 19 min 31 s with the same two DEFs.

## Targets and measured results

Figures come from the runs named in the table; the run table and records are in
[runs/](runs/runs.rst). `full-5` is the whole sign-off of release 1.1's final layout
`margin-9` (release 1.0's layout eco-6 with the margin ECO of commit 697e439), made by
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 697e439; the release
run `release-3` at commit c98fe8e gave the same figures. `margin-9`
also names the flow's reports and the project's own checks of that layout, which
`make signoff` ran in full-5 and which sign-off does not measure. Release 1.0's figures
are from its release run `release-2` and, for the own checks, from `eco-6`. Figures
that rest on the memories' typical-only timing view are estimates.

| target | limit | release 1.1 | run | release 1.0 (release-2, eco-6) |
|---|---|---|---|---|
| sign-off verdict, both modes | SIGNOFF PASS | PASS, 29 checks; under the release bars PASS, 30 checks | full-5, release-3 | PASS, 29 checks under the release bars |
| clock at SS 0.63 V 100 C | 678 ps; 1.1's own goal: setup slack of 10 ps | setup slack +18.1 ps (sign-off, worst of both modes and three corners) | full-5 | +4.7 ps |
| hold | met; 1.1's own goal: hold slack of 10 ps | hold slack +13.8 ps at FF (sign-off, worst of both modes and three corners) | full-5 | +4.2 ps |
| cells | about 80,000 (106,000 at two slices) | 118,514 synthesized, 150,924 placed and routed | full-5 | 118,514 and 149,601 |
| connections, macros | 1,024 and 44 planned | 512 and 22 (two slices) | synth_slice_count | the same |
| utilization | 63% at the start | 65.9% routed, with macros and taps | full-5 | 65.8% |
| cell area | none stated | 22,755 um2 of standard cells, 29,494 um2 of macros | full-5 | 22,650 um2 |
| outline | rectangle 1.3:1, die 82,340 to 82,350 um2 | die 326.538 x 252.180 um (82,346 um2), core 322.218 x 247.860 um, as release 1.0 | full-5 | the same |
| static IR drop per rail | 3% | 1.11% VDD, 0.97% VSS (estimate) | full-5 | 1.11% VDD, 0.97% VSS |
| power, workload at 678 ps | none stated | 242.3 mW at TT, 196.6 mW of it in the memories (estimate) | full-5 | 242.2 mW |
| SLVT cells | at most 25% | 1.29% | margin-9 | 1.30% |
| clock insertion | at most 380 ps | 372.6 ps at SS, 258.0 ps at FF (own clock report, sign-off's extraction) | margin-9 | 365.3 and 250.0 ps (the router's extraction) |
| clock skew with memories | within 60 ps | 45.1 ps at SS, 38.2 ps at FF (own clock report); 39.6 ps among registers (sign-off) | margin-9, full-5 | 41.7 and 34.5 ps; 40.1 ps |
| port registers against the mean arrival | within 30 ps | 17.2 ps at SS, 10.3 ps at FF; mean arrival 324.9 ps and 220.4 ps | full-5 | 17.7 and 10.5 ps; 324.9 and 220.4 ps |
| hold buffers | under 7% of cell area | 4.49% (own cell check) | margin-9 | 4.16% |
| router DRC, overflow | 0 | 0, 0; sign-off drc 0 violations on 172 of 858 windows, and 0 in eight more draws of 172 | margin-9, full-5, drc-draws | 0, 0; 0 on 172 of 858 windows |
| frozen against release 1.0 | logic, clock tree, pins, pin order, outline, placement | passed, with the 18 spare flops listed | full-5 | |
| spare cells | islands about every 50 um | 18 islands of 14 cells | margin-9 | none |
| `ack_per_cycle` | at least 1.0 | 1.0 | full-5 | 1.0 |
| `slice_ack_per_cycle` | at least 0.5 | 0.506 | full-5 | 0.506 |
| `holes_per_cycle` | at least 1.0 | 1.0 | full-5 | 1.0 |
| `resend_bytes_per_cycle` | at least 32 | 32 | full-5 | 32 |
| `ack_to_resend_cycles` | at most 16 | 14 | full-5 | 14 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | full-5 | 28 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 99.85% of lines, 99.56% of branches | full-5 | 99.85% and 99.56% |

## What was not run or is estimated

- The memories have only a typical timing view, which sign-off derates by 10%. The
  slack of every path at a memory, the power and the IR drop rest on it and are
  estimates. The memories have no layout, so DRC and LVS see only their LEF pins.
  ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and
  no device is extracted. Sign-off's DRC deck ran on 172 of the die's 858 windows in
  each run; on release 1.1's layout eight more draws (`--only drc --seed 2` to `9`, run
  drc-draws, record [drc_draws_margin](runs/drc_draws_margin.rst)) also found 0
  violations, and how many distinct windows the nine draws cover was not counted.
  The `shift` mode is not searched for crossings, and glitch power is left out.
- Release 1.1 keeps 13.8 ps of hold at FF. Flat timing at the top has read a block's
  internal hold 4 to 6 ps worse on this kit, so a flat chip run can show the worst
  paths at about +8 to +10 ps (integration notes, Timing margin). Release 1.0 kept
  4.2 ps, which such a run can read at about -2 to 0 ps.
- The margin ECO times the layout on OpenROAD's extraction, run from the layout tool,
  because the layout tool's own extraction reads the worst paths 6 to 7 ps better than
  sign-off (record eco_margin). Release 1.0's flow figures rest on the layout tool's
  extraction.
- The spare flops are on no scan chain, and a fix that uses one must put it on a chain.
  In one ECO run (margin-4) the list of changed cells named one cell as moved that the
  DEF has in its place, and why was not found.
- The completion egress sits at the north end of the channel between the slices, about
  200 um from the `cpl_` pins, because all its sources are in the north, so the South
  port register and its buffers are spread up that channel (the plan, Floorplan). The
  ECO keeps the placement, so this stays for the next layout, which should hold
  `u_cpl_port`, its pin buffers and `reset_south` in a region beside the pins. In
  full-5 the `cpl_` outputs have +72.3 ps of setup slack at SS and +54.9 ps of hold
  slack at FF, and `cpl_ready` has +18.7 ps of setup slack at SS (+12.5 ps in release
  1.0), so the budget is still met.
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
- The ECO stages' handling of a pin that the router cannot reach (DRT-1231) has not run
  on a real layout, because no ECO run has met one.
- The hand-off views were checked on their own (straps, pins, standalone constraints,
  and the Liberty views read back against flat timing) but not read into a chip-level
  flow, and they are not under sign-off's rebuilt check.

## Using it

The test command, which CI runs from a clean clone (`.ci/run`):

    make ci

It lints the RTL, runs the four-state reset check, the stale append and time base wrap
simulations and sign-off's lock, design, bench, mutant and coverage checks beside the
flow, takes the full design through synthesis, placement, clock tree, routing, the ECO
stage and GDS with the timing at SS and FF, runs sign-off's early checks on the placed
DEF, holds the placed design to the floorplan and scan targets, shifts through the scan
chains of the placed and routed netlists, checks the routed clock tree and cell mix,
proves the synthesized and routed netlists equal to the RTL, and then runs the margin
ECO of release 1.1 with its timing at SS and FF. It fails on a router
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
| `make eco-margin` | release 1.1: the margin ECO on release 1.0's final database, to its GDS, into `build/bromo_rte_margin` |
| `make signoff` | release 1.1: the own checks of the ECO's layout, then the whole sign-off of `signoff/bromo_rte_margin.toml` (`SIGNOFF_FLAGS=--record` renews its rows of `runs/signoff.csv`) |
| `make handoff` | release 1.1: every hand-off view with its manifest, each Liberty view read back against flat timing (integration notes, Hand-off views) |
| `make signoff-1.0`, `make handoff-1.0` | the same for release 1.0's layout and `signoff/bromo_rte.toml` |

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the design off, and `signoff run signoff/bromo_rte_margin.toml
--release` (release 1.1) or `signoff run signoff/bromo_rte.toml --release` (release 1.0)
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
| `flow/` | layout scripts: setup, floorplan, macros, pins, power grid, scan, placement, clock tree, routing, ECO, final, release 1.1's margin ECO and its extraction, hand-off, reports |
| `tools/` | synthesis script and the make rules that name the tools, equivalence included |
| `scripts/` | the placed-design check, the clock report, the cell-mix check, the hand-off checks and the picture by unit |
| `signoff/` | sign-off configurations of release 1.0 and 1.1, locked limits and the list of open items |
| `doc/` | the plan, the interface specification, integration notes with the hand-off views, design review, models, release note |
| `runs/` | the run table, run records and the layout pictures |

The design is one flat level, so no flat timing across a hierarchy applies.
