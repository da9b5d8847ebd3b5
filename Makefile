# LLC tile build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 6
DESIGN_JSON ?= design.json
RUN ?= build/llc_tile
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SDC_FUNC ?= constraints/llc_tile_func.sdc
SDC_SHIFT ?= constraints/llc_tile_shift.sdc

export THREADS DESIGN_JSON RUN PLATFORM_DIR SDC_FUNC SDC_SHIFT

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)

.DEFAULT_GOAL := place
.PHONY: synth floorplan pdn tapcell global-place resize place ci ci-flow check-floorplan four-state ir picture clean-flow FORCE

-include model/model.mk

# Stages and checkpoints
synth: $(RUN)/1_synth.v
floorplan: $(RUN)/2_floorplan.odb
pdn: $(RUN)/3_pdn.odb
tapcell: $(RUN)/4_tapcell.odb
global-place: $(RUN)/5_global_place.odb
resize: $(RUN)/6_resize.odb
place: $(RUN)/7_detail_place.odb

# A stamp holds the content hashes of a stage's inputs and is rewritten only
# when they change, so a stage reruns on new content and never on a new date.
define stamp
@mkdir -p $(RUN)/logs $(RUN)/reports
@{ sha256sum $(filter-out FORCE,$^); echo "THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Run one stage with its log and time
define stage
@echo "stage: $(1)"
@start=$$(date +%s); \
  $(2) 2>&1 | tee $(RUN)/logs/$(1).log; \
  echo "stage: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(RUN)/logs/times.txt
endef

RTL_FILES = $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open $(DESIGN_JSON)]]] files]]' | tclsh)
SCRIPTS = flow/kit.tcl

$(RUN)/1_synth.stamp: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl FORCE ; $(stamp)
$(RUN)/1_synth.v: $(RUN)/1_synth.stamp
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(RUN)/2_floorplan.stamp: $(RUN)/1_synth.v $(SCRIPTS) $(SDC_FUNC) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl FORCE ; $(stamp)
$(RUN)/2_floorplan.odb: $(RUN)/2_floorplan.stamp
	$(call stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(RUN)/3_pdn.stamp: $(RUN)/2_floorplan.odb $(SCRIPTS) flow/pdn.tcl FORCE ; $(stamp)
$(RUN)/3_pdn.odb: $(RUN)/3_pdn.stamp
	$(call stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(RUN)/4_tapcell.stamp: $(RUN)/3_pdn.odb $(SCRIPTS) flow/tapcell.tcl FORCE ; $(stamp)
$(RUN)/4_tapcell.odb: $(RUN)/4_tapcell.stamp
	$(call stage,4_tapcell,$(OPENROAD) flow/tapcell.tcl)

$(RUN)/5_global_place.stamp: $(RUN)/4_tapcell.odb $(SCRIPTS) $(SDC_FUNC) flow/global_place.tcl flow/pins.tcl FORCE ; $(stamp)
$(RUN)/5_global_place.odb: $(RUN)/5_global_place.stamp
	$(call stage,5_global_place,$(OPENROAD) flow/global_place.tcl)

$(RUN)/6_resize.stamp: $(RUN)/5_global_place.odb $(SCRIPTS) $(SDC_FUNC) flow/resize.tcl FORCE ; $(stamp)
$(RUN)/6_resize.odb: $(RUN)/6_resize.stamp
	$(call stage,6_resize,$(OPENROAD) flow/resize.tcl)

$(RUN)/7_detail_place.stamp: $(RUN)/6_resize.odb $(SCRIPTS) $(SDC_FUNC) flow/detail_place.tcl flow/report.tcl FORCE ; $(stamp)
$(RUN)/7_detail_place.odb: $(RUN)/7_detail_place.stamp
	$(call stage,7_detail_place,$(OPENROAD) flow/detail_place.tcl)

# Checks for every landing
# The flow stops at global placement. The checks fail on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, and the floorplan check holds the placed design to the plan.
ci-flow: $(RUN)/5_global_place.odb
	$(call stage,ci_checks_func,CHECK_MODE=func $(OPENROAD) flow/ci_checks.tcl)
	$(call stage,ci_checks_shift,CHECK_MODE=shift $(OPENROAD) flow/ci_checks.tcl)

CHECK_ODB ?= $(RUN)/5_global_place.odb
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Four-state reset check of the RTL, or of a netlist named by FOUR_STATE_NETLIST
four-state:
	FOUR_STATE_WORK=$(RUN)/four_state scripts/four_state.sh

# Static IR drop and a picture of the placed design
ir: $(RUN)/7_detail_place.odb
	$(call stage,ir,IR_ODB=$(RUN)/7_detail_place.odb $(OPENROAD) flow/ir.tcl)

picture: $(RUN)/7_detail_place.odb
	PICTURE_ODB=$(RUN)/7_detail_place.odb $(OPENROAD) flow/picture.tcl
	PICTURE_PNG=$(RUN)/layout.png klayout -zz -r flow/picture.py

# Every landing: sign-off's checks of the sources, the flow to global placement,
# sign-off's early checks on the placed design, and the floorplan check
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
ci:
	@echo "ci: sign-off $(CI_SIGNOFF_CHECKS)"
	signoff run signoff/llc_tile.toml --only $(CI_SIGNOFF_CHECKS)
	@echo "ci: four-state reset check"
	$(MAKE) four-state
	@echo "ci: flow through global placement"
	$(MAKE) ci-flow
	@echo "ci: early sign-off on the placed design"
	signoff run signoff/llc_tile.toml --early $(RUN)/5_global_place.odb
	@echo "ci: floorplan check"
	$(MAKE) check-floorplan
	@echo "ci: 5 passed, 0 failed"

clean-flow:
	rm -rf $(RUN)
