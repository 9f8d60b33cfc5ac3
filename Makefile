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

# Synthesis and layout read the flow mode alone, and the views their own
# mode, so the sign-off modes' files are inputs of no layout stage
PIPE_FLOW_SDC = $(SHARED_SDC) constraints/ktex_pipe_ports.tcl constraints/ktex_pipe_flow.sdc
TOP_FLOW_SDC  = $(SHARED_SDC) constraints/ktex_top_ports.tcl constraints/ktex_top_flow.sdc

PIPE          := $(BUILD)/ktex_pipe
TOP           := $(BUILD)/ktex_top
PIPE_VARIANT  := $(PIPE)/$(VARIANT)
TOP_VARIANT   := $(TOP)/$(VARIANT)

# The routed layout gate reads a level's database without changing it, and
# the top's ECO scripts are inputs of their own stage alone
FLOW_COMMON   := $(filter-out flow/common/check_routed.tcl flow/common/eco_hold_trim.tcl flow/common/corner_slack.tcl \
                   flow/common/open_extract.tcl flow/common/eco_sram_clock_size.tcl flow/common/eco_vt_swap.tcl \
                   flow/common/eco_landings.tcl,\
                   $(wildcard flow/common/*.tcl))
# B0's layouts load the hook that keeps the frozen netlist's logic, so its
# content is an input of each of their stages
VARIANT_HOOKS := $(if $(filter b0,$(VARIANT)),tools/hooks/keep_logic.tcl tools/hooks/pipe_routed_repair.tcl)
PIPE_FLOW     := $(wildcard flow/ktex_pipe/*) flow/ktex_top/floorplan_sizes.tcl $(VARIANT_HOOKS)
TOP_FLOW      := $(wildcard flow/ktex_top/*) $(VARIANT_HOOKS)
PIPE_VIEWS    := $(PIPE_VARIANT)/ktex_pipe.lef $(foreach corner,slow typ fast,$(PIPE_VARIANT)/ktex_pipe_$(corner).lib) \
                 $(PIPE_VARIANT)/ktex_pipe_slow_clock.txt

# Each revision has a sign-off configuration of its own, B0's with its frozen
# start and its own outline
signoff_config = signoff/$(1)$(if $(filter b0,$(2)),_b0).toml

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
.PHONY: cts-pipe route-pipe eco-pipe finish-pipe frozen-start-pipe

synth-pipe:
	$(call stage,$(PIPE)/synth,$(PIPE_RTL) $(PIPE_FLOW_SDC) tools/synth.tcl flow/ktex_pipe/config.mk,\
	  rm -rf $(PIPE)/synth/stages $(PIPE)/synth/hints && \
	  $(call synthesize,ktex_pipe,$(PIPE_RTL),constraints/ktex_pipe_flow.sdc,$(PIPE)/synth))
	@$(call synth_summary,$(PIPE)/synth)

equiv-pipe: synth-pipe
	$(call stage,$(PIPE)/equiv,$(PIPE_RTL) $(PIPE)/synth/ktex_pipe.v,\
	  $(call equivalence,ktex_pipe,$(PIPE_RTL),$(PIPE)/synth/ktex_pipe.v,$(PIPE)/synth/hints,$(PIPE)/equiv,clk_core clk_fabric))
	@$(call equivalence_summary,$(PIPE)/equiv)

floorplan-pipe: synth-pipe
	$(call stage,$(PIPE_VARIANT)/floorplan,$(PIPE)/synth/ktex_pipe.v $(PIPE_FLOW_SDC) $(PIPE_FLOW) $(FLOW_COMMON),\
	  $(call floorplan_stage,ktex_pipe,$(VARIANT),$(PIPE)/synth/ktex_pipe.v,constraints/ktex_pipe_flow.sdc,$(PIPE_VARIANT)/floorplan))

place-pipe: floorplan-pipe
	$(call stage,$(PIPE_VARIANT)/place,$(PIPE_VARIANT)/2_floorplan.odb $(PIPE_FLOW) $(FLOW_COMMON),\
	  $(call place_stage,ktex_pipe,$(VARIANT),$(PIPE_VARIANT)/place) && \
	  $(call report_stage,ktex_pipe,$(VARIANT),3_place))
	@cat $(PIPE_VARIANT)/reports/3_place/slack.txt


# B0's [frozen] start: the frozen netlist as layout leaves it once its scan
# flip-flops are swapped in and its chains stitched by place, before any
# repair. Sign-off then holds every later step to sizes and buffers, while
# equiv proves the final netlist against the frozen netlist itself.
PIPE_SCAN_ODB := $(call orfs_results,ktex_pipe,$(VARIANT))/3_1_place_gp_skip_io.odb

frozen-start-pipe: place-pipe
	$(call stage,$(PIPE_VARIANT)/frozen_start,$(PIPE_SCAN_ODB) scripts/write_netlist.tcl,\
	  $(call write_netlist,$(PIPE_SCAN_ODB),$(abspath $(PIPE_VARIANT))/frozen_start.v))

early-pipe: place-pipe
	$(call signoff_early,$(call signoff_config,ktex_pipe,$(VARIANT)),$(VARIANT),$(PIPE_VARIANT)/3_place.def,$(BUILD)/signoff/ktex_pipe-$(VARIANT).early)

cts-pipe: place-pipe
	$(call stage,$(PIPE_VARIANT)/cts,$(PIPE_VARIANT)/3_place.odb $(PIPE_FLOW) $(FLOW_COMMON) $(PIPE_FLOW_SDC),\
	  $(call orfs,ktex_pipe,$(VARIANT),do-cts) > $(PIPE_VARIANT)/cts/flow.log 2>&1 && \
	  $(call save_stage,ktex_pipe,$(VARIANT),4_cts))

route-pipe: cts-pipe
	$(call stage,$(PIPE_VARIANT)/route,$(PIPE_VARIANT)/4_cts.odb $(PIPE_FLOW),\
	  $(call orfs,ktex_pipe,$(VARIANT),do-route) > $(PIPE_VARIANT)/route/flow.log 2>&1 && \
	  $(call save_stage,ktex_pipe,$(VARIANT),5_route))

# B0's pipe ends with two ECOs on its routed database: the view SRAMs' clock
# branch is sized by their inputs' setup and hold (eco_sram_clock_size.tcl),
# then SLVT cells with setup to spare take LVT until at most a third of the
# cells are SLVT (eco_vt_swap.tcl). A0's pipe goes from routing to the
# finish as it was signed off.
PIPE_SLVT_AIM := 0.33

eco-pipe: route-pipe
	$(call stage,$(PIPE_VARIANT)/eco,$(PIPE_VARIANT)/5_route.odb $(PIPE_FLOW_SDC) $(PIPE_FLOW) \
	    flow/common/eco_sram_clock_size.tcl flow/common/open_extract.tcl flow/common/eco_vt_swap.tcl,\
	  cp $(PIPE_VARIANT)/5_route.odb $(call orfs_results,ktex_pipe,$(VARIANT))/5_route.odb && \
	  cp $(PIPE_VARIANT)/5_route.sdc $(call orfs_results,ktex_pipe,$(VARIANT))/5_route.sdc && \
	  $(call orfs,ktex_pipe,$(VARIANT),run) RUN_SCRIPT=$(abspath flow/common/eco_sram_clock_size.tcl) \
	    RUN_LOG_NAME_STEM=5_4_eco > $(PIPE_VARIANT)/eco/flow.log 2>&1 && \
	  $(call orfs,ktex_pipe,$(VARIANT),run) RUN_SCRIPT=$(abspath flow/common/eco_vt_swap.tcl) \
	    VT_SLVT_AIM=$(PIPE_SLVT_AIM) RUN_LOG_NAME_STEM=5_5_vt_swap >> $(PIPE_VARIANT)/eco/flow.log 2>&1 && \
	  cp $(call orfs_results,ktex_pipe,$(VARIANT))/5_route.odb $(PIPE_VARIANT)/5_eco.odb)
	@grep -h "eco_sram_clock_size:\|eco_vt_swap:\|worst slack" $(PIPE_VARIANT)/eco/flow.log

PIPE_ROUTED_STEP_a0 := route-pipe
PIPE_ROUTED_STEP_b0 := eco-pipe
PIPE_ROUTED_a0      := 5_route.odb
PIPE_ROUTED_b0      := 5_eco.odb
PIPE_ROUTED_COPY_b0 := cp $(PIPE)/b0/5_eco.odb $(call orfs_results,ktex_pipe,b0)/5_route.odb &&$(space)

finish-pipe: $(PIPE_ROUTED_STEP_$(VARIANT))
	$(call stage,$(PIPE_VARIANT)/finish,$(PIPE_VARIANT)/$(PIPE_ROUTED_$(VARIANT)) $(PIPE_FLOW),\
	  $(PIPE_ROUTED_COPY_$(VARIANT))$(call orfs,ktex_pipe,$(VARIANT),do-finish do-gds) > $(PIPE_VARIANT)/finish/flow.log 2>&1 && \
	  $(call save_stage,ktex_pipe,$(VARIANT),6_final) && \
	  cp $(call orfs_results,ktex_pipe,$(VARIANT))/6_final.gds $(PIPE_VARIANT)/ && \
	  cp $(call orfs_results,ktex_pipe,$(VARIANT))/6_final.v $(PIPE_VARIANT)/ && \
	  cp $(call orfs_results,ktex_pipe,$(VARIANT))/6_final.spef $(PIPE_VARIANT)/)

# The hand-off views of each level and variant stand in build/LEVEL/VARIANT:
# 6_final.gds, the LEF and the Liberty of each corner (the pipe's, from
# views-pipe), 6_final.v, 6_final.spef and 6_final.sdc.

# The top places and routes on the routed pipe's abstract and timing views
views-pipe: finish-pipe
	$(call stage,$(PIPE_VARIANT)/views,$(PIPE_VARIANT)/6_final.odb $(PIPE_FLOW_SDC) constraints/ktex_pipe_views.sdc flow/common/write_views.tcl,\
	  $(call write_views,ktex_pipe,$(VARIANT),constraints/ktex_pipe_views.sdc,slow typ fast,6_final))

# ----------------------------------------------------------------------------
# Routed layout gate
# ----------------------------------------------------------------------------

# Sign-off checks that signoff/pending lists open for a level, as in
# $(call pending_checks,ktex_pipe,a0)
pending_checks = $(shell awk -v config=$(notdir $(basename $(call signoff_config,$(1),$(2)))) \
  '$$1 !~ /^\#/ && NF { split($$1, key, ":"); name = key[1]; gsub(/\*/, ".*", name); \
    if (config ~ "^" name "$$") print key[2] }' signoff/pending)

