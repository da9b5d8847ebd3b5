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
.PHONY: synth floorplan pdn tapcell global-place resize place ci ci-flow check-floorplan four-state ir picture route-markers clean-flow FORCE

-include model/model.mk
-include scripts/views.mk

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
# It is also rewritten when its stage has no line in logs/times.txt: a stage
# that was cut off may have left its database behind, and must run again.
define stamp
@mkdir -p $(RUN)/logs $(RUN)/reports
@{ sha256sum $(filter-out FORCE,$^); echo "$(strip THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(STAMP_EXTRA))"; } > $@.new
@if [ ! -e $@ ]; then \
  mv $@.new $@; \
elif ! grep -qs '^stage: $(basename $(@F)) took ' $(RUN)/logs/times.txt; then \
  mv $@.new $@; echo "stamp: $(@F) renewed, its stage did not finish"; \
elif cmp -s $@.new $@; then \
  rm $@.new; \
else \
  mv $@.new $@; echo "stamp: $(@F) changed"; \
fi
endef

# Run one stage with its log and time
# logs/times.txt keeps one line for each finished stage, in stage order. A
# stage drops its line when it starts and writes it again when it ends
# without error.
define stage
@echo "stage: $(1)"
@mkdir -p $(RUN)/logs
@touch $(RUN)/logs/times.txt; sed -i '/^stage: $(1) took /d' $(RUN)/logs/times.txt
@start=$$(date +%s); \
  $(2) 2>&1 | tee $(RUN)/logs/$(1).log; \
  line="stage: $(1) took $$(( $$(date +%s) - start )) s"; \
  echo "$$line" | tee -a $(RUN)/logs/times.txt; \
  sort -V -o $(RUN)/logs/times.txt $(RUN)/logs/times.txt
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

$(RUN)/5_global_place.stamp: $(RUN)/4_tapcell.odb $(SCRIPTS) $(SDC_FUNC) flow/global_place.tcl flow/pins.tcl flow/link_place.tcl FORCE ; $(stamp)
$(RUN)/5_global_place.odb: $(RUN)/5_global_place.stamp
	$(call stage,5_global_place,$(OPENROAD) flow/global_place.tcl)

$(RUN)/6_resize.stamp: $(RUN)/5_global_place.odb $(SCRIPTS) $(SDC_FUNC) flow/resize.tcl FORCE ; $(stamp)
$(RUN)/6_resize.odb: $(RUN)/6_resize.stamp
	$(call stage,6_resize,$(OPENROAD) flow/resize.tcl)

$(RUN)/7_detail_place.stamp: $(RUN)/6_resize.odb $(SCRIPTS) $(SDC_FUNC) flow/detail_place.tcl flow/report.tcl FORCE ; $(stamp)
$(RUN)/7_detail_place.odb: $(RUN)/7_detail_place.stamp
	$(call stage,7_detail_place,$(OPENROAD) flow/detail_place.tcl)

# Stages from scan stitching to GDS
# Each OpenROAD stage after placement also prints its peak memory in its log.
.PHONY: scan cts global-route detail-route eco finish gds clock-report
scan: $(RUN)/8_scan_stitch.odb
cts: $(RUN)/9_cts.odb
global-route: $(RUN)/10_global_route.odb
detail-route: $(RUN)/11_route.odb
eco: $(RUN)/12_eco.odb
finish: $(RUN)/final.odb
gds: $(RUN)/final.gds

MEASURE ?= /usr/bin/time -f "peak memory %M kB"

# Detailed routing takes most of the run and scales with threads, so it has a
# count of its own, which the ECO's route shares. Each stamp records its
# count, since routes repeat exactly only at a fixed one.
ROUTE_THREADS ?= $(THREADS)
# A lock lets one route of either revision run at a time, since two at twelve
# threads do not fit the machine's memory; a stage's time includes its wait.
# The ECO stage takes it from its detailed route to the end of its session
# (flow/eco.tcl).
ROUTE_LOCK ?= build/route.lock
OPENROAD_ROUTE = flock $(ROUTE_LOCK) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS)
# ROUTE_END_ITER and ECO_END_ITER bound the router's passes in the route and
# ECO stages, empty for the router's own limit. ECO_HOLD_MARGIN is the hold
# margin of the ECO's repair in ps, ECO_SLEW_MARGIN its slew margin in
# percent, and ECO_CLOCK_SLEW the clock pin slew at SS in ps above which it
# strengthens a clock driver. ECO_REPAIR=0 passes the routed tile on without
# edits.
ROUTE_END_ITER ?=
ECO_END_ITER ?=
ECO_HOLD_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 20
ECO_CLOCK_SLEW ?= 74
ECO_REPAIR ?= 1
# ECO_ROUNDS bounds the ECO's rounds, each a session of its own that repairs
# on the wires that the one before extracted, until setup and hold are met.
ECO_ROUNDS ?= 2
# ECO_ROUTE=full routes every net of the tile again from its guides after the
# edits, and ECO_ROUTE=changed only the nets that the edits changed.
ECO_ROUTE ?= full
export ROUTE_END_ITER ECO_END_ITER ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CLOCK_SLEW ECO_REPAIR ECO_ROUNDS ECO_ROUTE
CORNER_SCRIPTS = flow/corners.tcl

