NUM_THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
SHELL := /bin/bash

export NUM_THREADS

# pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

LIB_TCL := flow/lib/common.tcl flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/scan.tcl flow/lib/ties.tcl
CLOCK_TCL := flow/lib/clock.tcl flow/cts.tcl
ROUTE_TCL := flow/lib/route.tcl
FINAL_TCL := flow/lib/parasitics.tcl flow/lib/eco.tcl flow/extract.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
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

# routed timing in every mode at the slow and the fast corner, one session each
timing_stage = bash -c 'for mode in func capture shift; do for corner in slow fast; do MODE=$$mode CORNER=$$corner $(call openroad_stage,timing) || exit 1; done; done'

# $(call stream_stage,design,gds files of the cells and macros)
stream_stage = $(PYTHON_EXE) flow/stream.py --design $(1) --def build/$(1)/6_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	--map $(PLATFORM_DIR)/sg13g2.map --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(3) \
	--gds $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(2) --allow-empty '$(SRAM_EMPTY)' --out build/$(1)/6_final.gds
# the SRAM layouts hold empty placeholder cells
SRAM_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# $(call antenna_stage,from stage,macro gds files,macro lef files,more environment): the strict antenna deck over
# the stage's GDS and a diode or buffer at each flagged gate, as stage 6_antenna (flow/antenna.sh)
ANTENNA_TCL := flow/antenna.sh flow/antenna.tcl flow/lib/antenna_markers.py flow/lib/antenna_pin.py flow/lib/touch.tcl flow/stream.py checks/antenna_strict.sh
antenna_stage = env PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) SRAM_EMPTY='$(SRAM_EMPTY)' $(4) bash flow/antenna.sh $(1) --gds $(2) --lef $(3)

.PHONY: synth floorplan global-place place cts route final views layout handoff
synth: lane-synth top-synth
floorplan: lane-floorplan top-floorplan
global-place: lane-global-place top-global-place
place: lane-place top-place
cts: lane-cts top-cts
route: lane-route top-route
final: lane-final top-final
views: lane-views top-views
layout: lane-final top-final

# views for chip integration
include handoff.mk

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

LANE_SDC := constraints/pss_lane/func.sdc constraints/pss_lane/capture.sdc constraints/pss_lane/shift.sdc
LANE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: lane-cts lane-route lane-final lane-timing
lane-cts: lane-place
	$(call stage,pss_lane,4_cts,4_cts.odb,build/pss_lane/3_place.odb $(LANE_COMMON) $(CLOCK_TCL) flow/pss_lane/clock.tcl constraints/pss_lane/func.sdc,$(call openroad_stage,cts))

lane-route: lane-cts
	$(call stage,pss_lane,5_1_global_route,5_1_global_route.odb,build/pss_lane/4_cts.odb $(LANE_COMMON) $(ROUTE_TCL) constraints/pss_lane/func.sdc flow/global_route.tcl,$(call openroad_stage,global_route))
	$(call stage,pss_lane,5_route,5_route.odb,build/pss_lane/5_1_global_route.odb $(LANE_COMMON) $(ROUTE_TCL) flow/detail_route.tcl,$(call openroad_stage,detail_route))

