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
B0 (of run top-b0-so6); `make pictures` draws them.

## Targets and results

The targets are the specification's. Each figure names the run that made
it. Runs are recorded in `runs/`. The A0 figures come from the whole runs
pipe-a0-so9 (commit 87cbd0c) and top-a0-so6 (commit b95f5b6), both
SIGNOFF PASS, and the own checks of run checks-a0-5 on that layout, which
commits ec23101 and b074b9b build again byte for byte; the A0 top's whole
run top-a0-so7 at commit 9e23811 passes with the same figures. The
B0 figures come from the whole runs pipe-b0-so9 (commit 170a326) and
top-b0-so6 (commit b074b9b), both SIGNOFF PASS, and the own checks of run
checks-b0-5 on the same layouts (commit b074b9b, which builds the B0 pipe
of pipe-b0-so9 unchanged). A dash marks a figure that was not measured.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Throughput, conflict-free workload | at least 12,000 pixels per 1,000 cycles | 12,000 (pipe-a0-so9) | 12,000 (pipe-b0-so9) |
| Hit latency without conflicts | at most 18 core cycles | 17 (pipe-a0-so9) | 17 (pipe-b0-so9) |
| Throughput on 1:1 sampling, reported beside it | none | 8,747 (pipe-a0-so9) | 8,747 (pipe-b0-so9) |
| Pipe setup and hold, every mode and corner | not negative | +3.5 ps, +7.7 ps (pipe-a0-so9) | +3.6 ps, +9.4 ps (pipe-b0-so9) |
| Top setup and hold, every mode and corner | not negative | +7.5 ps, hold +1.9 ps (top-a0-so6) | +11.6 ps, hold +10.0 ps (top-b0-so6) |
| Flat timing across the hierarchy, slow corner | not negative | the top's ports: -65.4 ps at res_data[72], hold -26.0 ps on inputs; top +14.1 ps, pipe to top +53.9 ps, top to pipe +56.6 ps, inside the pipes +7.4 ps; fast corner hold -6.3 ps (checks-a0-5) | the top's inputs -6.9 ps; top +39.8 ps, pipe to top +65.8 ps, top to pipe +74.5 ps, inside the pipes +5.7 ps; hold passes at both corners (checks-b0-5) |
| Slew, capacitance and fanout | Liberty's and the SDC's | both levels pass (pipe-a0-so9, top-a0-so6) | both levels pass (pipe-b0-so9, top-b0-so6) |
| Clock slew at register clock pins, typical corner | at most 60 ps | pipe 31.8 ps, top 45.1 ps (pipe-a0-so9, top-a0-so6) | pipe 32.2 ps, top 52.1 ps (pipe-b0-so9, top-b0-so6) |
| Clock slew at every tree pin, slow corner | at most 60 ps | pipe passes; top 37 pins over, worst 83.8 ps (checks-a0-5) | pipe 1 pin over, 61.6 ps at an SRAM clock buffer's output; top 122 pins over, worst 115.9 ps (checks-b0-5) |
| Port registers from the mean clock arrival | at most 34.5 ps | pipe 16.2 ps, top 30.0 ps at SS (pipe-a0-so9, top-a0-so6) | pipe 16.0 ps, top 26.6 ps at SS (pipe-b0-so9, top-b0-so6) |
| Static IR drop per level | at most 1.5% | pipe 0.25%, top 1.24% (pipe-a0-so9, top-a0-so6) | pipe 0.21%, top 1.42% on VSS and 0.94% on VDD (pipe-b0-so9, top-b0-so6) |
| Static IR drop, both levels stacked | at most 3% | 1.172%; the top alone 1.718% against its 1.5% share (checks-a0-5) | 4.789%; the north pipes fed by the top 4.269% at the high view SRAM, whose VDD bars keep one via each (checks-b0-5, ir-b0-x1); the top alone 1.574% on VSS; 2.893% with the view pair on the strap pitch, withdrawn (ir-b0-x2) |
| DRC and LVS | no rule beyond a stock block's | pipe clean; top clean, LVS passes (pipe-a0-so9, top-a0-so6) | pipe clean, LVS passes; top clean, LVS passes (pipe-b0-so9, top-b0-so6) |
| SLVT share of cells | at most 35% | 24.8% of the block (checks-a0-5) | 23.7% of the block (checks-b0-5) |
| Pipe utilization | 61% at RTL freeze (A0), about 65% (B0) | 62.7% of the core, cells 66.1% of the free area (checks-a0-5) | 67.5% of the core, cells 75.0% of the free area (checks-b0-5) |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (checks-a0-5) | 11.664 um, spine 11.880 um (checks-b0-5) |
| Outline, die_area_um2 | A0 176,036 and 18,159; B0 165,295 and 16,906 | 176,035 and 18,159 (top-a0-so5, pipe-a0-so9); the same outline passes its goals in top-a0-so6 | 165,294 and 16,905 (top-b0-so6, pipe-b0-so9) |
| Cells, synthesis | about 300,000 | 6 x 43,470 + 30,837 = 291,657 (pipe-a0-so9, top-a0-so6) | same netlist |
| Cells, routed | about 300,000 | 358,805 (checks-a0-5) | 362,109 (checks-b0-5) |
| Power on the workload | none | pipe 82.7 mW, block 523.3 mW at TT (pipe-a0-so9, top-a0-so6) | pipe 82.5 mW, block 522.2 mW at TT (pipe-b0-so9, top-b0-so6) |
| Frozen netlist kept | B0 only | - | pipe passes (pipe-b0-so9); top passes (top-b0-so6) |
| Mutants caught | 85% of 30, 70% of 20 in control | pipe 30 of 30 and 18 of 20, top 28 of 30 and 19 of 20 (bench-3); passes (top-a0-so6) | same RTL |
| Coverage | 90% of lines and branches | 99.9%, 99.1% (top-a0-so5); passes (top-a0-so6) | same RTL |
| Scan shift and four-state reset | every chain, every output | pass (checks-a0-5) | pass (checks-b0-5) |
| B0 pins against A0 | same place or order | - | 1,380 of 1,380 (pins-b0-5) |

