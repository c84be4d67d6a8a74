# Bromo-RTE

Bromo-RTE is the NVMe/TCP PDU-aligned retransmit engine of a storage target NIC. It
keeps the cumulative ACK, four SACK blocks and eight outstanding PDU records for each
connection, resends the whole PDU that holds the first missing byte of each hole from
host memory with fresh CRC32C digests, and releases a command's completion once the
peer has acknowledged the data digest of its last PDU. The block is one flat level,
`bromo_rte`, in ASAP7 at 1.475 GHz (678 ps) at SS 0.63 V 100 C, built with
`NUM_SLICES = 2`: 512 connections in two slices of 256, with 22 SRAM macros.

![release 1.2's final layout by unit: slices, resend builder and arbiter, West ingress, South egress, clock tree, spare islands](runs/units.png)

The picture shows release 1.2's final layout (layout-12-2): the 22 SRAM macros in two
stripes, the cells shaded by unit, the clock cells as red dots, the clock wires in
white and the 25 spare islands framed in magenta. It is drawn by
`scripts/unit_picture.py` from the final DEF. The routed layout, drawn by
`flow/image.tcl`, is in [runs/route.png](runs/route.png).

A resent PDU is repeated only after a programmable hold-off (HOLDOFF, in ticks of 256
cycles, reset 244 = 42.35 us) since its connection's last resend, and a close or open
drops every append of its connection that was accepted before it and not yet stored.
Both rules were added after the RTL freeze (record
[rtl_after_freeze](runs/rtl_after_freeze.rst)).

## Sign-off and release

**Release 1.2, the layout of commit f1ecb71.** Release 1.2 is a new layout of the same
synthesized netlist as releases 1.0 and 1.1, on the same outline, pins and pin order,
so it drops in where release 1.1 stood (records [layout12](runs/layout12.rst) and
[signoff12](runs/signoff12.rst)). The flow now holds the South port register, its pin
buffers and `reset_south` in a region beside the `cpl_` pins and the completion egress
by its sources, lays out 25 spare islands after the first global placement with their
flops on the scan chains, orders the chains by the clock tree once it is built, routes
the upper clock levels wide, times every routed stage on the extraction that sign-off
makes, and reaches 10 ps of setup and hold in its own ECO stage. `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit f1ecb71 with an empty build folder
(run full-6) built the layout from synthesis, rebuilt releases 1.0 and 1.1 from their
commit bit for bit, ran the project's own checks, and ran the whole sign-off of
`signoff/bromo_rte-1.2.toml` with SIGNOFF PASS in both modes: 29 checks passed,
antenna, rebuilt, levels and faults had nothing to judge, record wrote its 17 figures into `runs/signoff.csv`, both goals of 10 ps were met, the frozen check kept pins,
pin order and outline against release 1.1, and `signoff/pending` is empty. The
sign-off took 2 h 2 min. Then `signoff run signoff/bromo_rte-1.2.toml --release -j 8`
in the same clone, pulled to commit 32eb5a9 (run release-4, record
[release4](runs/release4.rst)), ended in SIGNOFF PASS under the release bars: 30
checks passed, the record check matched full-6's 17 figures, the report listed no
check as not run, and every input hash equalled full-6's. The commits after f1ecb71
change no input of the layout or of sign-off, only the release make rules, documents,
pictures and run records.

**Release 1.1, commit c98fe8e.** A margin ECO on release 1.0's final layout (record
[eco_margin](runs/eco_margin.rst)), signed off by `make signoff` at commit 697e439 (run
full-5, record [signoff_margin](runs/signoff_margin.rst)) and under the release bars
at commit c98fe8e (run release-3, record [release3](runs/release3.rst)).

**Release 1.0, commit 4044275.** Signed off by run full-4 (record
[signoff_full4](runs/signoff_full4.rst)) and under the release bars by run release-2
(record [release2](runs/release2.rst)).

`make releases` checks out commit c98fe8e in `build/release-1.1`, rebuilds release
1.0's layout and release 1.1's margin ECO there with that commit's scripts, and fails
unless both final DEFs have their released SHA-256 (release 1.0 4c62932b, release 1.1
f58e7108); full-6 and the run releases-1 did so. `make signoff-1.0`, `make
signoff-1.1`, `make handoff-1.0` and `make handoff-1.1` run the earlier releases' own
sign-off and hand-off targets in that checkout. CI no longer rebuilds them.

What full-6 signed off: the RTL and its bench (the five bench figures, coverage and
mutants), the synthesized and final netlists (gate-level simulation of every bench
run, equivalence with the RTL), and release 1.2's final layout (frozen against release
1.1, placement, power grid, routing, DRC on sampled windows, LVS by tracing,
parasitics, timing of both modes at SS, TT and FF, electrical limits, clocks, power
and static IR drop). The project's own checks in full-6 covered what sign-off does not
measure: the floorplan check of the placed and final layouts with the South port
region, clock insertion and skew per sink group, cell mix and hold buffer area, scan
shift through every chain with the spare flops on them, the four-state reset and the
equivalence of the final netlist with the RTL. `make handoff` (run handoff-4, record
[handoff12](runs/handoff12.rst)) built every hand-off view of release 1.2, read each
Liberty view back against flat timing, and found the abstract's 1,331 pins equal to
release 1.1's. CI on a clean clone of commit f1ecb71 with an empty HOME (run ci-11)
passed `make ci` in 30 min 11 s, beside the 16 threads of full-6's layout and release
rebuild, and reached the end of detailed routing 7 min 39 s after it started.

## Targets and measured results

Figures come from the runs named in the table; the run table and records are in
[runs/](runs/runs.rst). `full-6` is the whole sign-off of release 1.2's final layout
`layout-12-2`, made by `make signoff SIGNOFF_FLAGS=--record` on a clean clone of
commit f1ecb71. `layout-12-2` also names the flow's reports and the project's own checks
of that layout, which full-6 repeated on the same DEF (SHA-256 3edc24f5). Release
1.1's figures are from full-5 and margin-9. Figures that rest on the memories'
typical-only timing view are estimates.

| target | limit | release 1.2 | run | release 1.1 (full-5, margin-9) |
|---|---|---|---|---|
| sign-off verdict, both modes | SIGNOFF PASS | PASS, 29 checks; under the release bars PASS, 30 checks | full-6, release-4 | PASS, 29 checks; under the release bars PASS, 30 checks |
| clock at SS 0.63 V 100 C | 678 ps; goal: setup slack of 10 ps | setup slack +13.96 ps (sign-off, worst of both modes and three corners) | full-6 | +18.1 ps |
| hold | met; goal: hold slack of 10 ps | hold slack +13.74 ps at FF (sign-off, worst of both modes and three corners) | full-6 | +13.8 ps |
| cells | about 80,000 (106,000 at two slices) | 118,514 synthesized, 142,952 placed and routed, spares included | full-6, layout-12-2 | 118,514 and 150,924 |
| connections, macros | 1,024 and 44 planned | 512 and 22 (two slices) | synth_slice_count | the same |
| utilization | 63% at the start | 65.0% routed, with macros and taps | layout-12-2 | 65.9% |
| cell area | none stated | 21,997 um2 of standard cells, 29,494 um2 of macros | full-6 | 22,755 um2 |
| outline | rectangle 1.3:1, die 82,340 to 82,350 um2 | die 326.538 x 252.180 um (82,346 um2), core 322.218 x 247.860 um, as release 1.1 | full-6 | the same |
| static IR drop per rail | 3% | 1.10% VDD, 0.97% VSS (estimate) | full-6 | 1.11% VDD, 0.97% VSS |
| power, workload at 678 ps | none stated | 241.2 mW at TT (estimate) | full-6 | 242.3 mW |
| SLVT cells | at most 25% | 1.23% | layout-12-2 | 1.29% |
| clock insertion | at most 380 ps; 1.2's aim 360 ps at SS | 331.6 to 364.0 ps at SS, 220.6 to 252.1 ps at FF (own clock report, sign-off's extraction); aim missed by 4.0 ps | layout-12-2, full-6 | 327.5 to 372.6 ps and 219.8 to 258.0 ps |
| clock skew with memories | within 60 ps | 32.4 ps at SS, 31.5 ps at FF (own clock report); 28.8 ps among registers (sign-off) | layout-12-2, full-6 | 45.1 and 38.2 ps; 39.6 ps |
| port registers against the mean arrival | within 30 ps | 12.9 ps at SS, 8.3 ps at FF | full-6 | 17.2 and 10.3 ps |
| hold buffers | under 7% of cell area; 1.2's aim under 4.16% | 7,036 cells, 2.70% (own cell check) | layout-12-2 | 12,956 cells, 4.49% |
| `cpl_ready` and `cpl_` outputs, setup at SS | 288 ps inside share | +14.3 ps and +91.5 ps (OpenSTA on sign-off's SPEF and constraints, which gives release 1.1's sign-off figures) | layout-12-2 | +18.7 ps and +72.3 ps |
| router DRC, overflow | 0 | 0, 0; sign-off drc 0 violations on 172 of 858 windows | layout-12-2, full-6 | 0, 0 |
| frozen against release 1.1 | pins, pin order, outline | passed | full-6 | |
| South port region | beside the `cpl_` pins | 444 cells, all within 15 um of the core edge (own floorplan check) | layout-12-2 | spread up to 170 um from the pins |
| spare cells | islands about every 50 um | 25 islands of 14 cells, flops on the scan chains | layout-12-2 | 18 islands, flops off the chains |
| `ack_per_cycle` | at least 1.0 | 1.0 | full-6 | 1.0 |
| `slice_ack_per_cycle` | at least 0.5 | 0.506 | full-6 | 0.506 |
| `holes_per_cycle` | at least 1.0 | 1.0 | full-6 | 1.0 |
| `resend_bytes_per_cycle` | at least 32 | 32 | full-6 | 32 |
| `ack_to_resend_cycles` | at most 16 | 14 | full-6 | 14 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | full-6 | 28 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 99.85% of lines, 99.56% of branches | full-6 | 99.85% and 99.56% |

## What was not run or is estimated

- Clock insertion at SS is 364.0 ps, 4.0 ps over release 1.2's aim of 360 ps (and
  16 ps under the 380 ps limit). Three changes to the tree were tried and recorded
  (record layout12): a leaf slew aim of 55 ps, wide wires on the upper levels, and
  copies of the clock gates. The latest register sits 87 ps below its clock gate,
  which drives the SACK write data over some 50 um. Gate copies would cut that, but
  the equivalence checker could not prove a netlist with them, so the flow makes none.
  A leaf slew aim of 60 ps gained another 4.6 ps on a trial and is left for the next
  layout.
- `cpl_ready` keeps +14.3 ps of setup at SS, 4.4 ps less than in release 1.1 although
  its registers now sit beside its pin. The path is bounded by a hold buffer on the
  input, the enable logic that fans out to the port register, and the port registers'
  early clock, not by wire.
- Six spare islands stand in the middle channels beside the state macros' pockets,
  facing the SACK macros' pin edges, because the flow's channel test needs a macro on
  both sides at the island's height (design review, R42). They routed clean.
- The chains ordered by the clock tree take twice the wire of chains ordered by place
  (119 mm against 57 mm).
- The memories have only a typical timing view, which sign-off derates by 10%. The
  slack of every path at a memory, the power and the IR drop rest on it and are
  estimates. The memories have no layout, so DRC and LVS see only their LEF pins.
  ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and
  no device is extracted. Sign-off's DRC deck ran on 172 of the die's 858 windows. The
  `shift` mode is not searched for crossings, and glitch power is left out.
- Release 1.2 keeps +13.74 ps of hold at FF. Flat timing at the top has read a block's
  internal hold 4 to 6 ps worse on this kit (integration notes, Timing margin).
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
  time base is simulated at RTL only (`make wrap`), not at gate level.
- The ECO stage's handling of a pin that the router cannot reach (DRT-1231) has not run
  on a real layout, because no ECO run has met one. Release 1.1's margin ECO run
  margin-4 listed one cell as moved that its DEF has in place, and why was not found.
- The hand-off views were checked on their own (straps, pins, standalone constraints,
  the Liberty views read back against flat timing, and the abstract's pins against
  release 1.1's) but not read into a chip-level flow, and they are not under
  sign-off's rebuilt check.

## Using it

The test command, which CI runs from a clean clone (`.ci/run`):

    make ci

It lints the RTL, runs the four-state reset check, the stale append and time base wrap
simulations and sign-off's lock, design, bench, mutant and coverage checks beside the
flow, takes the full design through synthesis, placement, clock tree, routing, the ECO
stage and GDS with the timing at SS and FF, runs sign-off's early checks on the placed
DEF, holds the placed and the final layouts to the floorplan and scan targets, shifts
through the scan chains of the placed and routed netlists, checks the routed clock
tree and cell mix, and proves the synthesized and routed netlists equal to the RTL. It
fails on a router DRC violation, an overflow, setup at SS or hold at FF under 10 ps
after the ECO stage, and on any own check that misses without a row in
`signoff/pending`. CI no longer rebuilds releases 1.0 and 1.1; `make releases` does,
and `make signoff` runs it first. Other targets:

| target | what it does |
|---|---|
| `make lint` | lints the RTL |
| `make bench` | sign-off's lock, design and bench checks |
| `make stale`, `make wrap` | the stale append simulation and the hold-off across the time base's wrap |
| `make model` | the two Murphi models (outside CI; needs Debian's rumur) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the layout flow, one stage at a time; `eco` repairs what routing left |
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan`, `make check-floorplan-routed` | floorplan and scan targets of the placed or the final layout |
| `make equiv-synth`, `make equiv-routed` | the synthesized or routed netlist against the RTL |
| `make signoff` | release 1.2: the own checks of the final layout, then the whole sign-off of `signoff/bromo_rte-1.2.toml` (`SIGNOFF_FLAGS=--record` renews its rows of `runs/signoff.csv`) |
| `make handoff` | release 1.2: every hand-off view with its manifest, each Liberty view read back against flat timing, and the abstract's pins against release 1.1's (integration notes, Hand-off views) |
| `make releases` | releases 1.0 and 1.1 rebuilt from commit c98fe8e and held to their SHA-256 |
| `make signoff-1.0`, `signoff-1.1`, `handoff-1.0`, `handoff-1.1` | the earlier releases' sign-off and hand-off views, in that checkout |

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the design off, and `signoff run signoff/bromo_rte-1.2.toml
--release` applies the release bars. The project's own checks (floorplan, four-state
reset, scan shift, clock report per sink group, cell mix, the stale append and wrap
simulations) cover only what it does not measure. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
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
| `flow/` | layout scripts: setup, floorplan, macros, pins, power grid, regions, spares, scan, placement, clock tree, routing, ECO, extraction, final, hand-off, reports |
| `tools/` | synthesis script and the make rules that name the tools, equivalence included |
| `scripts/` | the floorplan check, the clock report, the cell-mix check, the hand-off checks, the abstract pin comparison and the picture by unit |
| `signoff/` | sign-off configuration of release 1.2, locked limits and the list of open items |
| `doc/` | the plan, the interface specification, integration notes with the hand-off views, design review, models, release note |
| `runs/` | the run table, run records and the layout pictures |

The design is one flat level, so no flat timing across a hierarchy applies.
