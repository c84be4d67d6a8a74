# Bromo-RTE

Bromo-RTE is the NVMe/TCP PDU-aligned retransmit engine of a storage target NIC. It
keeps the cumulative ACK, four SACK blocks and eight outstanding PDU records for each
connection, resends the whole PDU that holds the first missing byte of each hole from
host memory with fresh CRC32C digests, and releases a command's completion once the
peer has acknowledged the data digest of its last PDU. The block is one flat level,
`bromo_rte`, in ASAP7, built with `NUM_SLICES = 2`: 512 connections in two slices of
256, with 22 SRAM macros. Releases 1.3 and 1.4 run at 1.5625 GHz (640 ps) at SS 0.63 V
100 C, where the resend builder's 32 bytes a cycle make the 400 Gb/s of the port;
releases 1.0 to 1.2 run at 1.475 GHz (678 ps).

![release 1.4's final layout by unit: slices, resend builder and arbiter, West ingress, South egress, clock tree, spare islands](runs/units.png)

The picture shows release 1.4's final layout (layout-14-1): the 22 SRAM macros in two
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

**Release 1.4, the layout of commit 40ed2b9, signed off at commit 1796c52 and under the release bars at commit 1ea583a.** Release
1.4 is release 1.3's 640 ps grade with six faults at the ports mended and the scan
enable timed. Its outline, pins and pin order are those of releases 1.2 and 1.3, and
its per-cycle throughput is unchanged, so it drops in where they stand. The mends
(record [function7](runs/function7.rst)):

- a completion waits until every hole that entered its slice's search before it has
  been searched, in entry order, so it never leaves South ahead of a resend queued
  before it;
- a hole picked before its check takes its held bit once, from its own ACK's check;
- the append port has one register, and `app_ready` follows the queue of the slice
  that its word is for, so an append of a slice with room never waits behind a full
  slice;
- an append taken after a close of its connection waits in its slice until the close
  has issued, so it is dropped and counted as closed, or stored in a new connection;
- each counter's error word carries the connection of its own event;
- an open or close issues only after the ACKs of its slice taken before it, so an old
  ACK never reaches the connection that an open sets up.

Each mend has cases in the bench runs `search`, `appends` and `meets`, and each case
failed on release 1.3's RTL (commit 703c777) and passes on release 1.4's. The `shift`
mode now leaves `scan_en` free, so sign-off times it to every SE pin and clock gate at
the 200 MHz shift clock with its 2.5 ns budget; `make scan-enable-report` gives its
tree (354 to 564 ps at SS) and slack. The layout (run layout-14-1, record
[layout14](runs/layout14.rst)) is release 1.3's flow run once on the mended RTL.

`make -j 2 signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of commit 1796c52
with an empty build folder (run full-9, record [signoff14](runs/signoff14.rst)) built
the layout again as layout-14-1 (final DEF SHA-256 943d336d), rebuilt releases 1.0, 1.1
and 1.2 from their commits and held them to their SHA-256, ran the project's own
checks, which all passed, and the whole sign-off of `signoff/bromo_rte-1.4.toml`. It
ended in **SIGNOFF PASS** with 29 checks in both modes, setup +8.9 ps at SS and hold
+11.0 ps at FF, the worst of both modes and three corners, and 0 changes to pins, pin
order and outline against release 1.2's final DEF; `signoff/pending` is empty and
`runs/signoff.csv` holds its 17 figures. An earlier run at commit 8e7731c (full-8) had
passed the first 23 checks and was stopped in the constraint audit. `signoff run
signoff/bromo_rte-1.4.toml --release -j 8` in full-9's clone, pulled to commit 1ea583a
(run release-5, record [release5](runs/release5.rst)), ended in SIGNOFF PASS under the
release bars with 30 checks in both modes. `make handoff` (run handoff-6, record
[handoff14](runs/handoff14.rst)) built every hand-off view of release 1.4, read each
Liberty view back within 1.1 ps of flat timing, and found the abstract's 1,331 pins
equal to release 1.2's. Commit 45482a5 adds the slice fence check to the bench (run
function-8, record [function8](runs/function8.rst)), which sign-off's function and
gate-level checks passed on the same netlists; the other commits after 1796c52 change
no input of the layout or of sign-off, only documents and run records.

**Release 1.3, commit eba0bcd.** The 640 ps grade of release 1.2's function, signed
off by `make signoff` (run full-7, record [signoff13](runs/signoff13.rst)), with its
hand-off views from run handoff-5 (record [handoff13](runs/handoff13.rst)). Its
release bars were not run. It has the six faults that release 1.4 mends and leaves
`scan_en` untimed, so release 1.4 replaces it.

**Release 1.2, commit f1ecb71.** A new layout of release 1.0's netlist at 678 ps,
signed off by `make signoff` at commit f1ecb71 (run full-6, record
[signoff12](runs/signoff12.rst)) and under the release bars at commit 32eb5a9 (run
release-4, record [release4](runs/release4.rst)). Its commits up to 90a78a2 change no
input of its layout or sign-off.

**Release 1.1, commit c98fe8e.** A margin ECO on release 1.0's final layout (record
[eco_margin](runs/eco_margin.rst)), signed off by `make signoff` at commit 697e439 (run
full-5, record [signoff_margin](runs/signoff_margin.rst)) and under the release bars
at commit c98fe8e (run release-3, record [release3](runs/release3.rst)).

**Release 1.0, commit 4044275.** Signed off by run full-4 (record
[signoff_full4](runs/signoff_full4.rst)) and under the release bars by run release-2
(record [release2](runs/release2.rst)).

`make releases` checks out commit 90a78a2 in `build/release-1.2`, builds release 1.2's
layout there with that commit's scripts, and runs that commit's own rule for the
earlier releases, which checks out commit c98fe8e in `build/release-1.2/build/release-1.1`
and rebuilds release 1.0's layout and release 1.1's margin ECO there. It fails unless
all three final DEFs have their released SHA-256 (release 1.0 4c62932b, release 1.1
f58e7108, release 1.2 3edc24f5); in full-9's clone they were rebuilt from an empty build folder. `make signoff-1.2` and `make handoff-1.2`
run release 1.2's own sign-off and hand-off targets in its checkout, and `make
signoff-1.0`, `signoff-1.1`, `handoff-1.0` and `handoff-1.1` those of the earlier
releases, through release 1.2's rules. Release 1.3 is rebuilt by checking out commit
eba0bcd, and CI builds only release 1.4.

## Targets and measured results

Figures come from the runs named in the table; the run table and records are in
[runs/](runs/runs.rst). `full-9` is the whole sign-off of release 1.4's final layout
`layout-14-1` (final DEF SHA-256 943d336d), made by `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of commit 1796c52. `layout-14-1` also names the flow's reports and the
project's own checks of that layout, which full-9 repeated on the same DEF, and
`function-7` and `function-8` the function checks of the mended RTL. Release 1.3's
figures are from full-7 and layout-13-5. Figures that rest on the memories' typical-only
timing view are estimates.

| target | limit | release 1.4 | run | release 1.3 (full-7, layout-13-5) |
|---|---|---|---|---|
| sign-off verdict, both modes | SIGNOFF PASS | PASS, 29 checks; PASS under the release bars, 30 checks | full-9, release-5 | PASS, 29 checks; release bars not run |
| clock at SS 0.63 V 100 C | 640 ps | setup slack +8.9 ps (sign-off, worst of both modes and three corners) | full-9 | +13.56 ps |
| hold | goal: hold slack of 10 ps | hold slack +11.0 ps at FF (sign-off, worst of both modes and three corners) | full-9 | +11.06 ps |
| `scan_en` in shift, 200 MHz | 2.5 ns outside | timed; tree 354 to 564 ps at SS, 192 to 299 ps at FF; +1,721 ps of setup (sign-off), +157 ps of hold at FF (own report) | full-9, layout-14-1 | not timed |
| cells | about 80,000 (106,000 at two slices) | 116,933 synthesized at 640 ps, 140,957 placed and routed, spares included | layout-14-1 | 118,856 and 145,955 |
| connections, macros | 1,024 and 44 planned | 512 and 22 (two slices) | synth_slice_count | the same |
| utilization | 63% at the start | 64.7% routed, with macros and taps | layout-14-1 | 65.2% |
| cell area | none stated | 21,765 um2 of standard cells and 385 um2 of taps (own cell check), 29,494 um2 of macros | layout-14-1 | 22,212 um2 |
| outline, pins, pin order | as release 1.2 | die 326.538 x 252.180 um (82,346 um2); frozen check passed with 0 changes against release 1.2's final DEF | full-9 | the same |
| static IR drop per rail | 3% | 1.14% VDD, 1.01% VSS (estimate) | full-9 | 1.14% VDD, 1.01% VSS |
| power, workload | none stated | 248.7 mW at TT at 640 ps (estimate, with the 106 mW that the sign-off configuration adds for the memories) | full-9 | 249.3 mW at TT |
| SLVT cells | at most 25% | 13.22% (18,628 of 140,957) | layout-14-1 | 10.46% |
| clock insertion | at most 380 ps | 331.2 to 366.7 ps at SS, 220.2 to 247.8 ps at FF (own clock report, sign-off's extraction) | layout-14-1 | 319.6 to 362.2 ps and 214.2 to 244.3 ps |
| clock skew with memories | within 60 ps | 35.5 ps at SS, 27.6 ps at FF (own clock report); 33.0 ps (sign-off) | layout-14-1, full-9 | 42.6 and 30.0 ps; 41.5 ps |
| port registers against the mean arrival | within 30 ps | 12.4 ps at SS, 10.4 ps at FF, from a mean of 321.0 and 216.5 ps (sign-off) | full-9 | 16.0 ps at SS, 8.1 ps at FF |
| hold buffers | under 7% of cell area | 9,133 cells, 3.66%, none RVT (own cell check) | layout-14-1 | 10,794 cells, 4.15% |
| router DRC, overflow | 0 | 0, 0; sign-off drc 0 violations on 172 of 858 windows | layout-14-1, full-9 | 0, 0 |
| South port region | beside the `cpl_` pins | 497 cells, all within 15 um of the core edge (own floorplan check) | layout-14-1 | 496 cells |
| spare cells | islands about every 50 um, none in a macro channel | 25 islands of 14 cells, flops on the scan chains, none between macro columns | layout-14-1 | the same |
| `ack_per_cycle` | at least 1.0 | 1.0 | full-9 | 1.0 |
| `slice_ack_per_cycle` | at least 0.5 | 0.506 | full-9 | 0.506 |
| `holes_per_cycle` | at least 1.0 | 1.0 | full-9 | 1.0 |
| `resend_bytes_per_cycle` | at least 32 | 32 | full-9 | 32 |
| `ack_to_resend_cycles` | at most 16 | 14 | full-9 | 14 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | full-9, function-8 | 28 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | full-9, function-8 | 99.85% and 99.56% |
| bench runs | at most 12, under 40 s together | 12 runs | function-7 | 9 runs |

## What was not run or is estimated

- The held-bit cases reached the old fault at one of the six queue depths they sweep
  (record function7). The bench holds each completion to its slice's fence since commit
  45482a5, which run function-8 checked with the function and gate-level checks alone;
  an optional resend that the engine makes is not held to the fence (record function8).
- The Liberty views are written in the functional mode, where `scan_en` is held at 0,
  so they have no arc for it; its timing is given as a budget and tree delay in the
  interface specification.
- CI on a clean clone of commit 1796c52 with an empty HOME (run ci-13) passed in 28 min
  36 s on this machine, beside run full-9's single-thread timing. The CI of the same
  commit on the landing host took 4,567 s, and why was not found. Running the own checks
  side by side needs stage stamps that two make processes can refresh at once, which
  the flow's are not.
- Release 1.4 keeps +11.0 ps of hold at FF in the flow's reading, 1 ps over the goal,
  because on the input paths each ps of hold at FF costs about 1.8 ps of setup at SS.
  Flat timing at the top has read a block's internal hold 4 to 6 ps worse on this kit
  (integration notes, Timing margin).
- The worst setup paths are `cpl_ready` and scan inputs. Their minimum input delay of 0
  counts from the mean clock arrival, so their hold padding sets what setup keeps. A
  registered `cpl_ready` was planned as the next lever and was not made.
- Routing read 19.1 ps worse on the extracted wires than on the global routes after
  repair (+5.8 against -11.0 ps) on layout-14-1, as on layout-13-5, and the ECO stage
  made it up. The route stage prints what the incremental global route leaves to
  reroute, but does not fail on it; detailed routing must end with no violation.
- The chains ordered by the clock tree take twice the wire of chains ordered by place.
- The memories have only a typical timing view, which sign-off derates by 10%. The
  slack of every path at a memory, the power and the IR drop rest on it and are
  estimates. The memories have no layout, so DRC and LVS see only their LEF pins.
  ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and
  no device is extracted. Sign-off's DRC deck ran on 172 of the die's 858 windows. The
  `shift` mode is not searched for crossings, and glitch power is left out.
- Four mutants survive, with the bars met, at the same four places as in release 1.3.
  Two (13, 15) change only the round-robin order between slices, which the interface
  leaves free, and two of the control draw change nothing the interface defines: 96
  sets the merge register through reset, which only swaps the two search buffers, and
  103 lets an open or close issue a turn early. These reasons come from reading the
  RTL and the specification, and no proof of them was run.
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
  release 1.2's) but not read into a chip-level flow, and they are not under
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
fails on a router DRC violation, an overflow, negative setup at 640 ps at SS or hold at
FF under 10 ps after the ECO stage, and on any own check that misses without a row in
`signoff/pending`. CI builds only release 1.4; `make releases` rebuilds releases 1.0 to
1.2, and `make signoff` runs it first. Other targets:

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
| `make signoff` | release 1.4: the own checks of the final layout, then the whole sign-off of `signoff/bromo_rte-1.4.toml` (`SIGNOFF_FLAGS=--record` renews its rows of `runs/signoff.csv`) |
| `make scan-enable-report` | `scan_en` timed in the shift mode to every SE pin and clock gate at SS and FF, its tree's delay and worst slack |
| `make handoff` | release 1.4: every hand-off view with its manifest, each Liberty view read back against flat timing, and the abstract's pins against release 1.2's (integration notes, Hand-off views) |
| `make releases` | releases 1.0, 1.1 and 1.2 rebuilt from their commits and held to their SHA-256 |
| `make signoff-1.2`, `handoff-1.2`, `signoff-1.1`, `handoff-1.1`, `signoff-1.0`, `handoff-1.0` | the earlier releases' sign-off and hand-off views, in release 1.2's checkout |
| `make period-before` | release 1.2's final layout timed at 640 ps, its failing setup ends sorted by class |
| `make pin-places` | `flow/pin_places.tcl` written again from release 1.2's final DEF |

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the design off, and `signoff run signoff/bromo_rte-1.4.toml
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
| `scripts/` | the floorplan check, the clock report, the cell-mix check, the hand-off checks, the abstract pin comparison, the pin places of release 1.2 and the picture by unit |
| `signoff/` | sign-off configuration of release 1.4, locked limits and the list of open items |
| `doc/` | the plan, the interface specification, integration notes with the hand-off views, design review, models, release note |
| `runs/` | the run table, run records and the layout pictures |

The design is one flat level, so no flat timing across a hierarchy applies.
