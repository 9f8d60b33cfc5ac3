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

The picture shows the routed A0 top of run top-a0-s11b: four pipes in the
south row, two mirrored pipes in the north row, the spine between them and
the L2 slice's notch at the northeast corner. `doc/pictures/` also holds
the top's M6 and M7 buses over the pipes (`ktex_top_a0_buses.png`), its
clock nets (`ktex_top_a0_clock.png`), the placed cells of the spine's west
end (`ktex_top_a0_spine.png`), one routed pipe and the same pictures of
B0 (of run top-b0-s12d); `make pictures` draws them. The tops of runs
top-a0-s13d and top-b0-s13d differ from the pictured ones only in the cut
rows of 94 and 71 stacked vias, too small to show, and the pictures were
not drawn again.

## Targets and results

The targets are the specification's. Each figure names the run that made
it, and runs are recorded in `runs/`. All figures are of the layouts that
commit 727c3f3 builds (runs/layouts-s13.rst), which this commit builds
unchanged (runs/layouts-s14.rst): the pipes of runs pipe-a0-s10a and
pipe-b0-s10b, unchanged since commit 0a081aa, and the tops of runs
top-a0-s13d and top-b0-s13d, the tops of top-a0-s11b and top-b0-s12d in
which each stacked via whose cuts ended flush with its M7 landing keeps
seven of its nine cuts. The figures come from the whole sign-off runs
pipe-a0-so13, pipe-b0-so13, top-a0-so11 and top-b0-so11 on these layouts,
and from the project's own checks of runs checks-a0-9, checks-b0-10 and
pins-b0-10. A dash marks a figure that was not measured.

