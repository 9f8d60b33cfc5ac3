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

The picture shows the routed A0 top of run top-a0-s9f: four pipes in the
south row, two mirrored pipes in the north row, the spine between them and
the L2 slice's notch at the northeast corner. `doc/pictures/` also holds
the top's M6 and M7 buses over the pipes (`ktex_top_a0_buses.png`), its
clock nets (`ktex_top_a0_clock.png`), the placed cells of the spine's west
end (`ktex_top_a0_spine.png`), one routed pipe and the same pictures of
B0 (of run top-b0-s9f); `make pictures` draws them.

## Targets and results

The targets are the specification's. Each figure names the run that made
it, and runs are recorded in `runs/`. All figures are of the layouts built
on the RTL of commit b3c3125, with the flow of commit
623c677 (runs/layouts-s9.rst): the whole sign-off runs pipe-a0-so11,
pipe-b0-so10, top-b0-so7 and top-a0-so8, and the project's own checks of
runs checks-a0-6 and checks-b0-6 on the same layouts. A build of every
level of both revisions from nothing at commit 5c75955, which changed only
comments of the constraints, gives the same routed DEF, netlist, ECO
database and pipe views byte for byte, and GDS that differ only in date
records (run rebuild-s9). A dash marks a figure that was not measured.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Throughput, conflict-free workload | at least 12,000 pixels per 1,000 cycles | 12,000 (pipe-a0-so11) | 12,000 (pipe-b0-so10) |
| Hit latency without conflicts | at most 18 core cycles | 17 (pipe-a0-so11) | 17 (pipe-b0-so10) |
| Throughput on 1:1 sampling, reported beside it | none | 8,747 (pipe-a0-so11) | 8,747 (pipe-b0-so10) |
| Pipe setup and hold, every mode and corner | not negative | +5.6 ps, +5.4 ps (pipe-a0-so11) | +1.2 ps, +4.4 ps (pipe-b0-so10) |
| Top setup and hold, every mode and corner | not negative | setup -9.7 ps at 33 ends, hold +9.4 ps (top-a0-so8) | +12.1 ps, +0.5 ps (top-b0-so7) |
| Scan enable timed in shift mode, setup and hold | every end | pipe 11,554 ends, top 16,858 ends (checks-a0-6); scan_en's worst setup 3.47 ns into u_pipe3 (top-a0-s9f) | the same counts (checks-b0-6); 2.45 ns into u_pipe4 (top-b0-s9f) |
| Flat timing across the hierarchy | not negative | top to pipe -7.2 ps at the slow corner, the top's inputs' hold -7.3 ps at the fast corner; inside the pipes +5.2 ps (checks-a0-6) | the top's inputs' hold -3.4 ps, pipe to top hold -2.2 ps and the top's outputs -1.8 ps at the slow corner; the fast corner passes (checks-b0-6) |
| Slew, capacitance and fanout | Liberty's and the SDC's | both levels pass (pipe-a0-so11, top-a0-so8) | both levels pass (pipe-b0-so10, top-b0-so7) |
| Clock slew at register clock pins, typical corner | at most 60 ps | pipe 33.7 ps, top 45.8 ps (pipe-a0-so11, top-a0-so8) | pipe 34.3 ps, top 46.1 ps (pipe-b0-so10, top-b0-so7) |
| Clock slew at every tree pin, slow corner | at most 60 ps | pipe passes; top 59 pins over, worst 95.7 ps (checks-a0-6) | pipe 2 pins over, 63.2 ps at an SRAM clock inverter; top 28 over, worst 84.3 ps (checks-b0-6) |
| Port registers from the mean clock arrival | at most 34.5 ps | pipe 29.2 ps (pipe-a0-so11); top 68.0 ps at the slow corner, 16 of 1,052 registers over (top-a0-so8) | pipe 18.5 ps (pipe-b0-so10); top 53.8 ps at the slow corner, 47 of 1,052 registers over (top-b0-so7) |
| Static IR drop per level | at most 1.5% | pipe 0.25%, top 1.22% (pipe-a0-so11, top-a0-so8) | pipe 0.21%, top 1.36% (pipe-b0-so10, top-b0-so7) |
| Static IR drop, both levels stacked | at most 3% | 2.257%; the pipe's share 2.247% and the top's 1.644% on VDD (checks-a0-6) | 4.799% at the north pipes' high view SRAM; the pipe's share 4.269%, the top's 1.858% (checks-b0-6) |
| DRC and LVS | no rule beyond a stock block's | pipe and top clean, LVS passes (pipe-a0-so11, top-a0-so8) | pipe and top clean, LVS passes (pipe-b0-so10, top-b0-so7) |
| SLVT share of cells | at most 35% | 28.7% of the block, pipe 30.5%, top 18.2% (checks-a0-6) | pipe 36.0% (checks-b0-6) |
| Pipe utilization | 61% at RTL freeze (A0), about 65% (B0) | 63.8% of the core, cells 67.6% of the free area (checks-a0-6) | 68.9% of the core, cells 77.0% of the free area (checks-b0-6) |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (checks-a0-6) | - (the check stopped at the pipe's SLVT share) |
| Outline, die_area_um2 | A0 176,036 and 18,159; B0 165,295 and 16,906 | 176,035 and 18,159 (top-a0-so8, pipe-a0-so11) | 165,294 and 16,905 (top-b0-so7, pipe-b0-so10) |
| Cells, synthesis | about 300,000 | 295,155 for the block, top 30,837 (top-a0-so8) | same netlist (top-b0-so7) |
| Cells, routed | about 300,000 | 377,496 (checks-a0-6) | pipe 54,576 (checks-b0-6) |
| Power on the workload | none | pipe 82.7 mW, block 525.7 mW at TT (pipe-a0-so11, top-a0-so8) | pipe 83.0 mW, block 526.3 mW at TT (pipe-b0-so10, top-b0-so7) |
| Frozen netlist kept | B0 only | - | pipe and top pass (pipe-b0-so10, top-b0-so7) |
| Mutants caught | 85% of 30, 70% of 20 in control | pipe 29 of 30 and 18 of 20 (pipe-a0-so11), 30 of 30 and 18 of 20 on the bench that followed (bench-5); top 28 of 30 and 19 of 20 (top-a0-so8) | the same draws (pipe-b0-so10, top-b0-so7) |
| Coverage | 90% of lines and branches | pipe 99.8%, 98.6% (pipe-a0-so11); top 99.9%, 99.1% (top-a0-so8) | the same (pipe-b0-so10, top-b0-so7) |
| Scan shift and four-state reset | every chain, every output | pass (checks-a0-6) | pass (checks-b0-6) |
| B0 pins against A0 | same place or order | - | 1,380 of 1,380 (pins-b0-6) |

## Status

Not signed off. Of the four levels, the A0 and B0 pipes end their whole
sign-off runs with SIGNOFF PASS (pipe-a0-so11 at commit 96c924d, 28
checks; pipe-b0-so10 at commit 7955e2d, 29 checks). The B0 top's whole run
top-b0-so7 (commit 00e0d7f) passes 27 checks, timing among them (setup
+12.1 ps, hold +0.5 ps), and fails three: crossings, since shift mode now
shows the reset pins' crossing into the synchronizers, which had no entry
for that mode; exceptions, on four bounds without a comment right above
them; and clocks, on the port registers' skew. Commits 5c75955 and
d0a56a1 mend the first two without a change to any layout, and
`signoff run --only crossings` and `--only exceptions` then pass on the
same B0 layout; the skew stays open. The A0 top's whole run top-a0-so8
(on the files of commit d0a56a1) passes 27 checks and ends SIGNOFF FAIL
on the same skew (68.0 ps), with its setup miss of 9.7 ps open in the
pending list; the skew of both tops has been listed open since. A second
whole run of the B0 top, top-b0-so8 at commit 016ad7b, ends SIGNOFF OPEN:
29 checks pass, crossings and exceptions among them, and clocks is open.
No release run has been made.

Three defects were mended in one change, and every level of both
revisions was laid out again from synthesis:

- The tag stage's second pass keeps the upper pixel's own lookup where its
  slot differs from pixel 0's, so a resident line is no longer requested
  again (commit 8e03fe3).
- The line store's assertion on the count copy holds the copy still while
  the fabric side may load it, and no longer fires at a core period above
  twice the fabric period (commit b3c3125).
- Shift mode times `scan_en` for setup and hold at the scan budget, with
  the pipes' views carrying its arcs into the top; `scan_mode` stays at 1
  by case analysis (commit 8b35020). `make scan-timing` shows that every
  end that `scan_en` reaches is timed in shift mode at both levels and
  revisions, and none was before.

Each has a test of the project's own that fails on commit 8e4e788 and
passes after the change (runs/bench-4.rst): the end of the `slots` run
(18 miss requests where 12 are due), the end of the `misses` run at a
2.1 ns core clock (40 assertion failures), and `make scan-timing`
(no end of `scan_en` timed). Both levels' final netlists are proved equal
to the RTL in both revisions (checks-a0-6, checks-b0-6), and `make test`
passes 29 of 29.

The new layouts needed three changes to the flow:

- The pipe flow repairs to a setup margin of 20 ps, since the views'
  minimum period had come out 4.0 ps over the core period (commit
  96c924d).
- The B0 pipe's ECO takes only cells no wider than those they replace,
  whose routed figures then match the plan (commit 6a9ff88).
- The top's ECO puts a buffer at each of up to 20 ends that its routed
  edits leave short of hold (commit 623c677).

Tried and not kept: a move of each pipe's clock pins to a later tree net
at the ECO, which could not help u_pipe3 and cost u_pipe5's inputs their
hold in B0; a repair of every routed end short of hold, which lost 50 ps
of setup in B0 and left 536 router faults in A0 (runs/layouts-s9.rst).

Open, each listed in `signoff/pending` with its figure and reason:

- `ktex_top:slack`: the A0 top misses setup by 9.7 ps at 33 ends, on the
  spine's request paths into u_pipe3 and u_pipe2 and on request inputs
  behind hold buffers. The routed top's mean clock arrival reads 636 ps
  where the tree aimed the pipes' clock pins for 592 ps, so the pipes'
  registers stand up to 60 ps early, and u_pipe3's own outputs keep
  3.4 ps of setup, so no clock move mends it.
- `ktex_top_b0:clocks` and `ktex_top:clocks`: the tops' request word
  registers behind some of their clock gates (in B0 u_request.clockgate$_14
  and $_3) stand up to 53.8 ps (B0) and 68.0 ps (A0) after the mean
  arrival at the slow corner (limit 34.5 ps); every tree net in reach and
  every larger gate would move them past their inputs' setup.
- `flat_timing`, `clock_tree` and `static_ir`: the figures in the table
  above. The A0 stack now fails the per-level shares (the pipe at 2.247%
  by its east edge), and B0's stack stays at 4.8% at the north pipes'
  high view SRAM.
- `slvt_share`: the B0 pipe at 36.0% SLVT cells.
- `mutant_survivors`: the survivors of run bench-3, each with its reason;
  the latest whole runs left the same ones alive, and also pipe
  mutant 0 in the new compare, which the `slots` run now kills: the
  pipe's mutant check on that bench catches 30 of 30 (run bench-5).

Also open, outside the pending list: the top's mutant check has not been
run on the bench that kills mutant 0; the Murphi model does not cover
the reset handshake (run bench-3, section 5); `reset_both` fails with seed
23, and with seeds 2 to 4 at several core periods, on a stimulus fault of
the bench ("sample request names a view not written since the core
reset"), not of the RTL; the DRC deck of each whole run covers a fifth of
the windows, as the sign-off command draws them; the release run of `make
signoff` from a clean checkout and `signoff run --release` have not been
made; the hand-off views of these layouts were not built.

## Cells

The routed cell count holds more than synthesis gives. The cells of each
A0 level by the step that put them in are listed below (make
layout-figures, run checks-a0-6); taps, fill and decap cells are left out.

| Level | Synthesis | Port buffers | Clock tree | Hold buffers | Repair | Ties | All |
|---|---|---|---|---|---|---|---|
| `ktex_pipe` | 44,051 | 489 | 991 | 3,066 | 4,570 | 595 | 53,762 |
| `ktex_top` | 30,440 | 934 | 1,436 | 10,781 | 11,333 | 0 | 54,924 |
| Block (six pipes) | 294,746 | 3,868 | 7,382 | 29,177 | 38,753 | 3,570 | 377,496 |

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
commit b074b9b). The layout lane now also runs `make scan-timing` on the
A0 layouts, 31 steps in all. The run ends with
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
