# ============================================================================
# pictures.mk
# Floorplan pictures and the whole build
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan pictures
# ----------------------------------------------------------------------------

# Each picture is drawn from one database: outline, lanes, SRAMs, standard
# cells and clock tree, with no supply mesh. The top's H-tree comes from its
# M6 and M7 wires, or from its buffers where the database is not routed.
# The title names the design, the level and the run or database drawn.
TOP_PICTURE_DB     ?= $(TOP)/6_final.odb
TOP_PICTURE        ?= runs/hyx_top_layout.png
TOP_PICTURE_TITLE  ?= hyx_top top level $(notdir $(TOP_PICTURE_DB))
LANE_PICTURE_DB    ?= $(LANE)/6_final.odb
LANE_PICTURE       ?= runs/hyx_lane_layout.png
LANE_PICTURE_TITLE ?= hyx_lane lane partition $(notdir $(LANE_PICTURE_DB))

# Lane clock nets, drawn faint from each driver to its onward buffers
LANE_PICTURE_TREE  ?= *

top-picture: $(TOP_PICTURE_DB)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	PICTURE_DB=$< PICTURE_DUMP=$(TOP)/reports/picture.txt PICTURE_TREE='htree_*' PICTURE_WIRES='M6 M7' \
	  openroad -no_init -exit flow/lib/floorplan_dump.tcl > $(TOP)/logs/picture.log 2>&1 || \
	  { tail -5 $(TOP)/logs/picture.log; exit 1; }
	@grep floorplan_dump: $(TOP)/logs/picture.log
	klayout -zz -rd in_dump=$(TOP)/reports/picture.txt -rd out_png=$(TOP_PICTURE) \
	  -rd title="$(TOP_PICTURE_TITLE)" -r flow/lib/floorplan_image.py

lane-picture: $(LANE_PICTURE_DB)
	@mkdir -p $(LANE)/logs $(LANE)/reports
	PICTURE_DB=$< PICTURE_DUMP=$(LANE)/reports/picture.txt PICTURE_TREE='$(LANE_PICTURE_TREE)' \
	  openroad -no_init -exit flow/lib/floorplan_dump.tcl > $(LANE)/logs/picture.log 2>&1 || \
	  { tail -5 $(LANE)/logs/picture.log; exit 1; }
	@grep floorplan_dump: $(LANE)/logs/picture.log
	klayout -zz -rd in_dump=$(LANE)/reports/picture.txt -rd out_png=$(LANE_PICTURE) \
	  -rd title="$(LANE_PICTURE_TITLE)" -r flow/lib/floorplan_image.py

.PHONY: top-picture lane-picture

# ----------------------------------------------------------------------------
# Whole build
# ----------------------------------------------------------------------------

# Both levels go to GDS and through their sign-off runs, then the project's
# own checks run on the final databases. The lane's sign-off run starts as
# soon as its views exist and runs beside the top's build on
# LANE_SIGNOFF_JOBS cores; its output goes to $(LANE)/logs/signoff_run.log
# and is printed when it ends. Once both levels are built, a failing step
# does not stop the ones after it, and the target fails if any of them
# failed. SIGNOFF_FLAGS reaches both sign-off runs (--record for a release).
# The top's run follows the top's build alone, on TOP_SIGNOFF_JOBS cores.
SIGNOFF_CHECKS    := four-state scan-shift figures flat-timing idle-ratio ir-top top-figures hold-classes
LANE_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS     ?=

signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-final lane-views || exit 1; \
	$(call lane_signoff_run,$(LANE_SIGNOFF_JOBS)) > $(LANE)/logs/signoff_run.log 2>&1 & \
	lane_run=$$!; \
	top_built=1; \
	$(MAKE) --no-print-directory top-final top-sources || top_built=0; \
	wait $$lane_run || status=1; \
	cat $(LANE)/logs/signoff_run.log; \
	[ $$top_built = 1 ] || { echo "signoff: the top did not build; its sign-off run and the checks were not run"; exit 1; }; \
	signoff run signoff/hyx_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LANE_SCAN_DB=$(LANE)/6_final.odb TOP_SCAN_DB=$(TOP)/6_final.odb || status=1; \
	done; \
	exit $$status

.PHONY: signoff