# the ECO stage mends what timing on the extracted layout still misses, and writes the final database
lane-final: lane-route
	$(call stage,pss_lane,6_final,6_final.odb,build/pss_lane/5_route.odb $(LANE_COMMON) $(ROUTE_TCL) $(FINAL_TCL) constraints/pss_lane/func.sdc flow/pss_lane/eco.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/pss_lane/eco.tcl)
	$(call stage,pss_lane,6_touch,6_touch.odb,build/pss_lane/6_final.odb $(LANE_COMMON) $(ROUTE_TCL) $(FINAL_TCL) flow/lib/touch.tcl constraints/pss_lane/func.sdc flow/pss_lane/touch.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/pss_lane/touch.tcl)
	$(call stage,pss_lane,6_recover,6_recover.odb,build/pss_lane/6_touch.odb $(LANE_COMMON) $(ROUTE_TCL) $(FINAL_TCL) flow/lib/touch.tcl flow/lib/recover.tcl constraints/pss_lane/func.sdc flow/pss_lane/recover.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/pss_lane/recover.tcl)
	$(call stage,pss_lane,6_antenna,6_antenna.odb,build/pss_lane/6_recover.odb $(LANE_COMMON) $(ROUTE_TCL) $(FINAL_TCL) $(ANTENNA_TCL),$(call antenna_stage,6_recover,$(KIT_DIR)/sg13g2_sram/gds/$(LANE_SRAM).gds,$(KIT_DIR)/sg13g2_sram/lef/$(LANE_SRAM).lef))
	$(call stage,pss_lane,6_report,6_final.def,build/pss_lane/6_antenna.odb $(LANE_COMMON) $(FINAL_TCL) flow/final.tcl,env FINAL_STAGE=6_antenna $(call openroad_stage,final))
	$(call stage,pss_lane,6_timing,reports/timing_shift_fast.txt,build/pss_lane/6_final.def $(LANE_COMMON) $(FINAL_TCL) $(LANE_SDC) flow/timing.tcl,env FINAL_STAGE=6_antenna $(timing_stage))
	$(call stage,pss_lane,6_gds,6_final.gds,build/pss_lane/6_final.def flow/stream.py,$(call stream_stage,pss_lane,$(KIT_DIR)/sg13g2_sram/gds/$(LANE_SRAM).gds,$(KIT_DIR)/sg13g2_sram/lef/$(LANE_SRAM).lef))

lane-views: lane-final
	$(call stage,pss_lane,views,views/pss_lane.lef,build/pss_lane/6_final.def $(LANE_COMMON) $(FINAL_TCL) constraints/pss_lane/func.sdc flow/views.tcl flow/lib/view_tables.py,env FINAL_STAGE=6_antenna $(views_stage))

# top level, on the lane's abstract and timing views
TOP_COMMON := $(LIB_TCL) flow/bogda_pss/setup.tcl
LANE_VIEWS := build/pss_lane/views/pss_lane.lef build/pss_lane/views/pss_lane_slow.lib build/pss_lane/views/pss_lane_typ.lib build/pss_lane/views/pss_lane_fast.lib

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-route top-final
top-synth: lane-views
	$(call stage,bogda_pss,1_synth,1_synth.v,$(TOP_RTL) $(SYNTH_TCL) flow/bogda_pss/setup.tcl build/pss_lane/views/pss_lane_slow.lib,$(YOSYS) -c flow/synth.tcl)

top-floorplan: top-synth
	$(call stage,bogda_pss,2_floorplan,2_floorplan.odb,build/bogda_pss/1_synth.v $(LANE_VIEWS) $(TOP_COMMON) constraints/bogda_pss/func.sdc flow/floorplan.tcl flow/bogda_pss/floorplan.tcl,$(call openroad_stage,floorplan))

top-global-place: top-floorplan
	$(call stage,bogda_pss,3_1_global_place,3_1_global_place.odb,build/bogda_pss/2_floorplan.odb $(LANE_VIEWS) $(TOP_COMMON) constraints/bogda_pss/func.sdc flow/global_place.tcl,$(call openroad_stage,global_place))

top-place: top-global-place
	$(call stage,bogda_pss,3_place,3_place.odb,build/bogda_pss/3_1_global_place.odb $(LANE_VIEWS) $(TOP_COMMON) constraints/bogda_pss/func.sdc flow/detail_place.tcl,$(call openroad_stage,detail_place))

include ci.mk

top-cts: top-place
	$(call stage,bogda_pss,4_cts,4_cts.odb,build/bogda_pss/3_place.odb $(LANE_VIEWS) $(TOP_COMMON) $(CLOCK_TCL) flow/bogda_pss/clock.tcl constraints/bogda_pss/func.sdc,$(call openroad_stage,cts))

