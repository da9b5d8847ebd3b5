# Hand-off checks

.PHONY: floorplan-identity floorplan-identity-fault floorplan-picture check-views check-views-fault check-abstract-fault \
  check-tracks-fault check-model-fault cos-check-views check-shift-crossings check-shift-crossings-fault

# Floorplan identity of the two revisions
# The databases are not prerequisites, so that the check never rebuilds a
# revision at another thread count. The script fails on a missing one.
IDENTITY_A ?= $(RUN)/final.odb
IDENTITY_B ?= $(COS_RUN)/final.odb

floorplan-identity:
	@mkdir -p $(RUN)/reports
	IDENTITY_A=$(IDENTITY_A) IDENTITY_B=$(IDENTITY_B) $(OPENROAD) scripts/floorplan_identity.tcl \
	  | tee $(RUN)/reports/floorplan_identity.txt

# Both floorplans side by side, base on the left
FLOORPLAN_PICTURE ?= $(RUN)/reports/floorplan_identity.png
floorplan-picture:
	@mkdir -p $(RUN)/reports
	@work=$$(mktemp -d $(RUN)/floorplan_picture.XXXXXX); trap 'rm -rf $$work' EXIT; \
	for side in A B; do \
	  odb=$$([ $$side = A ] && echo $(IDENTITY_A) || echo $(IDENTITY_B)); \
	  mkdir -p $$work/$$side; \
	  echo "floorplan-picture: drawing $$odb"; \
	  PICTURE_ODB=$$odb RUN=$$work/$$side $(OPENROAD) flow/picture.tcl > $$work/$$side.log 2>&1 || { cat $$work/$$side.log; exit 1; }; \
	  PICTURE_PNG=$$work/$$side.png PICTURE_WIDTH=800 RUN=$$work/$$side klayout -zz -r flow/picture.py || exit 1; \
	done; \
	convert $$work/A.png $$work/B.png -bordercolor white -border 10 +append $(FLOORPLAN_PICTURE); \
	echo "floorplan-picture: $(FLOORPLAN_PICTURE)"

# Hand-off views against the routed database
# VIEWS_CHECKS picks the parts: the abstract's pins, its kept M7 tracks, and
# each mode's timing model at each corner, each in a session of its own.
# Every part runs, and the target fails at the end if any of them failed.
VIEWS_DIR ?= $(RUN)/views
VIEWS_ODB ?= $(RUN)/final.odb
VIEWS_CHECKS ?= abstract tracks func/SS func/TT func/FF shift/SS shift/TT shift/FF

# The checks of one revision: views folder, database and report folder
define check_views
@mkdir -p $(3)
{ failed=""; \
  for part in $(VIEWS_CHECKS); do \
    VIEWS_DIR=$(1) VIEWS_ODB=$(2) VIEWS_CHECK=$$part $(OPENROAD) scripts/check_views.tcl \
      || failed="$$failed $$part"; \
  done; \
  if [ -n "$$failed" ]; then echo "check_views: FAIL$$failed"; exit 1; fi; \
  echo "check_views: PASS"; } 2>&1 | tee $(3)/check_views.txt
endef

check-views:
	$(call check_views,$(VIEWS_DIR),$(VIEWS_ODB),$(RUN)/reports)

cos-check-views:
	$(call check_views,$(COS_RUN)/views,$(COS_RUN)/final.odb,$(COS_RUN)/reports)

# Shift-mode crossings between clk and cfg_clk, at the slow and fast corners
# The lockup-latch hops must keep their hold check and the functional
# crossings' D pins must be exactly the ones without it. The SPEF is that of
# make views, read when it exists.
CROSSINGS_ODB ?= $(RUN)/final.odb
CROSSINGS_SPEF_DIR ?= $(RUN)/views
CROSSINGS_CORNERS ?= SS FF

check-shift-crossings:
	@mkdir -p $(RUN)/reports
	{ failed=""; \
	  for corner in $(CROSSINGS_CORNERS); do \
	    spef=$(CROSSINGS_SPEF_DIR)/llc_tile_$$corner.spef; [ -f $$spef ] || spef=""; \
	    CROSSINGS_ODB=$(CROSSINGS_ODB) CROSSINGS_CORNER=$$corner CROSSINGS_SPEF=$$spef \
	      $(OPENROAD) scripts/check_shift_crossings.tcl || failed="$$failed $$corner"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "shift_crossings: FAIL$$failed"; exit 1; fi; \
	  echo "shift_crossings: PASS"; } 2>&1 | tee $(RUN)/reports/shift_crossings.txt

