# ==============================================================================
# config.mk    Flow settings of hepatica_bev by stage, spare-cell base
# ==============================================================================

# The base's own settings: release 1.0's settings file with the changes of
# release 1.4, each marked "Base:". make copies it over flow/config.mk in the
# base's source copy, so release 1.0's file stays as at its release commit.

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN_NAME   = hepatica_bev
export LANES         = 4
# Base: six threads, so that the base's flow runs beside another release's
# on the machine's cores and both repeat exactly.
export FLOW_THREADS  = 6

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
# The platform's Liberty copy of the 512x64 SRAM gives its read-data pins a
# load limit of "6.4e-14" pF, a unit slip for the kit's 0.064 pF, so that every
# such pin reads as broken and the repairs stop short on limits. Sign-off
# reads 0.064 pF, so the memories' Liberty comes from the kit.
export SLOW_LIB_FILES = $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
                        $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
                        $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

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

# The outline, fixed at the RTL freeze: 2467.20 x 1905.12 um (4.700 mm2),
# with a core of 2447.04 x 1882.44 um, 1.30:1 west to east. It was sized from
# the frozen RTL's synthesis at a starting utilization of 66% (cell and macro
# area over core area, scan flops counted), with a margin of 10 um rounded up
# to whole sites and rows, which keeps the core on the track grids. The
# floorplan check holds the utilization and shape to the targets below.
export DIE_AREA          = 0 0 2467.20 1905.12
export CORE_AREA         = 10.08 11.34 2457.12 1893.78
export CORE_UTILIZATION  = 66
export CORE_ASPECT_RATIO = 1.3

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

# Base: 0.68. At 0.72 the rows beside the evidence channels were full, so
# the repair on global routes legalized its cells far from their nets,
# and the routes then overflowed by 6,820 tracks there. At 0.68
# the repaired routes keep a free track on every edge.
export PLACE_DENSITY     = 0.68
export GPL_TIMING_DRIVEN = 1

# Base: spare clusters, placed after the first global placement on a grid of
# SPARE_PITCH over the rows, with more wherever a row point lies farther than
# SPARE_COVER along x or y from every cluster (channels and gaps between
# macros). A cluster takes three rows of at most SPARE_WIDTH.
export SPARE_PREFIX = spare_c
export SPARE_PITCH  = 150
export SPARE_COVER  = 120
export SPARE_WIDTH  = 27

# Base: reset synchronizers and their bypass gates are placed on the line
# from their reset pin to the centre of the registers that they reset, at
# this share of the way.
export RESET_SYNC_SHARE = 0.5

BASE_PLACE_INPUTS   = flow/spare_cells.tcl flow/reset_place.tcl
BASE_PLACE_SETTINGS = SPARE_PREFIX SPARE_PITCH SPARE_COVER SPARE_WIDTH RESET_SYNC_SHARE

# ------------------------------------------------------------------------------
# Cloning
# ------------------------------------------------------------------------------

# Registers of the R0 to R9 span: the head register and return valid of the
# weights FIFO, every lane register and the reduction with its output
# register. Each must drive at most SPAN_MAX_SINKS sinks, counted through
# repeaters, and cloning cuts groups of CLONE_SINKS to leave room for the
# loads that later repair moves. Sinks behind inverters keep their polarity
# through one CLONE_INVERTER at each copy.
export SPAN_REGISTERS = u_weights.head* u_weights.r0_valid* lane* u_reduce.*
export SPAN_MAX_SINKS = 32
export CLONE_SINKS    = 24
export REPEATER_CELLS = sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*
export INVERTER_CELLS = sg13g2_inv_*
export CLONE_INVERTER = sg13g2_inv_2

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

# Leaves stop at the kit's fanout limit of 8, which holds for clocks too. The
# skew bound leaves the port registers well inside sign-off's window of 300 ps
# around the mean arrival.
# Base: seven, so that every leaf keeps one free load for a spare flop
export CTS_CLUSTER_SIZE   = 7
export CTS_MAX_SKEW       = 0.15
# Sign-off holds every register clock pin to 150 ps at the typical corner,
# so the tree aims at the same figure at the slow one, where edges are slower.
export CTS_MAX_SINK_SLEW  = 0.15
export CTS_ROOT_BUFFER    = sg13g2_buf_8

