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

# Class-of-service RTL and implementation
# The patch applies to a copy of the frozen RTL, and the revision is built in
# build/cos/llc_tile from the base's database by the base's stage scripts.
COS_RUN := $(COS_BUILD)/llc_tile
COS_DESIGN_JSON := $(COS_BUILD)/design.json
COS_NEW_RTL := class_counters.sv
COS_BASE_RUN := $(RUN)
COS_BASE_ODB ?= $(COS_BASE_RUN)/3_pdn.odb
COS_PIN_ODB ?= $(COS_BASE_RUN)/5_global_place.odb
export COS_BASE_ODB COS_PIN_ODB

.PHONY: cos-rtl cos-lint cos-synth cos-floorplan cos-place cos-cts cos-global-route

cos-rtl: $(COS_DESIGN_JSON)
cos-synth: $(COS_RUN)/1_synth.v
cos-floorplan: $(COS_RUN)/3_pdn.odb
cos-place: $(COS_RUN)/7_detail_place.odb
cos-cts: $(COS_RUN)/9_cts.odb
cos-global-route: $(COS_RUN)/10_global_route.odb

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
$(COS_RUN)/1_synth.v: $(COS_DESIGN_JSON) flow/synth.tcl
	@mkdir -p $(COS_RUN)/logs $(COS_RUN)/reports
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# Take the base's outline, rows, tracks, pins, macros, obstructions and grid
# COS_BASE_ODB names the base's database after its power grid, and
# COS_PIN_ODB one after its global placement, which places its pins.
$(COS_RUN)/3_pdn.odb: $(COS_RUN)/1_synth.v $(COS_BASE_ODB) $(COS_PIN_ODB) flow/kit.tcl eco/cos_floorplan.tcl flow/scan_swap.tcl
	$(call stage,3_pdn,$(OPENROAD) eco/cos_floorplan.tcl)

# Run the base's stages after the grid on the new netlist
$(COS_RUN)/4_tapcell.odb: $(COS_RUN)/3_pdn.odb flow/kit.tcl flow/tapcell.tcl
	$(call stage,4_tapcell,$(OPENROAD) flow/tapcell.tcl)

$(COS_RUN)/5_global_place.odb: $(COS_RUN)/4_tapcell.odb flow/kit.tcl $(SDC_FUNC) flow/global_place.tcl eco/cos_global_place.tcl
	$(call stage,5_global_place,$(OPENROAD) eco/cos_global_place.tcl)

$(COS_RUN)/6_resize.odb: $(COS_RUN)/5_global_place.odb flow/kit.tcl $(SDC_FUNC) flow/resize.tcl
	$(call stage,6_resize,$(OPENROAD) flow/resize.tcl)

$(COS_RUN)/7_detail_place.odb: $(COS_RUN)/6_resize.odb flow/kit.tcl $(SDC_FUNC) flow/detail_place.tcl flow/report.tcl
	$(call stage,7_detail_place,$(OPENROAD) flow/detail_place.tcl)

$(COS_RUN)/8_scan_stitch.odb: $(COS_RUN)/7_detail_place.odb flow/kit.tcl $(SDC_FUNC) flow/scan_stitch.tcl
	$(call stage,8_scan_stitch,$(MEASURE) $(OPENROAD) flow/scan_stitch.tcl)

$(COS_RUN)/9_cts.odb: $(COS_RUN)/8_scan_stitch.odb flow/corners.tcl $(SDC_FUNC) flow/cts.tcl
	$(call stage,9_cts,$(MEASURE) $(OPENROAD) flow/cts.tcl)

$(COS_RUN)/10_global_route.odb: $(COS_RUN)/9_cts.odb flow/corners.tcl $(SDC_FUNC) flow/global_route.tcl
	$(call stage,10_global_route,$(MEASURE) $(OPENROAD) flow/global_route.tcl)
