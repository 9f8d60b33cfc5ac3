# ============================================================================
# ir.mk : static IR drop of both levels in laypnr
# ============================================================================

# Macros only, for a make file that includes tools.mk first. Each step is
# one laypnr session of scripts/static_ir.tcl in its level's flow
# environment. The saved stages are copied into FOLDER first, so that a
# flow that rewrites them meanwhile changes no result.

# Every Nth M9 strap and M8 crossing of the top feeds it, 1 for all
IR_SOURCE_STEP  ?= 1

# A step takes seconds, so one that hangs is stopped and fails
IR_TIMEOUT_S    ?= 900

# Seed of the workload run and the top's scope in its trace
IR_SEED         ?= 1
IR_SCOPE        := ktex_tb/dut

# $(call static_ir,VARIANT,STEP,LEVEL,STAGE,FOLDER)
static_ir = timeout $(IR_TIMEOUT_S) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOOLS_ROOT)/flow/$(3)/config.mk \
  WORK_HOME=$(abspath $(5))/orfs \
  RESULTS_DIR=$(abspath $(5))/$(3) \
  FLOW_VARIANT=base \
  KTEX_REVISION=$(call revision_of,$(1)) \
  KTEX_BUILD=$(TOOLS_BUILD) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(CHECK_THREADS) \
  IR_STEP=$(2) \
  IR_STAGE=$(4) \
  IR_FOLDER=$(abspath $(5)) \
  IR_SOURCE_STEP=$(IR_SOURCE_STEP) \
  IR_ACTIVITY=$(abspath $(5))/activity/workload.saif \
  IR_SCOPE=$(IR_SCOPE) \
  RUN_SCRIPT=$(TOOLS_ROOT)/scripts/static_ir.tcl \
  RUN_LOG_NAME_STEM=ir_$(2) \
  run > $(5)/$(3).$(2).log 2>&1

# $(call static_ir_input,LEVEL,VARIANT,STAGE,FOLDER)
static_ir_input = \
  mkdir -p $(4)/$(1) && \
  cp $(TOOLS_BUILD)/$(1)/$(2)/$(3).odb $(TOOLS_BUILD)/$(1)/$(2)/$(3).sdc $(4)/$(1)/ && \
  (cd $(4) && sha256sum $(1)/$(3).odb) >> $(4)/inputs.sha256

# ----------------------------------------------------------------------------
# Workload's activity
# ----------------------------------------------------------------------------

# The bench with tracing stops Verilator 5.046 with an internal error in its
# localize step, and -O0 avoids it. The tag arrays hold 64 entries, more
# than Verilator traces by default, so arrays and vectors of any size are
# traced.
ACTIVITY_FLAGS  := --trace -O0 --trace-max-array 65536 --trace-max-width 65536

# $(call activity_run,FOLDER,PLUSARGS,LOG): the workload run, which must
# pass as in the bench's own runs
activity_run = \
  $(call run_verilated,$(1)/verilator,$(IR_SEED),+test=workload $(2)) > $(3) 2>&1 && \
  grep -q "BENCH PASS" $(3) && ! grep -q "BENCH FAIL" $(3)

# $(call workload_activity,BENCH LIST,FOLDER,TOP NETLIST,PIPE NETLIST): the
# bench built with tracing, a first run for its steady-state window, a
# second traced from the window's start, and FOLDER/workload.saif with the
# window's activity in the netlists' names. Both runs must show the same
# window. The trace is removed once read, since it takes some 650 MB.
workload_activity = { \
  mkdir -p $(2) && \
  { cat $(1); echo $(TOOLS_ROOT)/tests/power/ktex_activity_dump.sv; } > $(2)/bench.f && \
  $(VERILATOR) --binary --timing --timescale 1ns/1ps $(ACTIVITY_FLAGS) -Wno-fatal -Wno-lint -Wno-style \
    -j $(BENCH_THREADS) --top-module ktex_tb --Mdir $(2)/verilator -o bench -f $(2)/bench.f \
    > $(2)/verilator.log 2>&1 && \
  $(call activity_run,$(2),+dump=$(2)/unused.vcd +dump_start_ns=1000000000,$(2)/window.log) && \
  start=$$(sed -n 's/^FIGURE workload_start_ns \([0-9]*\)$$/\1/p' $(2)/window.log) && \
  end=$$(sed -n 's/^FIGURE workload_end_ns \([0-9]*\)$$/\1/p' $(2)/window.log) && \
  test -n "$$start" -a -n "$$end" && \
  $(call activity_run,$(2),+dump=$(2)/workload.vcd +dump_start_ns=$$start,$(2)/trace.log) && \
  test "$$(grep '^FIGURE' $(2)/window.log)" = "$$(grep '^FIGURE' $(2)/trace.log)" && \
  $(PYTHON) $(TOOLS_ROOT)/scripts/workload_activity.py --vcd $(2)/workload.vcd \
    --start-ns $$start --end-ns $$end --level $(IR_SCOPE) $(3) --block $(4) \
    --saif $(2)/workload.saif --summary $(2)/activity.txt > $(2)/activity.log 2>&1; \
  status=$$?; rm -f $(2)/workload.vcd $(2)/unused.vcd; test $$status -eq 0; }

# ----------------------------------------------------------------------------
# Stack
# ----------------------------------------------------------------------------

# $(call static_ir_stack,VARIANT,PIPE STAGE,TOP STAGE,FOLDER,BENCH LIST):
# netlists of both databases, the workload's activity in their names, the
# pipes' feed points from the top, each pipe copy fed there with its own
# activity, then the top with the pipes' power on their pins and both
# levels added. Each step fails on a missing input, an unread line, an
# activity that annotates too few registers or a drop over its limit. The
# top still runs after a pipe over its own limit, so that the stack is
# known, and the whole then fails.
static_ir_stack = \
  rm -rf $(4) && mkdir -p $(4) && \
  $(call static_ir_input,ktex_pipe,$(1),$(2),$(4)) && \
  $(call static_ir_input,ktex_top,$(1),$(3),$(4)) && \
  $(call static_ir,$(1),netlist,ktex_pipe,$(2),$(4)) && \
  $(call static_ir,$(1),netlist,ktex_top,$(3),$(4)) && \
  $(call workload_activity,$(5),$(4)/activity,$(4)/ktex_top.v,$(4)/ktex_pipe.v) && \
  $(call static_ir,$(1),feeds,ktex_top,$(3),$(4)) && \
  { $(call static_ir,$(1),pipe,ktex_pipe,$(2),$(4)); pipe_status=$$?; \
    $(call static_ir,$(1),top,ktex_top,$(3),$(4)) && test $$pipe_status -eq 0; }

# $(call static_ir_summary,FOLDER)
static_ir_summary = cat $(1)/inputs.sha256 $(1)/activity/activity.txt $(1)/top.results 2>/dev/null | \
  grep -v '^unmapped' || tail -n 5 $(1)/*.log $(1)/activity/*.log
