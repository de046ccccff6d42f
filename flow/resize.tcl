# ==============================================================================
# resize.tcl    Port buffers, electrical repair and setup repair
# ==============================================================================

set stage_input $::env(BUILD_DIR)/3_1_global.odb
source flow/setup.tcl

estimate_parasitics -placement

buffer_ports

# Electrical repair also gives the shared tie cells of the macros' constant
# pins one tie cell per load.
repair_design

# Setup is repaired here already, so the placed timing shows what the logic
# itself needs before the clock tree.
repair_timing -setup

save_stage 3_2_resized
