# Kickapoo-TEX

Kickapoo-TEX is the multi-view packed-video sampler of a headset SoC's
texture unit. It samples a frame-packed 4:2:0 image (10-bit samples in
16-bit containers) bilinearly at quads of normalized coordinates, converts
each pixel from YUV to RGB with a programmable 3x3 matrix of its context,
and returns 12 pixels per core clock to the shader core. It is built on
ASAP7 at 1.45 GHz (`clk_core`) with a 1.0 GHz fabric clock (`clk_fabric`)
for the L2 fill interface, as one top level, `ktex_top`, and six copies of
the sampler-pipe partition, `ktex_pipe`, each with eight texel SRAMs and
two view-table SRAMs. Revision A0 uses the full L-shaped outline, and B0
re-closes the same netlist in an outline that loses a strip of 19.44 um
along the south edge.

![Top level A0, routed](doc/pictures/ktex_top_a0_routed.png)

The picture shows the routed A0 top of run top-a0-r11: four pipes in the
south row, two mirrored pipes in the north row, the spine between them and
the L2 slice's notch at the northeast corner. `doc/pictures/` also holds
the top's M6 and M7 buses over the pipes (`ktex_top_a0_buses.png`), its
clock nets (`ktex_top_a0_clock.png`), the placed cells of the spine's west
end (`ktex_top_a0_spine.png`), one routed pipe and the same pictures of
B0; `make pictures` draws them.

## Targets and results

The targets are the specification's. Each figure names the run that made
it. Runs are recorded in `runs/`. The A0 figures come from the whole runs
pipe-a0-so7 and top-a0-so3 on the layouts of runs pipe-a0-so7 and
top-a0-r11, which a build of commit 0d67fef gives, and the own checks of
run checks-a0-3; the
B0 figures from the whole runs pipe-b0-so3 and top-b0-so1 (the layouts of run b0-r2, commit 1370f2a)
and the own checks of run checks-b0-1. A dash marks a figure that was not
measured.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Throughput, conflict-free workload | at least 12,000 pixels per 1,000 cycles | 12,000 (pipe-a0-so7) | 12,000 (pipe-b0-so3) |
| Hit latency without conflicts | at most 18 core cycles | 17 (pipe-a0-so7) | 17 (pipe-b0-so3) |
| Throughput on 1:1 sampling, reported beside it | none | 8,747 (pipe-a0-so7) | 8,747 (pipe-b0-so3) |
| Pipe setup and hold, every mode and corner | not negative | +3.5 ps, +7.7 ps (pipe-a0-so7) | -31.9 ps at 209 ends, -1.6 ps (pipe-b0-so3) |
| Top setup and hold, every mode and corner | not negative | -71.7 ps at 8 request ends, -11.7 ps on 2 scan inputs (top-a0-so3) | -106.1 ps at 384 request ends, each pipe's period check -28.1 ps, hold -4.3 ps (top-b0-so1) |
| Flat timing across the hierarchy, slow corner | not negative | -54.4 ps on request inputs, -57.0 ps on req_ready, hold -5.6 ps; pipe to top +9.7 ps, top to pipe +41.9 ps (checks-a0-3) | -115.5 ps, top to pipe -89.0 ps (checks-b0-1) |
| Slew, capacitance and fanout | Liberty's and the SDC's | pipe passes; top 4 pins over slew, worst 0.360 ns (pipe-a0-so7, top-a0-so3) | pipe passes (pipe-b0-so3); top 1 pin over slew, 0.324 ns (top-b0-so1) |
| Clock slew at register clock pins, typical corner | at most 60 ps | pipe 31.8 ps, top 42.0 ps (pipe-a0-so7, top-a0-so3) | pipe 33.6 ps (pipe-b0-so3); top 78.6 ps at 6 request word pins (top-b0-so1) |
| Clock slew at every tree pin, slow corner | at most 60 ps | pipe passes; top 35 pins over, worst 84.9 ps at FF (checks-a0-3) | top 83 pins over, worst 100.7 ps (checks-b0-1) |
| Port registers from the mean clock arrival | at most 34.5 ps | pipe 16.2 ps, top 30.3 ps at SS (pipe-a0-so7, top-a0-so3) | pipe 15.3 ps (pipe-b0-so3); top 58.2 ps at SS (top-b0-so1) |
| Static IR drop per level | at most 1.5% | pipe 0.25%, top 1.23% (pipe-a0-so7, top-a0-so3) | pipe 0.21% (pipe-b0-so3); top 1.58% VDD, 1.64% VSS (top-b0-so1) |
| Static IR drop, both levels stacked | at most 3% | 1.17%; the top alone 1.717% against its 1.5% share (checks-a0-3) | 2.885%; the pipe fed by the top 2.381% (checks-b0-1) |
| DRC | no rule beyond a stock block's | pipe clean; top 104 M4 faults at the pipes' SRAM pin ends (pipe-a0-so7, top-a0-so3) | pipe clean (pipe-b0-so3); top 57,147 faults on a fifth of the windows and one LVS short, from one GDS cell name that the top and the pipe share (top-b0-so1) |
| SLVT share of cells | at most 35% | 24.8% of the block (checks-a0-3) | 17.6% (checks-b0-1) |
| Pipe utilization | 61% at RTL freeze (A0), about 65% (B0) | 62.7% of the core, cells 66.1% of the free area (checks-a0-3) | 67.0% of the core, 74.4% of the free area (checks-b0-1) |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (checks-a0-3) | 11.664 um (checks-b0-1) |
| Outline, die_area_um2 | A0 176,036 and 18,159; B0 165,295 and 16,906 | 176,035 and 18,159 (top-a0-so3, pipe-a0-so7) | pipe 16,905 (pipe-b0-so3); top 165,290 (top-b0-so1) |
| Cells, synthesis | about 300,000 | 6 x 43,470 + 30,837 = 291,657 (pipe-a0-so7, top-a0-so3) | same netlist |
| Cells, routed | about 300,000 | 358,497 (checks-a0-3) | 353,287 (checks-b0-1) |
| Power on the workload | none | pipe 82.7 mW, block 523.2 mW at TT (pipe-a0-so7, top-a0-so3) | pipe 81.7 mW (pipe-b0-so3); block 519.0 mW at TT (top-b0-so1) |
| Frozen netlist kept | B0 only | - | pipe passes (pipe-b0-so3); top passes (top-b0-so1) |
| Mutants caught | 85% of 30, 70% of 20 in control | pipe 30 of 30 and 18 of 20, top 28 of 30 and 19 of 20 (bench-3); passes (top-a0-so3) | same RTL |
| Coverage | 90% of lines and branches | 99.9%, 99.1% (top-a0-so3) | same RTL |
| Scan shift and four-state reset | every chain, every output | pass (checks-a0-3) | pass (checks-b0-1) |
| B0 pins against A0 | same place or order | 1,380 of 1,380 (pins-b0) | |

