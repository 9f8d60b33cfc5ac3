# Kickapoo-TEX

Kickapoo-TEX is the multi-view packed-video sampler of a headset SoC's
texture unit. It samples a frame-packed 4:2:0 image (10-bit samples in
16-bit containers) bilinearly at quads of normalized coordinates, converts
each pixel from YUV to RGB with a programmable 3x3 matrix of its context,
and returns 12 pixels per core clock to the shader core. It is built on
ASAP7 at 1.45 GHz (`clk_core`) with a 1.0 GHz fabric clock (`clk_fabric`)
for the L2 fill interface, as one top level, `ktex_top`, and six copies of
the sampler-pipe partition, `ktex_pipe`, each with eight texel SRAMs and
two view-table SRAMs.

![Top level A0, routed](doc/pictures/ktex_top_a0_routed.png)

The picture shows the routed A0 top level of run top-a0-so1: four pipes in
the south row, two mirrored pipes in the north row, the spine between the
rows, and the L2 slice's notch at the northeast corner.
`doc/pictures/ktex_pipe_a0_routed.png` shows one routed pipe, with its
eight texel SRAMs along the south edge and the two view-table SRAMs at the
port edge. `scripts/layout_picture.tcl` makes both.

## Status

The A0 pipe is signed off: its whole sign-off run ended with SIGNOFF PASS
(run pipe-a0-so2). The A0 top and both B0 levels are not signed off. The
figures below come from the runs that they name, on the RTL and flow of
commit 3332a77 unless a run says otherwise. `signoff/pending` lists every
open item with its figure.

**RTL freeze.** The RTL is frozen at commit 73d6e42, its last change. The
partition outline is 120.096 um x 151.2 um (18,159 um2) in A0, planned at
61% utilization; the routed pipe uses 62.9% of its core with macros. The
die is the L-shaped outline of `doc/floorplan.rst`, 552.528 um x 318.6 um
less the notch, with die_area_um2 = 176,040 (run top-a0-so1).

Closed:

- Specification, review table, integration notes, test plan and Murphi
  models; full RTL of both levels at P = 2 with its self-checking bench.
- Both A0 levels routed with GDS: the pipe with no router fault, the top
  with four, at the first and last pin of each notch edge (runs
  pipe-a0-so1, top-a0-r2).
- The A0 pipe's whole sign-off run passed all 27 checks that judge it
  (run pipe-a0-so2): slack in every mode at every corner (setup +7.2 ps,
  hold +6.6 ps), clocks, electrical, routing, DRC, LVS, static IR (0.39%),
  power (82.1 mW on the workload), equivalence, RTL, crossings, gatesim,
  mutants and coverage. The run before it (pipe-a0-so1) failed only the RTL
  check on two siting registers that the equivalence proof covers, now
  listed under `[[retimed]]`. The B0 pipe's timing passes too
  (`make slack-pipe VARIANT=b0`).
- The project's own checks on the routed A0 levels: the scan shift through
  all 8 top chains (13,381 flip-flops in each core chain, 81,888 in all)
  and all 4 pipe chains, the four-state reset simulation in three orders at
  both levels, utilization, channels (11.664 um) and SLVT share (21.0% of
  the block's cells).

Open:

- The A0 top's whole sign-off run leaves slack (setup -128 ps
  from `scan_in[3]` into a pipe in func mode, hold -86 ps at SS and -48 ps
  at FF on request inputs), slew (61 pins over 0.32 ns at SS), clock slew
  (69.8 ps at TT), the top's static IR drop (4.51% on VDD) and DRC (1,572
  M6 width faults on the grid's stacked vias over the pipes) open (run
  top-a0-so1).
- Flat timing of the top with its six pipes fails: -114 ps from pipe to
  top and -69 ps from top to pipe at the slow corner (`make flat-timing`).
- The top's clock tree reaches 103 ps of slew (limit 60 ps) on the
  request unit's gated branches (`make clock-trees`).
- The project's static IR stack, which feeds each pipe only where the top's
  straps land, reads 7.2% on VSS against 3% (`make ir`).
- B0 is placed and routed by CI (top setup -17.7 ps and hold -82.8 ps,
  run ci-7) but has had no whole sign-off run.