# Damaged inputs that each check must fail on
# Each damaged copy is built in a folder of its own under the run, which is
# removed afterwards. A target passes only when its check fails on exactly
# the damage.
define expect_failure
if $(1) 2>&1 | tee $$work/check.log; then \
  echo "$@: the damaged input passed"; exit 1; \
fi; \
grep -q $(2) $$work/check.log || { echo "$@: the check failed, but not on the damage"; exit 1; }; \
echo "$@: the damaged input failed, as it must"
endef

floorplan-identity-fault:
	@work=$$(mktemp -d $(RUN)/identity_fault.XXXXXX); trap 'rm -rf $$work' EXIT; \
	echo "$@: moving one macro in a copy of $(IDENTITY_B)"; \
	FAULT_ODB=$(IDENTITY_B) FAULT_ODB_OUT=$$work/moved.odb $(OPENROAD) tests/faults/move_macro.tcl; \
	$(call expect_failure,IDENTITY_A=$(IDENTITY_A) IDENTITY_B=$$work/moved.odb $(OPENROAD) scripts/floorplan_identity.tcl,\
	  -x 'floorplan_identity: FAIL macros')

# Copy the views as links, with the damaged file in place of its own
define damaged_views
for file in $(VIEWS_DIR)/*; do ln -s $$(realpath $$file) $$work/; done; \
rm $$work/$(1)
endef

check-abstract-fault:
	@work=$$(mktemp -d $(RUN)/abstract_fault.XXXXXX); trap 'rm -rf $$work' EXIT; \
	$(call damaged_views,llc_tile.lef); \
	FAULT_LEF=$(VIEWS_DIR)/llc_tile.lef FAULT_LEF_OUT=$$work/llc_tile.lef tclsh tests/faults/shift_lef_pin.tcl; \
	$(call expect_failure,VIEWS_DIR=$$work VIEWS_ODB=$(VIEWS_ODB) VIEWS_CHECK=abstract $(OPENROAD) scripts/check_views.tcl,\
	  -e '^FAIL abstract: pin clk shape')

check-tracks-fault:
	@work=$$(mktemp -d $(RUN)/tracks_fault.XXXXXX); trap 'rm -rf $$work' EXIT; \
	$(call damaged_views,llc_tile.lef); \
	FAULT_LEF=$(VIEWS_DIR)/llc_tile.lef FAULT_LEF_OUT=$$work/llc_tile.lef tclsh tests/faults/block_kept_track.tcl; \
	$(call expect_failure,VIEWS_DIR=$$work VIEWS_ODB=$(VIEWS_ODB) VIEWS_CHECK=tracks $(OPENROAD) scripts/check_views.tcl,\
	  -e '^FAIL tracks: M7 rectangle .* covers [0-9]* kept tracks that the tile leaves free')

check-model-fault:
	@work=$$(mktemp -d $(RUN)/model_fault.XXXXXX); trap 'rm -rf $$work' EXIT; \
	$(call damaged_views,llc_tile_func_ss.lib); \
	FAULT_LIBERTY=$(VIEWS_DIR)/llc_tile_func_ss.lib FAULT_LIBERTY_OUT=$$work/llc_tile_func_ss.lib tclsh tests/faults/scale_liberty_arc.tcl; \
	$(call expect_failure,VIEWS_DIR=$$work VIEWS_ODB=$(VIEWS_ODB) VIEWS_CHECK=func/SS $(OPENROAD) scripts/check_views.tcl,\
	  -e '^FAIL func/SS: clock_to_output cfg_ack cfg_clk rising_edge cell_rise')

check-views-fault: check-abstract-fault check-tracks-fault check-model-fault

check-shift-crossings-fault:
	@work=$$(mktemp -d $(RUN)/crossings_fault.XXXXXX); trap 'rm -rf $$work' EXIT; \
	FAULT_SDC=$(SDC_SHIFT) FAULT_SDC_OUT=$$work/llc_tile_shift.sdc tclsh tests/faults/shift_clock_hold_false_path.tcl; \
	$(call expect_failure,SDC_SHIFT=$$work/llc_tile_shift.sdc CROSSINGS_ODB=$(CROSSINGS_ODB) CROSSINGS_CORNER=SS CROSSINGS_SPEF= \
	  $(OPENROAD) scripts/check_shift_crossings.tcl,\
	  -e '^FAIL crossing endpoint .* has no hold check')
