# ==============================================================================
# Makefile    Build of the hepatica_bev block
# ==============================================================================

include flow/config.mk
include tools/tools.mk

export BUILD_DIR = build/$(DESIGN_NAME)
BUILD = $(BUILD_DIR)

.PHONY: all synth floorplan place clone cts route final gds check-floorplan test-check stages \
        stages-routed fanout check-route test-check-route early density picture signoff views eco cases FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and settings, and is rewritten
# only when they change. A stage then reruns when its inputs' content changes,
# whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.stamp=) changed"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_NETLIST = $(BUILD)/synth.v
export SYNTH_STAGES  = $(BUILD)/synth_stages

SYNTH_INPUTS   = $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl \
                 $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_FILES)
SYNTH_SETTINGS = DESIGN_NAME LANES DONT_USE_CELLS SYNTH_EXE

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1
	@grep -h "FLOW-040" $(BUILD)/synth.log

synth: $(BUILD)/synth.v

# ------------------------------------------------------------------------------
# Floorplan, pins, scan swap and power grid
# ------------------------------------------------------------------------------

FLOW_COMMON        = flow/setup.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(TECH_LEF) $(SC_LEF) \
                     $(MACRO_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(PLATFORM_DIR)/setRC.tcl
FLOORPLAN_INPUTS   = $(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl \
                     flow/scan_swap.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS = LANES DIE_AREA CORE_AREA CORE_UTILIZATION CORE_ASPECT_RATIO PLACE_SITE \
                     MACRO_HALO MACRO_ROW_GAP GRID_CHANNEL GRID_NORTH_GAP REMAP_MACROS \
                     WEIGHTS_MACROS GRID_MACROS PARTIAL_MACROS PIN_LAYERS_HORIZONTAL \
                     PIN_LAYERS_VERTICAL PIN_CORNER_KEEPOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM2_WIDTH STRAP_TM2_PITCH \
                     MACRO_STRAP_WIDTH MACRO_STRAP_PITCH SCAN_CELLS DONT_USE_CELLS REMAP_NORTH_MACROS \
                     REMAP_SHELF_CHANNEL PNR_EXE

$(BUILD)/2_floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1

floorplan: $(BUILD)/2_floorplan.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN SCAN_CORE_CHAINS SCAN_FABRIC_CHAIN \
                 SCAN_NO_TAIL SCAN_ROW_BIN PNR_EXE

$(BUILD)/3_1_global.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(strip $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl \
	  $(BASE_PLACE_INPUTS)),$(strip $(PLACE_SETTINGS) $(BASE_PLACE_SETTINGS)))

$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.stamp
	$(PNR_RUN) flow/place.tcl > $(BUILD)/3_1_global.log 2>&1

$(BUILD)/3_2_resized.stamp: $(BUILD)/3_1_global.odb FORCE
	$(call stamp,$(BUILD)/3_1_global.odb $(FLOW_COMMON) flow/resize.tcl,PNR_EXE)

$(BUILD)/3_2_resized.odb: $(BUILD)/3_2_resized.stamp
	$(PNR_RUN) flow/resize.tcl > $(BUILD)/3_2_resized.log 2>&1

$(BUILD)/3_3_detailed.stamp: $(BUILD)/3_2_resized.odb FORCE
	$(call stamp,$(BUILD)/3_2_resized.odb $(FLOW_COMMON) flow/detail_place.tcl,PNR_EXE)

$(BUILD)/3_3_detailed.odb: $(BUILD)/3_3_detailed.stamp
	$(PNR_RUN) flow/detail_place.tcl > $(BUILD)/3_3_detailed.log 2>&1

place: $(BUILD)/3_3_detailed.odb

# ------------------------------------------------------------------------------
# Cloning and clock trees
# ------------------------------------------------------------------------------

ROUTE_COMMON = $(FLOW_COMMON) $(RCX_RULES)

$(BUILD)/3_4_cloned.stamp: $(BUILD)/3_3_detailed.odb FORCE
	$(call stamp,$(BUILD)/3_3_detailed.odb $(FLOW_COMMON) flow/clone.tcl flow/span.tcl flow/scan_restitch.tcl \
	  flow/scan_chains.tcl,SPAN_REGISTERS SPAN_MAX_SINKS CLONE_SINKS REPEATER_CELLS INVERTER_CELLS CLONE_INVERTER \
	  $(PLACE_SETTINGS))

$(BUILD)/3_4_cloned.odb: $(BUILD)/3_4_cloned.stamp
	$(PNR_RUN) flow/clone.tcl > $(BUILD)/3_4_cloned.log 2>&1

clone: $(BUILD)/3_4_cloned.odb

REPAIR_SETTINGS = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MACRO_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN \
                  REPAIR_MAX_SLEW STAGE_REGISTERS STAGE_DELAY_AIM RESET_SYNC_FLOPS RESET_TREE_AIM
CTS_SETTINGS    = CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_MAX_SINK_SLEW CTS_ROOT_BUFFER $(REPAIR_SETTINGS) PNR_EXE

$(BUILD)/4_cts.stamp: $(BUILD)/3_4_cloned.odb FORCE
	$(call stamp,$(BUILD)/3_4_cloned.odb $(FLOW_COMMON) flow/cts.tcl flow/repair_aims.tcl,$(CTS_SETTINGS))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	CTS_INPUT=3_4_cloned $(PNR_RUN) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1

cts: $(BUILD)/4_cts.odb

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

GRT_SETTINGS = GRT_LAYER_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN $(REPAIR_SETTINGS) \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER PNR_EXE

$(BUILD)/5_1_grt.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(strip $(BUILD)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl flow/repair_aims.tcl \
	  $(BASE_GRT_INPUTS)),$(strip $(GRT_SETTINGS) $(BASE_GRT_SETTINGS)))

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.stamp
	$(PNR_RUN) flow/global_route.tcl > $(BUILD)/5_1_grt.log 2>&1

$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb $(ROUTE_COMMON) flow/detail_route.tcl $(POST_ROUTE_HOOK),MIN_ROUTING_LAYER \
	  MAX_ROUTING_LAYER ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN ROUTED_CAP_MARGIN POST_ROUTE_HOOK PNR_EXE)

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(PNR_RUN) flow/detail_route.tcl > $(BUILD)/5_2_route.log 2>&1

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_3_eco.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.odb $(ROUTE_COMMON) flow/eco.tcl flow/scale_spef.tcl,CHECK_CAP_SCALE FILL_CAP_FACTORS \
	  FILL_SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER PNR_EXE)

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.stamp
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/5_3_eco.log 2>&1

eco: $(BUILD)/5_3_eco.odb

$(BUILD)/final.stamp: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$(BUILD)/5_3_eco.odb $(ROUTE_COMMON) flow/finish.tcl,FILL_CELLS PNR_EXE)

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(PNR_RUN) flow/finish.tcl > $(BUILD)/final.log 2>&1

final: $(BUILD)/final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The GDS merge needs KLayout's Python module, which the system's Python has.
PYTHON_EXE ?= python3

GDS_INPUTS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py $(GDS_INPUTS)
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --out $@ --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) > $(BUILD)/gds.log 2>&1

gds: $(BUILD)/final.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, abstract LEF, a Liberty model for each corner, the routed netlist, SPEF
# (nominal and at each corner's RC), the constraints of both modes as the
# layout reads them, and the stage-balance and fanout reports of the routed
# block, all in VIEWS. The LEF, the models and the constraints are also
# committed in views/, where views-commit copies them from VIEWS.
VIEWS = $(BUILD)/views

COMMITTED_VIEWS = $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib \
                  $(DESIGN_NAME)_func.sdc $(DESIGN_NAME)_shift.sdc
VIEW_FILES      = $(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME).spef $(DESIGN_NAME)_slow.spef \
                  $(DESIGN_NAME)_fast.spef $(COMMITTED_VIEWS) $(DESIGN_NAME)_stage_balance.rpt \
                  $(DESIGN_NAME)_fanout.rpt

.PHONY: views-commit

