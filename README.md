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

![Top level A0, placed](doc/pictures/ktex_top_a0_placed.png)

The picture shows the placed A0 top level of run top-a0-pl12: four pipes in
the south row, two mirrored pipes in the north row, the spine between the
rows, and the L2 slice's notch at the northeast corner. It is made by
`scripts/layout_picture.tcl`, as are the pipe's pictures in
`doc/pictures/`.

## Status

The figures below come from the runs that they name. The RTL has not
changed since commit 03e78e8, and the flow since commit 4065de4. The bench
gained a directed case in its slots run in commit 80143e9. Run bench-2
used it, while runs bench-1 and ci-6 ran before it.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/floorplan.rst`),
  review table (`doc/design_review.rst`), integration notes, test plan and
  Murphi models of the line store (`make model`).
- Full RTL of both levels at P = 2, with clock gates inferred on sets of 16
  bits or more, and the self-checking top-level bench with its reference
  model. The sign-off command's bench, mutant and coverage checks pass.
- Both levels placed at full size in A0 and B0 with the real clocks, scan
  flip-flops and clock gates, within the placement target of 5% of each
  period at the slow corner (all four have positive slack).
- The floorplan check, early sign-off and equivalence of the synthesized
  netlists in CI.

Open:

- Clock trees, routing, GDS, the hand-off views and a whole sign-off run
  of either level. Neither level is signed off: `signoff/pending` lists
  every check that has nothing to judge yet, with its reason.
- The pipe's timing views are written from the placed pipe with ideal
  clocks, so the top's paths into and out of the pipes leave out the
  pipe's clock tree.
- Mutant survivors 24 and 109 of run bench-2 and one uncovered line of
  the reset handshake (run bench-1 gives the reasons). Random colour
  matrices can hide a chroma error, as one try of the slots case showed,
  so the other runs' chroma checks may be weaker than they look.
- The project's own scripts for flat timing, the four-state reset
  simulation, the scan shift through every chain, clock skew and
  insertion delay, SLVT share and static IR are not written yet.
- RTL freeze is not declared.

## Targets and results

The targets are the specification's. Each result names the run that made
it; runs are recorded in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, conflict-free workload | at least 12,000 pixels per 1,000 cycles | 12,000 | bench-1 |
| Hit latency without conflicts | at most 18 core cycles | 17 | bench-1 |
| Throughput on 1:1 sampling (reported beside it) | none | 8,747 | bench-1 |
| Pipe placed, `clk_core` slack at SS | at least -34 ps | A0 +4.5 ps, B0 +12.0 ps | pipe-a0-pl24, pipe-b0-pl7 |
| Pipe placed, `clk_fabric` slack at SS | at least -50 ps | A0 +84.2 ps, B0 +136.8 ps | pipe-a0-pl24, pipe-b0-pl7 |
| Top placed, `clk_core` slack at SS | at least -34 ps | A0 +25.6 ps, B0 +52.6 ps | top-a0-pl12, top-b0-pl5 |
| Top placed, `clk_fabric` slack at SS | at least -50 ps | A0 +158.1 ps, B0 +155.1 ps | top-a0-pl12, top-b0-pl5 |
| Pipe utilization | 61% at RTL freeze (A0), about 65% (B0) | 60.1% (A0), 64.5% (B0) | pipe-a0-pl24, pipe-b0-pl7 |
| Channels between partitions | at most 12 um | 11.664 um, spine 11.88 um | top-a0-pl12 |
| Cells, synthesis | about 45,000 a pipe, 300,000 in all | 43,521 a pipe, 30,813 top, 291,939 in all | pipe-s3 |
| Cells, placed | about 300,000 | 6 x 47,598 + 38,404 = 323,992 | pipe-a0-pl24, top-a0-pl12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | bench-2 |
| Coverage | 90% of lines and branches | 99.9% and 99.1% | bench-1 |
| Setup and hold after routing, IR drop, SLVT share, clock slew | the specification's | not measured yet | none |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ktex_pkg.sv` holds the formats |
| `models/` | Behavioural models of the SRAMs, with the LEF's pins, and of the kit's clock gate |
| `tb/` | Self-checking top-level bench and its reference model |
| `tests/unit/` | Unit benches of the line store and of the pipe's front and back end |
| `model/` | Murphi models of the line store protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`), for the flow and for timing views |
| `flow/` | Floorplan, macro, pin, power-grid, scan and report scripts of both levels |
| `scripts/` | Floorplan check and layout picture |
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
the sign-off command's lock, design, bench and mutant checks of the top
level and its lock, design and bench checks of the pipe, synthesis of both
levels, the equivalence proof of each synthesized netlist against the RTL,
placement of the pipe and the top in A0 and B0, the pipe's abstract and
timing views, `signoff run --early` on every placed level, and the
floorplan check (also on a copy with a partition moved, where it must
fail). It ends with a line `N passed, N failed`. In a fresh clone it
passed all 20 steps in 1,432 s (run ci-6).

Other targets are listed by `make help`. `make test` runs the bench in
both simulators, and `make model` runs the Murphi models.