# Repair margins after the tree. Hold into the SRAMs lost 0.11 ns between
# global routes and sign-off's extraction at the minimum RC, so their pins
# keep MACRO_HOLD_MARGIN on top of the general margin. Slew and load keep a
# share of their limits for the routed wires, and repair works to a slew
# limit of its own, well inside the library's 2.5 ns.
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.1
export MACRO_HOLD_MARGIN  = 0.15
export SLEW_MARGIN        = 15
export CAP_MARGIN         = 15
export REPAIR_MAX_SLEW    = 1.2

# Stage registers R1 to R9 of the span and the stage delay that repair aims
# at for them, which keeps the spread of stage delays under the 1.96 ns that
# the specification allows (section 5.1, Stages).
export STAGE_REGISTERS = lane*.u_lane.row_cut* lane*.u_lane.row_value* lane*.u_lane.column_cut* \
                         lane*.u_lane.bilinear* lane*.u_lane.gain_pick* lane*.u_lane.product_cut* \
                         lane*.u_lane.gained* lane*.u_lane.blend_cut* lane*.u_lane.r8_sample* \
                         u_reduce.bev_data* u_reduce.partial*
export STAGE_DELAY_AIM = 5.2

# Reset synchronizer flops and the bound on the reset trees behind them while
# repair runs. The raw reset of scan shift needs about 2.7 ns from its pin to
# the bypass, and its bound is 7.84 ns less 0.3 ns of recovery time.
export RESET_SYNC_FLOPS = u_core_reset_sync.sync_stage2_reg* u_fabric_reset_sync.sync_stage2_reg* \
                          u_core_reset_fabric_sync.sync_stage2_reg*
export RESET_TREE_AIM   = 4.6

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back in global routing. Metal2 loses most
# to pin access and the Metal1 rails' vias.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Margins of the repair on routed wires, derived in the specification from
# the flow's slack against sign-off's and from the timing with the chip's
# metal fill. Setup keeps 1.0 ns in hand for the fill on wire-heavy paths
# into the evidence buffers. Hold is read at the minimum RC.
export ROUTED_SETUP_MARGIN = 1.0
export ROUTED_HOLD_MARGIN  = 0.05
# Sign-off reads 12% more wire capacitance at the slow corner than the
# nominal rules, so the routed repair keeps 12% of each load limit in hand.
export ROUTED_CAP_MARGIN   = 12

# Wire capacitance of the route checks' timing against the nominal
# extraction, for the maximum RC at the slow corner and the minimum at the
# fast one
export CHECK_CAP_SCALE = slow 1.12 fast 0.88

# Wire capacitance that the chip's metal fill is estimated to add, on top of
# each corner's scale, in the timing of the fill exposure
export FILL_CAP_FACTORS = 1.10 1.15

# Base: setup that the repair for fill keeps in hand at the largest of
# FILL_CAP_FACTORS, as the 140 MHz grade's
export FILL_SETUP_MARGIN = 0.10

export ANTENNA_CELL   = sg13g2_antennanp
export ANTENNA_MARGIN = 30

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Base: decoupling cells go in after global routing, before the router's
# Metal1 is laid, and take DECAP_SHARE of the free row area, so the repairs
# on routed wires keep room. DECAP_CAP_FF is each cell's gate capacitance,
# from its devices' gate area.
export DECAP_CELLS  = sg13g2_decap_8 sg13g2_decap_4
export DECAP_CAP_FF = 37 18
export DECAP_SHARE  = 0.5

BASE_GRT_INPUTS   =
BASE_GRT_SETTINGS = DECAP_CELLS DECAP_CAP_FF DECAP_SHARE
export RCX_RULES  = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# The routed picture is drawn narrower, so that its file stays under 300 KB.
export ROUTED_PICTURE_WIDTH = 540

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The kit's drawn cells and SRAMs replace the LEF abstracts in the stream.
export LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS  = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
