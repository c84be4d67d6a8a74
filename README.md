# Bromo-RTE

Bromo-RTE is the NVMe/TCP PDU-aligned retransmit engine of a storage target NIC. It
keeps the cumulative ACK, four SACK blocks and eight outstanding PDU records for each
connection, resends the whole PDU that holds the first missing byte of each hole from
host memory with fresh CRC32C digests, and releases a command's completion once the
peer has acknowledged the data digest of its last PDU. The block is one flat level,
`bromo_rte`, in ASAP7 at 1.475 GHz (678 ps) at SS 0.63 V 100 C, built with
`NUM_SLICES = 2`: 512 connections in two slices of 256, with 22 SRAM macros.

![placed layout](runs/place.png)

## Targets and measured results

Figures come from the runs named in the last column; the run table and records are in
[runs/](runs/runs.rst). `place-2s-d` is the placed layout of commit 34bbeb6's flow,
`route-2s-a` the first routed layout (RTL of c8d88ff with the completion-fence change
then under edit, flow of 7a3229e), `full-1` the whole sign-off run on `route-2s-a`, and
`bench-4` sign-off's bench check on commit 5ef47b7. Figures that rest on the memories'
typical-only timing view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 678 ps | placed WNS +19.6 ps; routed setup WNS +12.5 ps; sign-off slack passed in both modes | place-2s-d, route-2s-a, full-1 |
| hold at FF | met | routed hold WNS +6.3 ps; sign-off slack passed | route-2s-a, full-1 |
| cells | about 80,000 | 104,888 synthesized at `NUM_SLICES = 2` (213,138 at 4) | place-2s-d, synth-4s-a |
| connections, macros | 1,024 and 44 planned | 512 and 22 (two slices) | synth_slice_count |
| utilization | 63% at the start | 62.3% placed, 64.0% routed | place-2s-d, route-2s-a |
| outline | rectangle 1.3:1 | core 321.5 x 247.3 um, die 325.8 x 251.6 um (1.295:1), not frozen yet | place-2s-d |
| static IR drop per rail | 3% | 1.36% VDD, 1.57% VSS (flow's estimate); sign-off's not measured yet | place-2s-d |
| SLVT cells | at most 25% | 1.23% | route-2s-a |
| clock insertion | at most 380 ps | 351 ps at SS, 232 ps at FF (own clock report) | route-2s-a |
| clock skew with memories | within 60 ps | **66.8 ps at SS (miss)**, 40.6 ps at FF | route-2s-a |
| hold buffers | under 7% of cell area | 4.35% | route-2s-a |
| router DRC | 0 | 0 | route-2s-a |
| `ack_per_cycle` | at least 1.0 | 1.0 | bench-4 |
| `slice_ack_per_cycle` | at least 0.5 | 0.506 | bench-4 |
| `holes_per_cycle` | at least 1.0 | 1.0 | bench-4 |
| `resend_bytes_per_cycle` | at least 32 | 32 | bench-4 |
| `ack_to_resend_cycles` | at most 16 | 14 | bench-4 |
| mutants caught | 26 of 30, 14 of 20 in control | **24 of 30 (miss)**, 17 of 20 | mutants-2 |

## Status

The design is **not signed off**. Closed: the specification, the two protocol models,
the full RTL at two slices, the testbench with its eight runs, the placed layout meeting
setup at SS, and a first routed layout with GDS. Open, each listed in
[signoff/pending](signoff/pending):

- Six mutants survive the bench (24 of 30 caught); two change only the free order between slices, four need better tests.
- The routed clock tree has 66.8 ps of skew at SS against 60 ps.
- An append that waits for a ring slot when its connection is closed and reopened can
  land in the new connection; the interface page gives the host rule that avoids it.
- A lost segment among many later ones is resent every third ACK (design review R17).
- The whole sign-off (`full-1`) ran on a layout whose RTL was one change behind, so its
  equivalence and RTL checks and its gate-level runs do not describe this commit; its
  record lists every class that failed.
- The outline is not frozen, no RTL freeze is declared, coverage is not yet in CI, and
  the hand-off views are not built by make yet.

## Using it

The test command, which CI runs from a clean clone (`.ci/run`):

    make ci

It lints the RTL, runs sign-off's lock, design, bench and mutant checks, synthesizes
and places the full design, runs sign-off's early checks on the placed DEF, and holds
the placed design to the floorplan and scan targets. Other targets:

| target | what it does |
|---|---|
| `make lint` | lints the RTL |
| `make bench` | sign-off's lock, design and bench checks |
| `make model` | the two Murphi models (outside CI; needs Debian's rumur) |
| `make synth`, `make floorplan`, `make place` | the layout flow, one stage at a time |
| `make early` | sign-off's early checks on the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |

The project needs the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs the design off. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). The layout scripts use OpenROAD's commands,
pictures are drawn with OpenROAD, and the ASAP7 kit is read from `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, and the project's models of the memories and the clock gate cell |
| `model/` | Murphi models of one connection's messages and of the slice pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts: setup, floorplan, macros, pins, power grid, scan, placement, reports |
| `tools/` | synthesis script and the make rules that name the tools |
| `scripts/` | the placed-design check |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | the plan, the interface specification, integration notes, design review, models |
| `runs/` | the run table, run records and the layout picture |

The design is one flat level, so no flat timing across a hierarchy applies.