| Target | Limit | A0 | B0 |
|---|---|---|---|
| Throughput, conflict-free workload | at least 12,000 pixels per 1,000 cycles | 12,000 (pipe-a0-so13) | 12,000 (pipe-b0-so13) |
| Hit latency without conflicts | at most 18 core cycles | 17 (pipe-a0-so13) | 17 (pipe-b0-so13) |
| Throughput on 1:1 sampling, reported beside it | none | 8,747 (pipe-a0-so13) | 8,747 (pipe-b0-so13) |
| Pipe setup and hold, every mode and corner | not negative | +13.6 ps, +1.3 ps (pipe-a0-so13) | +0.2 ps, +4.2 ps (pipe-b0-so13) |
| Top setup and hold, every mode and corner | not negative | +13.1 ps, +0.3 ps (top-a0-so11) | +0.5 ps, +3.0 ps (top-b0-so11) |
| Scan enable timed in shift mode, setup and hold | every end | pipe 11,686 ends, top 16,858 ends (checks-a0-9) | the same counts (checks-b0-10) |
| Flat timing across the hierarchy | not negative | hold -7.0 ps at the top's inputs at the fast corner; setup passes, +4.6 ps at the inputs; top to pipe +65.8 ps, pipe to top +19.5 ps, inside the pipes +14.3 ps at the slow corner (checks-a0-9) | outputs' setup -54.9 ps, inputs' hold -24.4 ps at the slow corner and -11.7 ps at the fast one, top to pipe +1.8 ps, pipe to top +26.4 ps, inside the pipes +8.8 ps (checks-b0-10) |
| Slew, capacitance and fanout | Liberty's and the SDC's | both levels pass (pipe-a0-so13, top-a0-so11) | both levels pass (pipe-b0-so13, top-b0-so11) |
| Clock slew at register clock pins, typical corner | at most 60 ps | pipe 34.0 ps, top 54.3 ps (pipe-a0-so13, top-a0-so11) | pipe 34.3 ps (pipe-b0-so13), top 50.3 ps (top-b0-so11) |
| Clock slew at every tree pin, slow corner | at most 60 ps | pipe passes; top 85 pins over, worst 92.2 ps at clkbuf_5_0_0_clk_core/A (checks-a0-9) | pipe passes; top 54 pins over, worst 75.0 ps at clkbuf_leaf_0_clk_core/A (checks-b0-10) |
| Port registers from the mean clock arrival | at most 34.5 ps | pipe 20.3 ps (pipe-a0-so13); top 27.4 ps (top-a0-so11) | pipe 26.2 ps (pipe-b0-so13); top 34.1 ps at u_request.req_ready (top-b0-so11) |
| Static IR drop per level | at most 1.5% | pipe 0.25%, top 1.34% (pipe-a0-so13, top-a0-so11) | pipe 0.21% (pipe-b0-so13); top 1.42% on VSS (top-b0-so11) |
| Static IR drop, both levels stacked | at most 3% | 1.355% on VSS at u_pipe4; the pipe's share 1.186%, the top's 1.577% on VDD (checks-a0-9) | 4.802% on VDD at the north pipes' high view SRAM; the pipe's share 4.269% and the top's 1.453% on VSS (checks-b0-10) |
| DRC and LVS | no rule beyond a stock block's | pipe and top clean, LVS passes (pipe-a0-so13, top-a0-so11); no via enclosure fault over either die (via-s13d, checks-a0-9) | pipe and top clean, LVS passes (pipe-b0-so13, top-b0-so11); no via enclosure fault over either die (via-s13d, checks-b0-10) |
| SLVT share of cells | at most 35% | pipe 29.4%, top 7.9%, block 26.7% (checks-a0-9) | pipe 33.0%, top 12.5%, block 30.4% (checks-b0-10) |
| Pipe utilization | 61% at RTL freeze (A0), about 65% (B0) | 64.0% of the core, cells 68.0% of the free area (checks-a0-9) | 69.4% of the core, cells 77.7% of the free area (checks-b0-10) |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.880 um (checks-a0-9) | 11.664 um, spine 11.880 um (checks-b0-10) |
| Outline, die_area_um2 | A0 176,036 and 18,159; B0 165,295 and 16,906 | 176,035 (top-a0-so11), 18,159 (pipe-a0-so13) | 165,294 (top-b0-so11), 16,905 (pipe-b0-so13) |
| Cells, synthesis | about 300,000 | 297,069 for the block: top 30,837 (top-a0-so11), pipe 44,372 (pipe-a0-so13) | same netlist |
| Cells, routed | about 300,000 | 368,666 (checks-a0-9) | 377,561 (checks-b0-10) |
| Power on the workload | none | pipe 82.9 mW at TT (pipe-a0-so13), block 524.5 mW (top-a0-so11) | pipe 83.3 mW (pipe-b0-so13), top 28.4 mW (top-b0-so11); block 528.5 mW on the layout before the via change (top-b0-so10) |
| Frozen netlist kept | B0 only | - | pipe and top pass (pipe-b0-so13, top-b0-so11) |
| Mutants caught | 85% of 30, 70% of 20 in control | pipe 30 of 30 and 18 of 20 (pipe-a0-so13); top 28 of 30 and 19 of 20 (top-a0-so11) | pipe the same (pipe-b0-so13); top 28 of 30 and 19 of 20 (top-b0-so11) |
| Coverage | 90% of lines and branches | pipe 99.8%, 98.6% (pipe-a0-so13); top 99.9%, 99.1% (top-a0-so11) | pipe the same (pipe-b0-so13); top 99.9%, 99.1% (top-b0-so11) |
| Scan shift and four-state reset | every chain, every output | pass (checks-a0-9) | pass (checks-b0-10) |
| B0 pins against A0 | same place or order | - | 1,380 of 1,380 (pins-b0-10) |

## Status

Both pipes end their whole sign-off runs with SIGNOFF PASS (pipe-a0-so13,
28 checks; pipe-b0-so13, 29 checks; layouts of commit a2dce41, which
commit 0a081aa and later build unchanged). The A0 top ends its whole run
top-a0-so11 with SIGNOFF PASS, 29 checks, on the layout of commit 727c3f3.
The B0 top's whole run on that layout, top-b0-so11, passed 29 checks and
ended with SIGNOFF FAIL on one, `levels`: that check reads the pipe's run
in the build folder, and the one there (pipe-b0-so14, DRC and LVS of the
rebuilt pipe only) says PARTIAL, where the check wants a whole run that
says PASS. The pipe's whole run pipe-b0-so13 passed on the pipe that the
same flow built in the previous rebuild, but its folder was lost with the
build cache. In top-b0-so11 setup is +0.5 ps, hold +3.0 ps, port register
skew 34.1 ps against 34.48 ps and static drop 1.42% on VSS, DRC is clean
over the 336 windows drawn and LVS passes. With `levels` failed, the run
summed no pipe power, so its power figure (28.4 mW) is the top's alone.
No release run has been made, and the project's own checks
of flat timing, the clock trees and the stacks still fail (runs
checks-a0-9 and checks-b0-10, on the layouts that this commit builds), so
the design is not signed off as the specification asks: by one run of
`make signoff` from a clean checkout that passes at every level, with the
project's own checks passing.