# The clock tree stage's script, which runs flow/cts.tcl first. Scan
# stitching keeps a copy of its chain table, which the script reads and puts
# in clock order.
CTS_SCRIPT = flow/cts_tidy.tcl

# The stages from scan stitching to GDS, for a run folder ($(1)). The
# class-of-service revision (eco/cos.mk) builds its own folder with the same
# rules.
define late_stages
$(1)/8_scan_stitch.stamp: $(1)/7_detail_place.odb $$(SCRIPTS) $$(SDC_FUNC) flow/scan_stitch.tcl FORCE ; $$(stamp)
$(1)/8_scan_stitch.odb: $(1)/8_scan_stitch.stamp
	$$(call stage,8_scan_stitch,$$(MEASURE) $$(OPENROAD) flow/scan_stitch.tcl)
	cp $(1)/scan_chains.tsv $(1)/scan_chains_stitch.tsv

$(1)/9_cts.stamp: $(1)/8_scan_stitch.odb $$(CORNER_SCRIPTS) $$(SDC_FUNC) flow/cts.tcl $$(CTS_SCRIPT) FORCE ; $$(stamp)
$(1)/9_cts.odb: $(1)/9_cts.stamp
	$$(call stage,9_cts,$$(MEASURE) $$(OPENROAD) $$(CTS_SCRIPT))

$(1)/10_global_route.stamp: $(1)/9_cts.odb $$(CORNER_SCRIPTS) $$(SDC_FUNC) flow/global_route.tcl FORCE ; $$(stamp)
$(1)/10_global_route.odb: $(1)/10_global_route.stamp
	$$(call stage,10_global_route,$$(MEASURE) $$(OPENROAD) flow/global_route.tcl)

# The route stage also writes 11_route.spef, which the ECO stage reads.
$(1)/11_detail_route.stamp: $(1)/10_global_route.odb $$(CORNER_SCRIPTS) $$(SDC_FUNC) flow/detail_route.tcl FORCE ; $$(stamp)
$(1)/11_route.odb: $(1)/11_detail_route.stamp
	$$(call stage,11_detail_route,THREADS=$$(ROUTE_THREADS) $$(MEASURE) $$(OPENROAD_ROUTE) flow/detail_route.tcl)

$(1)/12_eco.stamp: $(1)/11_route.odb $$(CORNER_SCRIPTS) $$(SDC_FUNC) flow/eco.tcl flow/shift_gates.tcl flow/eco_rounds.sh FORCE ; $$(stamp)
$(1)/12_eco.odb: $(1)/12_eco.stamp
	$$(call stage,12_eco,ROUTE_LOCK=$$(ROUTE_LOCK) THREADS=$$(ROUTE_THREADS) $$(MEASURE) flow/eco_rounds.sh openroad -exit -no_init -no_splash -threads $$(ROUTE_THREADS))

$(1)/13_finish.stamp: $(1)/12_eco.odb $$(CORNER_SCRIPTS) $$(SDC_FUNC) flow/finish.tcl FORCE ; $$(stamp)
$(1)/final.odb: $(1)/13_finish.stamp
	$$(call stage,13_finish,$$(MEASURE) $$(OPENROAD) flow/finish.tcl)

$(1)/14_gds.stamp: $(1)/final.odb flow/gds.py FORCE ; $$(stamp)
$(1)/final.gds: $(1)/14_gds.stamp
	$$(call stage,14_gds,$$(MEASURE) klayout -zz -r flow/gds.py)

