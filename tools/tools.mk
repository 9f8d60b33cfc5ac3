# ============================================================================
# tools.mk : command lines of every tool of the build
# ============================================================================

# Variables and macros only. The flow configs of both levels include this
# file into the ORFS Makefile too, so it defines no rule.

TOOLS_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KTEX_BUILD      ?= $(TOOLS_ROOT)/build
TOOLS_BUILD     := $(abspath $(KTEX_BUILD))

GATESYN         := gatesyn
LAYPNR          := $(shell command -v laypnr)
EQCHECK         := eqcheck
POPPY           := poppy
VERILATOR       := verilator
SIGNOFF         := signoff
PYTHON          := python3

# Eight threads at most for any one step, and the steps run one at a time
SYNTH_THREADS   := 8
PNR_THREADS     := 8
CHECK_THREADS   := 4
BENCH_THREADS   := 4

# Another draw of global placement, as in make place-pipe PLACE_SEED=2
PLACE_SEED      ?=

# Flip-flops must map to DFFHQN, whose SDFH twin takes their place for scan.
# The platform bars the rest, and the list goes on the command line because
# the platform overwrites any value in a design's config. Layout keeps every
# clock gate barred, so that its repair never resizes one. The top's repair
# may size its SDFH scan flip-flops, whose weakest size drove long spine
# wires with 0.58 ns edges; the pipe keeps the sizes that the swap gave.
DONT_USE_ktex_pipe := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_ktex_top  := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Synthesis may infer ICGx1_ASAP7_75t_R, the only gate with a model of the
# project's own for simulation
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* \
                   ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# A level may give the tree builder options of its own. The top's tree
# built to 30 ps of skew (run top-a0-r8) balanced the request unit's
# registers, which had been late on purpose, and paths from the request
# inputs then missed setup by 65.6 ps at 95 ends, against 13.6 ps at 4
# with the builder's default (run top-a0-so2); the gated branches behind
# the request unit's clock gates stayed late all the same. The top keeps
# the default.
CTS_ARGS_ktex_top :=

# B0 re-closes the frozen netlist: every step of its layouts loads
# tools/hooks/keep_logic.tcl, so that no repair rebuilds logic, as its
# [frozen] table asks. The B0 pipe also repairs its routed layout
# (tools/hooks/pipe_routed_repair.tcl); the top does so in both revisions
# through its own config. A0's pipe keeps the flow that signed it off.
ROUTED_REPAIR_ktex_pipe := POST_DETAIL_ROUTE_TCL=$(TOOLS_ROOT)/tools/hooks/pipe_routed_repair.tcl

comma           := ,
empty           :=
space           := $(empty) $(empty)

# Netlists of the first step of each level, for the flows
PIPE_NETLIST    := $(TOOLS_BUILD)/ktex_pipe/synth/ktex_pipe.v
TOP_NETLIST     := $(TOOLS_BUILD)/ktex_top/synth/ktex_top.v

# ----------------------------------------------------------------------------
# ORFS
# ----------------------------------------------------------------------------

# $(call orfs,LEVEL,VARIANT,TARGETS): the stock flow on laypnr for one
# level and variant, with its results under build/LEVEL/VARIANT/orfs.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOOLS_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(TOOLS_BUILD)/$(1)/$(2)/orfs \
  FLOW_VARIANT=base \
  KTEX_REVISION=$(call revision_of,$(2)) \
  KTEX_BUILD=$(TOOLS_BUILD) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_$(1))' \
  $(if $(CTS_ARGS_$(1)),CTS_ARGS='$(CTS_ARGS_$(1))')$(if $(filter b0,$(2)), PLATFORM_TCL=$(TOOLS_ROOT)/tools/hooks/keep_logic.tcl$(if $(ROUTED_REPAIR_$(1)), $(ROUTED_REPAIR_$(1)))) \
  $(if $(PLACE_SEED),GLOBAL_PLACEMENT_ARGS='-random_seed $(PLACE_SEED)') \
  $(3)