# The reports are written whatever their verdict, so that a block that misses
# a target can still be handed off. A report without a verdict fails. The
# recipe takes the build folder and the views folder, so the ECO's views are
# written by the same lines.
define write_views
	@mkdir -p $(2)
	rm -f $(addprefix $(2)/,$(VIEW_FILES))
	BUILD_DIR=$(1) VIEW_CORNER=slow VIEWS_DIR=$(2) $(PNR_RUN) flow/views.tcl > $(1)/views_slow.log 2>&1
	BUILD_DIR=$(1) VIEW_CORNER=fast VIEWS_DIR=$(2) $(PNR_RUN) flow/views.tcl > $(1)/views_fast.log 2>&1
	BUILD_DIR=$(1) NETLIST_STAGE=final $(PNR_RUN) flow/write_netlist.tcl > $(1)/final_netlist.log 2>&1
	cp $(1)/final.gds $(2)/$(DESIGN_NAME).gds
	cp $(1)/final.v $(2)/$(DESIGN_NAME).v
	cp $(1)/final.spef $(2)/$(DESIGN_NAME).spef
	-BUILD_DIR=$(1) BALANCE_STAGE=final BALANCE_PARASITICS=extracted $(PNR_RUN) flow/stage_balance.tcl \
	  > $(1)/views_stage_balance.log 2>&1
	sed -n '/^Stage/,$$p' $(1)/views_stage_balance.log > $(2)/$(DESIGN_NAME)_stage_balance.rpt
	-BUILD_DIR=$(1) FANOUT_STAGE=final $(PNR_RUN) flow/fanout.tcl > $(1)/views_fanout.log 2>&1
	sed -n '/^Register/,$$p' $(1)/views_fanout.log > $(2)/$(DESIGN_NAME)_fanout.rpt
	@for view in $(VIEW_FILES); do \
	  test -s $(2)/$$view || { echo "missing view: $$view"; exit 1; }; done
	@grep -qx "Stage balance: \(pass\|FAIL\)" $(2)/$(DESIGN_NAME)_stage_balance.rpt || \
	  { echo "no verdict in $(DESIGN_NAME)_stage_balance.rpt"; exit 1; }
	@grep -qx "Fanout: \(pass\|FAIL\)" $(2)/$(DESIGN_NAME)_fanout.rpt || \
	  { echo "no verdict in $(DESIGN_NAME)_fanout.rpt"; exit 1; }
	@grep -h "^Stage balance: \|^Fanout: " $(2)/$(DESIGN_NAME)_stage_balance.rpt $(2)/$(DESIGN_NAME)_fanout.rpt
	@ls $(2)
endef

views: $(BUILD)/final.gds $(BUILD)/final.odb flow/views.tcl flow/scale_spef.tcl flow/write_netlist.tcl \
       flow/stage_balance.tcl flow/fanout.tcl
	$(call write_views,$(BUILD),$(VIEWS))

# Run after make views. The committed copies must equal the built views, which
# the sign-off command compares ([[rebuilt]]).
views-commit:
	@for view in $(COMMITTED_VIEWS); do \
	  test -s $(VIEWS)/$$view || { echo "missing view: $$view, run make views first"; exit 1; }; done
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

PLACED_DEF = $(BUILD)/3_3_detailed.def

check-floorplan: $(BUILD)/3_3_detailed.odb
	python3 flow/check_floorplan.py $(PLACED_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

test-check: $(BUILD)/3_3_detailed.odb
	python3 tests/check_floorplan_test.py

stages: $(BUILD)/3_3_detailed.odb
	BALANCE_STAGE=3_3_detailed BALANCE_PARASITICS=placement $(PNR_RUN) flow/stage_balance.tcl > $(BUILD)/stage_balance.log 2>&1; status=$$?; \
	  sed -n '/^Stage/,$$p' $(BUILD)/stage_balance.log; exit $$status

ROUTED_DEF = $(BUILD)/final.def

stages-routed: $(BUILD)/final.odb
	BALANCE_STAGE=final BALANCE_PARASITICS=extracted $(PNR_RUN) flow/stage_balance.tcl \
	  > $(BUILD)/stage_balance_routed.log 2>&1; status=$$?; \
	  sed -n '/^Stage/,$$p' $(BUILD)/stage_balance_routed.log; exit $$status

fanout: $(BUILD)/final.odb
	FANOUT_STAGE=final $(PNR_RUN) flow/fanout.tcl > $(BUILD)/fanout.log 2>&1; status=$$?; \
	  sed -n '/^Register/,$$p' $(BUILD)/fanout.log; exit $$status

check-route: $(BUILD)/final.odb
	CHECK_INPUT=$(BUILD)/final.odb CHECK_REPORTS=$(BUILD)/reports $(PNR_RUN) flow/check_route.tcl > $(BUILD)/check_route.log 2>&1; status=$$?; \
	  sed -n '/^Check/,$$p' $(BUILD)/check_route.log; exit $$status

# The route checks on a damaged copy, and the fanout report against a limit
# of 16 sinks, which the routed block exceeds, must both fail.
test-check-route: $(BUILD)/final.odb
	$(PNR_RUN) tests/route_damage.tcl > $(BUILD)/route_damage.log 2>&1
	CHECK_ROUTE_RUN="$(PNR_RUN) flow/check_route.tcl" python3 tests/check_route_test.py
	FANOUT_STAGE=final SPAN_MAX_SINKS=16 $(PNR_RUN) flow/fanout.tcl > $(BUILD)/check_test/fanout_tight.log 2>&1; \
	  status=$$?; grep -q "^Fanout: FAIL" $(BUILD)/check_test/fanout_tight.log && [ $$status -ne 0 ] && \
	  echo "fanout test: pass (a limit of 16 sinks fails)"

# The spare check of the placed and the routed block, its test on damaged
# copies, and the spare table of the views. The scripts are the spare-cell
# base's own, in its source copy.
.PHONY: check-spares test-check-spares spare-table test-scan-spares

check-spares: $(BUILD)/3_3_detailed.odb $(BUILD)/final.odb
	python3 flow/check_spares.py $(PLACED_DEF) --before-clock-tree --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
	python3 flow/check_spares.py $(ROUTED_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

test-check-spares: $(BUILD)/final.odb
	python3 tests/check_spares_test.py --build-dir $(BUILD)

spare-table: $(BUILD)/final.odb
	mkdir -p $(VIEWS)
	python3 flow/spare_table.py $(ROUTED_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) -o $(VIEWS)/$(DESIGN_NAME)_spares.tsv

early: $(BUILD)/3_3_detailed.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out build/signoff/$(DESIGN_NAME).early

# Layer densities of the block's GDS by the kit's deck. The block carries no
# metal or active fill, so every minimum below is missed until fill is added.
DENSITY_THREADS ?= 4
DENSITY_DECK     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

density: $(BUILD)/final.gds
	rm -rf $(BUILD)/density
	mkdir -p $(BUILD)/density
	@$(PYTHON_EXE) $(DENSITY_DECK) --path=$(BUILD)/final.gds --topcell=$(DESIGN_NAME) --density_only \
	  --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(BUILD))/density > $(BUILD)/density/run.log 2>&1; \
	  status=$$?; grep -h "Density % =\|Violated rules" $(BUILD)/density/run.log | sed 's/^.*: //'; \
	  grep -q "Density report\|Density Report" $(BUILD)/density/run.log || { echo "no density report"; status=1; }; \
	  exit $$status

picture: runs/$(DESIGN_NAME)_placed.png runs/$(DESIGN_NAME)_routed.png

runs/$(DESIGN_NAME)_placed.png: $(BUILD)/3_3_detailed.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_FILE=$(abspath $@) $(VIEW_RUN) flow/picture.tcl > $(BUILD)/picture.log 2>&1

runs/$(DESIGN_NAME)_routed.png: $(BUILD)/final.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(ROUTED_DEF)) PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  $(VIEW_RUN) flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1

# ------------------------------------------------------------------------------
# Figures for chip integration
# ------------------------------------------------------------------------------