$(1)/11_detail_route.stamp: private STAMP_EXTRA = ROUTE_THREADS=$$(ROUTE_THREADS) ROUTE_END_ITER=$$(ROUTE_END_ITER)
$(1)/12_eco.stamp: private STAMP_EXTRA = ROUTE_THREADS=$$(ROUTE_THREADS) ECO_REPAIR=$$(ECO_REPAIR) ECO_END_ITER=$$(ECO_END_ITER) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$$(ECO_SLEW_MARGIN) ECO_CLOCK_SLEW=$$(ECO_CLOCK_SLEW) ECO_ROUNDS=$$(ECO_ROUNDS) ECO_ROUTE=$$(ECO_ROUTE)
endef
$(eval $(call late_stages,$(RUN)))

# The class-of-service revision, whose stages use the rules above
-include eco/cos.mk

# Hand-off views: GDS, abstract, netlist, timing models, SPEF and SDC
# Each corner and mode has a session of its own, the functional mode first,
# because it extracts the SPEF that the shift mode and the SDC read. The
# class-of-service revision's views come from the same scripts (cos-views).
VIEW_SCRIPTS = flow/views.tcl flow/views_abstract.tcl flow/views_sdc.tcl
define hand_off_views
@mkdir -p $(1)/logs
{ RUN=$(1) $(OPENROAD) flow/views_abstract.tcl; \
  for corner in SS TT FF; do \
    for mode in func shift; do \
      RUN=$(1) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl; \
    done; \
  done; \
  for mode in func shift; do \
    RUN=$(1) VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl; \
  done; } 2>&1 | tee $(1)/logs/views.log
endef

.PHONY: views cos-views
views: $(RUN)/final.gds $(VIEW_SCRIPTS)
	$(call hand_off_views,$(RUN))

cos-views: $(COS_RUN)/final.gds $(VIEW_SCRIPTS)
	$(call hand_off_views,$(COS_RUN))

# Clock arrival at the registers and at the macros, for each corner
# Each corner has a session of its own, and a failed corner stops none of the others.
# The database is not a prerequisite, so that a report at another thread
# count never rebuilds the stages before it.
CLOCK_ODB ?= $(RUN)/final.odb
clock-report:
	@[ -f $(CLOCK_ODB) ] || { echo "clock-report: $(CLOCK_ODB) is missing"; exit 1; }
	@mkdir -p $(RUN)/reports
	{ failed=0; \
	  for corner in SS TT FF; do \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || failed=1; \
	  done; \
	  exit $$failed; } 2>&1 | tee $(RUN)/reports/clock_report.txt

# Full sign-off of both revisions from a clean checkout: each to GDS, the
# sign-off command and the project's own checks of its routed tile, and the
# two floorplans compared. The revision's flow starts once the base's pins are
# placed and runs beside the base's; the route lock lets one detailed route
# run at a time. Every check runs, and the target fails at the end if any of
# them failed.
.PHONY: signoff signoff-base signoff-cos
SIGNOFF_CONFIG ?= signoff/llc_tile.toml
SIGNOFF_COS_CONFIG ?= signoff/llc_tile_cos.toml
SIGNOFF_OUT ?= build/signoff/llc_tile
SIGNOFF_COS_OUT ?= build/signoff/llc_tile_cos
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=

# The checks of one routed revision: run folder, configuration, sign-off
# folder and the name in the verdict. The project's checks call their scripts
# directly, so that they never walk the stages' stamps of the other revision.
define signoff_checks
failed=""; \
signoff run $(2) $(SIGNOFF_ARGS) --out $(3) || failed="$$failed $(4)signoff"; \
SCAN_SHIFT_WORK=$(1)/scan_shift scripts/scan_shift.sh $(1)/final.v $(1)/scan_chains.tsv || failed="$$failed $(4)scan-shift"; \
FOUR_STATE_WORK=$(1)/four_state FOUR_STATE_NETLIST=$(1)/final.v scripts/four_state.sh || failed="$$failed $(4)four-state"; \
RUN=$(1) CHECK_ODB=$(1)/final.odb CHECK_ROUTED=1 CHECK_REVISION=$(4) $(OPENROAD) scripts/check_floorplan.tcl || failed="$$failed $(4)check-floorplan"; \
{ status=0; for corner in SS TT FF; do \
    RUN=$(1) CLOCK_ODB=$(1)/final.odb CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || status=1; \
  done; exit $$status; } 2>&1 | tee $(1)/reports/clock_report.txt || failed="$$failed $(4)clock-report"; \
if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
echo "signoff: every check of $(4)$(1) passed"
endef

signoff-base: $(RUN)/final.gds
	@$(call signoff_checks,$(RUN),$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),)

