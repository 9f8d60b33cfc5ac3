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

The picture shows the routed A0 top of run top-a0-so6: four pipes in the
south row, two mirrored pipes in the north row, the spine between them and
the L2 slice's notch at the northeast corner. `doc/pictures/` also holds
the top's M6 and M7 buses over the pipes (`ktex_top_a0_buses.png`), its
clock nets (`ktex_top_a0_clock.png`), the placed cells of the spine's west
end (`ktex_top_a0_spine.png`), one routed pipe and the same pictures of
B0; `make pictures` draws them.

## Targets and results

The targets are the specification's. Each figure names the run that made
it. Runs are recorded in `runs/`. The A0 figures come from the whole runs
pipe-a0-so9 (commit 87cbd0c) and top-a0-so6 (commit b95f5b6), both
SIGNOFF PASS on the layout that commit 5aac2e8 builds, and the own checks
of run checks-a0-5 on that layout. The B0 figures come from the whole runs
pipe-b0-so4 (commit 53a6396) and top-b0-so2 (commit 6287947), from run
top-b0-x4 (sign-off's slack, electrical and clocks checks alone on the B0
top that commit 5aac2e8 builds) and from the own checks of run
checks-b0-2. A dash marks a figure that was not measured.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Throughput, conflict-free workload | at least 12,000 pixels per 1,000 cycles | 12,000 (pipe-a0-so9) | 12,000 (pipe-b0-so4) |
| Hit latency without conflicts | at most 18 core cycles | 17 (pipe-a0-so9) | 17 (pipe-b0-so4) |
| Throughput on 1:1 sampling, reported beside it | none | 8,747 (pipe-a0-so9) | 8,747 (pipe-b0-so4) |
| Pipe setup and hold, every mode and corner | not negative | +3.5 ps, +7.7 ps (pipe-a0-so9) | -27.5 ps at 97 ends, -0.6 ps (pipe-b0-so4) |
| Top setup and hold, every mode and corner | not negative | +7.5 ps, hold +1.9 ps (top-a0-so6) | -7.5 ps at one inter-pipe scan link in func mode, each pipe's period check -19.4 ps (top-b0-x4) |
| Flat timing across the hierarchy, slow corner | not negative | the top's ports: -65.4 ps at res_data[72], hold -26.0 ps on inputs; top +14.1 ps, pipe to top +53.9 ps, top to pipe +56.6 ps, inside the pipes +7.4 ps; fast corner hold -6.3 ps (checks-a0-5) | -19.4 ps inside the pipes, hold -4.1 ps at the fast corner; top +27.3 ps (checks-b0-2) |
| Slew, capacitance and fanout | Liberty's and the SDC's | both levels pass (pipe-a0-so9, top-a0-so6) | both levels pass (pipe-b0-so4, top-b0-x4) |
| Clock slew at register clock pins, typical corner | at most 60 ps | pipe 31.8 ps, top 45.1 ps (pipe-a0-so9, top-a0-so6) | pipe 31.6 ps, top 38.1 ps (pipe-b0-so4, top-b0-x4) |
| Clock slew at every tree pin, slow corner | at most 60 ps | pipe passes; top 37 pins over, worst 83.8 ps (checks-a0-5) | pipe passes; top 55 pins over, worst 91.0 ps (checks-b0-2) |
| Port registers from the mean clock arrival | at most 34.5 ps | pipe 16.2 ps, top 30.0 ps at SS (pipe-a0-so9, top-a0-so6) | pipe 17.6 ps (pipe-b0-so4); top 20.0 ps at SS, 25.1 ps at FF (top-b0-x4) |
| Static IR drop per level | at most 1.5% | pipe 0.25%, top 1.24% (pipe-a0-so9, top-a0-so6) | pipe 0.23%, top 1.47% (pipe-b0-so4, top-b0-so2) |
| Static IR drop, both levels stacked | at most 3% | 1.172%; the top alone 1.718% against its 1.5% share (checks-a0-5) | 4.770%; the pipe fed by the top 4.269% at its view SRAMs (checks-b0-2) |
| DRC and LVS | no rule beyond a stock block's | pipe clean; top clean, LVS passes (pipe-a0-so9, top-a0-so6) | pipe clean (pipe-b0-so4); top clean, LVS passes (top-b0-so2) |
| SLVT share of cells | at most 35% | 24.8% of the block (checks-a0-5) | 17.7% (checks-b0-2) |
| Pipe utilization | 61% at RTL freeze (A0), about 65% (B0) | 62.7% of the core, cells 66.1% of the free area (checks-a0-5) | 67.4% of the core, 74.8% of the free area (checks-b0-2) |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (checks-a0-5) | 11.664 um (checks-b0-2) |
| Outline, die_area_um2 | A0 176,036 and 18,159; B0 165,295 and 16,906 | 176,035 and 18,159 (top-a0-so5, pipe-a0-so9); the same outline passes its goals in top-a0-so6 | 165,294 and 16,905 (top-b0-so2, pipe-b0-so4) |
| Cells, synthesis | about 300,000 | 6 x 43,470 + 30,837 = 291,657 (pipe-a0-so9, top-a0-so6) | same netlist |
| Cells, routed | about 300,000 | 358,805 (checks-a0-5) | 355,254 (checks-b0-2) |
| Power on the workload | none | pipe 82.7 mW, block 523.3 mW at TT (pipe-a0-so9, top-a0-so6) | pipe 81.9 mW (pipe-b0-so4); the top's run counts its own 27.0 mW alone, since no pipe run judged the GDS it merged (top-b0-so2) |
| Frozen netlist kept | B0 only | - | pipe passes (pipe-b0-so4); top passes (top-b0-so2) |
| Mutants caught | 85% of 30, 70% of 20 in control | pipe 30 of 30 and 18 of 20, top 28 of 30 and 19 of 20 (bench-3); passes (top-a0-so6) | same RTL |
| Coverage | 90% of lines and branches | 99.9%, 99.1% (top-a0-so5); passes (top-a0-so6) | same RTL |
| Scan shift and four-state reset | every chain, every output | pass (checks-a0-5) | pass (checks-b0-2) |
| B0 pins against A0 | same place or order | 1,380 of 1,380 (pins-b0) | |