revision_of = $(if $(filter b0,$(1)),B0,A0)

orfs_results = $(TOOLS_BUILD)/$(1)/$(2)/orfs/results/asap7/$(1)/base
orfs_reports = $(TOOLS_BUILD)/$(1)/$(2)/orfs/reports/asap7/$(1)/base

# $(call orfs_value,LEVEL,VARIANT,VARIABLE): a variable as the flow sets it
orfs_value = $(shell $(call orfs,$(1),$(2),print-$(3)) 2>/dev/null | sed -n 's/^$(3): //p')

# Both levels synthesize with the pipe's slow corner, SRAM views last. Each
# list is asked of the flow once, on first use.
GATESYN_LIBS = $(eval GATESYN_LIBS := $(call orfs_value,ktex_pipe,a0,SLOW_LIB_FILES))$(GATESYN_LIBS)
GATESYN_LEFS = $(eval GATESYN_LEFS := $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_value,ktex_pipe,a0,$(name))))$(GATESYN_LEFS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,SOURCES,SDC,FOLDER,BLACK BOXES)
synthesize = \
  SYNTH_TOP=$(1) \
  SYNTH_SOURCES='$(2)' \
  SYNTH_SDC=$(3) \
  SYNTH_NETLIST=$(4)/$(1).v \
  SYNTH_REPORTS=$(4)/reports \
  SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_LIBS='$(GATESYN_LIBS)' \
  SYNTH_LEFS='$(GATESYN_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_BLACKBOXES='$(5)' \
  $(GATESYN) --run-record $(4)/run.json $(TOOLS_ROOT)/tools/synth.tcl > $(4)/synth.log 2>&1

# $(call synth_summary,FOLDER): cells, registers, clock gates and the
# clock's reach
synth_summary = grep -h "FLOW-040\|SEQ-011" $(1)/synth.log || true

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call layout_input,LEVEL,VARIANT,NETLIST,SDC): the netlist and its
# constraints where the flow's first layout step looks for them. The
# constraints are sourced, not copied, so that they find their own folder.
layout_input = \
  mkdir -p $(call orfs_results,$(1),$(2)) && \
  cp $(3) $(call orfs_results,$(1),$(2))/1_2_yosys.v && \
  echo 'source $(TOOLS_ROOT)/$(4)' > $(call orfs_results,$(1),$(2))/1_2_yosys.sdc

# $(call write_def,ODB,DEF)
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_init -threads 4 \
  $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

# $(call save_stage,LEVEL,VARIANT,STAGE): the stage's database and DEF
# copied out of the flow's results into build/LEVEL/VARIANT
save_stage = \
  cp $(call orfs_results,$(1),$(2))/$(3).odb $(TOOLS_BUILD)/$(1)/$(2)/$(3).odb && \
  cp $(call orfs_results,$(1),$(2))/$(3).sdc $(TOOLS_BUILD)/$(1)/$(2)/$(3).sdc && \
  $(call write_def,$(TOOLS_BUILD)/$(1)/$(2)/$(3).odb,$(TOOLS_BUILD)/$(1)/$(2)/$(3).def)

# $(call floorplan_stage,LEVEL,VARIANT,NETLIST,SDC,FOLDER)
floorplan_stage = \
  $(call layout_input,$(1),$(2),$(3),$(4)) && \
  $(call orfs,$(1),$(2),do-1_synth do-floorplan) > $(5)/flow.log 2>&1 && \
  $(call save_stage,$(1),$(2),2_floorplan)

# $(call place_stage,LEVEL,VARIANT,FOLDER): placement, scan stitching, pins
# and the repair after placement, saved as 3_place
place_stage = \
  $(call orfs,$(1),$(2),do-place do-3_6_place_repair_timing) > $(3)/flow.log 2>&1 && \
  cp $(call orfs_results,$(1),$(2))/3_6_place_repair_timing.odb $(call orfs_results,$(1),$(2))/3_place.odb && \
  $(call save_stage,$(1),$(2),3_place)