## Status

One level is signed off: the A0 pipe. Its whole run pipe-a0-so7 ends with
SIGNOFF PASS, 29 checks passed. That pass rests on the DRC windows that the
sign-off command draws, a fifth of the pipe: neither its draw nor a second
one (--seed 2, run pipe-a0-drc-seed2) covers the places where the top's
run finds 104 M4 faults in the pipe's own geometry (see `ktex_top:drc`),
so the pipe carries them too. The A0 top and both B0 levels are not
signed off.

- A0 top, whole run top-a0-so3: 24 checks pass. Setup at the request
  unit's ready decision stays open (-71.7 ps), with hold on two scan inputs
  (-11.7 ps), 104 M4 faults at the pipes' SRAM pin ends and four pins over
  the slew limit. Port skew, IR, LVS, crossings, power and the levels
  check pass. The clocks and levels checks failed only on pending rows that
  this run made stale; both rows are gone.
- B0 pipe, whole run pipe-b0-so3: 28 checks pass, the frozen check among
  them, and B0's figures are recorded. Setup misses by 31.9 ps, since B0
  keeps the frozen netlist's logic and its repair may not rebuild cones.
- B0 top, whole run top-b0-so1: 23 checks pass, the frozen check
  among them. Setup misses by 106.1 ps at 384 request ends, the request
  word's port registers come up to 58.2 ps from the mean, IR reaches
  1.64%, and the levels check reads the failing B0 pipe run. The merged
  GDS streams the top's M2 to M5 supply vias with the B0 pipe's cell of the
  same name (VIA_VIA45_1_2_58_58), whose M4 landing is 96 nm tall: that
  gives one LVS short and the DRC faults of this run.

Closed in this session, each with its run record:

- The top grid's V7 enclosure faults (563 in top-a0-so2): every M7 landing
  of a stacked via is lengthened to its M8 (top-a0-so3).
- The request word's port registers: within 34.5 ps of the mean at every
  corner (top-a0-so3), against 67.6 ps.
- B0's frozen check: the start is the frozen netlist once scan is in, and
  every B0 step keeps its logic (b0-r2, pipe-b0-so3).
- `make signoff` builds each later revision's layout while the one before
  it is signed off.

Tried and not kept, each recorded with its figures (runs/top-a0-r8.rst):
the top's tree built to 30 ps of skew (r8), the flow's port delays
corrected to the mean (r9, r10), clock gates moved up the tree in the ECO
(r9), M5 straps moved for the channels' IR share (r8 to r10), and the
ready decision placed in a region by its pins (trials x1 and x2, stopped at
global routing on overflow and on hold).

Open, each listed in `signoff/pending` with its figure and reason:

- `ktex_top:slack`: setup -71.7 ps at 8 request ends and hold -11.7 ps on
  two scan inputs (top-a0-so3). The one-cycle ready decision over header
  bits and per-pipe credits is placed 140 um from its pins.
- `ktex_top:drc`: 88 M4.W.3 and 16 M4.S.2 faults where a pipe's M5 strap
  crosses the west end of a texel SRAM's supply pin (top-a0-so3).
- `ktex_top:electrical`: 4 pins over the slew limit on a net that a pipe's
  output port drives (top-a0-so3).
