NUM_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
SHELL := /bin/bash

export NUM_THREADS

LIB_TCL := $(sort $(wildcard flow/lib/*.tcl))
SYNTH_TCL := flow/lib/common.tcl flow/lib/platform.tcl flow/synth.tcl
LANE_RTL := $(wildcard rtl/pss_pkg.sv) $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(wildcard rtl/pss_pkg.sv) $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# A stage runs again only when the sha256 of its inputs differs from the key kept beside its output, so that
# file dates don't matter and a kept build/ serves a fresh checkout.
# $(call stage,block,name,output,inputs,command)
define stage
	@mkdir -p build/$(1)/logs
	@test -n "$(strip $(4))" || { echo "$(1) $(2): no inputs"; exit 1; }
	@key=$$(sha256sum $(4) | sha256sum | cut -c1-64); \
	if [ -f build/$(1)/$(3) ] && [ "$$key" = "$$(cat build/$(1)/$(2).sha256 2>/dev/null)" ]; then \
	    echo "$(1) $(2): inputs unchanged"; \
	else \
	    rm -f build/$(1)/$(2).sha256; \
	    echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"; \
	    export BLOCK=$(1) BLOCK_DIR=flow/$(1) OUT=build/$(1); \
	    /usr/bin/time -f "$(2): %e s elapsed, %M KB peak" -o build/$(1)/logs/$(2).time $(5) > build/$(1)/logs/$(2).log 2>&1 \
	        || { tail -20 build/$(1)/logs/$(2).log; echo "$(1) $(2): failed"; exit 1; }; \
	    cat build/$(1)/logs/$(2).time; \
	    echo $$key > build/$(1)/$(2).sha256; \
	fi
endef

openroad_stage = $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/$(1).tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
views_stage = bash -c 'for corner in slow typ fast; do CORNER=$$corner $(call openroad_stage,views) || exit 1; done'

.PHONY: synth floorplan global-place place views
synth: lane-synth top-synth
floorplan: lane-floorplan top-floorplan
global-place: lane-global-place top-global-place
place: lane-place top-place
views: lane-views

# lane partition
LANE_COMMON := $(LIB_TCL) flow/pss_lane/setup.tcl

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-views
lane-synth:
	$(call stage,pss_lane,1_synth,1_synth.v,$(LANE_RTL) $(SYNTH_TCL) flow/pss_lane/setup.tcl,$(YOSYS) -c flow/synth.tcl)

lane-floorplan: lane-synth
	$(call stage,pss_lane,2_floorplan,2_floorplan.odb,build/pss_lane/1_synth.v $(LANE_COMMON) constraints/pss_lane/func.sdc flow/floorplan.tcl flow/pss_lane/floorplan.tcl,$(call openroad_stage,floorplan))

lane-global-place: lane-floorplan
	$(call stage,pss_lane,3_1_global_place,3_1_global_place.odb,build/pss_lane/2_floorplan.odb $(LANE_COMMON) constraints/pss_lane/func.sdc flow/global_place.tcl,$(call openroad_stage,global_place))

lane-place: lane-global-place
	$(call stage,pss_lane,3_place,3_place.odb,build/pss_lane/3_1_global_place.odb $(LANE_COMMON) constraints/pss_lane/func.sdc flow/detail_place.tcl,$(call openroad_stage,detail_place))

lane-views: lane-place
	$(call stage,pss_lane,views,views/pss_lane.lef,build/pss_lane/3_place.odb $(LANE_COMMON) constraints/pss_lane/func.sdc flow/views.tcl,$(views_stage))

# top level, on the lane's abstract and timing views
TOP_COMMON := $(LIB_TCL) flow/bogda_pss/setup.tcl
LANE_VIEWS := build/pss_lane/views/pss_lane.lef build/pss_lane/views/pss_lane_slow.lib build/pss_lane/views/pss_lane_typ.lib build/pss_lane/views/pss_lane_fast.lib

.PHONY: top-synth top-floorplan top-global-place top-place
top-synth: lane-views
	$(call stage,bogda_pss,1_synth,1_synth.v,$(TOP_RTL) $(SYNTH_TCL) flow/bogda_pss/setup.tcl build/pss_lane/views/pss_lane_slow.lib,$(YOSYS) -c flow/synth.tcl)

top-floorplan: top-synth
	$(call stage,bogda_pss,2_floorplan,2_floorplan.odb,build/bogda_pss/1_synth.v $(LANE_VIEWS) $(TOP_COMMON) constraints/bogda_pss/func.sdc flow/floorplan.tcl flow/bogda_pss/floorplan.tcl,$(call openroad_stage,floorplan))

top-global-place: top-floorplan
	$(call stage,bogda_pss,3_1_global_place,3_1_global_place.odb,build/bogda_pss/2_floorplan.odb $(LANE_VIEWS) $(TOP_COMMON) constraints/bogda_pss/func.sdc flow/global_place.tcl,$(call openroad_stage,global_place))

top-place: top-global-place
	$(call stage,bogda_pss,3_place,3_place.odb,build/bogda_pss/3_1_global_place.odb $(LANE_VIEWS) $(TOP_COMMON) constraints/bogda_pss/func.sdc flow/detail_place.tcl,$(call openroad_stage,detail_place))

include ci.mk
