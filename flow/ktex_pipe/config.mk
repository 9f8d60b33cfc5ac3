# ============================================================================
# config.mk : layout settings of the sampler pipe
# ============================================================================

PIPE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(PIPE_DIR)/../..)

export PLATFORM          = asap7
export DESIGN_NAME       = ktex_pipe
export DESIGN_NICKNAME   = ktex_pipe

# Synthesis runs ahead of the flow and leaves its netlist in the results.
export VERILOG_FILES     =
export SDC_FILE          = $(ROOT_DIR)/constraints/ktex_pipe_flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so the clock tree and the flow's own buffers use it.
# SLVT serves the late paths of a 690 ps clock, and RVT keeps leakage down
# where paths have slack.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast

MACRO_NAMES              = fakeregfile_128x64 fakeram_32x46
MACRO_LEFS               = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS               = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS   = $(MACRO_LEFS)
export ADDITIONAL_LIBS   = $(MACRO_LIBS)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYP_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDER_MAP_FILE    =
export GDS_ALLOW_EMPTY   = fake.*

# DONT_USE_CELLS comes from the make command line, since the platform
# overwrites any value given here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL             = $(PIPE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL            = $(ROOT_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL           = $(PIPE_DIR)/macros.tcl
export PDN_TCL                       = $(PIPE_DIR)/pdn.tcl
export POST_PDN_TCL                  = $(PIPE_DIR)/sram_pin_access.tcl
export MACRO_PLACE_HALO              = 1 1
export MACRO_ROWS_HALO_X             = 6
export MACRO_ROWS_HALO_Y             = 2
export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M5
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PIPE_DIR)/scan.tcl
export PRE_IO_PLACEMENT_TCL          = $(PIPE_DIR)/pins.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ROOT_DIR)/flow/common/pre_repair.tcl
export PLACE_DENSITY                 = 0.75
export TNS_END_PERCENT               = 100

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again
# after it, and repair runs only then.
export SKIP_CTS_REPAIR_TIMING        = 1
export PRE_CTS_TCL                   = $(ROOT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL                  = $(ROOT_DIR)/flow/common/post_cts.tcl
export CTS_SDC_FILE                  = $(SDC_FILE)
export HOLD_SLACK_MARGIN             = 10

# Inside the top the pipe's clock pins see an edge of 40 to 50 ps, where the
# pipe's own run drives them ideally. With no margin, each pipe's period
# check in the top's run missed by 1.7 ps (run top-a0-r4).
export SETUP_SLACK_MARGIN            = 10

# The pipe's result and miss outputs run on into the top's long wires. With
# BUFx2 at these ports, 68 pins of the top broke the 320 ps slew limit at
# the slow corner, the worst at u_pipe2/pres_data[85] (run top-a0-r4).
export PORT_OUTPUT_BUFFER            = BUFx6f_ASAP7_75t_R
export SKIP_REPORT_METRICS           = 1
