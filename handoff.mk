HANDOFF_SOURCE ?= build
HANDOFF_OUT ?= build/handoff
LANE_RUN ?= lane-antenna-1
TOP_RUN ?= top-tm2-3
VIEWS_CHECK_WORK ?= build/checks/views

VIEW_CORNERS := slow typ fast
VIEW_MODES := func capture shift

# the top's abstract and timing views, written by the lane's script
.PHONY: top-views
top-views: top-final
	$(call stage,bogda_pss,views,views/bogda_pss.lef,build/bogda_pss/6_final.def $(LANE_VIEWS) $(TOP_COMMON) $(FINAL_TCL) constraints/bogda_pss/func.sdc flow/views.tcl flow/lib/view_tables.py,env FINAL_STAGE=6_hold $(views_stage))

# each mode's constraints with the port budgets as numbers, one file a corner
handoff_sdc_stage = bash -c 'for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
    MODE=$$mode CORNER=$$corner FINAL_STAGE=$(1) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/handoff/sdc.tcl || exit 1; done; done'

.PHONY: lane-sdc top-sdc
lane-sdc: lane-final
	$(call stage,pss_lane,sdc,sdc/pss_lane_shift_fast.sdc,build/pss_lane/6_final.def $(LANE_COMMON) $(FINAL_TCL) $(LANE_SDC) flow/handoff/sdc.tcl,$(call handoff_sdc_stage,6_antenna))

top-sdc: top-final
	$(call stage,bogda_pss,sdc,sdc/bogda_pss_shift_fast.sdc,build/bogda_pss/6_final.def $(LANE_VIEWS) $(TOP_COMMON) $(FINAL_TCL) $(TOP_SDC) flow/handoff/sdc.tcl,$(call handoff_sdc_stage,6_hold))

# the power and IR reports join the hand-off where their makefile defines them
-include reports.mk
HANDOFF_REPORTS := $(if $(wildcard reports.mk),$(if $(shell grep -s '^handoff-reports *:' reports.mk),handoff-reports))

# A build folder other than build/ is taken as it stands, since its stages were run elsewhere.
HANDOFF_BUILT := $(if $(filter build,$(patsubst %/,%,$(HANDOFF_SOURCE))),lane-views top-views lane-sdc top-sdc)
ifneq ($(HANDOFF_REPORTS),)
$(HANDOFF_REPORTS): $(HANDOFF_BUILT)
endif

HANDOFF_HEAD = $(shell git rev-parse HEAD 2>/dev/null)
HANDOFF_COMMIT = $(HANDOFF_HEAD)$(shell test -z "$$(git status --porcelain 2>/dev/null)" || echo " (tree dirty: $$(git status --porcelain | wc -l) paths changed or new)")

# $(call handoff_files,design): the routed block's files under their hand-off names
define handoff_files
	@mkdir -p $(HANDOFF_OUT)/$(1)
	@find $(HANDOFF_OUT)/$(1) -maxdepth 1 -type f -delete
	cp $(HANDOFF_SOURCE)/$(1)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(HANDOFF_SOURCE)/$(1)/views/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).lef
	cp $(HANDOFF_SOURCE)/$(1)/6_final.v $(HANDOFF_OUT)/$(1)/$(1).v
	for corner in $(VIEW_CORNERS); do \
	    cp $(HANDOFF_SOURCE)/$(1)/views/$(1)_$$corner.lib $(HANDOFF_OUT)/$(1)/$(1)_$$corner.lib && \
	    cp $(HANDOFF_SOURCE)/$(1)/6_final_$$corner.spef $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    cp $(HANDOFF_SOURCE)/$(1)/sdc/$(1)_$${mode}_$$corner.sdc $(HANDOFF_OUT)/$(1)/ || exit 1; done; done
endef

# $(call handoff_manifest,design,run): every file of the hand-off with its run, commit and sha256
define handoff_manifest
	@test -n "$(HANDOFF_HEAD)" || { echo "handoff: no git commit for the manifest"; exit 1; }
	@cd $(HANDOFF_OUT)/$(1) && { \
	    echo "file,run,commit,sha256"; \
	    find . -type f ! -name MANIFEST.csv | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
	        echo "$$file,$(2),$(HANDOFF_COMMIT),$$(sha256sum "$$file" | cut -c1-64)"; \
	    done; \
	} > MANIFEST.csv
	@echo "$(HANDOFF_OUT)/$(1): $$(($$(wc -l < $(HANDOFF_OUT)/$(1)/MANIFEST.csv) - 1)) files of run $(2) in MANIFEST.csv"
endef

.PHONY: handoff handoff-files check-views
handoff-files: $(HANDOFF_BUILT)
	$(call handoff_files,pss_lane)
	$(call handoff_files,bogda_pss)

handoff: handoff-files $(HANDOFF_REPORTS)
	$(call handoff_manifest,pss_lane,$(LANE_RUN))
	$(call handoff_manifest,bogda_pss,$(TOP_RUN))

# the abstracts against the GDS at both levels, and the top's Liberty against flat timing over both levels
check-views:
	$(PYTHON_EXE) checks/views_abstract.py --design bogda_pss --lef $(HANDOFF_OUT)/bogda_pss/bogda_pss.lef \
	    --gds $(HANDOFF_OUT)/bogda_pss/bogda_pss.gds --map $(PLATFORM_DIR)/sg13g2.map --supply-layer TopMetal2
	$(PYTHON_EXE) checks/views_abstract.py --design pss_lane --lef $(HANDOFF_OUT)/pss_lane/pss_lane.lef \
	    --gds $(HANDOFF_OUT)/pss_lane/pss_lane.gds --map $(PLATFORM_DIR)/sg13g2.map --supply-layer TopMetal1
	HANDOFF=$(HANDOFF_OUT) WORK=$(VIEWS_CHECK_WORK) sta -no_init -exit checks/views_timing.tcl

# layout pictures of the runs of record for the documents, and a small copy of the top's for the README
.PHONY: pictures
pictures:
	cp build/pss_lane/reports/layout.png doc/images/pss_lane_layout.png
	cp build/bogda_pss/reports/layout.png doc/images/bogda_pss_layout.png
	convert build/bogda_pss/reports/layout.png -resize 1200x doc/images/bogda_pss_layout_small.png