The own checks' losses against commit 8e4e788 were traced
(runs/layouts-s14.rst). Most A0 tree pins over 60 ps at the slow corner
hang on leaf buffers of BUFx2 and clock gates of drive 1; the rest hang
on trunk nets whose wires alone give 62 to 92 ps. In B0 the tree leaves
four pipes' clock pins about 37 ps before their aim, so that their
registers average 27 ps before the top's, and the flat run's port budgets,
counted from the mean over all registers, lose that much. Three mends were
tried and withdrawn: moving early pipe pins to later tree nets with ECO
steps for the tree's slew and slow output port edges (runs top-a0-s14a
and top-b0-s14a, `flow/trials/clock_alignment.patch`), and two forms of
the slew step alone on the A0 ECO (runs top-a0-s14b and top-a0-s14c,
`flow/trials/clock_slew_hold.patch`). Each brought the A0 tree's pins over
60 ps down to 14 or 19, but lost hold at up to 220 routed ends, most of
them request inputs, whose budgets follow the mean register arrival. Both
patches apply to commit f5c3d50 and stay outside the flow.

Both tops broke the kit's rule V7.M7.EN.1 at the stacked vias from M5 to
M8 under the top's M8 straps that the grid generator trims to 0.8 um:
each such via's nine cuts filled its M7 landing, the end cuts flush with
its ends (188 cuts in A0, 142 in B0). The sign-off command's deck finds no
such fault, and it reads a large die in windows. The project's deck
(`signoff/rules/via_enclosure.drc`) measures the enclosure rules of V2 to
V7 and V9 cut by cut over the whole die, in each level's drc check and in
`make via-enclosure-pipe` and `via-enclosure-top`, and marks exactly the
three faulty cuts of a planted layout (`make via-enclosure-bad`). The top's
ECO stage now gives each such via a copy without its end rows, seven cuts
96 nm inside the landing, with no change of metal or routes. The deck marks
nothing on either top or either pipe (run via-s13d), and the signed-off
timing of both tops is read again unchanged (runs top-a0-s13d-slack and
top-b0-s13d-slack). runs/layouts-s13.rst records the two fixes tried
first and withdrawn.

The three earlier repairs (commits 8e03fe3, b3c3125 and 8b35020: the
second pass of the tag stage, the count-copy assertion and shift mode's
timing of `scan_en`) stand, and their tests pass. The upper pixel's own tag
compare sits in the decision stage (commit 3634df5): the decision stage
keeps the tag that the upper pixel's own slot held at the lookup and
compares it there with the line that it forms from the upper lane. The
same-slot case still misses. `make test` passes 29 of 29, and both levels'
final netlists are proved equal to the RTL in both revisions (checks-a0-8,
checks-b0-9). The pipe flow runs at a setup margin of 10 ps, and the B0
pipe's ECO takes SLVT cells with setup to spare to LVT until a third of
its cells are SLVT (commit a2dce41).

The tops' ECO was mended (commits ea3647d, 8a4d3b1 and 2ef8e59,
runs/layouts-s11.rst and runs/layouts-s12.rst):

- A clock gate of port registers moves only to a tree net within 30 um.
  With 80 um, the B0 top's ECO had moved six request word gates onto a
  leaf 66 to 79 um away, which put their registers 85 ps after the mean
  and caused the hold misses at 99 request inputs.
- On the routed layout, a gate whose port registers stand more than 25 ps
  after the mean takes SLVT on the subset of its gate and buffers that
  brings them nearest the mean, within setup and hold floors, and the hold
  buffers nearest those registers' data pins go where the earlier clock
  leaves their inputs short of setup; those nets are routed again.
- Buffers with slow edges on the late paths into a partition's data inputs,
  and of clock-buffered registers that miss by more than 30 ps, become
  BUFx12f; a request register takes a clock buffer where its hold keeps
  20 ps; routed ends within 3 ps of hold take a buffer.
- A clock buffer of drive 16 or more with 20 or more pins within 1 um of a
  partition's north or south edge, where the top's M5 straps end 7 um
  from their M8 strap, moves to its pins' centroid. In B0 this took
  `clkbuf_leaf_27_clk_core` off the spine's top row, and the top's drop
  went from 1.583% to 1.41%. The driver of a rerouted net whose loads
  then arrive over 1 ps later takes LVT (`clkbuf_leaf_7_clk_core`).
