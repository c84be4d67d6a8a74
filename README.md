# Bromo-RTE

Bromo-RTE is the NVMe/TCP PDU-aligned retransmit engine of a storage target NIC. It
keeps the cumulative ACK, four SACK blocks and eight outstanding PDU records for each
connection, resends the whole PDU that holds the first missing byte of each hole from
host memory with fresh CRC32C digests, and releases a command's completion once the
peer has acknowledged the data digest of its last PDU. The block is one flat level,
`bromo_rte`, in ASAP7 at 1.475 GHz (678 ps) at SS 0.63 V 100 C, built with
`NUM_SLICES = 2`: 512 connections in two slices of 256, with 22 SRAM macros.

![routed layout](runs/route.png)

## Targets and measured results

Figures come from the runs named in the last column. The run table and records are in
[runs/](runs/runs.rst). `route-4` is the routed layout of the RTL of commit aa57367 (the
RTL freeze) built by the flow of commit 55ecbd6, `full-2` the whole sign-off run on it
at commit ac83fc9, and `mutants-4` sign-off's mutant and coverage checks on the
testbench of commit cb05a42. Figures that rest on the memories' typical-only timing
view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 678 ps | routed setup WNS +5.7 ps (flow, SS alone); sign-off slack +17.1 ps, both modes passed | route-4, full-2 |
| hold at FF | met | routed hold WNS +6.6 ps (flow, FF alone); sign-off hold slack +7.3 ps at FF | route-4, full-2 |
| cells | about 80,000 | 106,067 synthesized at `NUM_SLICES = 2` (213,138 at 4), 129,884 routed | rtl_freeze, synth-4s-a, route-4 |
| connections, macros | 1,024 and 44 planned | 512 and 22 (two slices) | synth_slice_count |
| utilization | 63% at the start | 62.4% placed, 64.1% routed | route-4 |
| outline | rectangle 1.3:1 | frozen: die 326.538 x 252.180 um (82,346 um2), core 322.218 x 247.860 um (1.300:1) | rtl_freeze |
| static IR drop per rail | 3% | 1.11% VDD, 0.97% VSS (sign-off, workload power) | full-2 |
| power, workload at 678 ps | none stated | 242.2 mW (sign-off) | full-2 |
| SLVT cells | at most 25% | 1.26% | route-4 |
| clock insertion | at most 380 ps | 340.8 ps at SS, 227.3 ps at FF (own clock report) | route-4 |
| clock skew with memories | within 60 ps | 38.3 ps at SS, 28.8 ps at FF (own clock report) | route-4 |
| hold buffers | under 7% of cell area | 4.17% (own cell check) | route-4 |
| router DRC | 0 | 0 | route-4 |
| scan enable slew | 320 ps at SS | 218.6 ps | route-4 |
| `ack_per_cycle` | at least 1.0 | 1.0 | full-2 |
| `slice_ack_per_cycle` | at least 0.5 | 0.506 | full-2 |
| `holes_per_cycle` | at least 1.0 | 1.0 | full-2 |
| `resend_bytes_per_cycle` | at least 32 | 32 | full-2 |
| `ack_to_resend_cycles` | at most 16 | 14 | full-2 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | mutants-4 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | mutants-4 |

## Status

**SIGNOFF PASS.** The whole sign-off of route-4 (run `full-2`, record
[signoff_full2](runs/signoff_full2.rst)) passed all 28 checks that apply, in both modes;
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Its main
figures are in [runs/signoff.csv](runs/signoff.csv), which that run wrote, so that the
next whole run compares with them.

The RTL is frozen at commit aa57367 (record [rtl_freeze](runs/rtl_freeze.rst)), and the
outline above is fixed in the floorplan script. Closed: the specification, the two
protocol models, the full RTL at two slices, the testbench with its nine runs, the
routed layout with GDS, the clock tree within its skew and insertion limits, the scan
chains with their shift simulation, the equivalence of the routed netlist with the RTL,
and CI through routing. Open, each listed in [signoff/pending](signoff/pending):

- An append that waits for a ring slot when its connection is closed and reopened can
  land in the new connection; the interface page gives the host rule that avoids it.
- A lost segment among many later ones is resent every third ACK (design review R17).

Weaknesses that no check fails on:

- Four mutants survive, with the bars met. Two of the full draw (12, 14) change only the
  round-robin order between slices, and two of the control draw change nothing that the
  interface defines: 95 sets the merge register through reset, which only swaps the
  two search buffers, and 101 lets an open or close issue a turn early, an order that
  the interface leaves free. These reasons come from reading the RTL and the
  specification, and no proof of them was run.
- The design has two slices (512 connections, 22 macros) against the four of the first
  plan, because four slices synthesized to 213,138 cells (record synth_slice_count).

## Using it

The test command, which CI runs from a clean clone (`.ci/run`):

    make ci

It lints the RTL, runs the four-state reset check and sign-off's lock, design, bench,
mutant and coverage checks, takes the full design through synthesis, placement, clock
tree, routing and GDS with the timing at SS and FF, runs sign-off's early checks on the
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, one stage at a time |
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make equiv-synth`, `make equiv-routed` | the synthesized or routed netlist against the RTL |
| `make signoff` | the own checks of the routed layout, then the whole sign-off |
| `make handoff` | the abstract, a timing view per corner and copies of the routed block |

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the design off. The project's own checks (four-state reset, scan
shift, clock report per sink group, cell mix) cover only what it does not measure. The
synthesis, layout, simulation and equivalence tools, their versions and the step each
one runs are listed in [tools/README.rst](tools/README.rst). The layout scripts use
OpenROAD's commands, pictures are drawn with OpenROAD, and the ASAP7 kit is read from
`$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tests/` | the four-state reset check and the scan shift simulation |
| `tb/` | testbench, reference model, and the project's models of the memories and the clock gate cell |
| `model/` | Murphi models of one connection's messages and of the slice pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts: setup, floorplan, macros, pins, power grid, scan, placement, clock tree, routing, final, hand-off, reports |
| `tools/` | synthesis script and the make rules that name the tools, equivalence included |
| `scripts/` | the placed-design check, the clock report and the cell-mix check |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | the plan, the interface specification, integration notes, design review, models |
| `runs/` | the run table, run records and the layout picture |

The design is one flat level, so no flat timing across a hierarchy applies.
