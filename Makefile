# ============================================================================
# Makefile
# Hyrax-ZSP synthesis, floorplan, placement and checks
# ============================================================================

SHELL     := /bin/bash
THREADS   ?= 8
BUILD     := build
LANE      := $(BUILD)/hyx_lane
TOP       := $(BUILD)/hyx_top
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Stage recipes run only when the checksum of their inputs changes, not
# when a file is merely touched.
define checksum
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

define timed
	@start=$$(date +%s); \
	$(2) > $(@D)/logs/$(1).log 2>&1 || { tail -30 $(@D)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(@D)/reports/runtime.txt
endef

FLOW_LIB    := flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/report.tcl
SYNTH_VT    := L SL
SYNTH_AVOID := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

LANE_RTL := $(call design_files,hyx_lane)
LANE_SDC := constraints/hyx_lane_func.sdc
LANE_ENV := LEVEL=hyx_lane BUILD_DIR=$(LANE) SDC=$(LANE_SDC) THREADS=$(THREADS)

$(LANE)/1_synth.sum: FORCE
	$(call checksum,$(LANE_RTL) flow/synth.tcl,$(SYNTH_VT) $(SYNTH_AVOID))

$(LANE)/1_synth.v: $(LANE)/1_synth.sum
	$(call timed,1_synth,DESIGN=hyx_lane OUT_DIR=$(LANE) CLOCK_PERIOD_PS=1000 \
	  SYNTH_VT="$(SYNTH_VT)" DONT_USE="$(SYNTH_AVOID)" ICG_MIN_FLOPS=4 \
	  MACROS="fakeram_256x128 fakeregfile_128x64" RTL_FILES="$(LANE_RTL)" \
	  yosys -c flow/synth.tcl)

$(LANE)/2_floorplan.sum: $(LANE)/1_synth.v FORCE
	$(call checksum,$< $(LANE_SDC) flow/lib/floorplan.tcl $(FLOW_LIB) flow/hyx_lane/setup.tcl flow/hyx_lane/floorplan.tcl flow/hyx_lane/pdn.tcl,)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sum
	$(call timed,2_floorplan,$(LANE_ENV) openroad -no_init -exit flow/lib/floorplan.tcl)

$(LANE)/3_place.sum: $(LANE)/2_floorplan.odb FORCE
	$(call checksum,$< $(LANE_SDC) flow/lib/place.tcl $(FLOW_LIB) flow/hyx_lane/setup.tcl,)

$(LANE)/3_1_gplace.odb: $(LANE)/3_place.sum
	$(call timed,3_1_gplace,$(LANE_ENV) STOP_AFTER=global openroad -no_init -exit flow/lib/place.tcl)

$(LANE)/3_place.odb: $(LANE)/3_place.sum
	$(call timed,3_place,$(LANE_ENV) openroad -no_init -exit flow/lib/place.tcl)

$(LANE)/abstract.sum: $(LANE)/3_place.odb FORCE
	$(call checksum,$< $(LANE_SDC) flow/lib/abstract.tcl $(FLOW_LIB) flow/hyx_lane/setup.tcl,)

# Views of the placed lane, which let the top start before the lane is
# routed. The routed hand-off views are built in backend.mk.
$(LANE)/hyx_lane_place.lef $(LANE)/hyx_lane_place_SS.lib &: $(LANE)/abstract.sum
	$(call timed,4_abstract,$(LANE_ENV) openroad -no_init -exit flow/lib/abstract.tcl)

# Lane netlist, floorplan, global placement, placement and abstract views
lane-synth:     $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-gplace:    $(LANE)/3_1_gplace.odb
lane-place:     $(LANE)/3_place.odb
lane-abstract:  $(LANE)/hyx_lane_place.lef $(LANE)/hyx_lane_place_SS.lib

# Floorplan and scan targets held against the lane at global placement,
# before repair, so the expected routed area adds the 10% growth.
lane-check: $(LANE)/3_1_gplace.odb
	CHECK_LEVEL=hyx_lane CHECK_DESIGN=$< CHECK_SDC=$(LANE_SDC) CHECK_GROWTH=1.10 \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_RTL   := $(call design_files,hyx_top)
TOP_SDC   := constraints/hyx_top_func.sdc
TOP_VIEWS := $(LANE)/hyx_lane.lef $(LANE)/hyx_lane_SS.lib
TOP_ENV   := LEVEL=hyx_top BUILD_DIR=$(TOP) SDC=$(TOP_SDC) THREADS=$(THREADS)

$(TOP)/1_synth.sum: FORCE
	$(call checksum,$(TOP_RTL) flow/synth.tcl,$(SYNTH_VT) $(SYNTH_AVOID))

# The lane's RTL is read for its ports only, but its wrappers still name the
# lane's macros, whose views are therefore loaded too.
$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	$(call timed,1_synth,DESIGN=hyx_top OUT_DIR=$(TOP) CLOCK_PERIOD_PS=1000 \
	  SYNTH_VT="$(SYNTH_VT)" DONT_USE="$(SYNTH_AVOID)" ICG_MIN_FLOPS=4 BLACKBOXES=hyx_lane \
	  MACROS="fakeram7_256x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64" RTL_FILES="$(TOP_RTL)" \
	  yosys -c flow/synth.tcl)

$(TOP)/2_floorplan.sum: $(TOP)/1_synth.v $(TOP_VIEWS) FORCE
	$(call checksum,$< $(TOP_VIEWS) $(TOP_SDC) flow/lib/floorplan.tcl $(FLOW_LIB) \
	  flow/hyx_top/setup.tcl flow/hyx_top/floorplan.tcl flow/hyx_top/pdn.tcl,)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(call timed,2_floorplan,$(TOP_ENV) openroad -no_init -exit flow/lib/floorplan.tcl)

$(TOP)/3_place.sum: $(TOP)/2_floorplan.odb FORCE
	$(call checksum,$< $(TOP_VIEWS) $(TOP_SDC) flow/lib/place.tcl $(FLOW_LIB) flow/hyx_top/setup.tcl,)

$(TOP)/3_place.odb: $(TOP)/3_place.sum
	$(call timed,3_place,$(TOP_ENV) openroad -no_init -exit flow/lib/place.tcl)

# Top netlist, floorplan and placement on the routed lane's views
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place:     $(TOP)/3_place.odb

# Floorplan and scan targets held against the placed top
top-check: $(TOP)/3_place.odb
	CHECK_LEVEL=hyx_top CHECK_DESIGN=$< CHECK_SDC=$(TOP_SDC) CHECK_GROWTH=1.0 BUILD_DIR=$(TOP) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Lane through global placement with its checks, the top's synthesis and
# the sign-off groups that need no layout, tallied by scripts/ci.sh
ci:
	bash scripts/ci.sh

.PHONY: FORCE ci lane-synth lane-floorplan lane-gplace lane-place lane-abstract lane-check \
        top-synth top-floorplan top-place top-check
FORCE:

include flow/backend.mk
include flow/checks.mk
include flow/pictures.mk
include flow/top.mk
include flow/handoff.mk
