# ============================================================================
# checks.mk
# Project checks outside the sign-off command
# ============================================================================

CHECKS := $(BUILD)/checks

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

four-state:
	python3 scripts/four_state.py --build $(CHECKS)/four_state

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The top's netlist holds the lanes as black boxes, so only its own chains
# are shifted there.
LANE_SCAN_DB ?= $(LANE)/3_place.odb
TOP_SCAN_DB  ?= $(TOP)/3_place.odb

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(LANE_SCAN_DB)
	python3 scripts/scan_shift.py hyx_lane --db $(LANE_SCAN_DB) --build $(CHECKS)/scan_hyx_lane

scan-shift-top: $(TOP_SCAN_DB) $(LANE)/hyx_lane.lef
	python3 scripts/scan_shift.py hyx_top --db $(TOP_SCAN_DB) --build $(CHECKS)/scan_hyx_top

# Regenerates the committed LVT and SLVT cell wrappers
scan-models:
	python3 scripts/scan_models.py tests/models/asap7_lvt_slvt_cells.v

# ----------------------------------------------------------------------------
# Measured figures
# ----------------------------------------------------------------------------

# Each level is measured on its latest database unless one is given. The
# top's skew over both levels reads the lane's figures.
LANE_FIGURES_DB ?= $(lastword $(wildcard $(LANE)/3_place.odb $(LANE)/4_cts.odb $(LANE)/5_route.odb $(LANE)/6_final.odb))
TOP_FIGURES_DB  ?= $(lastword $(wildcard $(TOP)/3_place.odb $(TOP)/4_cts.odb $(TOP)/5_route.odb $(TOP)/6_final.odb))

figures: figures-lane figures-top

figures-lane:
	@mkdir -p $(CHECKS)
	set -o pipefail; FIGURES_LEVEL=hyx_lane FIGURES_DB=$(LANE_FIGURES_DB) \
	  openroad -no_init -exit -threads 4 scripts/figures.tcl 2>&1 | tee $(CHECKS)/figures_hyx_lane.txt

figures-top: figures-lane
	set -o pipefail; FIGURES_LEVEL=hyx_top FIGURES_DB=$(TOP_FIGURES_DB) FIGURES_LANE=$(CHECKS)/figures_hyx_lane.txt \
	  openroad -no_init -exit -threads 4 scripts/figures.tcl 2>&1 | tee $(CHECKS)/figures_hyx_top.txt

.PHONY: four-state scan-shift scan-shift-lane scan-shift-top scan-models figures figures-lane figures-top