# The gate's items that those checks hold open. The router's own faults
# may also stand open under the project's key LEVEL_router_faults, where
# the sign-off command's routing check passes.
router_faults_open = $(shell grep -q '^$(notdir $(basename $(call signoff_config,$(1),$(2))))_router_faults ' signoff/pending && echo drc)

open_items = $(sort $(call router_faults_open,$(1),$(2)) $(foreach check,$(call pending_checks,$(1),$(2)),\
  $(if $(filter routing,$(check)),drc unrouted)\
  $(if $(filter grid,$(check)),supply)\
  $(if $(filter placement,$(check)),placement)))

.PHONY: check-routed-pipe check-routed-top slack-pipe slack-top equiv-final-pipe equiv-final-top

# The last netlist of each level's flow proved against the RTL
equiv-final-pipe: finish-pipe
	$(call stage,$(PIPE_VARIANT)/equiv_final,$(PIPE_RTL) $(PIPE_VARIANT)/6_final.odb scripts/write_netlist.tcl,\
	  $(call equivalence_final,ktex_pipe,$(PIPE_RTL),$(PIPE_VARIANT)/6_final.odb,$(PIPE)/synth/hints,$(PIPE_VARIANT)/equiv_final,clk_core clk_fabric))
	@$(call equivalence_summary,$(PIPE_VARIANT)/equiv_final)

