# ============================================================================
# checks.mk : command lines of the flat timing and layout checks
# ============================================================================

# Variables and macros only, read after tools.mk. The Tcl scripts in
# scripts/ use OpenROAD's commands alone, and laypnr runs them here.

# ----------------------------------------------------------------------------
# Limits and inputs
# ----------------------------------------------------------------------------

CLOCK_SLEW_LIMIT_PS := 60
SLVT_LIMIT          := 0.35
CHANNEL_LIMIT_UM    := 12

# Extraction stops on opens and shorts. ALLOW_FAULTS=1 keeps its result
# while a layout is being mended, and the log names the nets.
ALLOW_FAULTS        ?= 0
EXTRACT_OPTIONS     := $(if $(filter 1,$(ALLOW_FAULTS)),-allow_connection_faults)

CHECK_CORNERS       := slow typ fast
CHECK_MODES         := func shift

# Libraries of each corner, LEFs and extraction rules, asked of the pipe's
# flow once on first use
CHECK_LIBS_slow = $(eval CHECK_LIBS_slow := $(call orfs_value,ktex_pipe,a0,SLOW_LIB_FILES))$(CHECK_LIBS_slow)
CHECK_LIBS_typ  = $(eval CHECK_LIBS_typ := $(call orfs_value,ktex_pipe,a0,TYP_LIB_FILES))$(CHECK_LIBS_typ)
CHECK_LIBS_fast = $(eval CHECK_LIBS_fast := $(call orfs_value,ktex_pipe,a0,FAST_LIB_FILES))$(CHECK_LIBS_fast)
CHECK_LEFS      = $(eval CHECK_LEFS := $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call orfs_value,ktex_pipe,a0,$(name))))$(CHECK_LEFS)
CHECK_PLATFORM  = $(eval CHECK_PLATFORM := $(call orfs_value,ktex_pipe,a0,PLATFORM_DIR))$(CHECK_PLATFORM)

# $(call check_tool,SCRIPT,LOG): one session of the layout tool
check_tool = $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS) $(TOOLS_ROOT)/scripts/$(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# $(call level_parasitics,DB,PREFIX,TREE,SDC,LEFS): PREFIX.v and PREFIX.spef
# of a saved layout, extracted if routed and estimated if placed. TREE=0
# also writes PREFIX.noclock.spef without the clock nets. LEFS are the
# abstracts of its partitions, which the extraction reads with the kit's.
level_parasitics = \
  LEVEL_DB=$(1) LEVEL_OUT=$(2) LEVEL_TREE=$(3) LEVEL_SDC=$(TOOLS_ROOT)/$(4) \
  LEVEL_LIBS='$(CHECK_LIBS_slow)' LEVEL_RC=$(CHECK_PLATFORM)/setRC.tcl \
  LEVEL_RCX=$(CHECK_PLATFORM)/rcx_patterns.rules LEVEL_EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' \
  LEVEL_LEFS='$(CHECK_LEFS) $(5)' LEVEL_THREADS=$(CHECK_THREADS) \
  $(call check_tool,level_parasitics.tcl,$(2).log) && tail -n 1 $(2).log && \
  echo "  $$(grep -c RCX-0572 $(2).log) nets touch metal of another net"

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# $(call pipe_alone,PIPE,CORNER,MODE,FOLDER): the pipe timed alone, the
# reference of the flat run
pipe_alone = \
  FLAT_LEVEL=ktex_pipe FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_REPORTS=$(4) \
  FLAT_LEFS='$(CHECK_LEFS)' FLAT_LIBS='$(CHECK_LIBS_$(2))' FLAT_PIPE=$(1) \
  FLAT_SDC=$(TOOLS_ROOT)/constraints/ktex_pipe_$(3).sdc \
  $(call check_tool,flat_timing.tcl,$(4).log)

# $(call flat_timing,TOP,TREE,PIPE,CORNER,MODE,FOLDER,PIPE FOLDER): the top
# and its six pipes in one netlist
flat_timing = \
  FLAT_LEVEL=ktex_top FLAT_CORNER=$(4) FLAT_MODE=$(5) FLAT_REPORTS=$(6) \
  FLAT_LEFS='$(CHECK_LEFS)' FLAT_LIBS='$(CHECK_LIBS_$(4))' FLAT_TOP=$(1) FLAT_TOP_TREE=$(2) \
  FLAT_PIPE=$(3) FLAT_PIPE_ALONE=$(7)/pipe_alone.dict \
  FLAT_SDC=$(TOOLS_ROOT)/constraints/ktex_top_$(5).sdc \
  $(call check_tool,flat_timing.tcl,$(6).log)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# $(call clock_tree,LEVEL,NETLIST,CORNER,MODE,FOLDER,PIPE VIEWS): one
# level's trees at one corner and mode; the top reads the pipe's abstract
# and timing view of the corner from PIPE VIEWS
clock_tree = \
  CLOCK_LEVEL=$(1) CLOCK_CORNER=$(3) CLOCK_MODE=$(4) CLOCK_REPORTS=$(5) \
  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT_PS) CLOCK_NETLIST=$(2) \
  CLOCK_LEFS='$(CHECK_LEFS) $(if $(6),$(6)/ktex_pipe.lef)' \
  CLOCK_LIBS='$(CHECK_LIBS_$(3)) $(if $(6),$(6)/ktex_pipe_$(3).lib)' \
  CLOCK_SDC=$(TOOLS_ROOT)/constraints/$(1)_$(4).sdc \
  $(call check_tool,clock_tree.tcl,$(5).log)

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

# $(call layout_figures,LEVEL,DB,FOLDER,REVISION): utilization, channels
# and SLVT share. The top's run also sums the block from the pipe's, which
# must run first into the same folder.
layout_figures = \
  FIGURES_LEVEL=$(1) FIGURES_DB=$(2) FIGURES_REPORTS=$(3) \
  FIGURES_PIPE=$(3)/ktex_pipe.dict FIGURES_SLVT_LIMIT=$(SLVT_LIMIT) \
  FIGURES_CHANNEL_LIMIT=$(CHANNEL_LIMIT_UM) \
  FIGURES_PLANNED=$$(tclsh $(TOOLS_ROOT)/flow/ktex_top/floorplan_sizes.tcl $(4) pipe_utilization) \
  $(call check_tool,layout_figures.tcl,$(3)/$(1).log)

# ----------------------------------------------------------------------------
# Scan enable timing
# ----------------------------------------------------------------------------

STA                 := $(shell command -v sta)

# $(call scan_timing,LEVEL,NETLIST,VIEWS,MODE,SDC,FOLDER,LOG): one mode's
# session in OpenSTA alone, without layout data, since it asks only which
# ends are timed
scan_timing = \
  SCAN_LEVEL=$(1) SCAN_NETLIST=$(2) SCAN_LIBS="$(CHECK_LIBS_slow) $(3)" SCAN_MODE=$(4) \
  SCAN_SDC=$(TOOLS_ROOT)/$(5) SCAN_REPORTS=$(6) \
  $(STA) -no_init -no_splash -exit $(TOOLS_ROOT)/scripts/scan_timing.tcl > $(7) 2>&1
