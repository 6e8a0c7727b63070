# ============================================================================
# handoff.mk
# Hand-off views for chip integration
# ============================================================================

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_SIGNOFF  ?= $(BUILD)/signoff
HANDOFF_CORNERS  ?= SS TT FF
HANDOFF_VERDICTS ?= PASS OPEN

LANE_RUN := $(HANDOFF_SIGNOFF)/hyx_lane
TOP_RUN  := $(HANDOFF_SIGNOFF)/hyx_top

# One view: its name under $(HANDOFF), the file it is copied from, the
# databases it must be no older than, the record of the run that read it,
# and whether that record must hold the view itself or its first database.
handoff_view = --view '$(1)' '$(2)' '$(or $(3),-)' '$(or $(4),-)' '$(or $(5),source)'

# ----------------------------------------------------------------------------
# Layout and abstract
# ----------------------------------------------------------------------------

# The top's stream holds the four lanes merged from the lane's GDS.
HANDOFF_VIEWS := \
  $(call handoff_view,hyx_top/hyx_top.gds,$(TOP)/6_final.gds,$(TOP)/6_final.odb $(LANE)/6_final.gds $(LANE)/hyx_lane.lef,$(TOP_RUN)/report.json) \
  $(call handoff_view,hyx_lane/hyx_lane.gds,$(LANE)/6_final.gds,$(LANE)/6_final.odb,$(LANE_RUN)/report.json) \
  $(call handoff_view,hyx_lane/hyx_lane.lef,$(LANE)/hyx_lane.lef,$(LANE)/6_final.odb,$(TOP_RUN)/report.json)

# ----------------------------------------------------------------------------
# Lane timing views
# ----------------------------------------------------------------------------

# The top's sign-off reads each corner's view, so its record holds all three.
HANDOFF_VIEWS += $(foreach corner,SS TT FF, \
  $(call handoff_view,hyx_lane/hyx_lane_$(corner).lib,$(LANE)/hyx_lane_$(corner).lib,$(LANE)/6_final.odb,$(TOP_RUN)/report.json))

# ----------------------------------------------------------------------------
# Netlists and parasitics as sign-off read them
# ----------------------------------------------------------------------------

# Sign-off writes each level's netlist from the routed database and extracts
# it once a corner. The run must have read the database that stands now.
define handoff_level
HANDOFF_VIEWS += \
  $$(call handoff_view,$(1)/$(1).v,$(2)/layout/final.v,$(3)/6_final.odb,$(2)/report.json,database) \
  $$(call handoff_view,$(1)/$(1).pg.v,$(2)/layout/final.pg.v,$(3)/6_final.odb,$(2)/report.json,database) \
  $$(foreach corner,$(HANDOFF_CORNERS), \
    $$(call handoff_view,$(1)/$(1)_$$(corner).spef,$(2)/parasitics/$$(corner).spef,$(3)/6_final.odb,$(2)/report.json,database)) \
  $$(call handoff_view,$(1)/signoff_report.json,$(2)/report.json,$(3)/6_final.odb)
HANDOFF_COMPLETE += --complete '$(2)/parasitics' '*.spef'
endef
$(eval $(call handoff_level,hyx_lane,$(LANE_RUN),$(LANE)))
$(eval $(call handoff_level,hyx_top,$(TOP_RUN),$(TOP)))

# ----------------------------------------------------------------------------
# Constraints by level and mode
# ----------------------------------------------------------------------------

# The lane's files carry its port budgets. Each must be the file that its
# level's sign-off timed.
HANDOFF_VIEWS += $(foreach level,hyx_lane hyx_top,$(foreach mode,func shift, \
  $(call handoff_view,$(level)/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc,,$(HANDOFF_SIGNOFF)/$(level)/report.json)))

# ----------------------------------------------------------------------------
# H-tree script
# ----------------------------------------------------------------------------

# The script and its settings, as the top's clock-tree stage read them
HANDOFF_VIEWS += \
  $(call handoff_view,hyx_top/htree.tcl,flow/hyx_top/htree.tcl,,$(TOP)/4_cts.sum) \
  $(call handoff_view,hyx_top/clock.tcl,flow/hyx_top/clock.tcl,,$(TOP)/4_cts.sum)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The views are checked and copied as they stand, and no flow stage is a
# prerequisite, so the hand-off never rebuilds a signed-off database.
handoff:
	@python3 scripts/handoff.py --out $(HANDOFF) --verdicts '$(HANDOFF_VERDICTS)' $(HANDOFF_VIEWS) $(HANDOFF_COMPLETE)

.PHONY: handoff
