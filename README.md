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

The picture shows the routed A0 top of run top-a0-r7: four pipes in the
south row, two mirrored pipes in the north row, the spine between them and
the L2 slice's notch at the northeast corner. `doc/pictures/` also holds
the top's M6 and M7 buses over the pipes (`ktex_top_a0_buses.png`), its
clock nets (`ktex_top_a0_clock.png`), the placed cells of the spine's west
end (`ktex_top_a0_spine.png`) and one routed pipe; `make pictures` draws
them.

## Targets and results

The targets are the specification's. Each figure names the run that made
it. Runs are recorded in `runs/`. The A0 figures come from the layouts of
commit f9b6336 and the whole runs at commits 8a9e9d1 (pipe) and b387847
(top), the B0 figures from the layouts of commit f9b6336 and the B0 pipe's whole
run at commit d772530. A dash marks a figure that was
not measured.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Throughput, conflict-free workload | at least 12,000 pixels per 1,000 cycles | 12,000 (pipe-a0-so5) | same RTL |
| Hit latency without conflicts | at most 18 core cycles | 17 (pipe-a0-so5) | same RTL |
| Throughput on 1:1 sampling, reported beside it | none | 8,747 (pipe-a0-so5) | same RTL |
| Pipe setup and hold, every mode and corner | not negative | +11.9 ps, +4.2 ps (pipe-a0-so5) | +2.1 ps, +5.5 ps (b0-r1) |
| Top setup and hold, every mode and corner | not negative | -13.6 ps on 4 request inputs, +1.9 ps (top-a0-so2) | -6.1 ps on 3 request inputs, pipes' period check -4.0 ps (b0-r1) |
| Flat timing across the hierarchy, slow corner | not negative | -11.2 ps setup, -13.8 ps hold, request inputs only (checks-a0-2) | - |
| Slew, capacitance and fanout | Liberty's and the SDC's | pass (top-a0-so2) | pass (b0-r1) |
| Clock slew at register clock pins, typical corner | at most 60 ps | pipe 34.8 ps, top 37.8 ps (pipe-a0-so5, top-a0-so2) | pass (b0-r1) |
| Clock slew at every tree pin, slow corner | at most 60 ps | pipe passes, top 76.6 ps at 22 pins (checks-a0-2) | - |
| Port registers from the mean clock arrival | at most 34.5 ps | top 67.6 ps at SS (top-a0-so2) | pass (b0-r1) |
| Static IR drop per level | at most 1.5% | pipe 0.25%, top 1.20% (pipe-a0-so5, top-a0-so2) | pipe 0.21% (b0-r1) |
| Static IR drop, both levels stacked | at most 3% | 1.41%, the top alone 1.685% (checks-a0-2) | - |
| DRC | no rule beyond a stock block's | pipe clean, top 667 faults (top-a0-so2) | pipe clean (b0-r1) |
| SLVT share of cells | at most 35% | 27.3% of the block (checks-a0-2) | 25.0% (b0-r1) |
| Pipe utilization | 61% at RTL freeze (A0), about 65% (B0) | 63.3% of the core with macros (checks-a0-2) | 67.5% (b0-r1) |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (checks-a0-2) | 11.664 um (b0-r1) |
| Outline, die_area_um2 | A0 176,036 and 18,159; B0 165,295 and 16,906 | 176,035 and 18,159 (top-a0-so2, pipe-a0-so5) | pipe 16,905 (b0-r1) |
| Cells, synthesis | about 300,000 | 6 x 43,470 + 30,837 = 291,657 (pipe-a0-so5, top-a0-so2) | same netlist |
| Cells, routed | about 300,000 | 366,320 (checks-a0-2) | 359,329 (b0-r1) |
| Power on the workload | none | pipe 83.1 mW, block 527.3 mW at TT (pipe-a0-so5, top-a0-so2) | pipe 82.4 mW (b0-r1) |
| Mutants caught | 85% of 30, 70% of 20 in control | pipe 30 of 30 and 18 of 20, top 28 of 30 and 19 of 20 (bench-3) | same RTL |
| Coverage | 90% of lines and branches | 99.9%, 99.1% (top-a0-so2) | same RTL |
| B0 pins against A0 | same place or order | 1,380 of 1,380 (pins-b0) | |

## Status

The A0 pipe is signed off: its whole run pipe-a0-so5 ends with SIGNOFF
PASS, 29 checks passed, on commit 8a9e9d1. The A0 top and both B0 levels
are not signed off. The A0 top's whole run passed 24 checks and
left setup (-13.6 ps on four request inputs), the skew of the request
word's port registers (67.6 ps), DRC (667 faults, most of them V7
enclosures of the new supply stacks) and the levels check open, with the
IR and record checks failing only on a stale pending row and the moved
figures, both since brought up to date (run top-a0-so2). B0's levels are
routed with every A0 fix. The B0 pipe's whole run passed 28 checks and
failed only the frozen table, which starts from a netlist without scan,
and the record, which has no B0 figures yet; the B0 top had no whole run
(run b0-r1).

