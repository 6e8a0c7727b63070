# ============================================================================
# top.mk
# Top H-tree, clock trees, routing, GDS and picture
# ============================================================================

TOP_BACKEND := $(STAGE_LIB) flow/hyx_top/setup.tcl flow/hyx_top/clock.tcl flow/hyx_top/corners.tcl \
               flow/hyx_top/figures.tcl flow/hyx_top/tree.tcl
TOP_TIMING  := $(LANE)/hyx_lane_SS.lib $(LANE)/hyx_lane_FF.lib

# The lane's register arrivals, which its views session writes beside the
# views and the top's balance reads
LANE_FIGURES := $(LANE)/reports/6_final_figures.txt
TOP_MACROS  := fakeram7_256x256 fakeram_256x64

# ----------------------------------------------------------------------------
# Top clock trees
# ----------------------------------------------------------------------------

$(TOP)/4_cts.sum: $(TOP)/3_place.odb $(TOP_TIMING) FORCE
	$(call checksum,$< $(TOP_TIMING) $(LANE_FIGURES) $(TOP_SDC) flow/hyx_top/htree.tcl flow/hyx_top/cts.tcl \
	  flow/lib/repair.tcl flow/hyx_top/repair_steps.tcl $(TOP_BACKEND),)

$(TOP)/4_cts.odb: $(TOP)/4_cts.sum
	$(call timed,4_1_tree,$(TOP_ENV) openroad -no_init -exit flow/hyx_top/cts.tcl)
	$(call timed,4_2_repair,$(TOP_ENV) openroad -no_init -exit flow/lib/repair.tcl)

# ----------------------------------------------------------------------------
# Top routing
# ----------------------------------------------------------------------------

$(TOP)/5_1_grt.sum: $(TOP)/4_cts.odb FORCE
	$(call checksum,$< $(TOP_TIMING) $(LANE_FIGURES) $(TOP_SDC) flow/lib/route.tcl flow/hyx_top/route_steps.tcl $(TOP_BACKEND),)

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.sum
	$(call timed,5_0_tree_route,$(TOP_ENV) ROUTE_STEP=tree openroad -no_init -exit flow/lib/route.tcl)
	$(call timed,5_1_grt,$(TOP_ENV) ROUTE_STEP=global openroad -no_init -exit flow/lib/route.tcl)

$(TOP)/5_route.sum: $(TOP)/5_1_grt.odb FORCE
	$(call checksum,$< flow/lib/route.tcl $(TOP_BACKEND),)

$(TOP)/5_route.odb: $(TOP)/5_route.sum
	$(call timed,5_2_route,$(TOP_ENV) ROUTE_STEP=detail openroad -no_init -exit flow/lib/route.tcl)

# ----------------------------------------------------------------------------
# Top ECO on the routed database
# ----------------------------------------------------------------------------

# Two rounds, each on the extracted wires of the database before it, since
# the first round's reroute moves wires that its estimates did not see. Each
# database is extracted in a session of its own.
TOP_ECO := $(TOP_ENV) openroad -no_init -exit flow/hyx_top/eco.tcl

$(TOP)/5_2_eco.sum: $(TOP)/5_route.odb $(TOP_TIMING) FORCE
	$(call checksum,$< $(TOP_TIMING) $(LANE_FIGURES) $(TOP_SDC) flow/hyx_top/eco.tcl $(TOP_BACKEND),)

$(TOP)/5_3_eco.odb: $(TOP)/5_2_eco.sum
	$(call timed,5_2_extract,ECO_STEP=extract ECO_IN=5_route $(TOP_ECO))
	$(call timed,5_2_eco,ECO_IN=5_route ECO_OUT=5_2_eco $(TOP_ECO))
	$(call timed,5_3_extract,ECO_STEP=extract ECO_IN=5_2_eco $(TOP_ECO))
	$(call timed,5_3_eco,ECO_IN=5_2_eco ECO_OUT=5_3_eco $(TOP_ECO))
	$(call timed,5_4_extract,ECO_STEP=extract ECO_IN=5_3_eco $(TOP_ECO))

# Delay cells on the hold misses and cell swaps on the setup misses that the
# rounds leave, then every signal net routed again. Routing the touched nets
# alone (top-hold-1) put 12 of them at the default spacing beside the
# H-tree's wide M6 spine, which sign-off's checker counts and the router's
# own count did not; the ECO rounds' full reroute had left none. The margins
# cover the amount by which the full reroute moves each endpoint: the worst
# setup endpoint by 11.1 ps in top-hold-2, and hold at FF by 3.9 ps in the
# release 1.0 build, which left +1.10 ps of a 5 ps margin. SLEW_FIX_PORTS
# buffers the long nets from the top's input pins, which the full reroute
# moved most (flow/lib/hold.tcl). The top's slew buffers drive wires of
# up to 30 fF towards the lanes' pins, where a BUFx4 cost a scan input's
# setup in flat timing (first release 1.1 build), so they are BUFx12f.
TOP_SLEW_FIX := SLEW_FIX_BUFFER=BUFx12f_ASAP7_75t_L
TOP_HOLD := $(TOP_ENV) HOLD_MARGIN=8 SETUP_MARGIN=15 HOLD_REROUTE=all SLEW_FIX_PORTS=1 $(TOP_SLEW_FIX) \
  ECO_IN=5_3_eco ECO_OUT=5_5_hold