- `ktex_top_b0:slack`: setup -106.1 ps at 384 request ends and each pipe's
  period check -28.1 ps, with the frozen logic kept (top-b0-so1); also
  `ktex_top_b0:clocks` (port registers 58.2 ps from the mean),
  `ktex_top_b0:lvs` and `ktex_top_b0:drc` (the shared GDS cell name),
  `ktex_top_b0:ir` (1.64%), `ktex_top_b0:electrical` (one pin) and
  `ktex_top_b0:levels` (the B0 pipe's run fails).
- `ktex_pipe_b0:slack`: setup -31.9 ps at 209 ends and hold -1.6 ps with
  the frozen logic kept (pipe-b0-so3).
- `flat_timing`: request ports -54.4 ps and -57.0 ps, hold -5.6 ps on scan
  inputs at the slow corner (checks-a0-3).
- `clock_tree`: 35 pins of the top's tree over 60 ps at the slow corner, 7
  at the typical and fast ones, worst 84.9 ps (checks-a0-3).
- `static_ir`: the top alone drops 1.717% on VDD against its 1.5% share in
  a channel's rows; both levels stacked stay at 1.17% of 3% (checks-a0-3).
- `mutant_survivors`: five survivors that no port shows, each with its
  reason (bench-3).

Also open, outside the pending list: B0's own checks fail as the table
shows (run checks-b0-1) and are not listed row by row; the Murphi model
does not cover the reset handshake that the RTL fix changed (run bench-3,
section 5); `reset_both` with seed 23 fails on a stimulus fault of the
bench, not of the RTL (run bench-3); the DRC deck of each whole run covers
a fifth of the windows, as the sign-off command draws them; the release
run of `make signoff` from a clean checkout has not been made, since no
revision is closed.

## Cells

The routed cell count holds more than synthesis gives. The cells of each
level by the step that put them in are listed below (make layout-figures,
run checks-a0-3); taps, fill and decap cells are left out.

| Level | Synthesis | Port buffers | Clock tree | Hold buffers | Repair | Ties | All |
|---|---|---|---|---|---|---|---|
| `ktex_pipe` | 43,398 | 488 | 968 | 2,902 | 3,891 | 595 | 52,242 |
| `ktex_top` | 30,426 | 850 | 1,445 | 5,789 | 6,535 | 0 | 45,045 |
| Block (six pipes) | 290,814 | 3,778 | 7,253 | 23,201 | 29,881 | 3,570 | 358,497 |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ktex_pkg.sv` holds the formats |
| `models/` | Behavioural models of the SRAMs, with the LEF's pins, and of the kit's clock gate |
| `tb/` | Self-checking top-level bench and its reference model |
| `tests/` | Unit benches, four-state reset benches of the netlists, the trace module for power, and kept case runs (`tests/cases/`) |
| `model/` | Murphi models of the line store protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`), for the flow and for timing views |
| `flow/` | Floorplan, macro, pin, power-grid, scan, clock-tree, repair and ECO scripts of both levels |
| `scripts/` | Floorplan check, pin comparison, pictures, and the project's own checks: scan shift, netlists for simulation, flat timing, clock trees, layout figures, static IR |
| `signoff/` | Sign-off configurations of each level and revision, the specification's limits and the pending list |
| `doc/` | Plan, interface, floorplan, test plan, models, review table, integration notes, pictures |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | The synthesis, layout, simulation and equivalence tools: command lines, synthesis script, hooks, versions and which tool runs each step (`tools/README.rst`) |

## Tools

The build needs the four tools that `tools/README.rst` names, with the
versions given there, OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Python 3 and GNU make. The
sign-off is the installed command `signoff`: a level is signed off only
when its whole run ends with SIGNOFF PASS. `make model` also needs rumur
(Debian package `rumur`) and runs outside CI.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs two lanes side by side, each step in a make call of its own from
an empty `build/`. One lane runs the sign-off command's bench, mutant and
coverage checks of the top and its bench check of the pipe. The other
synthesizes both levels and proves them equal to the RTL, then takes each
A0 level through detailed routing, the top through its ECO stage, to GDS,
with `signoff run --early` on the placement, the routed layout gate (router
faults, unrouted nets, supply pins, legal places), the sign-off command's
timing and the proof of the final netlist. B0's pipe goes the same way,
and B0's top through placement, the floorplan check and
`signoff run --early`. B0's top is routed, timed and proved only in
`make signoff`, which moved out of CI to bring it from 95 minutes (run
ci-7) to 38 minutes (run ci-8); the last fresh-clone run took 36 minutes
and passed 30 of 30 steps (run ci-9, commit 25e227e). The lane ends with a line `N passed, N
failed`.

`make signoff` rebuilds every level of both revisions to GDS, runs the
sign-off command on each level and revision, one at a time, the project's
own checks and the pin comparison of B0 against A0. B0's layouts are
built while A0 is signed off. `make handoff` collects
each revision's views (GDS, LEF, Liberty at each corner, netlist, SPEF and
SDC by mode) with the sign-off reports. `make test` runs the bench in both
simulators with the kept case runs, and `make model` runs the Murphi models.
`make help` lists every target.
