# ============================================================================
# config.mk : top-level flow of the sampler, floorplan through placement
# ============================================================================

KTEX_ROOT                    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW                     := $(KTEX_ROOT)/flow/ktex_top
SIZES                        := tclsh $(TOP_FLOW)/floorplan_sizes.tcl

-include $(KTEX_ROOT)/tools/tools.mk

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME           =  ktex_top
export DESIGN_NICKNAME       =  ktex_top
export PLATFORM              =  asap7

# A0 is the first tape-out, B0 the re-closure after the load-store strip
export KTEX_REVISION         ?= A0
VARIANT                      =  $(if $(filter B0,$(KTEX_REVISION)),b0,a0)
export WORK_HOME             ?= $(TOOLS_BUILD)/ktex_top/$(VARIANT)/orfs

export SYNTH_NETLIST_FILES   ?= $(TOP_NETLIST)
export SDC_FILE              ?= $(KTEX_ROOT)/constraints/ktex_top_flow.sdc

# ============================================================================
# Libraries
# ============================================================================

export CORNER                =  WC
export ASAP7_USE_VT          ?= LVT RVT SLVT

# The pipe's own abstract and slow timing view once its flow has written
# them, else the stand-in, drawn again whenever the floorplan sizes change.
# The pipe's views from placement have ideal clocks, so paths into and out
# of the pipe leave out its clock tree until the views of the routed pipe
# replace them.
PIPE_FLOW_VIEWS              =  $(TOOLS_BUILD)/ktex_pipe/$(VARIANT)
STANDIN_VIEWS                =  $(TOOLS_BUILD)/ktex_top/standin/$(KTEX_REVISION)
PIPE_LEF                     ?= $(firstword $(wildcard $(PIPE_FLOW_VIEWS)/ktex_pipe.lef) $(STANDIN_VIEWS)/ktex_pipe.lef)
PIPE_LIB                     ?= $(firstword $(wildcard $(PIPE_FLOW_VIEWS)/ktex_pipe_slow.lib) $(STANDIN_VIEWS)/ktex_pipe_slow.lib)
STANDIN_STALE                =  $(shell test $(STANDIN_VIEWS)/ktex_pipe_slow.lib -nt $(TOP_FLOW)/floorplan_sizes.tcl || echo stale)
ifneq ($(and $(findstring $(STANDIN_VIEWS),$(PIPE_LEF) $(PIPE_LIB)),$(STANDIN_STALE)),)
  $(shell tclsh $(TOP_FLOW)/pipe_standin.tcl $(KTEX_REVISION) $(STANDIN_VIEWS))
endif
export ADDITIONAL_LEFS       += $(PIPE_LEF)
export ADDITIONAL_LIBS       += $(PIPE_LIB)

# Repair sees the slow and the fast corner, each with the pipe's view of
# that corner, so that hold into and out of the pipes is repaired where it
# is tightest
PIPE_FAST_LIB                ?= $(firstword $(wildcard $(PIPE_FLOW_VIEWS)/ktex_pipe_fast.lib) $(PIPE_LIB))
export CORNERS               =  slow fast
export SLOW_LIB_FILES        =  $(WC_NLDM_LIB_FILES) $(PIPE_LIB)
export FAST_LIB_FILES        =  $(BC_NLDM_LIB_FILES) $(PIPE_FAST_LIB)

# The top's own typical view for integration reads the pipe's typical one
PIPE_TYP_LIB                 ?= $(firstword $(wildcard $(PIPE_FLOW_VIEWS)/ktex_pipe_typ.lib) $(PIPE_LIB))
export TYP_LIB_FILES         =  $(TC_NLDM_LIB_FILES) $(PIPE_TYP_LIB)

# ============================================================================
# Floorplan
# ============================================================================

export DIE_AREA              := $(shell $(SIZES) $(KTEX_REVISION) die_polygon)
export CORE_AREA             := $(shell $(SIZES) $(KTEX_REVISION) core_polygon)