$(TOP)/5_5_hold.sum: $(TOP)/5_3_eco.odb FORCE
	$(call checksum,$< $(TOP_TIMING) $(LANE_FIGURES) $(TOP_SDC) flow/lib/hold.tcl $(TOP_BACKEND),$(TOP_HOLD))

$(TOP)/5_5_hold.odb: $(TOP)/5_5_hold.sum
	$(call timed,5_5_hold,$(TOP_HOLD) openroad -no_init -exit flow/lib/hold.tcl)
	$(call timed,5_6_extract,$(TOP_HOLD) HOLD_STEP=extract openroad -no_init -exit flow/lib/hold.tcl)

# SLVT twins on the clock leaves whose registers lie over 580 ps at SS, 15 ps
# inside the insertion limit (flow/hyx_top/insertion.tcl). The ECO's balance
# aims at 580 ps, but it cannot move a group earlier than its own pads
# allow, and a slow leaf of one group held a register at 589 ps on the
# trial of release 1.1's flow (top-trial-4). The twins keep footprint and
# pins, so the routed wires and their extraction stand. The stage fails on
# a register over 595 ps.
TOP_INSERTION := $(TOP_ENV) INSERTION_LIMIT=595 INSERTION_MARGIN=15 ECO_IN=5_5_hold ECO_OUT=5_7_insertion

$(TOP)/5_7_insertion.sum: $(TOP)/5_5_hold.odb FORCE
	$(call checksum,$< $(TOP)/5_5_hold.spef $(TOP_TIMING) $(LANE_FIGURES) $(TOP_SDC) flow/hyx_top/insertion.tcl \
	  $(TOP_BACKEND),$(TOP_INSERTION))

$(TOP)/5_7_insertion.odb: $(TOP)/5_7_insertion.sum
	$(call timed,5_7_insertion,$(TOP_INSERTION) openroad -no_init -exit flow/hyx_top/insertion.tcl)

# Delay cells on the hold misses that the delay-cell stage's full reroute
# leaves, with the nets that they touch routed alone. On release 1.1 that
# reroute took one scan input from over 8 ps to -0.23 ps at SS in sign-off
# (top-signoff-16). The insertion stage's database is extracted first,
# since the stage reads the SPEF of its input, and the clocks and the
# cells on them stay as that stage left them.
TOP_HOLD_LAST := $(TOP_ENV) HOLD_MARGIN=3 HOLD_REROUTE=touched $(TOP_SLEW_FIX) ECO_IN=5_7_insertion ECO_OUT=5_8_hold

$(TOP)/5_8_hold.sum: $(TOP)/5_7_insertion.odb FORCE
	$(call checksum,$< $(TOP_TIMING) $(LANE_FIGURES) $(TOP_SDC) flow/lib/hold.tcl $(TOP_BACKEND),$(TOP_HOLD_LAST))

$(TOP)/5_8_hold.odb: $(TOP)/5_8_hold.sum
	$(call timed,5_7_extract,$(TOP_ENV) HOLD_STEP=extract ECO_IN=5_7_insertion ECO_OUT=5_7_insertion \
	  openroad -no_init -exit flow/lib/hold.tcl)
	$(call timed,5_8_hold,$(TOP_HOLD_LAST) openroad -no_init -exit flow/lib/hold.tcl)
	$(call timed,5_9_extract,$(TOP_HOLD_LAST) HOLD_STEP=extract openroad -no_init -exit flow/lib/hold.tcl)

# Setup into the lanes' scan inputs, on the last delay-cell stage's
# database (flow/hyx_top/lane_inputs.tcl): that stage left the paths from
# the top's scan inputs into the lanes at -2.6 ps at SS on the second
# release 1.1 build, and flat timing reads them lower still.
TOP_LANE_INPUTS := $(TOP_ENV) ECO_IN=5_8_hold ECO_OUT=5_10_inputs

$(TOP)/5_10_inputs.sum: $(TOP)/5_8_hold.odb FORCE
	$(call checksum,$< $(TOP)/5_8_hold.spef $(TOP_TIMING) $(LANE_FIGURES) $(TOP_SDC) flow/hyx_top/lane_inputs.tcl \
	  flow/hyx_top/tree_spacing.tcl $(TOP_BACKEND),$(TOP_LANE_INPUTS))

$(TOP)/5_10_inputs.odb: $(TOP)/5_10_inputs.sum
	$(call timed,5_10_inputs,$(TOP_LANE_INPUTS) openroad -no_init -exit flow/hyx_top/lane_inputs.tcl)
	$(call timed,5_11_extract,$(TOP_LANE_INPUTS) ECO_STEP=extract openroad -no_init -exit flow/hyx_top/lane_inputs.tcl)