- CI takes 95 minutes (run ci-7), against the 30 it aims at.

## Targets and results

The targets are the specification's. Each result names the run that made
it; runs are recorded in `runs/`, and sign-off figures in
`runs/signoff.csv`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, conflict-free workload | at least 12,000 pixels per 1,000 cycles | 12,000 | pipe-a0-so1 |
| Hit latency without conflicts | at most 18 core cycles | 17 | pipe-a0-so1 |
| Throughput on 1:1 sampling (reported beside it) | none | 8,747 | pipe-a0-so1 |
| Pipe setup and hold, every mode and corner | not negative | +7.2 ps, +6.6 ps | pipe-a0-so2 |
| Top setup and hold, every mode and corner | not negative | -128 ps, -86 ps | top-a0-so1 |
| Clock slew at register clock pins | at most 60 ps | pipe 30.7 ps, top 69.8 ps (TT) | pipe-a0-so1, top-a0-so1 |
| Static IR drop per rail | 1.5% per level, 3% in all | pipe 0.39%, top 4.51% | pipe-a0-so1, top-a0-so1 |
| SLVT share of cells | at most 35% | 21.0% of the block | make layout-figures |
| Pipe utilization | 61% at RTL freeze (A0) | 62.9% of the core with macros | make layout-figures |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.88 um | make layout-figures |
| Cells, synthesis | about 45,000 a pipe, 300,000 in all | 43,996 a pipe | pipe-a0-so1 |
| Cells, routed | about 300,000 | 6 x 52,794 + 47,604 = 364,368 | make layout-figures |
| Power on the workload, pipe | none | 82.1 mW at TT | pipe-a0-so1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | pipe-a0-so1 |
| Coverage | 90% of lines and branches | 99.8% and 98.6% | pipe-a0-so1 |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ktex_pkg.sv` holds the formats |
| `models/` | Behavioural models of the SRAMs, with the LEF's pins, and of the kit's clock gate |
| `tb/` | Self-checking top-level bench and its reference model |
| `tests/unit/` | Unit benches of the line store and of the pipe's front and back end |
| `model/` | Murphi models of the line store protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`), for the flow and for timing views |
| `flow/` | Floorplan, macro, pin, power-grid, scan, clock-tree, repair and report scripts of both levels |
| `scripts/` | Floorplan check, layout picture, and the project's own checks: scan shift, netlists for simulation, flat timing, clock trees, layout figures, static IR |
| `tests/gate/` | Four-state reset benches of both levels' netlists |
| `tests/power/` | The trace module that gives the workload's activity for static IR |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Plan, interface, floorplan, test plan, models, review table, integration notes, pictures |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | The synthesis, layout, simulation and equivalence tools: command lines, synthesis script, versions and which tool runs each step (`tools/README.rst`) |

## Tools

The build needs the four tools that `tools/README.rst` names, with the
versions given there, OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Python 3 and GNU make. The
sign-off is the installed command `signoff`: a level is signed off only
when `signoff run signoff/LEVEL.toml` ends with SIGNOFF PASS. `make model`
also needs rumur (Debian package `rumur`) and runs outside CI.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs, each step in a make call of its own and from an empty `build/`:
the sign-off command's lock, design, bench, mutant and coverage checks of
the top and its lock, design and bench checks of the pipe; synthesis and
the equivalence proof of both levels; then for A0 and B0 each level
through placement, `signoff run --early`, clock tree, detailed routing and
GDS, the routed layout gate (router faults, unrouted nets, supply pins,
legal places), the sign-off command's timing of the routed level, and the
proof of the last netlist against the RTL; and the floorplan check, also
on a copy with a partition moved, where it must fail. It ends with a line
`N passed, N failed`. In a fresh clone it passed all 33 steps in 5,696 s
(run ci-7), well over the 30 minutes it aims at, most of it in the top's
routing.

`make signoff` rebuilds every level of both variants to GDS, runs the
sign-off command on each level, one at a time, and the project's own
checks, each listed by `make help`. `make test` runs the bench in both
simulators, and `make model` runs the Murphi models.