# Clock insertion delay and port slack in each mode and corner (figures),
# timing with the wire capacitance that the chip's metal fill will add
# (fill-exposure), and the flow's worst endpoints against the timing reports
# of the last sign-off run (correlation). Each layout session loads one
# corner of the routed block.
FIGURES_DIR      ?= $(BUILD)/reports
FIGURES_RUN       = $(PNR_RUN) flow/figures.tcl
SIGNOFF_OUT      ?= build/signoff/$(DESIGN_NAME)
SIGNOFF_TIMING    = $(SIGNOFF_OUT)/timing/func

.PHONY: figures fill-exposure correlation

figures: $(BUILD)/final.odb flow/figures.tcl flow/scale_spef.tcl
	mkdir -p $(FIGURES_DIR)
	FIGURES_DIR=$(FIGURES_DIR) FIGURES_MODE=func FIGURES_CORNER=slow FIGURES_PARTS="latency ports" \
	  $(FIGURES_RUN) > $(FIGURES_DIR)/figures_func_slow.log 2>&1
	FIGURES_DIR=$(FIGURES_DIR) FIGURES_MODE=func FIGURES_CORNER=fast FIGURES_PARTS="latency ports" \
	  $(FIGURES_RUN) > $(FIGURES_DIR)/figures_func_fast.log 2>&1
	FIGURES_DIR=$(FIGURES_DIR) FIGURES_MODE=shift FIGURES_CORNER=slow FIGURES_PARTS=ports \
	  $(FIGURES_RUN) > $(FIGURES_DIR)/figures_shift_slow.log 2>&1
	FIGURES_DIR=$(FIGURES_DIR) FIGURES_MODE=shift FIGURES_CORNER=fast FIGURES_PARTS=ports \
	  $(FIGURES_RUN) > $(FIGURES_DIR)/figures_shift_fast.log 2>&1
	cat $(foreach run,func_slow func_fast shift_slow shift_fast,$(FIGURES_DIR)/figures_$(run).rpt) \
	  > $(FIGURES_DIR)/figures.rpt
	@cat $(FIGURES_DIR)/figures.rpt

fill-exposure: $(BUILD)/final.odb flow/figures.tcl flow/scale_spef.tcl
	mkdir -p $(FIGURES_DIR)/fill
	FIGURES_DIR=$(FIGURES_DIR)/fill FIGURES_MODE=func FIGURES_CORNER=slow FIGURES_PARTS=fill \
	  FILL_CAP_FACTORS="$(FILL_CAP_FACTORS)" $(FIGURES_RUN) > $(FIGURES_DIR)/fill/figures_func_slow.log 2>&1
	FIGURES_DIR=$(FIGURES_DIR)/fill FIGURES_MODE=func FIGURES_CORNER=fast FIGURES_PARTS=fill \
	  FILL_CAP_FACTORS="$(FILL_CAP_FACTORS)" $(FIGURES_RUN) > $(FIGURES_DIR)/fill/figures_func_fast.log 2>&1
	cat $(FIGURES_DIR)/fill/figures_func_slow.rpt $(FIGURES_DIR)/fill/figures_func_fast.rpt \
	  > $(FIGURES_DIR)/fill_exposure.rpt
	@cat $(FIGURES_DIR)/fill_exposure.rpt

# The raw core reset of scan shift: its delay from the pin to the
# synchronizer's bypass, and its recovery slack at the slow corner. The
# script is the spare-cell base's own, in its source copy.
.PHONY: reset-path

reset-path: $(BUILD)/final.odb flow/scale_spef.tcl
	mkdir -p $(FIGURES_DIR)
	FIGURES_DIR=$(FIGURES_DIR) $(PNR_RUN) flow/reset_path.tcl > $(FIGURES_DIR)/reset_path.log 2>&1; status=$$?; \
	  cat $(FIGURES_DIR)/reset_path.rpt 2>/dev/null || tail -n 5 $(FIGURES_DIR)/reset_path.log; exit $$status

# Sign-off must have timed the same routed layout (make signoff).
correlation: $(BUILD)/final.odb flow/figures.tcl flow/scale_spef.tcl flow/correlation.py
	mkdir -p $(FIGURES_DIR)/correlation
	FIGURES_DIR=$(FIGURES_DIR)/correlation FIGURES_MODE=func FIGURES_CORNER=slow FIGURES_PARTS=endpoints \
	  $(FIGURES_RUN) > $(FIGURES_DIR)/correlation/figures_func_slow.log 2>&1
	FIGURES_DIR=$(FIGURES_DIR)/correlation FIGURES_MODE=func FIGURES_CORNER=fast FIGURES_PARTS=endpoints \
	  $(FIGURES_RUN) > $(FIGURES_DIR)/correlation/figures_func_fast.log 2>&1
	python3 flow/correlation.py --layout $(BUILD)/final.def $(SIGNOFF_OUT)/layout/final.def \
	  --setup $(FIGURES_DIR)/correlation/figures_func_slow_endpoints.tsv $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv \
	  --hold $(FIGURES_DIR)/correlation/figures_func_fast_endpoints.tsv $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv \
	  > $(FIGURES_DIR)/correlation.rpt
	@cat $(FIGURES_DIR)/correlation.rpt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# From a clean checkout: every stage to GDS of release 1.2 (the 140 MHz
# grade), of release 1.3 (the two-lane derivative) and of release 1.4 (the
# spare-cell base), the whole sign-off command on each, then the project's
# own checks of the three routed blocks and their netlists (scan shift,
# four-state reset and equivalence of the routed netlist). The checks run
# even when sign-off fails, and the target fails if any does. The flows go
# in two lanes, each build folder at its own thread count: the base in one,
# the grade and the derivative in the other. The sign-off runs then go in
# the same two lanes of SIGNOFF_JOBS jobs each: one run holds about 9 to 11
# GB in its own process and up to 10 GB more in its DRC decks and timing
# sessions, so three side by side would not fit in the machine's 48 GiB (a
# third job beside two runs was killed for memory once), while two do.
SIGNOFF_JOBS ?= 4
# --record writes the figures of a passing run to runs/signoff.csv. The
# grade's, the derivative's and the base's runs take G140_SIGNOFF_ARGS,
# L2_SIGNOFF_ARGS and SP_SIGNOFF_ARGS, by default SIGNOFF_ARGS.
SIGNOFF_ARGS      ?=
G140_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
L2_SIGNOFF_ARGS   ?= $(SIGNOFF_ARGS)
SP_SIGNOFF_ARGS   ?= $(SIGNOFF_ARGS)