signoff-cos: $(COS_RUN)/final.gds $(COS_BENCH_DESIGN)
	@$(call signoff_checks,$(COS_RUN),$(SIGNOFF_COS_CONFIG),$(SIGNOFF_COS_OUT),cos-)

signoff:
	@mkdir -p $(COS_RUN)/logs
	$(MAKE) $(RUN)/5_global_place.odb
	@failed=""; \
	echo "signoff: the class-of-service revision builds beside the base (log $(COS_RUN)/logs/make.log)"; \
	$(MAKE) cos-gds > $(COS_RUN)/logs/make.log 2>&1 & cos=$$!; \
	$(MAKE) signoff-base || failed="$$failed base"; \
	wait $$cos || failed="$$failed cos-flow"; \
	tail -20 $(COS_RUN)/logs/make.log; \
	$(MAKE) signoff-cos || failed="$$failed cos"; \
	$(MAKE) floorplan-identity || failed="$$failed floorplan-identity"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check of both revisions passed"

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

# Scan shift simulation of a stitched netlist through every chain
.PHONY: scan-shift
SCAN_NETLIST ?= $(RUN)/final.v
SCAN_CHAINS ?= $(RUN)/scan_chains.tsv
scan-shift:
	SCAN_SHIFT_WORK=$(RUN)/scan_shift scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# Map of the detailed router's markers, of its last pass or of MARKER_REPORT
# (reports/eco_drc_1.rpt for the ECO's route)
MARKER_REPORT ?= $(RUN)/reports/route_drc.rpt
route-markers: $(RUN)/11_route.odb
	MARKER_ODB=$(RUN)/11_route.odb MARKER_REPORT=$(MARKER_REPORT) MARKER_PNG=$(RUN)/reports/route_markers.png \
	  $(OPENROAD) scripts/route_markers.tcl | tee $(RUN)/reports/route_markers.txt

# Routing probe: the detailed router's first pass on a window of a placed or
# globally routed database (PROBE_ODB, PROBE_WINDOW as x0 y0 x1 y1 in um)
PROBE_ODB ?= $(RUN)/10_global_route.odb
PROBE_WINDOW ?= 150 90 210 150
.PHONY: route-probe
route-probe:
	@[ -f $(PROBE_ODB) ] || { echo "route-probe: $(PROBE_ODB) is missing"; exit 1; }
	@mkdir -p $(RUN)/reports
	PROBE_ODB=$(PROBE_ODB) PROBE_WINDOW="$(PROBE_WINDOW)" PROBE_REPORT=$(RUN)/reports/route_probe_drc.rpt \
	  $(OPENROAD) scripts/route_probe.tcl 2>&1 | tee $(RUN)/reports/route_probe.txt

# Static IR drop and a picture of the placed design
ir: $(RUN)/7_detail_place.odb
	$(call stage,ir,IR_ODB=$(RUN)/7_detail_place.odb $(OPENROAD) flow/ir.tcl)

picture: $(RUN)/7_detail_place.odb
	PICTURE_ODB=$(RUN)/7_detail_place.odb $(OPENROAD) flow/picture.tcl
	PICTURE_PNG=$(RUN)/layout.png klayout -zz -r flow/picture.py

# Every landing, for the base and for the class-of-service revision: sign-off's
# checks of the sources, the flow to global placement, sign-off's early checks
# on the placed design, and the floorplan check
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_JOBS ?= 2
CI_SOURCES_OUT ?= build/signoff/sources
CI_COS_SOURCES_OUT ?= build/signoff/cos_sources
CI_COS_THREADS ?= $(THREADS)

# Start one check in the background, with its log and its time in a run folder
define ci_check
{ start=$$(date +%s); status=0; \
  $(3) > $(1)/logs/$(2).log 2>&1 || status=$$?; \
  echo "stage: $(2) took $$(( $$(date +%s) - start )) s" >> $(1)/logs/times.txt; \
  exit $$status; } &
endef