- A request register behind the ECO's own clock buffer that stands more
  than 38 ps after the mean in the ECO session takes a BUFx3 for its
  BUFx2. `word_ready`, 0.2 ps over the skew limit in run top-b0-so9, is
  now within it.

Tried and withdrawn on the way, each recorded in runs/layouts-s11.rst and
runs/layouts-s12.rst: sizing gates of drive strength 1 on `req_ready`'s
paths one step up (setup -33.8 ps, run top-b0-s11d), a BUFx3 as the clock
buffer of B0's port registers (setup -8.3 ps at `req_ready`, run
top-b0-s11g), a setup test in the ECO session for the BUFx3 (run
top-b0-s12a), and the moved buffer alone taking LVT (port register skew
35.1 ps, run top-b0-s12c). Earlier withdrawn trials are in
runs/layouts-s10.rst; the port gate step of commit 270d6d8 stays outside
the flow in `flow/trials/port_gate_taps.tcl`.

Against the layouts at commit 8e4e788 (all four levels signed off then):
the pipes and the A0 top are signed off again (the B0 top's run
top-b0-so11 failed only on `levels`, as above), and the A0 top has setup +13.1 ps
against +7.5 ps and port register skew 27.4 ps against 30.0 ps. Still
worse than there: flat timing in both revisions (A0 fast-corner hold
-7.0 ps against -6.3 ps; B0 misses where it passed); the tops' clock trees
(A0 85 pins over 60 ps, worst 92.2 ps, against 37 pins and 83.8 ps; B0 54
pins, worst 75.0 ps); the B0 stack at 4.802% against 4.789%; the B0 top's
share of the stack, 1.453% on VSS against 1.297% on VDD, now within its
1.5%; the B0 top's port register skew, 34.1 ps against 26.6 ps, within
the limit. Better or met: the SLVT share at every level, the A0 stack
(1.355%) with the pipe within its share (1.186%), and the B0 channels
measured at 11.664 um. The own checks' part of the work therefore stays
open.

Open, each listed in `signoff/pending` with its figure and reason:

- `via_enclosure`: a fault of the sign-off command, whose deck passes a via
  cut with no enclosure at an edge as short as the cut and reads a large
  die in windows; the project's deck stands in for the via enclosure
  rules, and the kit's other rules are still read in the command's windows
  alone.

- `flat_timing`, `clock_tree` and `static_ir`: the figures in the table
  above; the A0 top's share of the stack reads 1.577% on VDD at its south
  edge row, over 1.5%, while sign-off's own IR check of the A0 top reads
  1.32%.
- `mutant_survivors`: the survivors named there; the pipe's whole runs
  caught 30 of 30 and 18 of 20 and left pipe mutants 96 and 104 alive,
  and both tops' runs (top-a0-so11, top-b0-so11) caught 28 of 30 and 19 of
  20 and left top mutants 21, 24 and 109 alive.

Also open, outside the pending list: the Murphi model does not cover the
reset handshake (run bench-3, section 5); `reset_both` fails with seed 23,
and with seeds 2 to 4 at several core periods, on a stimulus fault of the
bench ("sample request names a view not written since the core reset"),
not of the RTL; the kit's deck in each whole run covers a fifth of the
windows, as the sign-off command draws them, and no run with another
window draw (`--seed`) was made on these layouts; the release run of
`make signoff` from a clean checkout and `signoff run --release` have not
been made; the hand-off views of these layouts were not built.

## Cells

The routed cell count holds more than synthesis gives. The cells of each
A0 level by the step that put them in are listed below (make
layout-figures, run checks-a0-9); taps, fill and decap cells are left out.

| Level | Synthesis | Port buffers | Clock tree | Hold buffers | Repair | Ties | All |
|---|---|---|---|---|---|---|---|
| `ktex_pipe` | 44,376 | 466 | 948 | 2,834 | 4,534 | 595 | 53,753 |
| `ktex_top` | 30,499 | 943 | 1,208 | 7,080 | 6,418 | 0 | 46,148 |
| Block (six pipes) | 296,755 | 3,739 | 6,896 | 24,084 | 33,622 | 3,570 | 368,666 |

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
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Python 3 with its klayout
module and GNU make. The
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
