# ==============================================================================
# tools.mk    Tool command lines of the hepatica_bev flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Executables
# ------------------------------------------------------------------------------

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
VIEW_EXE  ?= openroad

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout tool takes OpenROAD's command line and scripts.
PNR_RUN = $(PNR_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Pictures and DEF timing run in OpenROAD itself, which cannot read the layout
# tool's databases.
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -exit -no_init -no_splash

# Repair on extracted routes, a command of the layout tool's own
export POST_ROUTE_HOOK = tools/post_route.tcl