signoff:
	rm -rf $(G140_BUILD) $(L2_BUILD) $(SP_BUILD)
	status=0; \
	  { $(MAKE) sp-gds sp-views sp-spare-table; } & release_1_4=$$!; \
	  { $(MAKE) g140-gds g140-views && $(MAKE) l2-gds l2-views; } & releases_1_2_and_1_3=$$!; \
	  wait $$release_1_4 || status=1; \
	  wait $$releases_1_2_and_1_3 || status=1; \
	  exit $$status
	status=0; \
	  mkdir -p build/signoff; \
	  { signoff run signoff/$(SP_NAME).toml -j $(SIGNOFF_JOBS) --out $(SP_SIGNOFF_OUT) $(SP_SIGNOFF_ARGS) \
	      > build/signoff/$(SP_NAME).log 2>&1; } & release_1_4=$$!; \
	  { signoff run signoff/$(G140_NAME).toml -j $(SIGNOFF_JOBS) --out $(G140_SIGNOFF_OUT) $(G140_SIGNOFF_ARGS) \
	      > build/signoff/$(G140_NAME).log 2>&1; first=$$?; \
	    signoff run signoff/$(L2_NAME).toml -j $(SIGNOFF_JOBS) --out $(L2_SIGNOFF_OUT) $(L2_SIGNOFF_ARGS) \
	      > build/signoff/$(L2_NAME).log 2>&1 && exit $$first; } & releases_1_2_and_1_3=$$!; \
	  wait $$release_1_4 || status=1; \
	  wait $$releases_1_2_and_1_3 || status=1; \
	  cat build/signoff/$(SP_NAME).log build/signoff/$(G140_NAME).log build/signoff/$(L2_NAME).log; \
	  $(MAKE) -k $(foreach release,$(RELEASES),check-release-$(release) test-check-release-$(release)) \
	    $(foreach release,$(COMMAND_RELEASES),check-commands-$(release) test-check-commands-$(release)) \
	    g140-check-lef sp-check-lef || status=1; \
	  $(MAKE) -k g140-check-floorplan g140-check-route g140-stages-routed g140-fanout || status=1; \
	  $(MAKE) -k NETLIST_STAGE=final g140-scan-sim g140-xprop-sim g140-equiv || status=1; \
	  $(MAKE) -k g140-figures g140-fill-exposure g140-correlation || status=1; \
	  $(MAKE) -k l2-rtl-equiv || status=1; \
	  $(MAKE) -k l2-check-floorplan l2-test-check l2-check-route l2-stages-routed l2-fanout || status=1; \
	  $(MAKE) -k NETLIST_STAGE=final l2-scan-sim l2-test-scan-sim l2-xprop-sim l2-equiv || status=1; \
	  $(MAKE) -k l2-figures l2-fill-exposure l2-correlation || status=1; \
	  $(MAKE) -k sp-race-sim sp-test-race-sim || status=1; \
	  $(MAKE) -k sp-check-floorplan sp-test-check sp-check-spares sp-test-check-spares || status=1; \
	  $(MAKE) -k sp-check-route sp-test-check-route sp-stages-routed sp-fanout || status=1; \
	  $(MAKE) -k NETLIST_STAGE=final sp-scan-sim sp-test-scan-sim sp-test-scan-spares sp-xprop-sim sp-equiv || status=1; \
	  $(MAKE) -k sp-figures sp-fill-exposure sp-correlation || status=1; \
	  exit $$status

# ------------------------------------------------------------------------------
# Netlist checks
# ------------------------------------------------------------------------------

# The equivalence check and the netlist simulations take the netlist of the
# last layout stage, written from its database. NETLIST_STAGE names that
# stage, and CHECK_NETLIST can point at any other netlist file instead.
NETLIST_STAGE ?= 3_3_detailed
CHECK_NETLIST ?= $(BUILD)/$(NETLIST_STAGE).v

.PHONY: netlist

$(BUILD)/$(NETLIST_STAGE).v: $(BUILD)/$(NETLIST_STAGE).odb flow/write_netlist.tcl
	NETLIST_STAGE=$(NETLIST_STAGE) $(PNR_RUN) flow/write_netlist.tcl > $(BUILD)/$(NETLIST_STAGE)_netlist.log 2>&1

netlist: $(CHECK_NETLIST)

include tools/netlist_checks.mk
include tools/frame_sim.mk
include tools/race_sim.mk

# The scan check of a netlist in which one register copy has been taken off
# its chain must fail, and name that copy.
SCAN_BAD_DIR = $(BUILD)/scan_sim_bad

.PHONY: test-scan-sim

test-scan-sim: $(CHECK_NETLIST) tests/netlist/unchain_copy.py
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	python3 tests/netlist/unchain_copy.py $(CHECK_NETLIST) $(SCAN_BAD_DIR)/netlist.v \
	  --liberty $(SLOW_LIB_FILES) | tee $(SCAN_BAD_DIR)/damage.txt
	@copy=$$(sed -n 's/ taken off its chain.*//p' $(SCAN_BAD_DIR)/damage.txt); \
	  $(MAKE) scan-sim CHECK_NETLIST=$(SCAN_BAD_DIR)/netlist.v SCAN_SIM_DIR=$(SCAN_BAD_DIR)/run \
	  > $(SCAN_BAD_DIR)/run.log 2>&1; status=$$?; grep "^ERROR" $(SCAN_BAD_DIR)/run.log; \
	  if [ $$status -ne 0 ] && grep -qF "in no chain, such as $$copy" $(SCAN_BAD_DIR)/run.log; then \
	    echo "scan test: pass (the netlist without $$copy on a chain fails)"; \
	  else echo "scan test: FAIL (the damaged netlist was not caught)"; exit 1; fi

# The scan check of a netlist in which one spare flop has been put on a
# chain must fail, and name that spare.
SCAN_SPARE_DIR = $(BUILD)/scan_spare_bad

test-scan-spares: $(CHECK_NETLIST) tests/chain_spare.py tests/netlist/scan_chains.py
	rm -rf $(SCAN_SPARE_DIR)
	mkdir -p $(SCAN_SPARE_DIR)
	python3 tests/chain_spare.py $(CHECK_NETLIST) $(SCAN_SPARE_DIR)/netlist.v --spare-prefix $(SPARE_PREFIX) \
	  | tee $(SCAN_SPARE_DIR)/damage.txt
	@spare=$$(sed -n 's/ put on a chain.*//p' $(SCAN_SPARE_DIR)/damage.txt); \
	  python3 tests/netlist/scan_chains.py $(SCAN_SPARE_DIR)/netlist.v --liberty $(SLOW_LIB_FILES) \
	    --stitch-log $(SCAN_STITCH_LOG) > $(SCAN_SPARE_DIR)/run.log 2>&1; status=$$?; grep "^ERROR" $(SCAN_SPARE_DIR)/run.log; \
	  if [ $$status -ne 0 ] && grep -qF "spare flops are on a chain, such as $$spare" $(SCAN_SPARE_DIR)/run.log; then \
	    echo "scan spare test: pass (the netlist with $$spare on a chain fails)"; \
	  else echo "scan spare test: FAIL (the spare on a chain was not caught)"; exit 1; fi

# ------------------------------------------------------------------------------
# Test cases
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# The full-frame case (three frames of 1024 rows from reset) is too large to
# commit, so frame-case writes it into the build folder, and frame-sim runs it
# through the testbench (+test=frame) in the simulator. test-frame-sim runs a
# copy in which frame-case-bad has changed one expected BEV cell and one
# evidence word, and passes only when the run fails on exactly those two.
FRAME_DIR       ?= build/frame
FRAME_BAD_FRAME  = 1
FRAME_BAD_CELL   = 768400
FRAME_BAD_WORD   = 2036

.PHONY: frame-case frame-case-bad

frame-case:
	@start=$$(date +%s); \
	  python3 model/gen_cases.py --frame $(FRAME_DIR)/cases; status=$$?; \
	  echo "generation exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

frame-case-bad: frame-case
	rm -rf $(FRAME_DIR)/bad
	python3 model/gen_cases.py --corrupt $(FRAME_DIR)/cases/frame $(FRAME_DIR)/bad/frame \
	  --corrupt-at $(FRAME_BAD_FRAME) $(FRAME_BAD_CELL) $(FRAME_BAD_WORD)

# ------------------------------------------------------------------------------
# Release 1.1's function: the patches of eco/
# ------------------------------------------------------------------------------

# The patches in eco/ are applied to a copy of the sources in ECO_SOURCE,
# whose design file names the copy. The copy is synthesized by the same
# script. The releases build their own copies in the same way, and this one
# serves the proofs against release 1.1's RTL (l2-rtl-equiv, mutant-equiv).
ECO_NAME    = $(DESIGN_NAME)_eco1
ECO_BUILD   = build/$(ECO_NAME)
ECO_SOURCE  = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED  = rtl tb model tests/cases tests/netlist design.json

.PHONY: eco-source eco-synth

$(ECO_BUILD)/source.stamp: FORCE
	$(call stamp,Makefile $(ECO_PATCHES) $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f | sort) design.json,ECO_COPIED)

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.stamp
	rm -rf $(ECO_SOURCE)
	@for path in $(ECO_COPIED); do \
	  mkdir -p $(ECO_SOURCE)/$$(dirname $$path) && cp -r $$path $(ECO_SOURCE)/$$path || exit 1; done
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -i -e 's,"\(rtl\|tb\|model\|tests\)/,"$(ECO_SOURCE)/\1/,' $(ECO_SOURCE)/design.json

eco-source: $(ECO_SOURCE)/design.json

# Synthesis of the patched copy, by a make of its own so that the copy's
# files are listed once they exist.
eco-synth: eco-source
	$(MAKE) synth BUILD_DIR=$(ECO_BUILD) RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

