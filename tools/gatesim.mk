# ============================================================================
# gatesim.mk : netlists from layout and their gate-level simulations
# ============================================================================

# Variables and macros only, included after tools.mk, whose tool names and
# paths they use.

GATESIM_THREADS := 4
CELL_MODELS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS     := $(TOOLS_ROOT)/models/fakeram_32x46.sv $(TOOLS_ROOT)/models/fakeregfile_128x64.sv

# Netlists run without the kit's specify blocks, in four states from X.
# The RTL takes the project's clock-gate model, which the netlists do not
# need.
GATESIM_FLAGS   := -nospecify --timescale 1ns/1ps --threads $(GATESIM_THREADS)
RTLSIM_MODELS   := $(SRAM_MODELS) $(TOOLS_ROOT)/models/ICGx1_ASAP7_75t_R.sv

# Orders of the first release in the reset runs
RESET_ORDERS    := together core_first fabric_first

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# $(call write_netlist,ODB,NETLIST): logical netlist of a layout database
write_netlist = ODB_FILE=$(1) NETLIST_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(GATESIM_THREADS) \
  $(TOOLS_ROOT)/scripts/write_netlist.tcl > $(2).log 2>&1

# $(call netlist_files,FOLDER,BENCH,NETLISTS): simulation copies of the
# netlists and the file list FOLDER/netlist.f
netlist_files = $(PYTHON) $(TOOLS_ROOT)/scripts/gate_netlist.py \
  $(foreach netlist,$(3),--netlist $(netlist)) --bench $(2) --cell-models $(CELL_MODELS) \
  $(foreach model,$(SRAM_MODELS),--model $(model)) --out $(1) --list netlist.f

# $(call rtl_files,FOLDER,BENCH,SOURCES): the file list FOLDER/rtl.f
rtl_files = mkdir -p $(1) && printf '%s\n' $(abspath $(3) $(RTLSIM_MODELS) $(2)) > $(1)/rtl.f

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# $(call scan_shift,TOP,NETLIST,BLOCK NETLISTS,FOLDER,OPTIONS): the chains
# traced through the netlist, then shifted in the simulator. Only a run
# that reaches its pass line passes.
scan_shift = \
  $(PYTHON) $(TOOLS_ROOT)/scripts/scan_shift.py --top $(1) --netlist $(2) \
    $(foreach netlist,$(3),--block-netlist $(netlist)) --cell-models $(CELL_MODELS) \
    $(foreach model,$(SRAM_MODELS),--model $(model)) --out $(4) $(5) && \
  { $(POPPY) sim -f $(4)/scan_shift.f --top scan_shift_tb $(GATESIM_FLAGS) > $(4)/simulation.log 2>&1; \
    status=$$?; \
    grep -h "^scan_out\|^chain \|^ *[0-9]* *clk\|^scan shift\|FATAL\|rror" $(4)/simulation.log; \
    test $$status -eq 0 && grep -q '^scan shift: \([0-9]*\) of \1 chains pass$$' $(4)/simulation.log; }

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# $(call reset_runs,FILE LIST,TOP,FOLDER,FLAGS): the reset bench once for
# each order, each log in FOLDER. Fails if any run misses its pass line.
reset_runs = \
  failed=0; \
  for order in $(RESET_ORDERS); do \
    log=$(3)/reset_$$order.log; \
    $(POPPY) sim -f $(1) --top $(2) $(4) +order=$$order > $$log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && grep -q '^reset: 4 of 4 outputs pass$$' $$log; then \
      echo "reset $$order: pass"; \
    else \
      failed=$$((failed + 1)); echo "reset $$order: FAIL, log in $$log"; \
    fi; \
    sed -n '/^output/,/^reset:/p' $$log | sed 's/^/    /'; \
  done; \
  test $$failed -eq 0
