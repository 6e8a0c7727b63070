# ============================================================================
# checks.mk
# Project checks outside the sign-off command
# ============================================================================

CHECKS := $(BUILD)/checks

# Each report opens with the commit it was made at, + for a changed tree.
COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- . ':!build' 2>/dev/null || echo +)

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

four-state:
	python3 scripts/four_state.py --build $(CHECKS)/four_state

# ----------------------------------------------------------------------------
# hresetn alone with a split arrival at the core's synchronizers
# ----------------------------------------------------------------------------

# The RTL simulation of tests/host_split_tb.sv, which holds one synchronizer
# stage for a clk edge and so reaches inside the design; the sign-off bench
# cannot. HOST_SPLIT_RTL names another checkout's root to run it on that RTL.
HOST_SPLIT_RTL ?= .

host-split:
	bash scripts/host_split.sh $(CHECKS)/host_split $(HOST_SPLIT_RTL)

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

# The top reads the lane's figures file, which a failing lane run still
# writes, so a miss at the lane does not stop the top's figures.
figures:
	@status=0; \
	$(MAKE) --no-print-directory figures-lane || status=1; \
	$(MAKE) --no-print-directory figures-top || status=1; \
	exit $$status

figures-lane:
	@mkdir -p $(CHECKS)
	set -o pipefail; { echo "figures of $(LANE_FIGURES_DB), sign-off run $(BUILD)/signoff/hyx_lane, commit $(COMMIT)"; \
	  FIGURES_LEVEL=hyx_lane FIGURES_DB=$(LANE_FIGURES_DB) \
	  openroad -no_init -exit -threads 4 scripts/figures.tcl 2>&1; } | tee $(CHECKS)/figures_hyx_lane.txt

figures-top:
	set -o pipefail; { echo "figures of $(TOP_FIGURES_DB), sign-off run $(BUILD)/signoff/hyx_top, commit $(COMMIT)"; \
	  FIGURES_LEVEL=hyx_top FIGURES_DB=$(TOP_FIGURES_DB) FIGURES_LANE=$(CHECKS)/figures_hyx_lane.txt \
	  openroad -no_init -exit -threads 4 scripts/figures.tcl 2>&1; } | tee $(CHECKS)/figures_hyx_top.txt

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Each level's netlist and SPEF come from its sign-off run. Every mode and
# corner is timed in a session of its own.
FLAT_TOP  ?= $(BUILD)/signoff/hyx_top
FLAT_LANE ?= $(BUILD)/signoff/hyx_lane
FLAT_RUNS := func-SS func-FF shift-SS shift-FF

FLAT_TOP_RUNS  := $(addprefix flat-timing-,$(FLAT_RUNS))
FLAT_LANE_RUNS := $(addprefix flat-timing-lane-,$(FLAT_RUNS))

flat-timing: $(FLAT_TOP_RUNS)

# The lane alone, for comparison with its own sign-off timing
flat-timing-lane: $(FLAT_LANE_RUNS)

$(FLAT_TOP_RUNS): flat-timing-%:
	@mkdir -p $(CHECKS)/flat_timing
	set -o pipefail; { echo "flat timing $* of sign-off runs $(FLAT_TOP) and $(FLAT_LANE), commit $(COMMIT)"; \
	  FLAT_LEVEL=hyx_top FLAT_TOP=$(FLAT_TOP) FLAT_LANE=$(FLAT_LANE) \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_OUT=$(CHECKS)/flat_timing/hyx_top_$* \
	  sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl 2>&1; } | tee $(CHECKS)/flat_timing/hyx_top_$*.txt

$(FLAT_LANE_RUNS): flat-timing-lane-%:
	@mkdir -p $(CHECKS)/flat_timing
	set -o pipefail; FLAT_LEVEL=hyx_lane FLAT_LANE=$(FLAT_LANE) \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_OUT=$(CHECKS)/flat_timing/hyx_lane_$* \
	  sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/flat_timing/hyx_lane_$*.txt

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The workload power of each level is that of its sign-off run. The idle
# runs are the power check alone, run by the idle configurations.
IDLE_LANE_WORKLOAD ?= $(BUILD)/signoff/hyx_lane
IDLE_TOP_WORKLOAD  ?= $(BUILD)/signoff/hyx_top
IDLE_LANE          ?= $(CHECKS)/idle_hyx_lane
IDLE_TOP           ?= $(CHECKS)/idle_hyx_top

$(IDLE_LANE)/report.json: $(LANE)/6_final.odb signoff/hyx_lane-idle.toml
	signoff run signoff/hyx_lane-idle.toml --only power --out $(IDLE_LANE) -j $(THREADS)