# ------------------------------------------------------------------------------
# Reset-race runs
# ------------------------------------------------------------------------------

# The race runs of tests/races fail on release 1.1's RTL from before the mend
# of the reset crossing, the remap table and LATE (commit 9aa5a09), which
# test-race-sim rebuilds from tests/races/unmended.patch. That patch takes the
# mended RTL back to it, and this target writes it from the commit's files.
RACE_BEFORE_COMMIT = 9aa5a09

.PHONY: race-unmended-patch

race-unmended-patch: eco-source
	rm -rf $(RELEASE_WORK)/race_before
	mkdir -p $(RELEASE_WORK)/race_before/rtl
	for file in $$(git ls-tree --name-only $(RACE_BEFORE_COMMIT) rtl/); do \
	  git show $(RACE_BEFORE_COMMIT):$$file > $(RELEASE_WORK)/race_before/$$file || exit 1; done
	git show $(RACE_BEFORE_COMMIT):eco/rtl.patch | patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_WORK)/race_before
	{ echo "Generated by make race-unmended-patch from commit $(RACE_BEFORE_COMMIT): release 1.1's RTL before"; \
	  echo "the mend, as a patch of the mended RTL, for test-race-sim. Do not edit."; \
	  for file in $$(cd $(ECO_SOURCE) && ls rtl/*.sv | sort); do \
	    diff -uN --label a/$$file --label b/$$file $(ECO_SOURCE)/$$file $(RELEASE_WORK)/race_before/$$file; \
	    test $$? -le 1 || exit 1; done; } > tests/races/unmended.patch

# ------------------------------------------------------------------------------
# Surviving mutants
# ------------------------------------------------------------------------------

# Each mutant of MUTANT_LIST is a patch of release 1.1's RTL, kept with the
# spare-cell base, whose RTL that is. The patch is applied to a copy of the
# ECO's RTL, the copy is synthesized, and the equivalence proof compares its
# netlist with the unmutated RTL. A mutant passes when the proof reaches the
# listed verdict: equal, or differs at the listed port or macro pin. A proof
# without an answer fails, whatever the list says, so the target fails while
# mutants 3 and 19 stay undecided (spares/tests/mutants/README.rst).
MUTANT_BUILD   = build/mutants
MUTANT_DIR     = spares/tests/mutants
MUTANT_LIST    = $(MUTANT_DIR)/mutants.txt
# The source copies of the later releases hold no list, so it is read only
# where it exists.
MUTANTS        = $(if $(wildcard $(MUTANT_LIST)),$(shell awk '$$1 ~ /^m[0-9]+$$/ { print $$1 }' $(MUTANT_LIST)))
MUTANT_THREADS ?= 4

.PHONY: mutant-equiv $(addprefix mutant-equiv-,$(MUTANTS))

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANTS))

$(addprefix mutant-equiv-,$(MUTANTS)): mutant-equiv-%: eco-source
	rm -rf $(MUTANT_BUILD)/$*
	mkdir -p $(MUTANT_BUILD)/$*
	cp -r $(ECO_SOURCE)/rtl $(MUTANT_BUILD)/$*/rtl
	patch -p1 --no-backup-if-mismatch --forward -d $(MUTANT_BUILD)/$* < $(MUTANT_DIR)/$*.patch
	$(MAKE) synth BUILD_DIR=$(MUTANT_BUILD)/$* FLOW_THREADS=$(MUTANT_THREADS) \
	  RTL_FILES="$$(ls $(MUTANT_BUILD)/$*/rtl/*.sv | sort | tr '\n' ' ')"
	@verdict=$$(awk '$$1 == "$*" { print $$3 }' $(MUTANT_LIST)); \
	  point=$$(awk '$$1 == "$*" { print $$4 }' $(MUTANT_LIST)); \
	  log=$(MUTANT_BUILD)/$*/equiv.log; \
	  $(MAKE) -o $(MUTANT_BUILD)/$*/synth.v equiv NETLIST_BUILD=$(MUTANT_BUILD)/$* \
	    SYNTH_STAGES=$(MUTANT_BUILD)/$*/synth_stages CHECK_NETLIST=$(MUTANT_BUILD)/$*/synth.v \
	    EQUIV_THREADS=$(MUTANT_THREADS) RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" \
	    > $$log 2>&1; status=$$?; \
	  grep -h " exit [0-9]* after " $$log; \
	  if [ "$$verdict" = equal ] && [ $$status -eq 0 ]; then \
	    echo "mutant $*: equal, as listed"; \
	  elif [ "$$verdict" = differs ] && [ $$status -ne 0 ] && grep -q " exit 1 after " $$log && \
	       grep -qFw -- "$$point" $$log; then \
	    echo "mutant $*: differs at $$point, as listed"; \
	  else \
	    echo "mutant $*: FAIL, listed as $$verdict $$point, see $$log"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Files of the earlier releases
# ------------------------------------------------------------------------------

# Releases 1.2 and 1.3 are not built by the landing check, so the files that
# build them must stay as at their release commit. Each set is every input
# of the four-lane flow's stages through the GDS and the views, the settings
# file and the tool command lines, the patches of eco/, and the release's own
# folder, sign-off configuration and committed views. The Makefile is in no
# set, because later work adds its own targets there, so the commands that it
# gives for the two builds are compared apart (check-commands-R).
#
# check-release-R compares each file of release R with its sum at the
# release commit in RELEASE_SUMS_R, which release-R-sums writes from that
# commit's files. The list itself must equal the sums' list, so a new file
# of a set fails the check too. test-check-release-R changes one listed file
# of a copy by one line, and passes only when the check then fails and names
# that file.
RELEASES = 1.2 1.3

RELEASE_BASE_FILES  = $(sort $(filter-out /% $(BUILD)/%,$(SYNTH_INPUTS) $(FLOORPLAN_INPUTS) $(ROUTE_COMMON) \
                        $(POST_ROUTE_HOOK)) flow/config.mk tools/tools.mk constraints/shift.sdc \
                        flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl flow/resize.tcl \
                        flow/detail_place.tcl flow/clone.tcl flow/span.tcl flow/scan_restitch.tcl flow/cts.tcl \
                        flow/repair_aims.tcl flow/global_route.tcl flow/detail_route.tcl flow/eco.tcl \
                        flow/scale_spef.tcl flow/finish.tcl flow/gds.py flow/views.tcl flow/write_netlist.tcl \
                        flow/stage_balance.tcl flow/fanout.tcl $(ECO_PATCHES))

RELEASE_COMMIT_1.2  = adc3c84
RELEASE_FILES_1.2   = $(sort $(RELEASE_BASE_FILES) $(G140_OWN) $(G140_PATCHES) signoff/$(G140_NAME).toml \
                        $(addprefix views/1.2/,$(COMMITTED_VIEWS)))
RELEASE_CHANGED_1.2 = grade140/flow/config.mk

RELEASE_COMMIT_1.3  = adc3c84
RELEASE_FILES_1.3   = $(sort $(RELEASE_BASE_FILES) $(L2_OWN) $(L2_PATCHES) signoff/$(L2_NAME).toml \
                        $(addprefix views/1.3/,$(L2_COMMITTED_VIEWS)))
RELEASE_CHANGED_1.3 = l2/flow/config.mk

RELEASE_SUMS_1.2 = releases/release_1.2.sha256
RELEASE_SUMS_1.3 = releases/release_1.3.sha256

RELEASE_CHECK_ROOT ?= .
RELEASE_WORK        = build/releases

.PHONY: $(foreach release,$(RELEASES),release-$(release)-sums check-release-$(release) test-check-release-$(release))

# Generated from the release commit's files; needs the project's history.
$(foreach release,$(RELEASES),release-$(release)-sums): release-%-sums:
	@{ echo "# Generated by make release-$*-sums from commit $(RELEASE_COMMIT_$*): the sums of the files"; \
	   echo "# that build release $*. Do not edit."; \
	   for file in $(RELEASE_FILES_$*); do \
	     git cat-file -e $(RELEASE_COMMIT_$*):$$file || exit 1; \
	     sum=$$(git show $(RELEASE_COMMIT_$*):$$file | sha256sum | cut -d' ' -f1); \
	     echo "$$sum  $$file"; done; } > $(RELEASE_SUMS_$*)

$(foreach release,$(RELEASES),check-release-$(release)): check-release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release $*: no such release"; exit 1; }
	@mkdir -p $(RELEASE_WORK)
	@grep -v '^#' $(RELEASE_SUMS_$*) | sed 's/^[0-9a-f]*  //' > $(RELEASE_WORK)/release_$*.listed
	@printf '%s\n' $(RELEASE_FILES_$*) > $(RELEASE_WORK)/release_$*.inputs
	@diff $(RELEASE_WORK)/release_$*.listed $(RELEASE_WORK)/release_$*.inputs > $(RELEASE_WORK)/release_$*.diff || \
	  { echo "release $*: the files differ from the list of $(RELEASE_SUMS_$*):"; \
	    cat $(RELEASE_WORK)/release_$*.diff; exit 1; }
	@cd $(RELEASE_CHECK_ROOT) && grep -v '^#' $(abspath $(RELEASE_SUMS_$*)) | sha256sum --strict --quiet -c - \
	  && echo "release $*: $$(wc -l < $(RELEASE_WORK)/release_$*.inputs) files equal those of commit $(RELEASE_COMMIT_$*)"

$(foreach release,$(RELEASES),test-check-release-$(release)): test-check-release-%:
	rm -rf $(RELEASE_WORK)/release_$*_bad
	mkdir -p $(RELEASE_WORK)/release_$*_bad
	tar cf - $(RELEASE_FILES_$*) | tar xf - -C $(RELEASE_WORK)/release_$*_bad
	echo "# changed" >> $(RELEASE_WORK)/release_$*_bad/$(RELEASE_CHANGED_$*)
	@$(MAKE) --no-print-directory check-release-$* RELEASE_CHECK_ROOT=$(RELEASE_WORK)/release_$*_bad \
	  > $(RELEASE_WORK)/release_$*_bad/run.log 2>&1; \
	  status=$$?; cat $(RELEASE_WORK)/release_$*_bad/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^$(RELEASE_CHANGED_$*): FAILED" $(RELEASE_WORK)/release_$*_bad/run.log; then \
	    echo "release $* check test: pass (a changed $(RELEASE_CHANGED_$*) fails)"; \
	  else echo "release $* check test: FAIL (the changed file was not caught)"; exit 1; fi

# ------------------------------------------------------------------------------
# Commands of the builds of releases 1.2 and 1.3
# ------------------------------------------------------------------------------

# check-commands-R builds release R's source copy into a scratch build folder
# and compares the commands that make would then run for its GDS and views
# (a dry run) with those that the release commit's Makefile gives, in
# releases/release_R.commands, which release-R-commands writes from a work
# tree of that commit. Paths of the project and of the scratch folder are
# written as ROOT and BUILD, runs of blanks as one. Dropped are Python's
# byte-code caches, which the tests leave in the copied folders, the empty
# settings in the stamps, which change no command, and, from the list of
# files whose sums make the source copy's stamp, each path that is not one
# of release R's files: the copy also carries the tests and the documents,
# which build neither the GDS nor the views and grow with later work. The
# release's files themselves are compared by check-release-R.
# test-check-commands-R changes one recipe of the copy's Makefile, and
# passes only when the check then fails.
COMMAND_RELEASES     = 1.2 1.3
COMMANDS_BUILD_1.2   = G140_BUILD
COMMANDS_SOURCE_1.2  = g140-source
COMMANDS_TARGETS_1.2 = g140-gds g140-views
COMMANDS_BUILD_1.3   = L2_BUILD
COMMANDS_SOURCE_1.3  = l2-source
COMMANDS_TARGETS_1.3 = l2-gds l2-views
# A sed script run on the copy's Makefile before the dry run, for the test
COMMANDS_EDIT       ?=
COMMANDS_CHANGE      = s,flow/gds.py --def,flow/gds.py --merge --def,

.PHONY: $(foreach release,$(COMMAND_RELEASES),release-$(release)-commands check-commands-$(release) \
          test-check-commands-$(release))

# Dry run of release $(1) in the tree $(2), normalized into $(3)
define release_commands
	rm -rf $(RELEASE_WORK)/commands_$(1)
	mkdir -p $(RELEASE_WORK)/commands_$(1)
	$(MAKE) --no-print-directory -C $(2) $(COMMANDS_BUILD_$(1))=$(abspath $(RELEASE_WORK)/commands_$(1)/build) \
	  $(COMMANDS_SOURCE_$(1)) > $(RELEASE_WORK)/commands_$(1)/source.log 2>&1
	$(if $(COMMANDS_EDIT),sed -i -e '$(COMMANDS_EDIT)' $(RELEASE_WORK)/commands_$(1)/build/source/Makefile)
	$(MAKE) --no-print-directory -n -C $(2) $(COMMANDS_BUILD_$(1))=$(abspath $(RELEASE_WORK)/commands_$(1)/build) \
	  $(COMMANDS_TARGETS_$(1)) > $(RELEASE_WORK)/commands_$(1)/dry_run.log 2>&1
	root=$$(cd $(2) && pwd -P); \
	  sed -e 's|$(abspath $(RELEASE_WORK)/commands_$(1)/build)|BUILD|g' -e "s|$$root|ROOT|g" -e 's|$(abspath $(2))|ROOT|g' \
	  -e 's| [^ ]*/__pycache__/[^ ]*||g' -e "s/ '[A-Z0-9_]*='//g" \
	  -e 's/[[:space:]]\+/ /g' -e 's/ $$//' \
	  $(RELEASE_WORK)/commands_$(1)/dry_run.log > $(RELEASE_WORK)/commands_$(1)/dry_run.sed
	printf '%s\n' $(RELEASE_FILES_$(1)) > $(RELEASE_WORK)/commands_$(1)/release.files
	awk 'NR == FNR { release[$$0] = 1; next } \
	  /^[{] sha256sum / && /source[.]stamp[.]new/ { line = ""; \
	    for (i = 1; i <= NF; i++) { if ($$i ~ /\// && $$i !~ /^(BUILD|ROOT)/ && !($$i in release)) continue; \
	      line = line (line == "" ? "" : " ") $$i } \
	    print line; next } \
	  { print }' $(RELEASE_WORK)/commands_$(1)/release.files $(RELEASE_WORK)/commands_$(1)/dry_run.sed > $(3)
endef

# Generated from the release commit's work tree; needs the project's history.
$(foreach release,$(COMMAND_RELEASES),release-$(release)-commands): release-%-commands:
	rm -rf $(RELEASE_WORK)/tree_$*
	git worktree prune
	git worktree add --detach $(RELEASE_WORK)/tree_$* $(RELEASE_COMMIT_$*)
	$(call release_commands,$*,$(RELEASE_WORK)/tree_$*,$(RELEASE_WORK)/commands_$*.dry)
	git worktree remove --force $(RELEASE_WORK)/tree_$*
	{ echo "# Generated by make release-$*-commands from commit $(RELEASE_COMMIT_$*): the commands of a dry"; \
	  echo "# run of $(COMMANDS_TARGETS_$*) after $(COMMANDS_SOURCE_$*). Do not edit."; \
	  cat $(RELEASE_WORK)/commands_$*.dry; } > releases/release_$*.commands

$(foreach release,$(COMMAND_RELEASES),check-commands-$(release)): check-commands-%:
	$(call release_commands,$*,.,$(RELEASE_WORK)/commands_$*.dry)
	@grep -v '^#' releases/release_$*.commands > $(RELEASE_WORK)/commands_$*.expected
	@diff $(RELEASE_WORK)/commands_$*.expected $(RELEASE_WORK)/commands_$*.dry > $(RELEASE_WORK)/commands_$*.diff || \
	  { echo "release $*: the commands of $(COMMANDS_TARGETS_$*) differ from those of commit $(RELEASE_COMMIT_$*):"; \
	    head -n 20 $(RELEASE_WORK)/commands_$*.diff; exit 1; }
	@echo "release $*: $$(wc -l < $(RELEASE_WORK)/commands_$*.dry) lines of commands of $(COMMANDS_TARGETS_$*) equal those of commit $(RELEASE_COMMIT_$*)"

$(foreach release,$(COMMAND_RELEASES),test-check-commands-$(release)): test-check-commands-%:
	@$(MAKE) --no-print-directory check-commands-$* COMMANDS_EDIT='$(COMMANDS_CHANGE)' \
	  > $(RELEASE_WORK)/commands_$*_bad.log 2>&1; status=$$?; tail -n 6 $(RELEASE_WORK)/commands_$*_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^release $*: the commands of .* differ" $(RELEASE_WORK)/commands_$*_bad.log; then \
	    echo "release $* commands test: pass (a changed recipe fails)"; \
	  else echo "release $* commands test: FAIL (the changed recipe was not caught)"; exit 1; fi

# ------------------------------------------------------------------------------
# Release 1.2: the 140 MHz grade of release 1.1
# ------------------------------------------------------------------------------

# The grade is release 1.1's source implemented again from synthesis at
# 7.14 ns. Its source copy in G140_SOURCE holds the project's flow, scripts
# and sources, with the patches of eco/ applied, then the grade's own files
# from grade140/ laid over them (its constraints, its settings file and its
# copies of the layout scripts that it changes), then the grade's patches.
# Every make target of the project runs in that copy by g140-TARGET, with the
# grade's build folder, so none of the project's files changes.
G140_NAME    = $(DESIGN_NAME)_140
G140_BUILD   = build/$(G140_NAME)
G140_SOURCE  = $(G140_BUILD)/source
G140_COPIED  = Makefile flow constraints tools rtl tb model tests design.json
G140_OWN     = $(shell find grade140 -type f ! -name '*.patch' ! -name '*.rst' | sort)
G140_PATCHES = $(sort $(wildcard grade140/*.patch))

$(G140_BUILD)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(G140_PATCHES) $(G140_OWN) \
	  $(shell find $(filter-out Makefile design.json,$(G140_COPIED)) -type f | sort) Makefile design.json,G140_COPIED)

$(G140_SOURCE)/design.json: $(G140_BUILD)/source.stamp
	rm -rf $(G140_SOURCE)
	@for path in $(G140_COPIED); do \
	  mkdir -p $(G140_SOURCE)/$$(dirname $$path) && cp -r $$path $(G140_SOURCE)/$$path || exit 1; done
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(G140_SOURCE) < $$patch || exit 1; done
	@for file in $(patsubst grade140/%,%,$(G140_OWN)); do \
	  echo "grade's own $$file"; cp grade140/$$file $(G140_SOURCE)/$$file || exit 1; done
	@for patch in $(G140_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(G140_SOURCE) < $$patch || exit 1; done
	sed -i -e 's,"\(rtl\|tb\|model\|tests\)/,"$(G140_SOURCE)/\1/,' $(G140_SOURCE)/design.json

.PHONY: g140-source

g140-source: $(G140_SOURCE)/design.json

# Any target of the grade, such as g140-route or g140-views, in its copy.
# Its sign-off output is named for the timing correlation.
G140_SIGNOFF_OUT = build/signoff/$(G140_NAME)

g140-%: g140-source
	$(MAKE) -C $(G140_SOURCE) BUILD_DIR=$(abspath $(G140_BUILD)) SIGNOFF_OUT=$(abspath $(G140_SIGNOFF_OUT)) $*

# Views of release 1.2, committed in views/1.2. The grade's outline and pins
# must equal those of the four-lane block's abstract, views/hepatica_bev.lef,
# so that a chip takes its views without changing its floorplan.
G140_VIEWS = $(G140_BUILD)/views

.PHONY: g140-views-commit g140-check-lef

g140-views-commit:
	@for view in $(COMMITTED_VIEWS); do \
	  test -s $(G140_VIEWS)/$$view || { echo "missing view: $$view, run make g140-views first"; exit 1; }; done
	mkdir -p views/1.2
	cp $(addprefix $(G140_VIEWS)/,$(COMMITTED_VIEWS)) views/1.2/

g140-check-lef:
	python3 flow/check_lef_pins.py views/$(DESIGN_NAME).lef $(G140_VIEWS)/$(DESIGN_NAME).lef

# The grade's routed picture in runs/
.PHONY: g140-picture

g140-picture: runs/$(G140_NAME)_routed.png

runs/$(G140_NAME)_routed.png: $(G140_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(abspath $(G140_BUILD)/final.def) PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  $(VIEW_RUN) flow/picture.tcl > $(G140_BUILD)/picture_routed.log 2>&1

# ------------------------------------------------------------------------------
# Release 1.3: the two-lane derivative hepatica_bev_l2
# ------------------------------------------------------------------------------

# The derivative is release 1.1's source at LANES = 2 under its own top,
# hepatica_bev_l2, implemented from synthesis in an outline of its own. Its
# source copy is built as the grade's: the project's files with the patches
# of eco/, then every file of l2/ laid over them at the same path, then the
# patches of l2/ in name order. l2-TARGET runs any target of the project in
# that copy, with the derivative's build folder.
L2_NAME    = $(DESIGN_NAME)_l2
L2_BUILD   = build/$(L2_NAME)
L2_SOURCE  = $(L2_BUILD)/source
L2_COPIED  = Makefile flow constraints tools rtl tb model tests design.json
L2_OWN     = $(shell find l2 -type f ! -name '*.patch' ! -name '*.rst' | sort)
L2_PATCHES = $(sort $(wildcard l2/*.patch))
# Cases that the derivative's model patch changes, written again in the copy
# by the patched model; the committed cases stay as they are.
L2_CASES   = gains

$(L2_BUILD)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(L2_PATCHES) $(L2_OWN) \
	  $(shell find $(filter-out Makefile design.json,$(L2_COPIED)) -type f | sort) Makefile design.json,L2_COPIED L2_CASES)

$(L2_SOURCE)/design.json: $(L2_BUILD)/source.stamp
	rm -rf $(L2_SOURCE)
	@for path in $(L2_COPIED); do \
	  mkdir -p $(L2_SOURCE)/$$(dirname $$path) && cp -r $$path $(L2_SOURCE)/$$path || exit 1; done
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(L2_SOURCE) < $$patch || exit 1; done
	@for file in $(patsubst l2/%,%,$(L2_OWN)); do \
	  echo "derivative's own $$file"; mkdir -p $(L2_SOURCE)/$$(dirname $$file) && \
	  cp l2/$$file $(L2_SOURCE)/$$file || exit 1; done
	@for patch in $(L2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(L2_SOURCE) < $$patch || exit 1; done
	@for case in $(L2_CASES); do \
	  echo "writing case $$case"; \
	  (cd $(L2_SOURCE) && python3 model/gen_cases.py --case $$case --quiet) || exit 1; done
	sed -i -e 's,"\(rtl\|tb\|model\|tests\)/,"$(L2_SOURCE)/\1/,' $(L2_SOURCE)/design.json

.PHONY: l2-source

l2-source: $(L2_SOURCE)/design.json

# The derivative's RTL at four lanes must equal release 1.1's: the patched
# sources are synthesized at LANES = 4 under release 1.0's top, and the
# project's equivalence proof compares that netlist with release 1.1's RTL.
L2_LANES4 = $(L2_BUILD)/lanes4

.PHONY: l2-rtl-equiv

l2-rtl-equiv: l2-source eco-source
	$(MAKE) synth BUILD_DIR=$(L2_LANES4) \
	  RTL_FILES="$$(ls $(L2_SOURCE)/rtl/*.sv | grep -v '/$(L2_NAME).sv$$' | sort | tr '\n' ' ')"
	$(MAKE) -o $(L2_LANES4)/synth.v equiv NETLIST_BUILD=$(L2_LANES4) SYNTH_STAGES=$(L2_LANES4)/synth_stages \
	  CHECK_NETLIST=$(L2_LANES4)/synth.v RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

L2_SIGNOFF_OUT = build/signoff/$(L2_NAME)

l2-%: l2-source
	$(MAKE) -C $(L2_SOURCE) BUILD_DIR=$(abspath $(L2_BUILD)) SIGNOFF_OUT=$(abspath $(L2_SIGNOFF_OUT)) $*

# The early sign-off checks of the derivative's placed layout. The sign-off
# configurations stay in the project, so this runs here rather than in the
# copy.
.PHONY: l2-early

l2-early: l2-place
	signoff run signoff/$(L2_NAME).toml --early $(L2_BUILD)/3_3_detailed.def --out build/signoff/$(L2_NAME).early

# Views of release 1.3, committed in views/1.3. They name the macro
# hepatica_bev_l2, so that a chip library never takes them for the four-lane
# block's.
L2_VIEWS = $(L2_BUILD)/views
L2_COMMITTED_VIEWS = $(subst $(DESIGN_NAME),$(L2_NAME),$(COMMITTED_VIEWS))

.PHONY: l2-views-commit l2-picture

l2-views-commit:
	@for view in $(L2_COMMITTED_VIEWS); do \
	  test -s $(L2_VIEWS)/$$view || { echo "missing view: $$view, run make l2-views first"; exit 1; }; done
	mkdir -p views/1.3
	cp $(addprefix $(L2_VIEWS)/,$(L2_COMMITTED_VIEWS)) views/1.3/

# The derivative's routed picture, beside the others in runs/
l2-picture: runs/$(L2_NAME)_routed.png

runs/$(L2_NAME)_routed.png: $(L2_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(abspath $(L2_BUILD)/final.def) PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  $(VIEW_RUN) flow/picture.tcl > $(L2_BUILD)/picture_routed.log 2>&1

# ------------------------------------------------------------------------------
# Release 1.4: the spare-cell base
# ------------------------------------------------------------------------------

# The base is release 1.1's source implemented again from synthesis in
# release 1.0's outline and pins, with spare clusters in the rows, one free
# load on every net and decoupling cells. Its source copy is built as the
# grade's: the project's files with the patches of eco/, then every file of
# spares/ laid over them at the same path, then the patches of spares/ in
# name order. sp-TARGET runs any target of the project in that copy, with the
# base's build folder. Its views name the macro hepatica_bev, as those of
# release 1.2 do.
SP_NAME    = $(DESIGN_NAME)_spares
SP_BUILD   = build/$(SP_NAME)
SP_SOURCE  = $(SP_BUILD)/source
SP_COPIED  = Makefile flow constraints tools rtl tb model tests design.json
SP_OWN     = $(shell find spares -type f ! -name '*.patch' ! -name '*.rst' | sort)
SP_PATCHES = $(sort $(wildcard spares/*.patch))

$(SP_BUILD)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(SP_PATCHES) $(SP_OWN) \
	  $(shell find $(filter-out Makefile design.json,$(SP_COPIED)) -type f | sort) Makefile design.json,SP_COPIED)

$(SP_SOURCE)/design.json: $(SP_BUILD)/source.stamp
	rm -rf $(SP_SOURCE)
	@for path in $(SP_COPIED); do \
	  mkdir -p $(SP_SOURCE)/$$(dirname $$path) && cp -r $$path $(SP_SOURCE)/$$path || exit 1; done
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(SP_SOURCE) < $$patch || exit 1; done
	@for file in $(patsubst spares/%,%,$(SP_OWN)); do \
	  echo "base's own $$file"; mkdir -p $(SP_SOURCE)/$$(dirname $$file) && \
	  cp spares/$$file $(SP_SOURCE)/$$file || exit 1; done
	@for patch in $(SP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(SP_SOURCE) < $$patch || exit 1; done
	sed -i -e 's,"\(rtl\|tb\|model\|tests\)/,"$(SP_SOURCE)/\1/,' $(SP_SOURCE)/design.json

.PHONY: sp-source sp-early sp-views-commit sp-check-lef sp-picture

sp-source: $(SP_SOURCE)/design.json

SP_SIGNOFF_OUT = build/signoff/$(SP_NAME)

sp-%: sp-source
	$(MAKE) -C $(SP_SOURCE) BUILD_DIR=$(abspath $(SP_BUILD)) SIGNOFF_OUT=$(abspath $(SP_SIGNOFF_OUT)) $*

sp-early: sp-place
	signoff run signoff/$(SP_NAME).toml --early $(SP_BUILD)/3_3_detailed.def --out build/signoff/$(SP_NAME).early

# Views of release 1.4, committed in views/1.4 with the spare table. The
# base's outline and pins must equal those of the four-lane block's abstract,
# views/hepatica_bev.lef, as the grade's do, so that a chip takes any of
# these view sets without changing its floorplan.
SP_VIEWS = $(SP_BUILD)/views

sp-views-commit:
	@for view in $(COMMITTED_VIEWS) $(DESIGN_NAME)_spares.tsv; do \
	  test -s $(SP_VIEWS)/$$view || { echo "missing view: $$view, run make sp-views sp-spare-table first"; exit 1; }; done
	mkdir -p views/1.4
	cp $(addprefix $(SP_VIEWS)/,$(COMMITTED_VIEWS) $(DESIGN_NAME)_spares.tsv) views/1.4/

sp-check-lef:
	python3 flow/check_lef_pins.py views/$(DESIGN_NAME).lef $(SP_VIEWS)/$(DESIGN_NAME).lef

sp-picture: runs/$(SP_NAME)_routed.png

runs/$(SP_NAME)_routed.png: $(SP_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(abspath $(SP_BUILD)/final.def) PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  $(VIEW_RUN) flow/picture.tcl > $(SP_BUILD)/picture_routed.log 2>&1

# ------------------------------------------------------------------------------
# Landing check
# ------------------------------------------------------------------------------

# The test command of the repository. The model's unit tests, the full-frame
# and reset-race runs and the function checks of the sign-off command come
# first, on the sources of release 1.4 (the spare-cell base), because they
# need no layout. The base's
# flow then runs at full size through detailed routing, and ci-base takes its
# routed block: the comparison of the files and commands of releases 1.2 and
# 1.3 with their release commit, the floorplan, spare, route, stage and
# fanout checks, the netlist simulations and the equivalence proof, the early
# sign-off, the views and spare table with the outline and pin check, and the
# sign-off command's lock, design, bench and rebuilt checks. Releases 1.2 and
# 1.3 are held by the comparisons. Left to make signoff: the whole builds of
# releases 1.2 and 1.3, and the whole sign-off of all three.
CI_JOBS    ?= 8
CI_SP_JOBS ?= 4

.PHONY: test ci ci-base

test:
	python3 -m unittest discover -s model
	python3 -m unittest discover -s tests/netlist -p 'test_*.py'
	python3 tests/check_lef_pins_test.py
	$(MAKE) sp-source
	python3 -m unittest discover -s $(SP_SOURCE)/model
	$(MAKE) sp-frame-sim sp-test-frame-sim
	$(MAKE) sp-race-sim sp-test-race-sim
	signoff run signoff/$(SP_NAME).toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out build/signoff/$(SP_NAME).function

ci: test
	$(MAKE) sp-final
	$(MAKE) ci-base

ci-base:
	$(MAKE) $(foreach release,$(RELEASES),check-release-$(release) test-check-release-$(release))
	$(MAKE) $(foreach release,$(COMMAND_RELEASES),check-commands-$(release) test-check-commands-$(release))
	$(MAKE) sp-check-floorplan sp-test-check sp-check-spares sp-test-check-spares
	$(MAKE) sp-check-route sp-test-check-route sp-stages-routed sp-fanout
	$(MAKE) NETLIST_STAGE=final sp-scan-sim sp-test-scan-sim sp-test-scan-spares sp-xprop-sim sp-equiv
	$(MAKE) sp-early
	$(MAKE) sp-views sp-spare-table sp-check-lef
	signoff run signoff/$(SP_NAME).toml --only equiv,rtl,rebuilt \
	  -j $(CI_SP_JOBS) --out build/signoff/$(SP_NAME).equiv