# The floorplan's repair and the repair after placement resize cells before
# any stock step bars the platform's weak cells, so bar them first
export PRE_FLOORPLAN_TCL     =  $(KTEX_ROOT)/flow/common/dont_use.tcl
export FOOTPRINT_TCL         =  $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL    =  $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL   =  $(TOP_FLOW)/partitions.tcl
export POST_TAPCELL_TCL      =  $(TOP_FLOW)/taps.tcl
export PDN_TCL               =  $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL          =  $(TOP_FLOW)/grid_trim.tcl
export POST_GLOBAL_PLACE_TCL =  $(TOP_FLOW)/scan.tcl

# Rows stop one row and four sites short of a partition, so that no rail
# meets its obstructions. The spine and channels need every other row.
export MACRO_ROWS_HALO_X     =  0.216
export MACRO_ROWS_HALO_Y     =  0.27

# ============================================================================
# Routing layers
# ============================================================================

# M8 and M9 carry only supplies
export MIN_ROUTING_LAYER     =  M2
export MAX_ROUTING_LAYER     =  M7
export MIN_CLK_ROUTING_LAYER =  M4
export FASTROUTE_TCL         =  $(TOP_FLOW)/fastroute.tcl

# ============================================================================
# Placement
# ============================================================================

# The spine's cells average about 55% of its rows. At a target of 0.80 the
# request unit packed its west end to 0.85 before hold buffers came, and the
# router left 57 faults and clock wires of 86 um there (run top-a0-r3).
export PLACE_DENSITY         ?= 0.62
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(KTEX_ROOT)/flow/common/pre_repair.tcl

# Port budgets leave 359 ps inside for requests and 394 ps for results, and
# a port buffer takes some 35 ps of that. Repair still buffers long nets,
# and the few ports that it leaves bare get a buffer before repair.
export DONT_BUFFER_PORTS     =  1
export SKIP_REPORT_METRICS   =  1
export NUM_CORES             ?= 8

# ============================================================================
# Clock tree and repair
# ============================================================================

# Port budgets follow the built tree, so the constraints are read again
# after it, and repair runs only then. The pipes' timing views carry their
# own tree's latency, which the top's tree balances against its registers.
export SKIP_CTS_REPAIR_TIMING =  1
export PRE_CTS_TCL           =  $(KTEX_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL          =  $(TOP_FLOW)/post_cts.tcl
export CLOCK_REPAIR_TCL      =  $(KTEX_ROOT)/tools/hooks/clock_repair.tcl
export PIPE_CLOCK_LATENCY    =  $(PIPE_FLOW_VIEWS)/ktex_pipe_slow_clock.txt
export CTS_SDC_FILE          =  $(SDC_FILE)
export HOLD_SLACK_MARGIN     =  10

# ============================================================================
# Routing
# ============================================================================

# Repair on the global routes buffered 57,000 of the top's 43,000 nets
# against margins that no limit asks for, and the routes then overflowed
# (run top-a0-r1). The stock repair is skipped, and the hook repairs only
# setup and hold on the global routes.
export SKIP_INCREMENTAL_REPAIR =  1
export POST_GLOBAL_ROUTE_TCL =  $(KTEX_ROOT)/flow/common/grt_repair.tcl

# The top's hold into and out of the pipes and along its scan chains is
# closed on the routed layout, where the global routes' repair left it
# 45 to 80 ps short (run top-a0-r2)
export POST_DETAIL_ROUTE_TCL =  $(KTEX_ROOT)/tools/hooks/routed_repair.tcl

# ============================================================================
# Finishing
# ============================================================================

# Each partition's GDS comes from the pipe's own flow, in the copy that the
# finish stage makes with the pipe's cells renamed. The SRAMs inside it
# have no layout of the kit's, so the merge must accept them empty.
export ADDITIONAL_GDS        =  $(TOOLS_BUILD)/ktex_top/$(VARIANT)/ktex_pipe_merge.gds
export GDS_ALLOW_EMPTY       =  fake.*
export PRE_FINAL_REPORT_TCL  =  $(TOP_FLOW)/final_rc.tcl
