# ==============================================================================
# pdn.tcl    Power grid of the core and the macros
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The TopMetal2 straps are the block's supply pins, where the chip's straps land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
  -pitch $::env(STRAP_TM1_PITCH) -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRAP_TM2_WIDTH) \
  -pitch $::env(STRAP_TM2_PITCH) -offset [expr {$::env(STRAP_TM2_PITCH) / 4}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins run upright on Metal4: VDD! in a band at the pin edge
# and VDDARRAY! over the rest. Metal5 straps at a pitch well under the VDD!
# band (about 38 um) cross both, in either orientation.
set macro_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -grid_over_boundary

add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 3}]

add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
