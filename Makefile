# ==============================================================================
# Makefile    Build of the hepatica_bev block
# ==============================================================================

include flow/config.mk
include tools/tools.mk

export BUILD_DIR = build/$(DESIGN_NAME)
BUILD = $(BUILD_DIR)

.PHONY: all synth floorplan place check-floorplan test-check stages early picture cases FORCE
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
FLOORPLAN_SETTINGS = LANES CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE \
                     MACRO_HALO MACRO_ROW_GAP GRID_CHANNEL GRID_NORTH_GAP REMAP_MACROS \
                     WEIGHTS_MACROS GRID_MACROS PARTIAL_MACROS PIN_LAYERS_HORIZONTAL \
                     PIN_LAYERS_VERTICAL PIN_CORNER_KEEPOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM2_WIDTH STRAP_TM2_PITCH \
                     MACRO_STRAP_WIDTH MACRO_STRAP_PITCH SCAN_CELLS DONT_USE_CELLS PNR_EXE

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
	$(call stamp,$(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl,$(PLACE_SETTINGS))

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

early: $(BUILD)/3_3_detailed.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF) --out build/signoff/$(DESIGN_NAME).early

picture: runs/$(DESIGN_NAME)_placed.png

runs/$(DESIGN_NAME)_placed.png: $(BUILD)/3_3_detailed.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_FILE=$(abspath $@) $(VIEW_RUN) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Test cases
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py