$(IDLE_TOP)/report.json: $(TOP)/6_final.odb signoff/hyx_top-idle.toml
	signoff run signoff/hyx_top-idle.toml --only power --out $(IDLE_TOP) -j $(THREADS)

idle-ratio: $(IDLE_LANE)/report.json $(IDLE_TOP)/report.json
	@echo "idle ratio of idle runs $(IDLE_LANE) and $(IDLE_TOP) against $(IDLE_LANE_WORKLOAD) and $(IDLE_TOP_WORKLOAD), commit $(COMMIT)"
	python3 scripts/idle_ratio.py --lane-workload $(IDLE_LANE_WORKLOAD) --lane-idle $(IDLE_LANE) \
	  --top-workload $(IDLE_TOP_WORKLOAD) --top-idle $(IDLE_TOP)

# ----------------------------------------------------------------------------
# Top IR drop, lane load spread
# ----------------------------------------------------------------------------

# The sign-off loads each lane on one row through its centre. This check
# spreads the load over the lane, on the sign-off run's power. IR_SPLIT=0
# keeps the lane's pins whole, for comparison. The routed top is read as it
# stands and is not a prerequisite, so the check never starts a flow stage.
IR_SPLIT  ?= 1
IR_RUN    ?= $(BUILD)/signoff
IR_DEF    ?= $(TOP)/6_final.def
IR_SPREAD ?= $(CHECKS)/ir_spread/$(if $(filter 0,$(IR_SPLIT)),whole,split)

ir-top:
	@mkdir -p $(IR_SPREAD)
	set -o pipefail; { echo "ir-top of $(IR_DEF) on the power of $(IR_RUN)/hyx_top, commit $(COMMIT)"; \
	  BUILD_DIR=$(TOP) IR_SPLIT=$(IR_SPLIT) IR_OUT=$(IR_SPREAD) IR_DEF=$(IR_DEF) \
	  IR_POWER=$(IR_RUN)/hyx_top/power/instances.tsv IR_LANE_REPORT=$(IR_RUN)/hyx_lane/report.json \
	  openroad -no_init -exit -threads 4 scripts/ir_spread.tcl 2>&1; } | tee $(IR_SPREAD)/ir_spread.txt
	@grep -q '^ir-spread: PASS$$' $(IR_SPREAD)/ir_spread.txt

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------

# Each level's hold buffers by the endpoint that each protects, its hold
# misses by the same classes and its SRAM clock and input timing, on the
# final database unless one is given. A routed database is timed on the
# SPEF of each corner beside it, which the lane's views and the top's
# report write, and a placed one on estimates. The database is read as it
# stands and is not a prerequisite.
LANE_HOLD_CLASSES_DB ?= $(LANE)/6_final.odb
TOP_HOLD_CLASSES_DB  ?= $(TOP)/6_final.odb

hold-classes: hold-classes-lane hold-classes-top

hold-classes-lane:
	@mkdir -p $(CHECKS)
	echo "hold classes of $(LANE_HOLD_CLASSES_DB), commit $(COMMIT)" > $(CHECKS)/hold_classes_hyx_lane.txt
	set -o pipefail; LEVEL=hyx_lane BUILD_DIR=$(LANE) SDC=$(LANE_SDC) THREADS=4 \
	  HOLD_CLASSES_DB=$(LANE_HOLD_CLASSES_DB) HOLD_CLASSES_OUT=$(CHECKS)/hold_classes_hyx_lane.txt \
	  openroad -no_init -exit -threads 4 flow/lib/hold_classes.tcl 2>&1 | tee $(CHECKS)/hold_classes_hyx_lane.log

hold-classes-top:
	@mkdir -p $(CHECKS)
	echo "hold classes of $(TOP_HOLD_CLASSES_DB), commit $(COMMIT)" > $(CHECKS)/hold_classes_hyx_top.txt
	set -o pipefail; LEVEL=hyx_top BUILD_DIR=$(TOP) SDC=$(TOP_SDC) THREADS=4 \
	  HOLD_CLASSES_DB=$(TOP_HOLD_CLASSES_DB) HOLD_CLASSES_OUT=$(CHECKS)/hold_classes_hyx_top.txt \
	  openroad -no_init -exit -threads 4 flow/lib/hold_classes.tcl 2>&1 | tee $(CHECKS)/hold_classes_hyx_top.log

.PHONY: hold-classes hold-classes-lane hold-classes-top

.PHONY: four-state host-split scan-shift scan-shift-lane scan-shift-top scan-models figures figures-lane figures-top
.PHONY: flat-timing flat-timing-lane $(FLAT_TOP_RUNS) $(FLAT_LANE_RUNS) idle-ratio ir-top
