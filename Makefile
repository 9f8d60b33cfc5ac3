# ============================================================================
# Makefile : build targets of the sampler
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := help

VARIANT       ?= a0
BUILD         := build

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

json_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))

TOP_RTL       = $(call json_list,design.json,["files"])
PIPE_RTL      = $(call json_list,designs/ktex_pipe.json,["files"])
SHARED_SDC    = constraints/ktex_clocks.tcl constraints/ktex_derates.tcl
PIPE_SDC      = $(SHARED_SDC) constraints/ktex_pipe_ports.tcl $(wildcard constraints/ktex_pipe_*.sdc)
TOP_SDC       = $(SHARED_SDC) constraints/ktex_top_ports.tcl $(wildcard constraints/ktex_top_*.sdc)

PIPE          := $(BUILD)/ktex_pipe
TOP           := $(BUILD)/ktex_top
PIPE_VARIANT  := $(PIPE)/$(VARIANT)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call stage,FOLDER,INPUTS,COMMAND) runs COMMAND unless the contents of
# INPUTS and the command itself hash as they did at the last good run. The
# hash lands in FOLDER/inputs.sha256 only when the command succeeds, so a
# failed or interrupted stage always runs again.
quote = '$(subst ','"'"',$(1))'

define stage
	@mkdir -p $(1)
	@sum=$$( { sha256sum $(sort $(2)); printf '%s\n' $(call quote,$(3)); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1)/inputs.sha256 ] && [ "$$(cat $(1)/inputs.sha256)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1)/inputs.sha256; \
	  echo "$(1): running"; \
	  ( $(3) ) && echo "$$sum" > $(1)/inputs.sha256; \
	fi; \
	test -f $(1)/inputs.sha256
endef

FLOW_COMMON   := $(wildcard flow/common/*.tcl)
PIPE_FLOW     := $(wildcard flow/ktex_pipe/*) flow/ktex_top/floorplan_sizes.tcl

# ----------------------------------------------------------------------------
# Pipe
# ----------------------------------------------------------------------------

.PHONY: synth-pipe floorplan-pipe place-pipe cts-pipe route-pipe finish-pipe abstract-pipe early-pipe equiv-pipe

synth-pipe:
	$(call stage,$(PIPE)/synth,$(PIPE_RTL) $(PIPE_SDC) tools/synth.tcl tools/tools.mk flow/ktex_pipe/config.mk,\
	  $(call synthesize,ktex_pipe,$(PIPE_RTL),constraints/ktex_pipe_flow.sdc,$(PIPE)/synth))
	@$(call synth_summary,$(PIPE)/synth)

floorplan-pipe: synth-pipe
	$(call stage,$(PIPE_VARIANT)/floorplan,$(PIPE)/synth/ktex_pipe.v $(PIPE_SDC) $(PIPE_FLOW) $(FLOW_COMMON) tools/tools.mk,\
	  $(call layout_input,ktex_pipe,$(VARIANT),$(PIPE)/synth/ktex_pipe.v,constraints/ktex_pipe_flow.sdc) && \
	  $(call orfs,ktex_pipe,$(VARIANT),do-1_synth do-floorplan) > $(PIPE_VARIANT)/floorplan/flow.log 2>&1 && \
	  $(call save_stage,ktex_pipe,$(VARIANT),2_floorplan))

place-pipe: floorplan-pipe
	$(call stage,$(PIPE_VARIANT)/place,$(PIPE_VARIANT)/2_floorplan.odb $(PIPE_FLOW) $(FLOW_COMMON) tools/tools.mk,\
	  $(call orfs,ktex_pipe,$(VARIANT),do-place do-3_6_place_repair_timing) > $(PIPE_VARIANT)/place/flow.log 2>&1 && \
	  cp $(call orfs_results,ktex_pipe,$(VARIANT))/3_6_place_repair_timing.odb $(call orfs_results,ktex_pipe,$(VARIANT))/3_place.odb && \
	  $(call save_stage,ktex_pipe,$(VARIANT),3_place) && \
	  $(call report_stage,ktex_pipe,$(VARIANT),3_place))
	@cat $(PIPE_VARIANT)/reports/3_place/slack.txt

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
	  cp $(call orfs_results,ktex_pipe,$(VARIANT))/6_final.gds $(PIPE_VARIANT)/6_final.gds)

abstract-pipe: finish-pipe
	$(call stage,$(PIPE_VARIANT)/abstract,$(PIPE_VARIANT)/6_final.odb $(PIPE_SDC) flow/common/write_views.tcl tools/tools.mk,\
	  $(call write_views,ktex_pipe,$(VARIANT),constraints/ktex_pipe_views.sdc,slow typ fast))

equiv-pipe: synth-pipe
	$(call stage,$(PIPE)/equiv,$(PIPE_RTL) $(PIPE)/synth/ktex_pipe.v tools/tools.mk,\
	  $(call equivalence,ktex_pipe,$(PIPE_RTL),$(PIPE)/synth/ktex_pipe.v,$(PIPE)/synth/stages,$(PIPE)/equiv,clk_core clk_fabric))
	@$(call equivalence_summary,$(PIPE)/equiv)

early-pipe: place-pipe
	signoff run signoff/ktex_pipe.toml -j 4 -D variant=$(VARIANT) --early $(PIPE_VARIANT)/3_place.def \
	  --out $(BUILD)/signoff/ktex_pipe-$(VARIANT).early

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

.PHONY: synth-top early-top

synth-top:
	$(call stage,$(TOP)/synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,\
	  $(call synthesize,ktex_top,$(TOP_RTL),constraints/ktex_top_flow.sdc,$(TOP)/synth,ktex_pipe))
	@$(call synth_summary,$(TOP)/synth)

early-top: synth-top
	signoff run signoff/ktex_top.toml -j 4 -D variant=$(VARIANT) --early $(TOP)/synth/ktex_top.v \
	  --out $(BUILD)/signoff/ktex_top-$(VARIANT).early

# ----------------------------------------------------------------------------
# Bench and model
# ----------------------------------------------------------------------------

.PHONY: test model

test:

model:

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help

help:
	@echo "make synth-pipe | floorplan-pipe | place-pipe | early-pipe   [VARIANT=a0|b0]"
	@echo "make cts-pipe | route-pipe | finish-pipe | abstract-pipe       [VARIANT=a0|b0]"
	@echo "make equiv-pipe"
	@echo "make synth-top | early-top"
	@echo "make test | model"
