# ============================================================================
# pictures.mk
# Layout pictures and the whole build
# ============================================================================

$(TOP)/3_place.def: $(TOP)/3_place.odb
	echo "read_db $<; write_def $@" | openroad -no_init -exit > $(TOP)/logs/3_place_def.log 2>&1

runs/hyx_top_place.png: $(TOP)/3_place.def $(LANE)/hyx_lane.lef flow/lib/placement_image.py
	klayout -zz -rd in_def=$< -rd extra_lefs=$(abspath $(LANE)/hyx_lane.lef) \
	  -rd out_png=$@ -rd size=640 -r flow/lib/placement_image.py

top-picture: runs/hyx_top_place.png

.PHONY: top-picture

# ----------------------------------------------------------------------------
# Whole build
# ----------------------------------------------------------------------------

# The lane goes to GDS and its sign-off run, then the project's own checks.
# The top is built through placement, since its clock tree and routing
# stages are not written yet.
signoff: lane-signoff four-state scan-shift-lane figures-lane top-place top-check
	signoff run signoff/hyx_top.toml --early $(TOP)/3_place.odb -j $(THREADS)

.PHONY: signoff