# $(call write_views,LEVEL,VARIANT,SDC,CORNERS,STAGE): the block's abstract
# and one timing view per corner from a saved stage, each corner in a
# session of its own, copied into build/LEVEL/VARIANT
write_views = \
  echo 'source $(TOOLS_ROOT)/$(3)' > $(call orfs_results,$(1),$(2))/views.sdc && \
  $(foreach corner,$(4),\
    $(call orfs,$(1),$(2),run) CORNERS=$(corner) VIEWS_STAGE=$(5) \
      RUN_SCRIPT=$(TOOLS_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) > /dev/null && \
    cp $(call orfs_results,$(1),$(2))/$(1)_$(corner).lib $(call orfs_results,$(1),$(2))/$(1)_$(corner)_clock.txt \
      $(TOOLS_BUILD)/$(1)/$(2)/ && ) \
  cp $(call orfs_results,$(1),$(2))/$(1).lef $(TOOLS_BUILD)/$(1)/$(2)/

# $(call report_stage,LEVEL,VARIANT,STAGE): slack by clock and corner
report_stage = $(call orfs,$(1),$(2),run) \
  RUN_SCRIPT=$(TOOLS_ROOT)/flow/common/report_stage.tcl \
  RUN_LOG_NAME_STEM=report_$(3) \
  STAGE_NAME=$(3) \
  STAGE_REPORTS=$(TOOLS_BUILD)/$(1)/$(2)/reports/$(3) > /dev/null

# $(call top_slack,VARIANT): the placed top's slack by clock and mode, with
# the worst paths
top_slack = $(call orfs,ktex_top,$(1),run) NUM_CORES=$(CHECK_THREADS) \
  RUN_SCRIPT=$(TOOLS_ROOT)/flow/ktex_top/slack.tcl \
  RUN_LOG_NAME_STEM=slack \
  SLACK_REPORTS=$(TOOLS_BUILD)/ktex_top/$(1)/reports/3_place > /dev/null

# $(call check_routed,LEVEL,VARIANT,OPEN ITEMS): the routed layout gate on
# the finished database, its table in build/LEVEL/VARIANT/reports/6_final
check_routed = $(call orfs,$(1),$(2),run) NUM_CORES=$(CHECK_THREADS) \
  RUN_SCRIPT=$(TOOLS_ROOT)/flow/common/check_routed.tcl \
  RUN_LOG_NAME_STEM=check_routed \
  CHECK_OPEN='$(3)' \
  CHECK_REPORTS=$(TOOLS_BUILD)/$(1)/$(2)/reports/6_final > /dev/null

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# $(call check_floorplan,DEF,VARIANT,PIPE LEF,PIN TABLE,OTHER PIN TABLE)
check_floorplan = $(PYTHON) $(TOOLS_ROOT)/scripts/check_floorplan.py $(1) \
  --revision $(call revision_of,$(2)) --pipe-lef $(3) --pins $(4) \
  $(if $(5),--other-pins $(5))

# $(call move_instance,DEF,INSTANCE,UM EAST,NEW DEF): a copy of a placed DEF
# with one component moved
move_instance = awk -v name=$(2) -v shift=$(3) \
  '/^UNITS DISTANCE MICRONS/ { step = shift * $$4 } \
   $$1 == "-" && $$2 == name { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += step; break } } \
   { print }' $(1) > $(4)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Sign-off reads its inputs from the build folder that the make call names,
# as a path from the project's root.

# $(call signoff_early,CONFIG,VARIANT,LAYOUT,OUT)
signoff_early = $(SIGNOFF) run $(1) -j $(CHECK_THREADS) -D variant=$(2) -D build=$(BUILD) \
  --early $(3) --out $(4)

# $(call signoff_slack,CONFIG,VARIANT,OUT): the routed level's slack in
# every mode at every corner, against the pending list
signoff_slack = $(SIGNOFF) run $(1) -j $(CHECK_THREADS) -D variant=$(2) -D build=$(BUILD) \
  --only slack --out $(3)

