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
