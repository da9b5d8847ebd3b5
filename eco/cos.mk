# Class-of-service models

COS_BUILD ?= build/cos
COS_MODEL := $(COS_BUILD)/model

.PHONY: model-cos cos-reference

# Patch copies of the base's models, so that the base's own runs stay as they are
$(COS_MODEL)/patched: model/pipeline.m model/llc_reference.sv eco/cos_model.patch
	@echo "cos: patching copies of the models"
	rm -rf $(COS_MODEL)
	mkdir -p $(COS_MODEL)
	cp model/pipeline.m model/llc_reference.sv $(COS_MODEL)/
	patch -d $(COS_BUILD) -p1 --quiet --no-backup-if-mismatch < eco/cos_model.patch
	touch $@

# Masks and poison together at two lines run past five minutes, so each has a
# run of its own.
model-cos: MODEL_BUILD := $(COS_MODEL)
model-cos: $(COS_MODEL)/patched
	$(call model_check,cos_mask,$(COS_MODEL)/pipeline.m,LINE_COUNT=2 READS_OUTSTANDING=2 POISON_WRITEBACKS=0,off)
	$(call model_check,cos_poison,$(COS_MODEL)/pipeline.m,LINE_COUNT=2 READS_OUTSTANDING=2 MASK_WRITES=0,off)

cos-reference: $(COS_MODEL)/patched
	@echo "cos: linting the patched reference model"
	verilator --lint-only -Wno-fatal rtl/llc_pkg.sv $(COS_MODEL)/llc_reference.sv

# Class-of-service testbench

COS_BENCH := $(COS_BUILD)/bench
COS_BENCH_THREADS ?= 2
COS_BENCH_SEED ?= 1
COS_RTL_PATCH ?= eco/cos_rtl.patch
COS_TB_FILES := tb/bench_env.sv tb/bench_scoreboard.sv tb/link_neighbour.sv tb/core_model.sv \
  tb/memory_controllers.sv tb/register_driver.sv tb/bench_tests.sv tb/llc_tile_tb.sv
COS_CELL_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/AO22x2_ASAP7_75t_L.sv sim/AO221x2_ASAP7_75t_L.sv
COS_MACRO_MODELS := sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv

# Runs of the revision's bench. Verilator and sign-off take at most twelve, so
# the short base tests share runs, each test after a main reset of its own.
COS_BENCH_RUNS := \
  "+test=workload" \
  "+test=latency,link_rate,malformed,tag_hard_error,late_refill_wrap,scrub_queued_write,lost_refill_heads" \
  "+test=miss" \
  "+test=hazards,settle_refill_fault,settle_slow_node" \
  "+test=errors" \
  "+test=registers,lost_refill_one_node,late_refill_node_change,settle_read_resend,settle_refill_fault_one_entry,settle_late_owed_refill" \
  "+test=resets" \
  "+test=random +seed=1" \
  "+test=random +seed=2 +tile_x=5 +tile_y=2" \
  "+test=cos_zero_mask,cos_mixed_classes,cos_one_way_mask" \
  "+test=cos_occupancy,cos_mask_change,cos_random" \
  "+test=cos_resets"

.PHONY: cos-bench cos-bench-copy cos-bench-design

# Note the RTL patch in use, so that naming another one patches the copies again
$(COS_BUILD)/bench_rtl_patch: FORCE
	@mkdir -p $(@D)
	@echo "$(COS_RTL_PATCH) $(wildcard $(COS_RTL_PATCH))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the RTL, the models and the bench, then apply the revision's patches