## Status

All four levels have ended a whole sign-off run with SIGNOFF PASS, and
commit 0853672 builds each of the four judged layouts byte for byte. The
runs are of commit b074b9b (A0 pipe, B0 top), 170a326 (B0 pipe) and
9e23811 (A0 top). No release run has been made.

- A0 pipe: pipe-a0-so10 (commit b074b9b), 28 checks, setup +3.5 ps, hold
  +7.7 ps, the figures of pipe-a0-so9 (commit 87cbd0c). A0 top: top-a0-so7
  (commit 9e23811), 29 checks, setup +7.5 ps, hold +1.9 ps, on the layout
  of run top-a0-so6. Commits b074b9b and 0853672 build both A0 layouts
  again byte for byte (hashes of the routed DEF, netlist and ECO database
  compared with those of commit ec23101), although the pipe's grid scripts
  and the top's ECO and tree hooks changed in between. Commit 0853672 also
  builds the B0 top of run top-b0-so6 byte for byte (its GDS differs in
  date records only), after a fix of the top's finish, which had started
  from the routed database before the ECO where the ECO stage was skipped
  as unchanged (runs/top-b0-so6.rst, section 5).
- B0 pipe: pipe-b0-so9 (commit 170a326), 29 checks, setup +3.6 ps, hold
  +9.4 ps, the frozen check among them; the layout of run pipe-b0-so7,
  built again from the backup of commit ec23101's build after the view
  pair's move was withdrawn (runs/ir-b0-x2.rst).
- B0 top: top-b0-so6 (commit b074b9b), 30 checks, setup +11.6 ps,
  hold +10.0 ps, the frozen check among them (runs/top-b0-so6.rst).
  Run top-b0-so4 had failed on the drop by the notch and on the port
  registers' skew. The top row under the notch, whose VDD rail the grid's
  M5 straps cannot reach, now holds no cell; the blockage is made after
  the tree, since made at the floorplan it changed the placement and left
  50 ends short after the tree (run top-b0-r11). The port registers passed without the
  new clock gate sizing, on a tree that routed differently. The ready
  decision's two registers, which no tree net nearer the mean was in reach
  of, each take an SLVT clock buffer, and the ECO now also sizes drivers
  whose own output nears the slew limit.
- B0's kept pins match A0's (run pins-b0-5). The scan links from pipe to
  pipe are false for setup in functional mode, as the scan ports are
  (Plan, section 2.2).

Tried and not kept: the tree builder's wait for late inputs (run
pipe-b0-x13); a pipe ECO that also holds the slew at its clock branch's
outputs (commit 17b2181, layout run top-b0-r9); the view SRAM pair on the
strap pitch (commits 5b9cbc9 and 622c0df), which brought the B0 stack to
2.893% and passed the pipe's whole run (pipe-b0-so8), but on which the
B0 top's global routes overflowed 54,572 times and 17 ends missed setup
by up to 63.2 ps (runs/ir-b0-x2.rst, top-b0-x11); the notch row blocked
at the floorplan (runs top-b0-r10 and r11); the ready decision's slow
buffer sized up (run top-b0-s8d, -5.3 ps).

Weaknesses found by runs: the B0 top's closure turns on small changes. A
move of the pipe's view pair by 0.2 um raised the top's global-route
overflow from 14,662 to 54,572 (run top-b0-x11), a blockage of one row
made at the floorplan left 50 ends short after the tree (run top-b0-r11),
and the ready decision's slack moves by tens of picoseconds with the
pipe's views. A0's top row under the notch has the same unfed VDD rail,
inside its limit at 1.24%.

Open, each listed in `signoff/pending` with its figure and reason:

- `flat_timing`: the top's own ports, A0 -65.4 ps at the res_data[72]
  output and hold -26.0 ps on request inputs, B0 -6.9 ps on inputs, which
  sign-off passes; the flat run counts port budgets from the mean over all
  registers, the pipes' among them, where sign-off counts them over the
  top's.
- `clock_tree`: the top's upper tree buffers over 60 ps, A0 37 pins at the
  slow corner (worst 83.8 ps), B0 122 pins (worst 115.9 ps) and also 25 at
  the typical corner; the B0 pipe's one SRAM clock buffer output at
  61.6 ps at the slow corner.
- `static_ir`: the A0 top alone at 1.718% against its 1.5% share; the B0
  stack at 4.789% at the north pipes' high view SRAM, whose VDD bars the
  grid step leaves one via each (runs/ir-b0-x1.rst, and ir-b0-x2.rst for
  the move that cured it and on which the top did not close), and the B0
  top alone at 1.574% on VSS.
- `mutant_survivors`: five survivors that no port shows, each with its
  reason (bench-3).

Also open, outside the pending list: the Murphi model does not cover the
reset handshake that the RTL fix changed (run bench-3, section 5);
`reset_both` with seed 23 fails on a stimulus fault of the bench, not of
the RTL (run bench-3); the DRC deck of each whole run covers a fifth of
the windows, as the sign-off command draws them; the release run of
`make signoff` from a clean checkout, and `signoff run --release`, have
not been made; the hand-off views were not built in this session.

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
ci-7) to 38 minutes (run ci-8); the last fresh-clone run took 49 minutes,
beside a whole sign-off run, and passed 30 of 30 steps (run ci-12,
commit b074b9b). The run ends with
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
