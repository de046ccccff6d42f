# ==============================================================================
# config.mk    Flow settings of hepatica_bev by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN_NAME   = hepatica_bev
export LANES         = 4
export FLOW_THREADS  = 8

export KIT_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
export MACRO_NAMES   = RM_IHPSG13_1P_512x64_c2_bm_bist \
                       RM_IHPSG13_1P_256x32_c2_bm_bist \
                       RM_IHPSG13_2P_256x32_c2_bm_bist

# Views as sign-off reads them: the flow platform's copy where it has one,
# else the kit's.
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_DIR)/$(3)/$(1)/$(2))

export TECH_LEF       = $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
export SC_LEF         = $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export MACRO_LEFS     = $(foreach m,$(MACRO_NAMES),$(call view,lef,$(m).lef,sg13g2_sram))
export SLOW_LIB_FILES = $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
                        $(foreach m,$(MACRO_NAMES),$(call view,lib,$(m)_slow_1p08V_125C.lib,sg13g2_sram))
export FAST_LIB_FILES = $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
                        $(foreach m,$(MACRO_NAMES),$(call view,lib,$(m)_fast_1p32V_m55C.lib,sg13g2_sram))

# Every clock gate must carry a test enable, and bus holders serve no net here.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export RTL_FILES     = $(sort $(wildcard rtl/*.sv))
export SYNTH_SDC     = constraints/func.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Cell and macro area over core area, with the scan flops counted, and the
# width over height of the core. The margin is rounded up to whole sites and
# rows, which keeps the core origin on the track grids too.
export CORE_UTILIZATION  = 66
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN       = 10

# Port buffers, tie cells and repair may raise the utilization by up to this
# many points before the clock tree.
export CORE_UTILIZATION_GROWTH = 4
export PLACE_SITE        = CoreSite

export MACRO_HALO        = 20
export MACRO_ROW_GAP     = 40
export GRID_CHANNEL      = 60
export GRID_NORTH_GAP    = 150

# Macros by instance name, in order along their row or column
export REMAP_MACROS      = u_remap.*
export WEIGHTS_MACROS    = u_weights.*
export GRID_MACROS       = u_evidence.g_grid*
export PARTIAL_MACROS    = u_evidence.u_partial*

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

export PIN_LAYERS_HORIZONTAL = Metal3
export PIN_LAYERS_VERTICAL   = Metal2 Metal4
export PIN_CORNER_KEEPOUT   = 5

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export RAIL_WIDTH        = 0.44
export STRAP_TM1_WIDTH   = 3.0
export STRAP_TM1_PITCH   = 60.0
export STRAP_TM2_WIDTH   = 3.0
export STRAP_TM2_PITCH   = 60.0
export MACRO_STRAP_WIDTH = 2.0
export MACRO_STRAP_PITCH = 15.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CELLS        = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
                           sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                           sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
                           sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_CORE_CHAINS  = 16
export SCAN_FABRIC_CHAIN = 16
export SCAN_NO_TAIL      = *sync_stage1*
export SCAN_ROW_BIN      = 15

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.72
export GPL_TIMING_DRIVEN = 1