# in order: models, RTL if it has come, bench. The base's files stay as they are.
$(COS_BENCH)/patched: $(wildcard rtl/*.sv) model/pipeline.m model/llc_reference.sv $(COS_TB_FILES) \
    eco/cos_model.patch eco/cos_tb.patch $(wildcard $(COS_RTL_PATCH)) $(COS_BUILD)/bench_rtl_patch
	@echo "cos bench: patching copies of the RTL, models and bench"
	rm -rf $(COS_BENCH)
	mkdir -p $(COS_BENCH)/rtl $(COS_BENCH)/model $(COS_BENCH)/tb
	cp rtl/*.sv $(COS_BENCH)/rtl/
	cp model/pipeline.m model/llc_reference.sv $(COS_BENCH)/model/
	cp $(COS_TB_FILES) $(COS_BENCH)/tb/
	patch -d $(COS_BENCH) -p1 --quiet --no-backup-if-mismatch < eco/cos_model.patch
	if [ -f $(COS_RTL_PATCH) ]; then \
	  echo "cos bench: applying $(COS_RTL_PATCH)"; \
	  patch -d $(COS_BENCH) -p1 --quiet --no-backup-if-mismatch < $(COS_RTL_PATCH); \
	else \
	  echo "cos bench: no $(COS_RTL_PATCH), so the bench runs on the base RTL"; \
	fi
	patch -d $(COS_BENCH) -p1 --quiet --no-backup-if-mismatch < eco/cos_tb.patch
	touch $@

cos-bench-copy: $(COS_BENCH)/patched

# Design list for the revision's sign-off: the patched RTL with its new files
# after the package, the patched bench and model, and the revision's runs
COS_BENCH_DESIGN := $(COS_BENCH)/design.json
cos-bench-design: $(COS_BENCH_DESIGN)
$(COS_BENCH_DESIGN): design.json $(COS_BENCH)/patched
	@echo "cos bench: writing $@"
	base=$$(echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] files] \n]' | tclsh); \
	added=$$(cd $(COS_BENCH) && ls rtl/*.sv | grep -vxF $$(printf -- '-e %s ' $$base) || true); \
	runs=$$(for run in $(COS_BENCH_RUNS); do printf '      "%s",\n' "$$run"; done | sed '$$ s/,$$//'); \
	sed -e 's#"rtl/#"$(COS_BENCH)/rtl/#' -e 's#"tb/#"$(COS_BENCH)/tb/#' -e 's#"model/#"$(COS_BENCH)/model/#' \
	  -e 's#"spec": "doc/plan.rst"#"spec": "doc/cos.rst"#' \
	  -e '/"plusargs": \[/,/\]/{/"plusargs": \[/!{/\]/!d}}' design.json \
	  | awk -v added="$$added" -v runs="$$runs" -v bench='$(COS_BENCH)' ' \
	      { print } \
	      /rtl\/llc_pkg.sv"/ { n = split(added, files, " "); for (i = 1; i <= n; i++) printf "    \"%s/%s\",\n", bench, files[i] } \
	      /tb\/bench_tests.sv"/ { printf "      \"%s/tb/class_tests.sv\",\n", bench } \
	      /"plusargs": \[/ { print runs }' > $@
	echo 'package require json; json::json2dict [read [open $@]]' | tclsh

# Build the bench as sign-off does, with the package first and the top last
$(COS_BENCH)/obj/bench: $(COS_BENCH)/patched $(COS_CELL_MODELS) $(COS_MACRO_MODELS)
	@echo "cos bench: building with Verilator"
	base=$$(echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] files] \n]' | tclsh \
	  | grep -v llc_pkg.sv); \
	added=$$(cd $(COS_BENCH) && ls rtl/*.sv | grep -vxF -e rtl/llc_pkg.sv $$(printf -- '-e %s ' $$base) || true); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(COS_BENCH_THREADS) \
	  --Mdir $(COS_BENCH)/obj --top-module llc_tile_tb -o bench -I. \
	  $(COS_BENCH)/rtl/llc_pkg.sv $(COS_BENCH)/model/llc_reference.sv \
	  $(COS_BENCH)/tb/bench_env.sv $(COS_BENCH)/tb/bench_scoreboard.sv $(COS_BENCH)/tb/core_model.sv \
	  $(COS_MACRO_MODELS) $(COS_BENCH)/tb/bench_tests.sv $(COS_BENCH)/tb/class_tests.sv $(COS_CELL_MODELS) \
	  $$(for file in $$added $$base; do echo $(COS_BENCH)/$$file; done) \
	  $(COS_BENCH)/tb/link_neighbour.sv $(COS_BENCH)/tb/memory_controllers.sv \
	  $(COS_BENCH)/tb/register_driver.sv $(COS_BENCH)/tb/llc_tile_tb.sv \
	  > $(COS_BENCH)/build.log 2>&1 || { tail -40 $(COS_BENCH)/build.log; exit 1; }

# Run every entry of COS_BENCH_RUNS, or those that COS_TESTS names, and list
# each verdict. A run passes only on a last verdict of BENCH PASS with no
# mismatch or error in its log.
COS_TESTS ?=
cos-bench: $(COS_BENCH)/obj/bench
	@mkdir -p $(COS_BENCH)/logs
	@failed=0; \
	for run in $(COS_BENCH_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  if [ -n "$(COS_TESTS)" ] && ! echo "$$run" | grep -qE "$(COS_TESTS)"; then continue; fi; \
	  echo "cos bench: run $$name"; \
	  log="$(COS_BENCH)/logs/$$name.log"; \
	  start=$$(date +%s); \
	  $(COS_BENCH)/obj/bench +verilator+seed+$(COS_BENCH_SEED) $$run +period_ns=1 > "$$log" 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' "$$log" | tail -1); \
	  [ -n "$$verdict" ] || verdict="no verdict"; \
	  if grep -qE '^MISMATCH|^%Error' "$$log"; then verdict="$$verdict, with errors"; fi; \
	  echo "cos bench: $$name: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); grep -m 5 -E 'MISMATCH|%Error|Assertion' "$$log" || true; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "cos bench: $$failed runs failed"; exit 1; fi; \
	echo "cos bench: every run passed"

# Class-of-service RTL and implementation
# The patch applies to a copy of the frozen RTL, and the revision is built in
# build/cos/llc_tile from the base's database by the base's stage scripts.
COS_RUN := $(COS_BUILD)/llc_tile
COS_DESIGN_JSON := $(COS_BUILD)/design.json
COS_NEW_RTL := class_counters.sv
COS_BASE_RUN := $(RUN)
COS_PIN_ODB ?= $(COS_BASE_RUN)/5_global_place.odb
COS_START_ODB := $(COS_BASE_RUN)/frozen_start.odb
export COS_PIN_ODB COS_START_ODB

.PHONY: cos-start cos-rtl cos-lint cos-synth cos-floorplan cos-place cos-cts cos-global-route cos-detail-route cos-eco cos-finish cos-gds

cos-start: $(COS_START_ODB)
cos-rtl: $(COS_DESIGN_JSON)
cos-synth: $(COS_RUN)/1_synth.v
cos-floorplan: $(COS_RUN)/3_pdn.odb
cos-place: $(COS_RUN)/7_detail_place.odb
cos-cts: $(COS_RUN)/9_cts.odb
cos-global-route: $(COS_RUN)/10_global_route.odb
cos-detail-route: $(COS_RUN)/11_route.odb
cos-eco: $(COS_RUN)/12_eco.odb
cos-finish: $(COS_RUN)/final.odb
cos-gds: $(COS_RUN)/final.gds

# Every stage of the revision runs with its own run folder and design list
$(COS_BUILD)/%: RUN = $(COS_RUN)
$(COS_BUILD)/%: DESIGN_JSON = $(COS_DESIGN_JSON)

# Patch a copy of the RTL
$(COS_BUILD)/rtl/patched: $(wildcard rtl/*.sv) eco/cos_rtl.patch
	@echo "cos: patching a copy of the RTL"
	rm -rf $(COS_BUILD)/rtl
	mkdir -p $(COS_BUILD)
	cp -r rtl $(COS_BUILD)/
	patch -d $(COS_BUILD) -p1 --quiet --no-backup-if-mismatch < eco/cos_rtl.patch
	touch $@

# List the patched files, the new ones after the package, with the base's bench
$(COS_DESIGN_JSON): design.json $(COS_BUILD)/rtl/patched
	@echo "cos: writing the design list"
	sed -e 's#"rtl/#"$(COS_BUILD)/rtl/#' \
	  $(foreach file,$(COS_NEW_RTL),-e '/"$(subst /,\/,$(COS_BUILD))\/rtl\/llc_pkg.sv"/a\    "$(COS_BUILD)/rtl/$(file)",') \
	  -e 's#"spec": "doc/plan.rst"#"spec": "doc/cos.rst"#' design.json > $@

cos-lint: $(COS_DESIGN_JSON)
	@echo "cos: linting the patched RTL"
	verilator --lint-only -Wall -Wno-fatal --top-module llc_tile sim/AO221x2_ASAP7_75t_L.sv sim/AO22x2_ASAP7_75t_L.sv \
	  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_256x256.sv sim/fakeram7_2048x39.sv sim/fakeram_256x128.sv \
	  $$(echo 'package require json; puts [join [dict get [json::json2dict [read [open $(COS_DESIGN_JSON)]]] files]]' | tclsh)

# Synthesize the copy with the base's script
# Each stage of the revision has a stamp of its inputs' content, as the base's
# stages have, so that it reruns on new content and never on a new date.
$(COS_RUN)/1_synth.stamp: $(COS_DESIGN_JSON) $(COS_BUILD)/rtl/patched $(wildcard rtl/*.sv) eco/cos_rtl.patch flow/synth.tcl FORCE ; $(stamp)
$(COS_RUN)/1_synth.v: $(COS_RUN)/1_synth.stamp
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# Start database: the base's outline, rows, tracks, macros, obstructions,
# grid and final pins, with no standard cell
# COS_PIN_ODB names a base database after its pins are placed: 5_pins.odb,
# which the base's global placement writes before its timing-driven pass, or
# 5_global_place.odb. It is not a prerequisite, because the base is built by
# its own rules at its own thread count, and a rule here would rebuild it at
# the revision's; its path and the hash of its content stand in a file of
# their own instead. The start is also the [frozen] start of the revision's
# sign-off, so every database of the revision is built from it.
$(COS_BUILD)/start_source: FORCE
	@mkdir -p $(@D)
	@[ -f $(COS_PIN_ODB) ] || { echo "cos: $(COS_PIN_ODB) is missing, build the base first"; exit 1; }
	@echo "$(COS_PIN_ODB) $$(sha256sum < $(COS_PIN_ODB))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The start is written into the base's folder, and its stamp, log and time
# into the revision's.
$(COS_RUN)/frozen_start.stamp: $(COS_BUILD)/start_source eco/cos_start.tcl FORCE ; $(stamp)
$(COS_START_ODB): RUN = $(COS_RUN)
$(COS_START_ODB): $(COS_RUN)/frozen_start.stamp
	$(call stage,frozen_start,COS_PIN_ODB=$(COS_PIN_ODB) COS_START_ODB=$@ $(OPENROAD) eco/cos_start.tcl)

# Take the start's floorplan, grid and pins for the new netlist
$(COS_RUN)/3_pdn.stamp: $(COS_RUN)/1_synth.v $(COS_START_ODB) flow/kit.tcl eco/cos_floorplan.tcl flow/scan_swap.tcl FORCE ; $(stamp)
$(COS_RUN)/3_pdn.odb: $(COS_RUN)/3_pdn.stamp
	$(call stage,3_pdn,$(OPENROAD) eco/cos_floorplan.tcl)

# Run the base's stages after the grid on the new netlist
$(COS_RUN)/4_tapcell.stamp: $(COS_RUN)/3_pdn.odb flow/kit.tcl flow/tapcell.tcl FORCE ; $(stamp)
$(COS_RUN)/4_tapcell.odb: $(COS_RUN)/4_tapcell.stamp
	$(call stage,4_tapcell,$(OPENROAD) flow/tapcell.tcl)

$(COS_RUN)/5_global_place.stamp: $(COS_RUN)/4_tapcell.odb flow/kit.tcl $(SDC_FUNC) flow/global_place.tcl flow/link_place.tcl eco/cos_global_place.tcl FORCE ; $(stamp)
$(COS_RUN)/5_global_place.odb: $(COS_RUN)/5_global_place.stamp
	$(call stage,5_global_place,$(OPENROAD) eco/cos_global_place.tcl)

$(COS_RUN)/6_resize.stamp: $(COS_RUN)/5_global_place.odb flow/kit.tcl $(SDC_FUNC) flow/resize.tcl FORCE ; $(stamp)
$(COS_RUN)/6_resize.odb: $(COS_RUN)/6_resize.stamp
	$(call stage,6_resize,$(OPENROAD) flow/resize.tcl)

$(COS_RUN)/7_detail_place.stamp: $(COS_RUN)/6_resize.odb flow/kit.tcl $(SDC_FUNC) flow/detail_place.tcl flow/report.tcl FORCE ; $(stamp)
$(COS_RUN)/7_detail_place.odb: $(COS_RUN)/7_detail_place.stamp
	$(call stage,7_detail_place,$(OPENROAD) flow/detail_place.tcl)

# Scan stitching to GDS: the base's rules
$(eval $(call late_stages,$(COS_RUN)))

# Bound the revision's detailed route
# Its first route came down to two markers in ten passes, then spent 40
# passes of up to five minutes each moving one or two M6 shorts beside tag
# macro 3 without removing them. The ECO stage routes the nets of the
# markers that the route leaves again.
COS_ROUTE_END_ITER ?= 16
$(COS_RUN)/11_detail_route.stamp $(COS_RUN)/11_route.odb: ROUTE_END_ITER = $(COS_ROUTE_END_ITER)