top-route: top-cts
	$(call stage,bogda_pss,5_1_global_route,5_1_global_route.odb,build/bogda_pss/4_cts.odb $(LANE_VIEWS) $(TOP_COMMON) $(ROUTE_TCL) constraints/bogda_pss/func.sdc flow/bogda_pss/global_route.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/bogda_pss/global_route.tcl)
	$(call stage,bogda_pss,5_route,5_route.odb,build/bogda_pss/5_1_global_route.odb $(LANE_VIEWS) $(TOP_COMMON) $(ROUTE_TCL) flow/bogda_pss/detail_route.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/bogda_pss/detail_route.tcl)

TOP_SDC := constraints/bogda_pss/func.sdc constraints/bogda_pss/capture.sdc constraints/bogda_pss/shift.sdc
TOP_SRAM := RM_IHPSG13_2P_256x16_c2_bm_bist

# the top's GDS takes the routed lane's own
top-final: top-route
	$(call stage,bogda_pss,6_final,6_final.odb,build/bogda_pss/5_route.odb $(LANE_VIEWS) $(TOP_COMMON) $(ROUTE_TCL) $(FINAL_TCL) constraints/bogda_pss/func.sdc flow/lib/touch.tcl flow/bogda_pss/clock_taps.tcl flow/bogda_pss/clock_split.tcl flow/bogda_pss/eco.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/bogda_pss/eco.tcl)
	$(call stage,bogda_pss,6_reroute,6_reroute.odb,build/bogda_pss/6_final.odb $(LANE_VIEWS) $(TOP_COMMON) $(ROUTE_TCL) $(FINAL_TCL) flow/bogda_pss/reroute.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/bogda_pss/reroute.tcl)
	$(call stage,bogda_pss,6_touch,6_touch.odb,build/bogda_pss/6_reroute.odb $(LANE_VIEWS) $(TOP_COMMON) $(ROUTE_TCL) $(FINAL_TCL) flow/lib/touch.tcl constraints/bogda_pss/func.sdc flow/bogda_pss/touch.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/bogda_pss/touch.tcl)
	$(call stage,bogda_pss,6_antenna,6_antenna.odb,build/bogda_pss/6_touch.odb $(LANE_VIEWS) $(TOP_COMMON) $(ROUTE_TCL) $(FINAL_TCL) $(ANTENNA_TCL) build/pss_lane/6_final.gds build/pss_lane/6_antenna.odb,$(call antenna_stage,6_touch,$(KIT_DIR)/sg13g2_sram/gds/$(TOP_SRAM).gds build/pss_lane/6_final.gds,$(KIT_DIR)/sg13g2_sram/lef/$(TOP_SRAM).lef build/pss_lane/views/pss_lane.lef,LANE_ODB=build/pss_lane/6_antenna.odb))
	$(call stage,bogda_pss,6_hold,6_hold.odb,build/bogda_pss/6_antenna.odb $(LANE_VIEWS) $(TOP_COMMON) $(ROUTE_TCL) $(FINAL_TCL) flow/lib/touch.tcl constraints/bogda_pss/func.sdc flow/bogda_pss/hold.tcl,$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/bogda_pss/hold.tcl)
	$(call stage,bogda_pss,6_report,6_final.def,build/bogda_pss/6_hold.odb $(LANE_VIEWS) $(TOP_COMMON) $(FINAL_TCL) flow/final.tcl,env FINAL_STAGE=6_hold $(call openroad_stage,final))
	$(call stage,bogda_pss,6_timing,reports/timing_shift_fast.txt,build/bogda_pss/6_final.def $(LANE_VIEWS) $(TOP_COMMON) $(FINAL_TCL) $(TOP_SDC) flow/timing.tcl,env FINAL_STAGE=6_hold $(timing_stage))
	$(call stage,bogda_pss,6_gds,6_final.gds,build/bogda_pss/6_final.def build/pss_lane/6_final.gds flow/stream.py,$(call stream_stage,bogda_pss,$(KIT_DIR)/sg13g2_sram/gds/$(TOP_SRAM).gds build/pss_lane/6_final.gds,$(KIT_DIR)/sg13g2_sram/lef/$(TOP_SRAM).lef build/pss_lane/views/pss_lane.lef))
include signoff.mk
