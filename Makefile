# ============================================================================
# Makefile : build targets of the sampler
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := help

VARIANT       ?= a0

# A path from the project's root, such as build/ci_try for a clean trial
BUILD         ?= build
export KTEX_BUILD := $(abspath $(BUILD))

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

json_list = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))

TOP_RTL       = $(call json_list,design.json,["files"])
PIPE_RTL      = $(call json_list,designs/ktex_pipe.json,["files"])
SHARED_SDC    = constraints/ktex_clocks.tcl constraints/ktex_derates.tcl
PIPE_SDC      = $(SHARED_SDC) constraints/ktex_pipe_ports.tcl $(wildcard constraints/ktex_pipe_*.sdc)
TOP_SDC       = $(SHARED_SDC) constraints/ktex_top_ports.tcl $(wildcard constraints/ktex_top_*.sdc)

PIPE          := $(BUILD)/ktex_pipe
TOP           := $(BUILD)/ktex_top
PIPE_VARIANT  := $(PIPE)/$(VARIANT)
TOP_VARIANT   := $(TOP)/$(VARIANT)

FLOW_COMMON   := $(wildcard flow/common/*.tcl)
PIPE_FLOW     := $(wildcard flow/ktex_pipe/*) flow/ktex_top/floorplan_sizes.tcl
TOP_FLOW      := $(wildcard flow/ktex_top/*)
PIPE_VIEWS    := $(PIPE_VARIANT)/ktex_pipe.lef $(foreach corner,slow typ fast,$(PIPE_VARIANT)/ktex_pipe_$(corner).lib)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call stage,FOLDER,INPUTS,COMMAND) runs COMMAND unless the contents of
# INPUTS and the command itself hash as they did at the last good run. The
# hash lands in FOLDER/inputs.sha256 only when the command succeeds, so a
# failed or interrupted stage always runs again. Sources are edited while
# stages run, so a stage whose inputs changed under it fails, since its
# output then matches neither version.
quote = '$(subst ','"'"',$(1))'
stage_sum = $$( { sha256sum $(sort $(1)); printf '%s\n' $(call quote,$(2)); } | sha256sum | cut -c1-64 )

define stage
	@mkdir -p $(1)
	@sum=$(call stage_sum,$(2),$(3)); \
	if [ -f $(1)/inputs.sha256 ] && [ "$$(cat $(1)/inputs.sha256)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1)/inputs.sha256; \
	  echo "$(1): running"; \
	  if ( $(3) ); then \
	    if [ "$(call stage_sum,$(2),$(3))" = "$$sum" ]; then \
	      echo "$$sum" > $(1)/inputs.sha256; \
	    else \
	      echo "$(1): inputs changed while the stage ran"; \
	    fi; \
	  fi; \
	fi; \
	test -f $(1)/inputs.sha256
endef

# ----------------------------------------------------------------------------
# Pipe
# ----------------------------------------------------------------------------

.PHONY: synth-pipe equiv-pipe floorplan-pipe place-pipe views-pipe early-pipe
.PHONY: cts-pipe route-pipe finish-pipe

synth-pipe:
	$(call stage,$(PIPE)/synth,$(PIPE_RTL) $(PIPE_SDC) tools/synth.tcl tools/tools.mk flow/ktex_pipe/config.mk,\
	  rm -rf $(PIPE)/synth/stages $(PIPE)/synth/hints && \
	  $(call synthesize,ktex_pipe,$(PIPE_RTL),constraints/ktex_pipe_flow.sdc,$(PIPE)/synth))
	@$(call synth_summary,$(PIPE)/synth)

equiv-pipe: synth-pipe
	$(call stage,$(PIPE)/equiv,$(PIPE_RTL) $(PIPE)/synth/ktex_pipe.v tools/tools.mk,\
	  $(call equivalence,ktex_pipe,$(PIPE_RTL),$(PIPE)/synth/ktex_pipe.v,$(PIPE)/synth/hints,$(PIPE)/equiv,clk_core clk_fabric))
	@$(call equivalence_summary,$(PIPE)/equiv)

floorplan-pipe: synth-pipe
	$(call stage,$(PIPE_VARIANT)/floorplan,$(PIPE)/synth/ktex_pipe.v $(PIPE_SDC) $(PIPE_FLOW) $(FLOW_COMMON) tools/tools.mk,\
	  $(call floorplan_stage,ktex_pipe,$(VARIANT),$(PIPE)/synth/ktex_pipe.v,constraints/ktex_pipe_flow.sdc,$(PIPE_VARIANT)/floorplan))

place-pipe: floorplan-pipe
	$(call stage,$(PIPE_VARIANT)/place,$(PIPE_VARIANT)/2_floorplan.odb $(PIPE_FLOW) $(FLOW_COMMON) tools/tools.mk,\
	  $(call place_stage,ktex_pipe,$(VARIANT),$(PIPE_VARIANT)/place) && \
	  $(call report_stage,ktex_pipe,$(VARIANT),3_place))
	@cat $(PIPE_VARIANT)/reports/3_place/slack.txt


early-pipe: place-pipe
	$(call signoff_early,signoff/ktex_pipe.toml,$(VARIANT),$(PIPE_VARIANT)/3_place.def,$(BUILD)/signoff/ktex_pipe-$(VARIANT).early)

cts-pipe: place-pipe
	$(call stage,$(PIPE_VARIANT)/cts,$(PIPE_VARIANT)/3_place.odb $(PIPE_FLOW) $(FLOW_COMMON) $(PIPE_SDC) tools/tools.mk,\
	  $(call orfs,ktex_pipe,$(VARIANT),do-cts) > $(PIPE_VARIANT)/cts/flow.log 2>&1 && \
	  $(call save_stage,ktex_pipe,$(VARIANT),4_cts))

route-pipe: cts-pipe
	$(call stage,$(PIPE_VARIANT)/route,$(PIPE_VARIANT)/4_cts.odb $(PIPE_FLOW) tools/tools.mk,\
	  $(call orfs,ktex_pipe,$(VARIANT),do-route) > $(PIPE_VARIANT)/route/flow.log 2>&1 && \
	  $(call save_stage,ktex_pipe,$(VARIANT),5_route))

finish-pipe: route-pipe
	$(call stage,$(PIPE_VARIANT)/finish,$(PIPE_VARIANT)/5_route.odb $(PIPE_FLOW) tools/tools.mk,\
	  $(call orfs,ktex_pipe,$(VARIANT),do-finish do-gds) > $(PIPE_VARIANT)/finish/flow.log 2>&1 && \
	  $(call save_stage,ktex_pipe,$(VARIANT),6_final) && \
	  cp $(call orfs_results,ktex_pipe,$(VARIANT))/6_final.gds $(PIPE_VARIANT)/ && \
	  cp $(call orfs_results,ktex_pipe,$(VARIANT))/6_final.v $(PIPE_VARIANT)/)

# The top places and routes on the routed pipe's abstract and timing views
views-pipe: finish-pipe
	$(call stage,$(PIPE_VARIANT)/views,$(PIPE_VARIANT)/6_final.odb $(PIPE_SDC) flow/common/write_views.tcl tools/tools.mk,\
	  $(call write_views,ktex_pipe,$(VARIANT),constraints/ktex_pipe_views.sdc,slow typ fast,6_final))

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

.PHONY: synth-top equiv-top floorplan-top place-top check-top check-top-moved early-top
.PHONY: cts-top route-top finish-top

synth-top:
	$(call stage,$(TOP)/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,\
	  rm -rf $(TOP)/synth/stages $(TOP)/synth/hints && \
	  $(call synthesize,ktex_top,$(TOP_RTL),constraints/ktex_top_flow.sdc,$(TOP)/synth,ktex_pipe))
	@$(call synth_summary,$(TOP)/synth)

equiv-top: synth-top
	$(call stage,$(TOP)/equiv,$(TOP_RTL) $(TOP)/synth/ktex_top.v tools/tools.mk,\
	  $(call equivalence,ktex_top,$(TOP_RTL),$(TOP)/synth/ktex_top.v,$(TOP)/synth/hints,$(TOP)/equiv,clk_core clk_fabric,ktex_pipe))
	@$(call equivalence_summary,$(TOP)/equiv)

# The top places on the pipe's own abstract and slow timing view
floorplan-top: synth-top views-pipe
	$(call stage,$(TOP_VARIANT)/floorplan,$(TOP)/synth/ktex_top.v $(PIPE_VIEWS) $(TOP_SDC) $(TOP_FLOW) $(FLOW_COMMON) tools/tools.mk,\
	  $(call floorplan_stage,ktex_top,$(VARIANT),$(TOP)/synth/ktex_top.v,constraints/ktex_top_flow.sdc,$(TOP_VARIANT)/floorplan) && \
	  cp $(call orfs_results,ktex_top,$(VARIANT))/pins.tsv $(TOP_VARIANT)/pins.tsv)

place-top: floorplan-top
	$(call stage,$(TOP_VARIANT)/place,$(TOP_VARIANT)/2_floorplan.odb $(PIPE_VIEWS) $(TOP_FLOW) $(FLOW_COMMON) tools/tools.mk,\
	  $(call place_stage,ktex_top,$(VARIANT),$(TOP_VARIANT)/place) && \
	  $(call top_slack,$(VARIANT)))
	@cat $(TOP_VARIANT)/reports/3_place/slack.txt

# B0's pins are held against A0's table, which place-top VARIANT=a0 leaves
check-top: place-top
	$(call check_floorplan,$(TOP_VARIANT)/3_place.def,$(VARIANT),$(PIPE_VARIANT)/ktex_pipe.lef,$(TOP_VARIANT)/pins.tsv,$(if $(filter b0,$(VARIANT)),$(TOP)/a0/pins.tsv))

# The check must fail on a layout that breaks the floorplan: u_pipe2 moved
# 4.32 um east, which keeps it on the grid but narrows one channel.
MOVED_DEF     := $(TOP)/a0/check_moved/pipe2_moved.def

check-top-moved:
	@mkdir -p $(dir $(MOVED_DEF))
	@$(call move_instance,$(TOP)/a0/3_place.def,u_pipe2,4.32,$(MOVED_DEF))
	@if $(call check_floorplan,$(MOVED_DEF),a0,$(PIPE)/a0/ktex_pipe.lef,$(TOP)/a0/pins.tsv) > $(MOVED_DEF).log 2>&1; then \
	  cat $(MOVED_DEF).log; echo "check-top-moved: the floorplan check passed a moved partition"; exit 1; \
	fi
	@cat $(MOVED_DEF).log
	@grep -q "MISS  partitions: u_pipe2" $(MOVED_DEF).log || \
	  { echo "check-top-moved: the floorplan check failed, but not on the moved partition"; exit 1; }
	@echo "check-top-moved: the floorplan check failed on the moved partition, as it must"

early-top: place-top
	$(call signoff_early,signoff/ktex_top.toml,$(VARIANT),$(TOP_VARIANT)/3_place.def,$(BUILD)/signoff/ktex_top-$(VARIANT).early)

cts-top: place-top
	$(call stage,$(TOP_VARIANT)/cts,$(TOP_VARIANT)/3_place.odb $(PIPE_VIEWS) $(TOP_FLOW) $(FLOW_COMMON) $(TOP_SDC) tools/tools.mk,\
	  $(call orfs,ktex_top,$(VARIANT),do-cts) > $(TOP_VARIANT)/cts/flow.log 2>&1 && \
	  $(call save_stage,ktex_top,$(VARIANT),4_cts))

route-top: cts-top
	$(call stage,$(TOP_VARIANT)/route,$(TOP_VARIANT)/4_cts.odb $(PIPE_VIEWS) $(TOP_FLOW) tools/tools.mk,\
	  $(call orfs,ktex_top,$(VARIANT),do-route) > $(TOP_VARIANT)/route/flow.log 2>&1 && \
	  $(call save_stage,ktex_top,$(VARIANT),5_route))

# The top's GDS takes the routed pipe's GDS in for each partition
finish-top: route-top
	$(call stage,$(TOP_VARIANT)/finish,$(TOP_VARIANT)/5_route.odb $(PIPE_VARIANT)/6_final.gds $(TOP_FLOW) tools/tools.mk,\
	  $(call orfs,ktex_top,$(VARIANT),do-finish do-gds) > $(TOP_VARIANT)/finish/flow.log 2>&1 && \
	  $(call save_stage,ktex_top,$(VARIANT),6_final) && \
	  cp $(call orfs_results,ktex_top,$(VARIANT))/6_final.gds $(TOP_VARIANT)/ && \
	  cp $(call orfs_results,ktex_top,$(VARIANT))/6_final.v $(TOP_VARIANT)/)

# ----------------------------------------------------------------------------
# Bench and model
# ----------------------------------------------------------------------------

.PHONY: test bench-top bench-pipe mutants-top

BENCH_RUNS    = $(patsubst +test=%,%,$(call json_list,design.json,["bench"]["plusargs"]))
TEST          := $(BUILD)/test

# The design's files, the SRAM and clock-gate models, then the bench
$(TEST)/bench.f: design.json tb/bench.f $(wildcard models/*.sv)
	@mkdir -p $(TEST)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + [m["model"] for m in d["macros"] if m["model"]]))' > $@
	@echo models/ICGx1_ASAP7_75t_R.sv >> $@
	@grep -v '^//' tb/bench.f | grep . >> $@

$(TEST)/ref_test.f: tb/ktex_ref_test.sv tb/ktex_ref_pkg.sv
	@mkdir -p $(TEST)
	@printf '%s\n' tb/ktex_ref_pkg.sv tb/ktex_ref_test.sv > $@

# Every run of the bench in Verilator and in the four-state simulator, and
# the reference model's known-value test
test: $(TEST)/bench.f $(TEST)/ref_test.f
	@passed=0; failed=0; \
	report() { if grep -q "BENCH PASS" $$2 && ! grep -q "BENCH FAIL" $$2; then \
	    passed=$$((passed + 1)); echo "test $$1: pass"; \
	  else failed=$$((failed + 1)); echo "test $$1: FAIL, log in $$2"; grep -m 3 "BENCH FAIL\|rror" $$2; fi; }; \
	if $(call verilate,$(TEST)/bench.f,ktex_tb,$(TEST)/verilator); then \
	  for run in $(BENCH_RUNS); do \
	    $(call run_verilated,$(TEST)/verilator,1,+test=$$run) > $(TEST)/verilator_$$run.log 2>&1; \
	    report "verilator $$run" $(TEST)/verilator_$$run.log; \
	  done; \
	else failed=$$((failed + 1)); echo "test verilator build: FAIL, log in $(TEST)/verilator.log"; fi; \
	for run in $(BENCH_RUNS); do \
	  $(call simulate,$(TEST)/bench.f,ktex_tb,1,+test=$$run) > $(TEST)/simulator_$$run.log 2>&1; \
	  report "simulator $$run" $(TEST)/simulator_$$run.log; \
	done; \
	$(call simulate,$(TEST)/ref_test.f,ktex_ref_test,1,) > $(TEST)/ref_test.log 2>&1; \
	report "reference model" $(TEST)/ref_test.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-top:
	$(call signoff_bench,signoff/ktex_top.toml,$(BUILD)/signoff/ci_top_bench)

bench-pipe:
	$(call signoff_bench,signoff/ktex_pipe.toml,$(BUILD)/signoff/ci_pipe_bench)

# Mutants of the whole RTL, drawn by the sign-off command, against the bench
mutants-top:
	$(SIGNOFF) run signoff/ktex_top.toml -j 8 -D build=$(BUILD) --only mutants --out $(BUILD)/signoff/ci_top_mutants

MODEL_BUILD   := $(BUILD)/model
include model/Makefile

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

include tools/gatesim.mk

.PHONY: scan-shift-pipe scan-shift-top reset-pipe reset-top reset-pipe-rtl reset-top-rtl

# The stage whose database each level's netlist comes from, the routed one
# unless the command line names another, as in GATESIM_STAGE=3_place
GATESIM_STAGE      ?= 6_final
GATESIM_PIPE_STAGE ?= $(GATESIM_STAGE)
GATESIM            := $(BUILD)/gatesim/$(VARIANT)
PIPE_GATES         := $(GATESIM)/ktex_pipe_$(GATESIM_PIPE_STAGE).v
TOP_GATES          := $(GATESIM)/ktex_top_$(GATESIM_STAGE).v
PIPE_RUNS          := $(GATESIM)/pipe_$(GATESIM_PIPE_STAGE)
TOP_RUNS           := $(GATESIM)/top_$(GATESIM_STAGE)_pipe_$(GATESIM_PIPE_STAGE)

$(PIPE_GATES): $(PIPE_VARIANT)/$(GATESIM_PIPE_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(GATESIM)
	$(call write_netlist,$(abspath $<),$(abspath $@))

$(TOP_GATES): $(TOP_VARIANT)/$(GATESIM_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(GATESIM)
	$(call write_netlist,$(abspath $<),$(abspath $@))

# Every chain traced through the netlist and shifted end to end
scan-shift-pipe: $(PIPE_GATES)
	@$(call scan_shift,ktex_pipe,$(PIPE_GATES),,$(PIPE_RUNS)/scan_shift)

scan-shift-top: $(TOP_GATES) $(PIPE_GATES)
	@$(call scan_shift,ktex_top,$(TOP_GATES),$(PIPE_GATES),$(TOP_RUNS)/scan_shift)

# No control output unknown after each order of reset, from an unknown
# power-on state
reset-pipe: $(PIPE_GATES)
	@$(call netlist_files,$(PIPE_RUNS)/reset,tests/gate/ktex_pipe_reset_tb.sv,$(PIPE_GATES))
	@$(call reset_runs,$(PIPE_RUNS)/reset/netlist.f,ktex_pipe_reset_tb,$(PIPE_RUNS)/reset,$(GATESIM_FLAGS))

reset-top: $(TOP_GATES) $(PIPE_GATES)
	@$(call netlist_files,$(TOP_RUNS)/reset,tests/gate/ktex_top_reset_tb.sv,$(TOP_GATES) $(PIPE_GATES))
	@$(call reset_runs,$(TOP_RUNS)/reset/netlist.f,ktex_top_reset_tb,$(TOP_RUNS)/reset,$(GATESIM_FLAGS))

# The same benches on the RTL
reset-pipe-rtl:
	@$(call rtl_files,$(BUILD)/gatesim/rtl_pipe,tests/gate/ktex_pipe_reset_tb.sv,$(PIPE_RTL))
	@$(call reset_runs,$(BUILD)/gatesim/rtl_pipe/rtl.f,ktex_pipe_reset_tb,$(BUILD)/gatesim/rtl_pipe,$(GATESIM_FLAGS))

reset-top-rtl:
	@$(call rtl_files,$(BUILD)/gatesim/rtl_top,tests/gate/ktex_top_reset_tb.sv,$(TOP_RTL))
	@$(call reset_runs,$(BUILD)/gatesim/rtl_top/rtl.f,ktex_top_reset_tb,$(BUILD)/gatesim/rtl_top,$(GATESIM_FLAGS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

# Steps in order, as TARGET or TARGET/VARIANT. Each runs in a make call of
# its own with its log in build/ci, and a failed step does not stop the rest.
CI_STEPS      := bench-top mutants-top bench-pipe \
                 synth-pipe synth-top equiv-pipe equiv-top \
                 place-pipe/a0 views-pipe/a0 early-pipe/a0 \
                 place-top/a0 check-top/a0 early-top/a0 check-top-moved \
                 place-pipe/b0 views-pipe/b0 early-pipe/b0 \
                 place-top/b0 check-top/b0 early-top/b0
CI_LOGS       := $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  target=$${step%/*}; variant=$${step#*/}; [ "$$variant" = "$$step" ] && variant=$(VARIANT); \
	  log=$(CI_LOGS)/$${step/\//_}.log; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target VARIANT=$$variant BUILD=$(BUILD) > $$log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf 'ci: %-16s %-4s %5d s  %s\n' $$step $$result $$(( $$(date +%s) - start )) $$log; \
	  if [ $$result = FAIL ]; then tail -n 15 $$log | sed 's/^/    /'; fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help

help:
	@echo "make synth-pipe | equiv-pipe | synth-top | equiv-top"
	@echo "make floorplan-pipe | place-pipe | views-pipe | early-pipe      [VARIANT=a0|b0]"
	@echo "make cts-pipe | route-pipe | finish-pipe                        [VARIANT=a0|b0]"
	@echo "make cts-top | route-top | finish-top                           [VARIANT=a0|b0]"
	@echo "make floorplan-top | place-top | check-top | early-top          [VARIANT=a0|b0]"
	@echo "make check-top-moved | bench-top | mutants-top | bench-pipe | test | model"
	@echo "make ci                                                         [BUILD=build/FOLDER]"