equiv-final-top: finish-top
	$(call stage,$(TOP_VARIANT)/equiv_final,$(TOP_RTL) $(TOP_VARIANT)/6_final.odb scripts/write_netlist.tcl,\
	  $(call equivalence_final,ktex_top,$(TOP_RTL),$(TOP_VARIANT)/6_final.odb,$(TOP)/synth/hints,$(TOP_VARIANT)/equiv_final,clk_core clk_fabric,ktex_pipe))
	@$(call equivalence_summary,$(TOP_VARIANT)/equiv_final)

check-routed-pipe: finish-pipe
	@rm -f $(PIPE_VARIANT)/reports/6_final/routed.txt
	@$(call check_routed,ktex_pipe,$(VARIANT),$(call open_items,ktex_pipe,$(VARIANT))); \
	status=$$?; cat $(PIPE_VARIANT)/reports/6_final/routed.txt 2>/dev/null || echo "no table"; exit $$status

check-routed-top: finish-top
	@rm -f $(TOP_VARIANT)/reports/6_final/routed.txt
	@$(call check_routed,ktex_top,$(VARIANT),$(call open_items,ktex_top,$(VARIANT))); \
	status=$$?; cat $(TOP_VARIANT)/reports/6_final/routed.txt 2>/dev/null || echo "no table"; exit $$status

# The sign-off command's timing of each routed level, which the pending
# list may hold open
slack-pipe: finish-pipe
	$(call signoff_slack,$(call signoff_config,ktex_pipe,$(VARIANT)),$(VARIANT),$(BUILD)/signoff/ktex_pipe-$(VARIANT).slack)

slack-top: finish-top
	$(call signoff_slack,$(call signoff_config,ktex_top,$(VARIANT)),$(VARIANT),$(BUILD)/signoff/ktex_top-$(VARIANT).slack)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

.PHONY: synth-top equiv-top floorplan-top place-top check-top check-top-moved early-top
.PHONY: cts-top route-top eco-top finish-top frozen-start-top

synth-top:
	$(call stage,$(TOP)/synth,$(TOP_RTL) $(TOP_FLOW_SDC) tools/synth.tcl,\
	  rm -rf $(TOP)/synth/stages $(TOP)/synth/hints && \
	  $(call synthesize,ktex_top,$(TOP_RTL),constraints/ktex_top_flow.sdc,$(TOP)/synth,ktex_pipe))
	@$(call synth_summary,$(TOP)/synth)

equiv-top: synth-top
	$(call stage,$(TOP)/equiv,$(TOP_RTL) $(TOP)/synth/ktex_top.v,\
	  $(call equivalence,ktex_top,$(TOP_RTL),$(TOP)/synth/ktex_top.v,$(TOP)/synth/hints,$(TOP)/equiv,clk_core clk_fabric,ktex_pipe))
	@$(call equivalence_summary,$(TOP)/equiv)

# The top places on the pipe's own abstract and slow timing view
floorplan-top: synth-top views-pipe
	$(call stage,$(TOP_VARIANT)/floorplan,$(TOP)/synth/ktex_top.v $(PIPE_VIEWS) $(TOP_FLOW_SDC) $(TOP_FLOW) $(FLOW_COMMON),\
	  $(call floorplan_stage,ktex_top,$(VARIANT),$(TOP)/synth/ktex_top.v,constraints/ktex_top_flow.sdc,$(TOP_VARIANT)/floorplan) && \
	  cp $(call orfs_results,ktex_top,$(VARIANT))/pins.tsv $(TOP_VARIANT)/pins.tsv)

place-top: floorplan-top
	$(call stage,$(TOP_VARIANT)/place,$(TOP_VARIANT)/2_floorplan.odb $(PIPE_VIEWS) $(TOP_FLOW) $(FLOW_COMMON),\
	  $(call place_stage,ktex_top,$(VARIANT),$(TOP_VARIANT)/place) && \
	  $(call top_slack,$(VARIANT)))
	@cat $(TOP_VARIANT)/reports/3_place/slack.txt

# B0's [frozen] start at the top, as at the pipe: the netlist once scan is
# swapped in and stitched after the first global placement
TOP_SCAN_ODB  := $(call orfs_results,ktex_top,$(VARIANT))/3_3_place_gp.odb

frozen-start-top: place-top
	$(call stage,$(TOP_VARIANT)/frozen_start,$(TOP_SCAN_ODB) scripts/write_netlist.tcl,\
	  $(call write_netlist,$(TOP_SCAN_ODB),$(abspath $(TOP_VARIANT))/frozen_start.v))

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
	$(call signoff_early,$(call signoff_config,ktex_top,$(VARIANT)),$(VARIANT),$(TOP_VARIANT)/3_place.def,$(BUILD)/signoff/ktex_top-$(VARIANT).early)

cts-top: place-top
	$(call stage,$(TOP_VARIANT)/cts,$(TOP_VARIANT)/3_place.odb $(PIPE_VIEWS) $(TOP_FLOW) $(FLOW_COMMON) $(TOP_FLOW_SDC),\
	  $(call orfs,ktex_top,$(VARIANT),do-cts) > $(TOP_VARIANT)/cts/flow.log 2>&1 && \
	  $(call save_stage,ktex_top,$(VARIANT),4_cts))