# The top's last stage, on the lane-input stage's extracted database
# (flow/hyx_top/last.tcl): stronger drivers for register clock pins over
# the clock slew figure, buffers taken out and repeaters on the paths into
# the lanes' scan inputs, cell swaps on setup, and delay cells on the top's
# endpoints of paths out of the lanes. On the release 1.2 build the
# lane-input stage left setup at -4.2 ps at SS on a lane scan input and two
# register clock pins over the sign-off's 60 ps clock slew at TT, and flat
# timing read hold -6.2 ps on the lanes' sequence outputs.
TOP_LAST := $(TOP_ENV) ECO_IN=5_10_inputs ECO_OUT=5_12_last

$(TOP)/5_12_last.sum: $(TOP)/5_10_inputs.odb FORCE
	$(call checksum,$< $(TOP)/5_10_inputs.spef $(TOP_TIMING) $(LANE_FIGURES) $(TOP_SDC) flow/hyx_top/last.tcl \
	  flow/hyx_top/tree_spacing.tcl $(TOP_BACKEND),$(TOP_LAST))

$(TOP)/5_12_last.odb: $(TOP)/5_12_last.sum
	$(call timed,5_12_last,$(TOP_LAST) openroad -no_init -exit flow/hyx_top/last.tcl)
	$(call timed,5_13_extract,$(TOP_LAST) ECO_STEP=extract openroad -no_init -exit flow/hyx_top/last.tcl)

# The lane-input stage's check of the room beside the H-tree, alone, on a
# routed top database (flow/hyx_top/tree_spacing.tcl); it fails on a wire
# that runs beside the tree's M6 or M7 wires nearer than the tech's
# spacing table allows.
TREE_SPACING_DB ?= 5_12_last

top-tree-spacing:
	$(TOP_LANE_INPUTS) ECO_OUT=$(TREE_SPACING_DB) ECO_STEP=tree_spacing openroad -no_init -exit flow/hyx_top/lane_inputs.tcl

# ----------------------------------------------------------------------------
# Top finish and GDS
# ----------------------------------------------------------------------------

$(TOP)/6_final.sum: $(TOP)/5_12_last.odb FORCE
	$(call checksum,$< flow/lib/finish.tcl flow/hyx_top/setup.tcl,)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/6_final.sum
	$(call timed,6_final,$(TOP_ENV) ROUTED_DB=5_12_last.odb openroad -no_init -exit flow/lib/finish.tcl)

# The lane's LEF and GDS are merged into the stream in place of its abstract.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(LANE)/hyx_lane.lef $(LANE)/6_final.gds flow/lib/stream.py
	$(call timed,6_gds,klayout -zz -rd design=hyx_top -rd in_def=$< -rd out_gds=$@ \
	  -rd vts="L SL" -rd macros="$(TOP_MACROS)" -rd block_lefs=$(LANE)/hyx_lane.lef \
	  -rd block_gds=$(LANE)/6_final.gds -r flow/lib/stream.py)

# Clock arrivals and slack of the routed top, extracted, one corner a session
$(TOP)/reports/6_final_figures.txt: $(TOP)/6_final.odb $(TOP_TIMING) flow/hyx_top/report.tcl $(TOP_BACKEND)
	@rm -f $@
	$(TOP_ENV) CORNER=SS openroad -no_init -exit flow/hyx_top/report.tcl > $(TOP)/logs/6_report_SS.log 2>&1
	$(TOP_ENV) CORNER=FF openroad -no_init -exit flow/hyx_top/report.tcl > $(TOP)/logs/6_report_FF.log 2>&1

# Top stages after placement
top-cts:     $(TOP)/4_cts.odb
top-grt:     $(TOP)/5_1_grt.odb
top-route:   $(TOP)/5_route.odb
top-eco:     $(TOP)/5_3_eco.odb
top-hold:    $(TOP)/5_5_hold.odb
top-insertion: $(TOP)/5_7_insertion.odb
top-hold-last: $(TOP)/5_8_hold.odb
top-inputs:  $(TOP)/5_10_inputs.odb
top-last:    $(TOP)/5_12_last.odb
top-final:   $(TOP)/6_final.odb $(TOP)/6_final.gds
top-figures: $(TOP)/reports/6_final_figures.txt

.PHONY: top-cts top-grt top-route top-eco top-hold top-insertion top-hold-last top-inputs top-last top-final top-figures \
  top-tree-spacing


# ----------------------------------------------------------------------------
# Feed points for the IR-drop check
# ----------------------------------------------------------------------------

# The chip grid above the top lands a via stack on each crossing of the
# top's M8 and M9 straps of one net. The file is generated from the
# floorplan and committed, since the sign-off configuration includes it.
top-sources: $(TOP)/2_floorplan.odb scripts/power_sources.tcl
	SOURCES_DB=$< SOURCES_OUT=signoff/hyx_top_sources.toml \
	  openroad -no_init -exit scripts/power_sources.tcl > $(TOP)/logs/power_sources.log 2>&1 || \
	  { tail -5 $(TOP)/logs/power_sources.log; exit 1; }
	@grep power_sources: $(TOP)/logs/power_sources.log

.PHONY: top-sources