# $(call signoff_bench,CONFIG,OUT): lock, design and the bench in Verilator
signoff_bench = $(SIGNOFF) run $(1) -j $(CHECK_THREADS) -D build=$(BUILD) \
  --only lock,design,bench --out $(2)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

BENCH_FLAGS     := --timescale 1ns/1ps +period_ns=0.6896

# $(call simulate,FILE LIST,TOP,SEED,PLUSARGS): the bench in four states
simulate = $(POPPY) sim -f $(1) --threads $(BENCH_THREADS) $(BENCH_FLAGS) --top $(2) \
  --seed $(3) +seed=$(3) $(4)

# $(call verilate,FILE LIST,TOP,FOLDER): the bench built in Verilator, as
# FOLDER/bench
verilate = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(BENCH_THREADS) --top-module $(2) --Mdir $(3) -o bench -f $(1) > $(3).log 2>&1

# $(call run_verilated,FOLDER,SEED,PLUSARGS)
run_verilated = $(1)/bench +seed=$(2) +period_ns=0.6896 $(3)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equivalence,TOP,SOURCES,NETLIST,HINTS,FOLDER,CLOCKS,BLACK BOXES)
# proves a netlist against the RTL. eqcheck refuses inputs in its working
# folder and paths through a link, and build/ is one, so the job runs in the
# real folder with its inputs one folder below. Clock gates that synthesis
# inferred stand for the enables they replace.
equivalence = \
  mkdir -p $(5)/inputs && \
  cp $(3) $(5)/inputs/netlist.v && \
  $(GATESYN) ref --top $(1) $(foreach lib,$(GATESYN_LIBS),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) --ignore-assertions \
    --findings $(5)/inputs/reference.findings -o $(5)/inputs/reference.v $(2) > $(5)/reference.log 2>&1 && \
  cd $$(realpath $(5)) && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(GATESYN_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "control_rule: off" \
    "clock_gates: as_enables" \
    "clock: [$(subst $(space),$(comma) ,$(6))]" \
    "hints: ['$(realpath $(4))']" \
    "threads: $(SYNTH_THREADS)" \
    "budget_wall_s: 600" > job.yaml && \
  $(EQCHECK) --config job.yaml > equivalence.log 2>&1

# $(call equivalence_final,TOP,SOURCES,ODB,HINTS,FOLDER,CLOCKS,BLACK BOXES):
# the last netlist of the layout flow proved against the RTL, in function
# mode. The scan outputs leave both designs, since the RTL ties them low
# and the netlist's chains drive them.
equivalence_final = \
  mkdir -p $(5)/inputs && \
  ODB_FILE=$(3) NETLIST_FILE=$(abspath $(5))/inputs/netlist.v NETLIST_DROP_PORTS=scan_out \
    $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) $(TOOLS_ROOT)/scripts/write_netlist.tcl > $(5)/netlist.log 2>&1 && \
  $(GATESYN) ref --top $(1) $(foreach lib,$(GATESYN_LIBS),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) --ignore-assertions \
    --remove-port scan_out --findings $(5)/inputs/reference.findings -o $(5)/inputs/reference.v $(2) > $(5)/reference.log 2>&1 && \
  cd $$(realpath $(5)) && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(GATESYN_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "control_rule: off" \
    "clock_gates: as_enables" \
    "constants: {scan_en: 0}" \
    "clock: [$(subst $(space),$(comma) ,$(6))]" \
    "hints: ['$(realpath $(4))']" \
    "threads: $(SYNTH_THREADS)" \
    "budget_wall_s: 900" > job.yaml && \
  $(EQCHECK) --config job.yaml > equivalence.log 2>&1

# $(call equivalence_summary,FOLDER): the verdict
equivalence_summary = grep -h "Verdict" $(1)/equivalence.log || tail -3 $(1)/equivalence.log