route-top: cts-top
	$(call stage,$(TOP_VARIANT)/route,$(TOP_VARIANT)/4_cts.odb $(PIPE_VIEWS) $(TOP_FLOW) $(wildcard tools/hooks/*.tcl),\
	  $(call orfs,ktex_top,$(VARIANT),do-route) > $(TOP_VARIANT)/route/flow.log 2>&1 && \
	  $(call save_stage,ktex_top,$(VARIANT),5_route))

# Hold buffers that the repair on the global routes placed for a tree that
# moved later come out where their paths miss setup, judged from one
# session for each corner. Then each stacked via whose cuts end flush with
# its M7 landing loses its end rows (eco_landings.tcl). The stage starts
# from the routed database each time, and the finish stage takes its result.
eco-top: route-top
	$(call stage,$(TOP_VARIANT)/eco,$(TOP_VARIANT)/5_route.odb flow/common/eco_hold_trim.tcl flow/common/corner_slack.tcl \
	    flow/common/open_extract.tcl flow/common/eco_landings.tcl $(TOP_FLOW_SDC),\
	  cp $(TOP_VARIANT)/5_route.odb $(call orfs_results,ktex_top,$(VARIANT))/5_route.odb && \
	  cp $(TOP_VARIANT)/5_route.sdc $(call orfs_results,ktex_top,$(VARIANT))/5_route.sdc && \
	  $(foreach corner,slow fast,\
	    $(call orfs,ktex_top,$(VARIANT),run) CORNERS=$(corner) SLACK_STAGE=5_route \
	      SLACK_TABLE=$(abspath $(TOP_VARIANT))/eco/slack_$(corner).tsv \
	      RUN_SCRIPT=$(abspath flow/common/corner_slack.tcl) RUN_LOG_NAME_STEM=5_4_slack_$(corner) \
	      > $(TOP_VARIANT)/eco/slack_$(corner).log 2>&1 && ) \
	  $(call orfs,ktex_top,$(VARIANT),run) RUN_SCRIPT=$(abspath flow/common/eco_hold_trim.tcl) \
	    ECO_SLACK_SLOW=$(abspath $(TOP_VARIANT))/eco/slack_slow.tsv \
	    ECO_SLACK_FAST=$(abspath $(TOP_VARIANT))/eco/slack_fast.tsv \
	    RUN_LOG_NAME_STEM=5_4_eco > $(TOP_VARIANT)/eco/flow.log 2>&1 && \
	  $(call orfs,ktex_top,$(VARIANT),run) RUN_SCRIPT=$(abspath flow/common/eco_landings.tcl) \
	    RUN_LOG_NAME_STEM=5_5_landings >> $(TOP_VARIANT)/eco/flow.log 2>&1 && \
	  cp $(call orfs_results,ktex_top,$(VARIANT))/5_route.odb $(TOP_VARIANT)/5_eco.odb)
	@grep -h "eco_hold_trim:\|eco_landings:\|worst slack" $(TOP_VARIANT)/eco/flow.log

# The finish starts from the ECO's database, put back in the flow's results:
# where the ECO stage is skipped as unchanged while routing has run again,
# the results hold the routed database from before the ECO, which both tops
# then finished from at commit 4310e92.
# The top's GDS takes the routed pipe's GDS in for each partition, from a
# copy whose via cells carry the pipe's name, so that none meets the top's
finish-top: eco-top
	$(call stage,$(TOP_VARIANT)/finish,$(TOP_VARIANT)/5_eco.odb $(PIPE_VARIANT)/6_final.gds scripts/gds_prefix.py $(TOP_FLOW),\
	  cp $(TOP_VARIANT)/5_eco.odb $(call orfs_results,ktex_top,$(VARIANT))/5_route.odb && \
	  $(PYTHON) scripts/gds_prefix.py $(PIPE_VARIANT)/6_final.gds $(TOP_VARIANT)/ktex_pipe_merge.gds --top ktex_pipe \
	    > $(TOP_VARIANT)/finish/gds_prefix.log 2>&1 && \
	  $(call orfs,ktex_top,$(VARIANT),do-finish do-gds) > $(TOP_VARIANT)/finish/flow.log 2>&1 && \
	  $(call save_stage,ktex_top,$(VARIANT),6_final) && \
	  cp $(call orfs_results,ktex_top,$(VARIANT))/6_final.gds $(TOP_VARIANT)/ && \
	  cp $(call orfs_results,ktex_top,$(VARIANT))/6_final.v $(TOP_VARIANT)/ && \
	  cp $(call orfs_results,ktex_top,$(VARIANT))/6_final.spef $(TOP_VARIANT)/)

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
	report() { if grep -q "BENCH PASS" $$2 && ! grep -q "BENCH FAIL\|%Error\|Assertion failed\|ProcAssertFail\|^ERROR" $$2; then \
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
	grep -v '^#' tests/cases/colour_matrix_runs.txt | grep . > $(TEST)/case_runs.txt || \
	  { failed=$$((failed + 1)); echo "test cases: FAIL, no case runs"; }; \
	while read -r run seed; do \
	  $(call run_verilated,$(TEST)/verilator,$$seed,+test=$$run) > $(TEST)/verilator_$${run}_$$seed.log 2>&1; \
	  report "verilator $$run seed $$seed" $(TEST)/verilator_$${run}_$$seed.log; \
	  $(call simulate,$(TEST)/bench.f,ktex_tb,$$seed,+test=$$run) > $(TEST)/simulator_$${run}_$$seed.log 2>&1; \
	  report "simulator $$run seed $$seed" $(TEST)/simulator_$${run}_$$seed.log; \
	done < $(TEST)/case_runs.txt; \
	$(call simulate,$(TEST)/ref_test.f,ktex_ref_test,1,) > $(TEST)/ref_test.log 2>&1; \
	report "reference model" $(TEST)/ref_test.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-top:
	$(call signoff_bench,signoff/ktex_top.toml,$(BUILD)/signoff/ci_top_bench)

bench-pipe:
	$(call signoff_bench,signoff/ktex_pipe.toml,$(BUILD)/signoff/ci_pipe_bench)

# Mutants of the whole RTL, drawn by the sign-off command, against the bench
MUTANT_JOBS   ?= 8

mutants-top:
	$(SIGNOFF) run signoff/ktex_top.toml -j $(MUTANT_JOBS) -D build=$(BUILD) --only mutants --out $(BUILD)/signoff/ci_top_mutants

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
# Flat timing, clock trees and layout figures
# ----------------------------------------------------------------------------

include tools/checks.mk

.PHONY: parasitics flat-timing clock-trees layout-figures

# Each level as far as it is built, as in PIPE_STAGE=4_cts. A placed top
# has no clock tree yet, so flat timing stands one in.
CHECKS        ?= $(BUILD)/checks/$(VARIANT)
last_stage     = $(basename $(notdir $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))))
PIPE_STAGE    ?= $(call last_stage,$(PIPE_VARIANT))
TOP_STAGE     ?= $(call last_stage,$(TOP_VARIANT))
TOP_TREE      := $(if $(filter 2_floorplan 3_place,$(TOP_STAGE)),0,1)
PARASITICS    := $(CHECKS)/parasitics
CLOCK_LEVELS  ?= ktex_pipe ktex_top

parasitics:
	$(call stage,$(PARASITICS),$(PIPE_VARIANT)/$(PIPE_STAGE).odb $(TOP_VARIANT)/$(TOP_STAGE).odb $(PIPE_VARIANT)/ktex_pipe.lef $(PIPE_SDC) $(TOP_SDC) scripts/level_parasitics.tcl flow/common/open_extract.tcl tools/checks.mk,\
	  $(call level_parasitics,$(PIPE_VARIANT)/$(PIPE_STAGE).odb,$(PARASITICS)/ktex_pipe,1,constraints/ktex_pipe_func.sdc) && \
	  $(call level_parasitics,$(TOP_VARIANT)/$(TOP_STAGE).odb,$(PARASITICS)/ktex_top,$(TOP_TREE),constraints/ktex_top_func.sdc,$(abspath $(PIPE_VARIANT))/ktex_pipe.lef))

# Both need the pipe's own tree
tree_needed    = test "$(PIPE_STAGE)" != 3_place || { echo "$(1): the pipe has no clock tree in 3_place"; exit 1; }

# The top with all six pipes in one netlist, each pipe with its own
# parasitics, at the slow and fast corners in both modes
flat-timing: parasitics
	@$(call tree_needed,flat-timing)
	@rm -rf $(CHECKS)/flat && mkdir -p $(CHECKS)/flat
	@failed=0; \
	$(foreach corner,slow fast,$(foreach mode,$(CHECK_MODES),\
	  $(call pipe_alone,$(PARASITICS)/ktex_pipe,$(corner),$(mode),$(CHECKS)/flat/pipe_$(corner)_$(mode)) || failed=1; \
	  $(call flat_timing,$(PARASITICS)/ktex_top,$(TOP_TREE),$(PARASITICS)/ktex_pipe,$(corner),$(mode),$(CHECKS)/flat/$(corner)_$(mode),$(CHECKS)/flat/pipe_$(corner)_$(mode)) || failed=1; \
	  tail -n 1 $(CHECKS)/flat/$(corner)_$(mode)/summary.txt || echo "flat_timing: FAIL, no summary, log in $(CHECKS)/flat/$(corner)_$(mode).log";)) \
	test $$failed -eq 0

# scan_en timed for setup and hold at every end that it reaches, in one of
# each level's sign-off modes, on the final netlists. The flow mode's
# session lists those ends. The top reads the pipe's slow view, whose arcs
# carry scan_en into each pipe.
SCAN_TIMING   := $(CHECKS)/scan_timing
signoff_modes  = $(shell $(PYTHON) -c 'import sys, tomllib; \
  print(" ".join(m["name"] + "=" + m["sdc"][0] for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(1))

.PHONY: scan-timing

scan-timing: finish-top views-pipe
	@rm -rf $(SCAN_TIMING) && mkdir -p $(SCAN_TIMING)
	@failed=0; \
	for level in ktex_pipe ktex_top; do \
	  if [ $$level = ktex_pipe ]; then \
	    netlist=$(PIPE_VARIANT)/6_final.v; views=; modes="$(call signoff_modes,signoff/ktex_pipe_common.toml)"; \
	  else \
	    netlist=$(TOP_VARIANT)/6_final.v; views=$(PIPE_VARIANT)/ktex_pipe_slow.lib; modes="$(call signoff_modes,signoff/ktex_top_common.toml)"; \
	  fi; \
	  timed=; \
	  for entry in flow=constraints/$${level}_flow.sdc $$modes; do \
	    mode=$${entry%%=*}; sdc=$${entry#*=}; log=$(SCAN_TIMING)/$${level}_$$mode.log; \
	    $(call scan_timing,$$level,$$netlist,$$views,$$mode,$$sdc,$(SCAN_TIMING)/$$level,$$log); \
	    line=$$(grep -h "^scan_timing: $$level $$mode " $$log); \
	    if [ -z "$$line" ]; then \
	      echo "scan_timing: $$level $$mode FAIL, no result, log in $$log"; failed=1; continue; \
	    fi; \
	    echo "$$line"; \
	    case "$$line" in *FAIL*) failed=1;; *" timed, "*) timed="$$timed $$mode";; esac; \
	  done; \
	  if [ -z "$$timed" ]; then \
	    echo "scan-timing: FAIL, no sign-off mode of $$level times scan_en"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Latency, skew and the slew at every pin of each clock tree, at each
# corner and mode, against the specification's 60 ps
clock-trees: parasitics
	@$(call tree_needed,clock-trees)
	@rm -rf $(CHECKS)/clock && mkdir -p $(CHECKS)/clock
	@failed=0; \
	$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	  $(call clock_tree,$(level),$(PARASITICS)/$(level),$(corner),$(mode),$(CHECKS)/clock/$(level)_$(corner)_$(mode),$(if $(filter ktex_top,$(level)),$(PIPE_VARIANT))) || failed=1; \
	  tail -n 1 $(CHECKS)/clock/$(level)_$(corner)_$(mode)/summary.txt || echo "clock_tree: FAIL, no summary, log in $(CHECKS)/clock/$(level)_$(corner)_$(mode).log";))) \
	test $$failed -eq 0

# Utilization, channel widths and SLVT share of each level and the block
layout-figures:
	@rm -rf $(CHECKS)/figures && mkdir -p $(CHECKS)/figures
	@$(call layout_figures,ktex_pipe,$(PIPE_VARIANT)/$(PIPE_STAGE).odb,$(CHECKS)/figures,$(call revision_of,$(VARIANT))) && \
	$(call layout_figures,ktex_top,$(TOP_VARIANT)/$(TOP_STAGE).odb,$(CHECKS)/figures,$(call revision_of,$(VARIANT))); \
	status=$$?; cat $(CHECKS)/figures/ktex_top.txt 2>/dev/null || cat $(CHECKS)/figures/ktex_pipe.txt; exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views-top handoff

# The top's own abstract and timing views, one corner to each session, for
# the chip's integration
views-top: finish-top
	$(call stage,$(TOP_VARIANT)/views,$(TOP_VARIANT)/6_final.odb $(TOP_FLOW_SDC) constraints/ktex_top_views.sdc flow/common/write_views.tcl,\
	  $(call write_views,ktex_top,$(VARIANT),constraints/ktex_top_views.sdc,slow typ fast,6_final))

# One folder for each revision: each level's GDS, LEF, Liberty at each
# corner, netlist, SPEF (ASAP7 has one set of extraction rules, so one file
# serves every corner) and SDC by mode, and the sign-off command's timing and
# IR reports of each level where a run has left them
HANDOFF       := $(BUILD)/handoff/$(VARIANT)

handoff: views-pipe views-top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for level in ktex_pipe ktex_top; do \
	  folder=$(HANDOFF)/$$level; source=$(BUILD)/$$level/$(VARIANT); mkdir -p $$folder/sdc $$folder/reports; \
	  cp $$source/6_final.gds $$source/6_final.v $$source/6_final.spef $$source/$$level.lef $$folder/ && \
	  for corner in slow typ fast; do cp $$source/$${level}_$$corner.lib $$source/$${level}_$${corner}_clock.txt $$folder/; done && \
	  for mode in func shift; do cp constraints/$${level}_$$mode.sdc $$folder/sdc/; done && \
	  cp constraints/ktex_clocks.tcl constraints/ktex_derates.tcl constraints/$${level}_ports.tcl $$folder/sdc/ || exit 1; \
	  run=$(BUILD)/signoff/$$level-$(VARIANT); \
	  if [ -f $$run/report.json ]; then \
	    cp $$run/report.json $$folder/reports/signoff.json; \
	    for rpt in $$run/timing/*/*/setup.rpt $$run/timing/*/*/hold.rpt; do \
	      [ -f $$rpt ] && cp $$rpt $$folder/reports/$$(echo $${rpt#$$run/timing/} | tr / _); \
	    done; \
	    for log in $$run/ir/*.log; do [ -f $$log ] && cp $$log $$folder/reports/ir_$$(basename $$log); done; \
	  else \
	    echo "handoff: no sign-off run of $$level-$(VARIANT) in $$run, reports left out" | tee $$folder/reports/MISSING.txt; \
	  fi; \
	done
	@find $(HANDOFF) -type f | sort

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: pictures

# The committed pictures of doc/pictures, written by scripts/layout_picture.tcl
# from each level's routed DEF, and the spine's west end from the placed top
OPENROAD      ?= openroad
picture = PICTURE_DEF=$(1) PICTURE_LEFS='$(PIPE_VARIANT)/ktex_pipe.lef' PICTURE_PNG=$(2) PICTURE_VIEW=$(3) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(2).log 2>&1 && rm -f $(2).log

pictures:
	@mkdir -p doc/pictures
	$(call picture,$(PIPE_VARIANT)/6_final.def,doc/pictures/ktex_pipe_$(VARIANT)_routed.png,cells)
	$(call picture,$(TOP_VARIANT)/6_final.def,doc/pictures/ktex_top_$(VARIANT)_routed.png,cells)
	$(call picture,$(TOP_VARIANT)/6_final.def,doc/pictures/ktex_top_$(VARIANT)_buses.png,buses)
	$(call picture,$(TOP_VARIANT)/6_final.def,doc/pictures/ktex_top_$(VARIANT)_clock.png,clock)
	$(call picture,$(TOP_VARIANT)/3_place.def,doc/pictures/ktex_top_$(VARIANT)_spine.png,spine)

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

include tools/ir.mk

.PHONY: ir

# Both routed levels of one variant, on the activity of the bench's
# workload run, each level against its share and the two added against the
# whole limit
IR_FOLDER     := $(BUILD)/ir/$(VARIANT)

ir: $(TEST)/bench.f
	@$(call static_ir_stack,$(VARIANT),6_final,6_final,$(IR_FOLDER),$(TEST)/bench.f); \
	status=$$?; $(call static_ir_summary,$(IR_FOLDER)); exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-pipe signoff-top coverage-top

SIGNOFF_VARIANTS ?= a0 b0
SIGNOFF_JOBS     := 6

# The whole sign-off command on one level and variant. A run empties its
# folder, so each has its own.
signoff-pipe: views-pipe $(if $(filter b0,$(VARIANT)),frozen-start-pipe)
	$(SIGNOFF) run $(call signoff_config,ktex_pipe,$(VARIANT)) -j $(SIGNOFF_JOBS) -D variant=$(VARIANT) -D build=$(BUILD) \
	  --out $(BUILD)/signoff/ktex_pipe-$(VARIANT)

signoff-top: finish-top $(if $(filter b0,$(VARIANT)),frozen-start-top)
	$(SIGNOFF) run $(call signoff_config,ktex_top,$(VARIANT)) -j $(SIGNOFF_JOBS) -D variant=$(VARIANT) -D build=$(BUILD) \
	  --out $(BUILD)/signoff/ktex_top-$(VARIANT)

coverage-top:
	$(SIGNOFF) run signoff/ktex_top.toml -j $(CHECK_THREADS) -D build=$(BUILD) --only coverage \
	  --out $(BUILD)/signoff/ci_top_coverage

# Every level of every variant rebuilt as far as GDS, then the sign-off
# command on each level, one run at a time, and the project's own checks.
# Each step runs in a make call of its own with its log in build/signoff,
# and a failed step does not stop the rest. A variant's layout (eight
# threads) is built while the variant before it is signed off (six jobs),
# so that the cores stay busy without more than one sign-off at a time.
SIGNOFF_BUILD    := finish-pipe views-pipe finish-top
SIGNOFF_STEPS    := signoff-pipe signoff-top \
                    check-routed-pipe check-routed-top equiv-final-pipe equiv-final-top \
                    scan-shift-pipe scan-shift-top reset-pipe reset-top \
                    scan-timing flat-timing clock-trees layout-figures ir

# Steps across both variants, once both are built
SIGNOFF_ONCE     := $(if $(filter a0,$(SIGNOFF_VARIANTS)),$(if $(filter b0,$(SIGNOFF_VARIANTS)),compare-pins compare-pins-bad))

# $(call signoff_step,STEP,VARIANT or empty): one step with its log and line
define signoff_step
	log=$(BUILD)/signoff/logs/$(1)$(if $(2),_$(2)).log; start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(1) $(if $(2),VARIANT=$(2)) BUILD=$(BUILD) > $$log 2>&1; then \
	  result=pass; \
	else \
	  result=FAIL; \
	fi; \
	printf 'signoff: %-18s %-3s %-4s %5d s  %s\n' $(1) "$(2)" $$result $$(( $$(date +%s) - start )) $$log; \
	grep -h '^SIGNOFF ' $$log | tail -n 1 | sed 's/^/    /'
endef

signoff:
	@mkdir -p $(BUILD)/signoff/logs
	@rm -f $(BUILD)/signoff/logs/*.txt
	@begin=$$(date +%s); steps=$(BUILD)/signoff/logs/steps.txt; \
	first=$(firstword $(SIGNOFF_VARIANTS)); \
	for step in $(SIGNOFF_BUILD); do \
	  $(call signoff_step,$${step},$${first}); \
	done >> $$steps; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  next=$$(echo $(SIGNOFF_VARIANTS) | tr ' ' '\n' | grep -A1 -x $$variant | sed -n 2p); \
	  if [ -n "$$next" ]; then \
	    ( for step in $(SIGNOFF_BUILD); do \
	        $(call signoff_step,$${step},$${next}); \
	      done > $(BUILD)/signoff/logs/build_$$next.txt ) & builder=$$!; \
	  fi; \
	  for step in $(SIGNOFF_STEPS); do \
	    $(call signoff_step,$${step},$${variant}); \
	  done >> $$steps; \
	  if [ -n "$$next" ]; then \
	    wait $$builder; cat $(BUILD)/signoff/logs/build_$$next.txt >> $$steps; \
	  fi; \
	done; \
	for step in $(SIGNOFF_ONCE); do \
	  $(call signoff_step,$${step},); \
	done >> $$steps; \
	cat $$steps; \
	passed=$$(grep -c '^signoff: .* pass ' $$steps); \
	failed=$$(grep -c '^signoff: .* FAIL ' $$steps); \
	echo "signoff: $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Pin comparison
# ----------------------------------------------------------------------------

.PHONY: compare-pins compare-pins-bad

# B0 keeps A0's west and notch pins in place and its south pins in order
PINS_REPORT   := $(TOP)/pins_b0_a0.txt
PINS_BAD      := $(TOP)/b0/pins_bad/6_final_bad.def

compare-pins:
	$(MAKE) --no-print-directory finish-top VARIANT=a0 BUILD=$(BUILD)
	$(MAKE) --no-print-directory finish-top VARIANT=b0 BUILD=$(BUILD)
	$(PYTHON) scripts/compare_pins.py $(TOP)/a0/6_final.def $(TOP)/b0/6_final.def --report $(PINS_REPORT)

# The comparison must fail on a B0 copy with clk_core one track up and two
# south pins swapped
compare-pins-bad:
	@mkdir -p $(dir $(PINS_BAD))
	$(PYTHON) scripts/compare_pins.py --make-bad-copy $(TOP)/b0/6_final.def $(PINS_BAD)
	@if $(PYTHON) scripts/compare_pins.py $(TOP)/a0/6_final.def $(PINS_BAD) --report $(PINS_BAD).txt > /dev/null 2>&1; then \
	  echo "compare-pins-bad: the comparison passed a copy with a moved and a swapped pin"; exit 1; \
	fi
	@grep -q "clk_core moved" $(PINS_BAD).txt && grep -q "swapped" $(PINS_BAD).txt || \
	  { cat $(PINS_BAD).txt; echo "compare-pins-bad: the comparison failed, but not on both planted faults"; exit 1; }
	@echo "compare-pins-bad: the comparison failed on both planted faults, as it must"

# ----------------------------------------------------------------------------
# Via enclosure
# ----------------------------------------------------------------------------

# The project's deck, which sign-off's drc check also runs, on one level's
# whole GDS. It must flag exactly the three faulty cuts of a planted layout.
VIA_DECK      := signoff/rules/via_enclosure.drc
VIA_BAD       := $(BUILD)/via_enclosure_bad
via_deck       = klayout -b -r $(VIA_DECK) -rd input=$(abspath $(1)) -rd top_cell=$(2) \
                   -rd report=$(abspath $(3)) > $(3).log 2>&1

.PHONY: via-enclosure-pipe via-enclosure-top via-enclosure-bad

via-enclosure-pipe: finish-pipe
	@mkdir -p $(PIPE_VARIANT)/via_enclosure
	$(call via_deck,$(PIPE_VARIANT)/6_final.gds,ktex_pipe,$(PIPE_VARIANT)/via_enclosure/markers.lyrdb)
	$(PYTHON) scripts/via_markers.py $(PIPE_VARIANT)/via_enclosure/markers.lyrdb

via-enclosure-top: finish-top
	@mkdir -p $(TOP_VARIANT)/via_enclosure
	$(call via_deck,$(TOP_VARIANT)/6_final.gds,ktex_top,$(TOP_VARIANT)/via_enclosure/markers.lyrdb)
	$(PYTHON) scripts/via_markers.py $(TOP_VARIANT)/via_enclosure/markers.lyrdb

via-enclosure-bad:
	@mkdir -p $(VIA_BAD)
	$(PYTHON) scripts/via_enclosure_bad.py $(VIA_BAD)/planted.gds $(VIA_BAD)/planted.txt
	$(call via_deck,$(VIA_BAD)/planted.gds,via_enclosure_bad,$(VIA_BAD)/markers.lyrdb)
	$(PYTHON) scripts/via_markers.py $(VIA_BAD)/markers.lyrdb --expect $(VIA_BAD)/planted.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

# Steps in order, as TARGET or TARGET/VARIANT, in two lanes that run side
# by side: the bench's checks on the RTL, and the layout. Each step runs in
# a make call of its own with its log in build/ci, and a failed step does
# not stop the rest. B0's top is placed and checked early here; its routing,
# routed checks and timing run in make signoff.
CI_FUNCTION   := bench-top mutants-top coverage-top bench-pipe
CI_LAYOUT     := synth-pipe synth-top equiv-pipe equiv-top \
                 place-pipe/a0 early-pipe/a0 check-routed-pipe/a0 slack-pipe/a0 equiv-final-pipe/a0 views-pipe/a0 \
                 place-top/a0 check-top/a0 early-top/a0 check-top-moved check-routed-top/a0 slack-top/a0 equiv-final-top/a0 \
                 scan-timing/a0 \
                 place-pipe/b0 early-pipe/b0 check-routed-pipe/b0 slack-pipe/b0 equiv-final-pipe/b0 views-pipe/b0 \
                 place-top/b0 check-top/b0 early-top/b0
CI_LOGS       := $(BUILD)/ci

# $(call ci_lane,NAME,STEPS): the lane's lines and counts in CI_LOGS/NAME.txt
define ci_lane
	for step in $(2); do \
	  target=$${step%/*}; variant=$${step#*/}; [ "$$variant" = "$$step" ] && variant=$(VARIANT); \
	  log=$(CI_LOGS)/$${step/\//_}.log; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target VARIANT=$$variant BUILD=$(BUILD) MUTANT_JOBS=$(CHECK_THREADS) > $$log 2>&1; then \
	    result=pass; \
	  else \
	    result=FAIL; \
	  fi; \
	  printf 'ci: %-22s %-4s %5d s  %s\n' $$step $$result $$(( $$(date +%s) - start )) $$log; \
	  if [ $$result = FAIL ]; then tail -n 15 $$log | sed 's/^/    /'; fi; \
	done > $(CI_LOGS)/$(1).txt 2>&1
endef

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@begin=$$(date +%s); \
	( $(call ci_lane,function,$(CI_FUNCTION)) ) & function_lane=$$!; \
	( $(call ci_lane,layout,$(CI_LAYOUT)) ) & layout_lane=$$!; \
	wait $$function_lane $$layout_lane; \
	cat $(CI_LOGS)/function.txt $(CI_LOGS)/layout.txt; \
	passed=$$(cat $(CI_LOGS)/function.txt $(CI_LOGS)/layout.txt | grep -c '^ci: .* pass '); \
	failed=$$(cat $(CI_LOGS)/function.txt $(CI_LOGS)/layout.txt | grep -c '^ci: .* FAIL '); \
	expected=$(words $(CI_FUNCTION) $(CI_LAYOUT)); \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $$expected

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help

help:
	@echo "make synth-pipe | equiv-pipe | synth-top | equiv-top"
	@echo "make floorplan-pipe | place-pipe | views-pipe | early-pipe      [VARIANT=a0|b0]"
	@echo "make cts-pipe | route-pipe | finish-pipe                        [VARIANT=a0|b0]"
	@echo "make cts-top | route-top | eco-top | finish-top                 [VARIANT=a0|b0]"
	@echo "make floorplan-top | place-top | check-top | early-top          [VARIANT=a0|b0]"
	@echo "make check-top-moved | bench-top | mutants-top | bench-pipe | test | model"
	@echo "make check-routed-pipe | check-routed-top | equiv-final-pipe | equiv-final-top [VARIANT=a0|b0]"
	@echo "make scan-shift-pipe | scan-shift-top | reset-pipe | reset-top  [VARIANT=a0|b0]"
	@echo "make scan-timing | flat-timing | clock-trees | layout-figures | ir [VARIANT=a0|b0]"
	@echo "make signoff-pipe | signoff-top                                 [VARIANT=a0|b0]"
	@echo "make compare-pins | compare-pins-bad | pictures | views-top | handoff [VARIANT=a0|b0]"
	@echo "make via-enclosure-pipe | via-enclosure-top | via-enclosure-bad [VARIANT=a0|b0]"
	@echo "make signoff                                                    [SIGNOFF_VARIANTS=a0]"
	@echo "make ci                                                         [BUILD=build/FOLDER]"
