# ============================================================================
# pictures.mk
# Layout pictures for the run record
# ============================================================================

$(TOP)/3_place.def: $(TOP)/3_place.odb
	echo "read_db $<; write_def $@" | openroad -no_init -exit > $(TOP)/logs/3_place_def.log 2>&1

runs/hyx_top_place.png: $(TOP)/3_place.def $(LANE)/hyx_lane.lef flow/lib/placement_image.py
	klayout -zz -rd in_def=$< -rd extra_lefs=$(abspath $(LANE)/hyx_lane.lef) \
	  -rd out_png=$@ -rd size=640 -r flow/lib/placement_image.py

top-picture: runs/hyx_top_place.png

.PHONY: top-picture