## Status

Both A0 levels are signed off: the A0 pipe's whole run pipe-a0-so9 (commit
87cbd0c) ends with SIGNOFF PASS in 28 checks, and the A0 top's whole run
top-a0-so6 (commit b95f5b6) ends with SIGNOFF PASS in 29 checks, on the
layout that the pipe run judged. No file that either run reads differs
between the two commits. The B0 levels are not signed off. Every open item
has a row in `signoff/pending`.

- A0 top, whole run top-a0-so6: setup +7.5 ps and hold +1.9 ps at the
  worst corner, port registers within 30.0 ps of the mean (limit 34.5 ps),
  clock-pin slew 45.1 ps at TT, IR 1.15% and 1.24%, DRC clean, LVS and
  the levels check pass.
- B0 pipe, whole run pipe-b0-so4 (commit 53a6396): 28 checks pass, the
  frozen check among them. Setup misses by 27.5 ps at 97 ends into the view
  SRAMs, which the tree clocks 136 ps ahead of the pipe's registers; B0
  keeps the frozen logic in front of them.
- B0 top: the last whole run is top-b0-so2 (commit 6287947), with 23
  checks passing, the frozen check, LVS, DRC and IR among them. On the
  layout of this session's ECO (commit 5aac2e8's flow, run top-b0-x4,
  slack, electrical and clocks only) the top's own paths miss setup by
  7.5 ps at one inter-pipe scan link, each pipe's period check misses by
  the B0 pipe's own 19.4 ps, while hold, electrical and clocks pass: the
  request word's port registers, 70.0 ps from the mean in run top-b0-so2,
  are now within 20.0 ps of it at SS and 25.1 ps at FF.

Closed in this session, each with its run record:

- The A0 top's last setup and hold misses (runs/top-a0-so6.rst). The
  top's ECO and its per-corner tables now take their parasitics from
  OpenROAD's extractor with the cut resistances, which gives sign-off's
  SPEF net for net, where the layout session's extraction read 15% more
  wire capacitance (runs/eco-a0-x1.rst). A last ECO step swaps cells on
  paths within 10 ps of setup to a faster threshold voltage where their
  hold allows, and puts a swap back that leaves under 3 ps of hold.
- Flat timing across the hierarchy, for every path inside the top and
  every crossing between top and pipes: with both levels extracted as
  sign-off extracts them, these pass at the slow and fast corners (run
  checks-a0-5). The flat run still fails on the top's own ports (below).

Tried and not kept: seven ways of clocking the B0 view SRAMs later, before
routing on estimated wires and after it on sign-off's parasitics (runs
pipe-b0-r5 to r11, runs/pipe-b0-r11.rst, `flow/trials/eco_sram_gate.tcl`).
Each traded the write enables' setup miss at the slow corner for hold
misses of 10 to 30 ps at the fast one on the SRAMs' short data cones, or
missed its planned delay. The earlier trial pipe-b0-r4
(`flow/trials/eco_sram_clock.tcl`) did the same.

Open, each listed in `signoff/pending` with its figure and reason:

- `ktex_top_b0:slack`: one inter-pipe scan link at -7.5 ps in func mode,
  and the B0 pipe's miss in each pipe's period check.
- `ktex_pipe_b0:slack`: the view SRAMs' inputs in the B0 pipe.
- `ktex_top_b0:levels`: no whole run of the B0 pipe on the GDS that the
  B0 top merges.
- `flat_timing`: the top's own ports, -65.4 ps at the res_data[72] output
  and hold -26.0 ps on request inputs, which sign-off passes; the flat run
  counts port budgets from the mean over all registers, the pipes' among
  them, where sign-off counts them over the top's.
- `clock_tree`: the top's upper tree buffers over 60 ps at the slow
  corner, 37 pins, worst 83.8 ps.
- `static_ir`: the A0 top alone at 1.718% against its 1.5% share; the B0
  stack at 4.770% at the north pipes' view SRAMs, likely from the clipped
  vias removed at their bars.
- `mutant_survivors`: five survivors that no port shows, each with its
  reason (bench-3).

Also open, outside the pending list: the Murphi model does not cover the
reset handshake that the RTL fix changed (run bench-3, section 5);
`reset_both` with seed 23 fails on a stimulus fault of the bench, not of
the RTL (run bench-3); the DRC deck of each whole run covers a fifth of
the windows, as the sign-off command draws them; the release run of
`make signoff` from a clean checkout has not been made, since B0 is not
closed.

## Cells

The routed cell count holds more than synthesis gives. The cells of each
level by the step that put them in are listed below (make layout-figures,
run checks-a0-5); taps, fill and decap cells are left out.

| Level | Synthesis | Port buffers | Clock tree | Hold buffers | Repair | Ties | All |
|---|---|---|---|---|---|---|---|
| `ktex_pipe` | 43,398 | 488 | 968 | 2,902 | 3,891 | 595 | 52,242 |
| `ktex_top` | 30,741 | 850 | 1,445 | 5,785 | 6,532 | 0 | 45,353 |
| Block (six pipes) | 291,129 | 3,778 | 7,253 | 23,197 | 29,878 | 3,570 | 358,805 |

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
ci-7) to 38 minutes (run ci-8); the last fresh-clone run took 38 minutes
and passed 30 of 30 steps (run ci-10, commit 00e3bcc). The run ends with
a line `N passed, N failed`. `.ci/run` first stops where the build folder
has under 20 GB free, which a fresh build of every level needs.

`make signoff` rebuilds every level of both revisions to GDS, runs the
sign-off command on each level and revision, one at a time, the project's
own checks and the pin comparison of B0 against A0. B0's layouts are
built while A0 is signed off. `make handoff` collects
each revision's views (GDS, LEF, Liberty at each corner, netlist, SPEF and
SDC by mode) with the sign-off reports. `make test` runs the bench in both
simulators with the kept case runs, and `make model` runs the Murphi models.
`make help` lists every target.