# The checks of a placed design read the database side by side, each session
# on one thread, because none of them needs more. They call the tools
# directly, since two makes walking the same stamps at once would race on them.
OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads 1
define ci_placed
$(call ci_check,$(1),ci_checks_func,CHECK_MODE=func RUN=$(1) THREADS=1 $(OPENROAD_CHECK) flow/ci_checks.tcl) func=$$!; \
$(call ci_check,$(1),ci_checks_shift,CHECK_MODE=shift RUN=$(1) THREADS=1 $(OPENROAD_CHECK) flow/ci_checks.tcl) shift_mode=$$!; \
$(call ci_check,$(1),early,signoff run $(2) --early $(1)/5_global_place.odb) early=$$!; \
$(call ci_check,$(1),check_floorplan,CHECK_ODB=$(1)/5_global_place.odb CHECK_REVISION=$(3) $(OPENROAD_CHECK) scripts/check_floorplan.tcl) floorplan=$$!; \
wait $$func || failed="$$failed $(3)ci_checks_func"; \
wait $$shift_mode || failed="$$failed $(3)ci_checks_shift"; \
wait $$early || failed="$$failed $(3)early"; \
wait $$floorplan || failed="$$failed $(3)check-floorplan"; \
for check in ci_checks_func ci_checks_shift early check_floorplan; do \
  echo "ci: $(3)$$check:"; \
  cat $(1)/logs/$$check.log; \
done
endef

# The revision's floorplan takes the base's pins from 5_pins.odb, which the
# base's global placement writes before its timing-driven pass, so the two
# placements overlap. The file counts only once it is newer than the start of
# this run, or once the base's flow has ended, because an older one may come
# from sources that have changed since.
CI_COS_PINS = $(RUN)/5_pins.odb
ci:
	@mkdir -p $(CI_SOURCES_OUT) $(CI_COS_SOURCES_OUT) $(RUN)/logs $(COS_RUN)/logs
	@rm -f $(RUN)/logs/ci_flow_done
	@touch $(RUN)/logs/ci_start
	@echo "ci: sign-off $(CI_SIGNOFF_CHECKS) of both revisions and the four-state reset check beside the flows"
	@failed=""; \
	signoff run signoff/llc_tile.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(CI_SOURCES_OUT) \
	  > $(CI_SOURCES_OUT).log 2>&1 & sources=$$!; \
	{ $(MAKE) cos-bench-design && \
	  signoff run signoff/llc_tile_cos.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(CI_COS_SOURCES_OUT); } \
	  > $(CI_COS_SOURCES_OUT).log 2>&1 & cos_sources=$$!; \
	FOUR_STATE_WORK=$(RUN)/four_state scripts/four_state.sh > $(RUN)/logs/four_state.log 2>&1 & four_state=$$!; \
	echo "ci: flow through global placement, and the class-of-service flow once the base's pins are placed"; \
	{ status=0; $(MAKE) global-place || status=$$?; touch $(RUN)/logs/ci_flow_done; exit $$status; } & flow=$$!; \
	{ $(MAKE) cos-synth THREADS=$(CI_COS_THREADS); \
	  until [ $(CI_COS_PINS) -nt $(RUN)/logs/ci_start ] || [ -e $(RUN)/logs/ci_flow_done ]; do sleep 5; done; \
	  $(MAKE) $(COS_RUN)/5_global_place.odb THREADS=$(CI_COS_THREADS) COS_PIN_ODB=$(CI_COS_PINS); } \
	  > $(COS_RUN)/logs/ci_flow.log 2>&1 & cos_flow=$$!; \
	if wait $$flow; then \
	  echo "ci: constraint and supply checks, early sign-off and floorplan check of the placed design"; \
	  $(call ci_placed,$(RUN),signoff/llc_tile.toml,); \
	else \
	  failed="$$failed flow"; \
	fi; \
	cos_placed=0; wait $$cos_flow || cos_placed=$$?; \
	echo "ci: class-of-service flow through global placement:"; \
	cat $(COS_RUN)/logs/ci_flow.log; \
	if [ $$cos_placed -eq 0 ]; then \
	  echo "ci: the same checks of the placed class-of-service design"; \
	  $(call ci_placed,$(COS_RUN),signoff/llc_tile_cos.toml,cos-); \
	else \
	  failed="$$failed cos-flow"; \
	fi; \
	wait $$four_state || failed="$$failed four-state"; \
	echo "ci: four-state reset check:"; \
	cat $(RUN)/logs/four_state.log; \
	wait $$sources || failed="$$failed sources"; \
	echo "ci: sign-off $(CI_SIGNOFF_CHECKS):"; \
	cat $(CI_SOURCES_OUT).log; \
	wait $$cos_sources || failed="$$failed cos-sources"; \
	echo "ci: class-of-service sign-off $(CI_SIGNOFF_CHECKS):"; \
	cat $(CI_COS_SOURCES_OUT).log; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every check passed"

clean-flow:
	rm -rf $(RUN)
