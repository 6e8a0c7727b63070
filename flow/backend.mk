# ============================================================================
# backend.mk
# Lane clock tree, routing, ECO, GDS and hand-off views
# ============================================================================

# Files that flow/lib/stage.tcl sources for every stage after placement, at
# both levels; a level adds its own setup.tcl and clock.tcl, and the top its
# corners.tcl, figures.tcl and tree.tcl.
STAGE_LIB   := flow/lib/stage.tcl flow/lib/corners.tcl flow/lib/checks.tcl flow/lib/figures.tcl \
               flow/lib/routed.tcl flow/lib/tree.tcl
BACKEND_LIB := $(STAGE_LIB) flow/hyx_lane/setup.tcl flow/hyx_lane/clock.tcl
LANE_VIEWS  := $(LANE)/hyx_lane_SS.lib $(LANE)/hyx_lane_TT.lib $(LANE)/hyx_lane_FF.lib

# ----------------------------------------------------------------------------
# Lane clock tree
# ----------------------------------------------------------------------------

$(LANE)/4_cts.sum: $(LANE)/3_place.odb FORCE
	$(call checksum,$< $(LANE_SDC) flow/lib/cts.tcl flow/lib/repair.tcl $(BACKEND_LIB),)

$(LANE)/4_cts.odb: $(LANE)/4_cts.sum
	$(call timed,4_1_tree,$(LANE_ENV) openroad -no_init -exit flow/lib/cts.tcl)
	$(call timed,4_2_repair,$(LANE_ENV) openroad -no_init -exit flow/lib/repair.tcl)

# ----------------------------------------------------------------------------
# Lane routing
# ----------------------------------------------------------------------------

$(LANE)/5_route.sum: $(LANE)/4_cts.odb FORCE
	$(call checksum,$< $(LANE_SDC) flow/lib/route.tcl flow/hyx_lane/route_steps.tcl $(BACKEND_LIB),)

$(LANE)/5_1_grt.odb: $(LANE)/5_route.sum
	$(call timed,5_1_grt,$(LANE_ENV) STOP_AFTER=global openroad -no_init -exit flow/lib/route.tcl)

$(LANE)/5_route.odb: $(LANE)/5_route.sum
	$(call timed,5_route,$(LANE_ENV) openroad -no_init -exit flow/lib/route.tcl)

# ----------------------------------------------------------------------------
# Lane ECO on the routed database
# ----------------------------------------------------------------------------

# The routed database is extracted before the repair and the repaired one
# after it, each in a session of its own.
$(LANE)/5_2_eco.sum: $(LANE)/5_route.odb FORCE
	$(call checksum,$< $(LANE_SDC) flow/hyx_lane/eco.tcl $(BACKEND_LIB),)

$(LANE)/5_2_eco.odb: $(LANE)/5_2_eco.sum
	$(call timed,5_2_before,$(LANE_ENV) ECO_STEP=before openroad -no_init -exit flow/hyx_lane/eco.tcl)
	$(call timed,5_2_eco,$(LANE_ENV) openroad -no_init -exit flow/hyx_lane/eco.tcl)
	$(call timed,5_2_after,$(LANE_ENV) ECO_STEP=after openroad -no_init -exit flow/hyx_lane/eco.tcl)

# ----------------------------------------------------------------------------
# Lane delay cells and drivers on the extracted wires
# ----------------------------------------------------------------------------

# The ECO's reroute leaves output hold misses on the sequence ports, which
# its hold repair does not pad since their nets also feed the lane's own
# logic, and a few slew misses (lane-signoff-6). This stage puts delay cells
# in front of the ports and stronger drivers on those nets, and routes the
# nets that it touched, with those whose wire the router had split on a pin
# (flow/lib/hold.tcl). The margin of 6 ps covers the few ps by which a new
# route moves each touched endpoint.
LANE_HOLD := $(LANE_ENV) HOLD_MARGIN=6 HOLD_REROUTE=touched ECO_IN=5_2_eco ECO_OUT=5_3_hold

$(LANE)/5_3_hold.sum: $(LANE)/5_2_eco.odb FORCE
	$(call checksum,$< $(LANE_SDC) flow/lib/hold.tcl $(BACKEND_LIB),$(LANE_HOLD))

$(LANE)/5_3_hold.odb: $(LANE)/5_3_hold.sum
	$(call timed,5_3_hold,$(LANE_HOLD) openroad -no_init -exit flow/lib/hold.tcl)
	$(call timed,5_3_extract,$(LANE_HOLD) HOLD_STEP=extract openroad -no_init -exit flow/lib/hold.tcl)

# ----------------------------------------------------------------------------
# Lane finish and GDS
# ----------------------------------------------------------------------------

$(LANE)/6_final.sum: $(LANE)/5_3_hold.odb FORCE
	$(call checksum,$< flow/lib/finish.tcl flow/lib/stream.py $(BACKEND_LIB),)

$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v &: $(LANE)/6_final.sum
	$(call timed,6_final,$(LANE_ENV) ROUTED_DB=5_3_hold.odb openroad -no_init -exit flow/lib/finish.tcl)

$(LANE)/6_final.gds: $(LANE)/6_final.def
	$(call timed,6_gds,klayout -zz -rd design=hyx_lane -rd in_def=$< -rd out_gds=$@ \
	  -rd vts="L SL" -rd macros="fakeram_256x128 fakeregfile_128x64" -r flow/lib/stream.py)

# ----------------------------------------------------------------------------
# Lane hand-off views
# ----------------------------------------------------------------------------

# Each corner's view comes from a session with that corner alone loaded. The
# SS session also writes the routed LEF, hyx_lane.lef. Each session appends
# its figures to 6_final_figures.txt, which the top's stages read and
# checksum, so the SS session, the first, starts it anew: a second views run
# on a new final database had left both runs' lines in it.
$(LANE)/hyx_lane_SS.lib $(LANE)/hyx_lane_TT.lib $(LANE)/hyx_lane_FF.lib: $(LANE)/hyx_lane_%.lib: \
    $(LANE)/6_final.odb flow/lib/views.tcl
	$(if $(filter SS,$*),rm -f $(LANE)/reports/6_final_figures.txt)
	$(call timed,6_views_$*,$(LANE_ENV) CORNER=$* openroad -no_init -exit flow/lib/views.tcl)

# The lane's sign-off run on a number of cores, with SIGNOFF_FLAGS (--record
# for a release). make signoff starts it beside the top's build.
lane_signoff_run = signoff run signoff/hyx_lane.toml -j $(1) $(SIGNOFF_FLAGS)

# Lane stages after placement and its sign-off run
lane-cts:     $(LANE)/4_cts.odb
lane-grt:     $(LANE)/5_1_grt.odb
lane-route:   $(LANE)/5_route.odb
lane-eco:     $(LANE)/5_2_eco.odb
lane-hold:    $(LANE)/5_3_hold.odb
lane-final:   $(LANE)/6_final.odb $(LANE)/6_final.gds
lane-views:   $(LANE_VIEWS)
lane-signoff: lane-final lane-views
	$(call lane_signoff_run,$(THREADS))

.PHONY: lane-cts lane-grt lane-route lane-eco lane-hold lane-final lane-views lane-signoff