Closed in this round, each with its run record:

- Pipe views with wires: the pipe's timing views had been written without
  its extracted wires, which put its clock latency 80 ps short, and the top
  balanced its tree to that. Flat timing across the hierarchy now reads
  +35 ps from pipe to top and +6 ps from top to pipe at the slow corner,
  against -114 ps and -69 ps before (runs top-a0-r3, checks-a0-2).
- Power grids of both levels designed from the current
  (`doc/floorplan.rst`, section 5.9): the project's IR stack reads at most
  1.41% of 3% for both levels together (run checks-a0-2), against 7.2%.
- The top's clock tree is repaired to its slew target after it is built
  and on the routed layout; 22 clock pins stay over 60 ps at the slow
  corner, against 3,681 (run checks-a0-2).
- Scan inputs and outputs are false for setup in functional mode, with the
  proof in `doc/plan.rst`, section 2.2; slew and load pass at every corner;
  the router leaves no fault, the notch's end pins included (run
  top-a0-r7).
- An RTL fault under overlapping resets, found by the bench (run bench-3),
  is fixed; the RTL freeze moves to that commit (b303e63).
- Mutants: the pipe's draw catches 30 of 30 and 18 of 20, the top's 28 of
  30 and 19 of 20; each survivor is listed with the reason that no port
  shows it (run bench-3).
- B0's pins match A0's: every west and notch pin at the same place, layer
  and shape, and every south pin in the same order (run pins-b0).

Open, each listed in `signoff/pending` with its figure:

- `ktex_top:slack`: setup -13.6 ps at the slow corner on four request
  inputs into the request word; the tree clocks the request unit, which
  sits by the clock ports, apart from the mean arrival (top-a0-so2).
- `ktex_top:clocks`: the request word's port registers come up to 67.6 ps
  after the mean arrival at the slow corner, against 34.5 ps (top-a0-so2).
- `ktex_top:drc`: 563 V7 enclosure faults on the one-column M7 landings of
  the split supply stacks, 88 M4.W.3 and 16 M4.S.2 inside the pipes
  (top-a0-so2).
- `ktex_top:levels`: the top's run read the pipe's run pipe-a0-so4, which
  failed only its record; the pipe's next run pipe-a0-so5 passes, and the
  top's next whole run reads it.
- `ktex_top_b0:slack`: B0 top setup -6.1 ps on three request inputs, and
  each pipe's period check -4.0 ps (b0-r1).
- `flat_timing`: -11.2 ps setup and -13.8 ps hold on request inputs at the
  slow corner (checks-a0-2).
- `clock_tree`: 22 pins of the top's tree over 60 ps at the slow corner,
  worst 76.6 ps (checks-a0-2).
- `static_ir`: the top alone drops 1.685% on VDD against its 1.5% share, in
  the rows between the die's south edge and the south row of pipes; both
  levels stacked stay at 1.41% of 3% (checks-a0-2).
- `mutant_survivors`: five survivors that no port shows, each with its
  reason (bench-3).

- `ktex_pipe_b0:frozen` and `ktex_pipe_b0:record`: the B0 pipe's frozen
  table starts from a netlist without scan, and B0's figures are not yet
  recorded (b0-r1).

Also open, outside the pending list: the B0 top has no whole sign-off run,
and B0 none of the project's own checks but the layout figures;
the Murphi model does not cover the reset handshake that the RTL fix
changed (run bench-3, section 5); `reset_both` with seed 23 fails on a
stimulus fault of the bench, not of the RTL (run bench-3); the release run
of `make signoff` from a clean checkout has not been made.

## Cells

The routed cell count holds more than synthesis gives. The cells of each
level by the step that put them in are listed below (make layout-figures,
run checks-a0-2); taps, fill and decap cells are left out.

| Level | Synthesis | Port buffers | Clock tree | Hold buffers | Repair | Ties | All |
|---|---|---|---|---|---|---|---|
| `ktex_pipe` | 43,663 | 489 | 1,022 | 3,332 | 4,051 | 595 | 53,152 |
| `ktex_top` | 30,431 | 851 | 1,563 | 6,102 | 8,461 | 0 | 47,408 |
| Block (six pipes) | 292,409 | 3,785 | 7,695 | 26,094 | 32,767 | 3,570 | 366,320 |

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
ci-7) to 38 minutes (run ci-8). The lane ends with a line `N passed, N
failed`.

`make signoff` rebuilds every level of both revisions to GDS, runs the
sign-off command on each level and revision, one at a time, the project's
own checks and the pin comparison of B0 against A0. `make handoff` collects
each revision's views (GDS, LEF, Liberty at each corner, netlist, SPEF and
SDC by mode) with the sign-off reports. `make test` runs the bench in both
simulators with the kept case runs, and `make model` runs the Murphi models.
`make help` lists every target.
