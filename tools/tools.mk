# ============================================================================
# tools.mk : command lines of synthesis, layout and equivalence
# ============================================================================

# Variables and macros only. The top level's flow config includes this file
# into the ORFS Makefile too, so it defines no rule.

TOOLS_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOOLS_BUILD     := $(TOOLS_ROOT)/build

GATESYN         := gatesyn
LAYPNR          := $(shell command -v laypnr)
EQCHECK         := eqcheck
POPPY           := poppy

SYNTH_THREADS   := 8
PNR_THREADS     := 8

# Another draw of global placement, as in make place-pipe PLACE_SEED=2
PLACE_SEED      ?=

# Flip-flops must map to DFFHQN, whose SDFH twin takes their place for scan.
# The platform bars the rest, and the list goes on the command line because
# the platform overwrites any value in a design's config.
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

comma           := ,
empty           :=
space           := $(empty) $(empty)

# Netlists of the first step of each level, for the top level's flow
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
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(PLACE_SEED),GLOBAL_PLACEMENT_ARGS='-random_seed $(PLACE_SEED)') \
  $(3)

revision_of = $(if $(filter b0,$(1)),B0,A0)

orfs_results = $(TOOLS_BUILD)/$(1)/$(2)/orfs/results/asap7/$(1)/base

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
  SYNTH_DONT_USE='$(DONT_USE)' \
  SYNTH_BLACKBOXES='$(5)' \
  $(GATESYN) --run-record $(4)/run.json $(TOOLS_ROOT)/tools/synth.tcl > $(4)/synth.log 2>&1

# $(call synth_summary,FOLDER): cells, registers and the clock's reach
synth_summary = grep -h "FLOW-040" $(1)/synth.log || true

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

# $(call write_views,LEVEL,VARIANT,SDC,CORNERS): the block's abstract and
# one timing view per corner, each corner in a session of its own, copied
# into build/LEVEL/VARIANT
write_views = \
  echo 'source $(TOOLS_ROOT)/$(3)' > $(call orfs_results,$(1),$(2))/6_views.sdc && \
  $(foreach corner,$(4),\
    $(call orfs,$(1),$(2),run) CORNERS=$(corner) \
      RUN_SCRIPT=$(TOOLS_ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) > /dev/null && \
    cp $(call orfs_results,$(1),$(2))/$(1)_$(corner).lib $(TOOLS_BUILD)/$(1)/$(2)/ && ) \
  cp $(call orfs_results,$(1),$(2))/$(1).lef $(TOOLS_BUILD)/$(1)/$(2)/

# $(call report_stage,LEVEL,VARIANT,STAGE): slack by clock and corner
report_stage = $(call orfs,$(1),$(2),run) \
  RUN_SCRIPT=$(TOOLS_ROOT)/flow/common/report_stage.tcl \
  RUN_LOG_NAME_STEM=report_$(3) \
  STAGE_NAME=$(3) \
  STAGE_REPORTS=$(TOOLS_BUILD)/$(1)/$(2)/reports/$(3) > /dev/null

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call simulate,FILE LIST,TOP,SEED): the bench in four states
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equivalence,TOP,SOURCES,NETLIST,STAGES,FOLDER,CLOCKS,BLACK BOXES)
# proves a netlist against the RTL. eqcheck refuses inputs in its working
# folder and paths through a link, and build/ is one, so the job runs in the
# real folder with its inputs one folder below.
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
    "clock: [$(subst $(space),$(comma) ,$(6))]" \
    "hints: ['$(realpath $(4))']" \
    "budget_wall_s: 1800" > job.yaml && \
  $(EQCHECK) --config job.yaml > equivalence.log 2>&1

# $(call equivalence_summary,FOLDER): the verdict
equivalence_summary = grep -h "Verdict" $(1)/equivalence.log || tail -3 $(1)/equivalence.log
