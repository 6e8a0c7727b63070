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
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(LANE)/3_place.odb
	python3 scripts/scan_shift.py hyx_lane --build $(CHECKS)/scan_hyx_lane

scan-shift-top: $(TOP)/3_place.odb $(LANE)/hyx_lane.lef
	python3 scripts/scan_shift.py hyx_top --build $(CHECKS)/scan_hyx_top

# Regenerates the committed LVT and SLVT cell wrappers
scan-models:
	python3 scripts/scan_models.py tests/models/asap7_lvt_slvt_cells.v

.PHONY: four-state scan-shift scan-shift-lane scan-shift-top scan-models
