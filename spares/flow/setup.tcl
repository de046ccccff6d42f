# ==============================================================================
# setup.tcl    Libraries, design and constraints of a stage
# ==============================================================================

set build $::env(BUILD_DIR)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[file extension $stage_input] eq ".v"} {
  read_verilog $stage_input
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc constraints/func.sdc

# The layout is built with scan_en free, so the scan enable tree and the shift
# paths are timed and repaired too. test_mode stays at 0: the raw reset reaches
# the same reset trees through the bypass that the synchronized one drives.
unset_case_analysis [get_ports scan_en]

# Every net keeps one free load under the kit's fanout limit of 8, so that a
# spare flop can join any clock leaf, reset or scan enable tree.
set_max_fanout 7 [current_design]

# The platform's RC script writes its via values, in kilo-ohms, into the
# technology's cut layers, where extraction reads ohms, so routed vias would
# extract at a thousandth of an ohm. The technology LEF's values are put back
# after it, as sign-off extracts with them.
set lef [open $::env(TECH_LEF)]
set cut_ohms [dict create]
set layer ""
set cut 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cut_ohms $layer $ohms
  }
}
close $lef
if {[dict size $cut_ohms] == 0} {
  error "no cut layer resistance found in $::env(TECH_LEF)"
}
source $::env(PLATFORM_DIR)/setRC.tcl
dict for {name ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
set_dont_use $::env(DONT_USE_CELLS)

# A netlist has no tracks yet, and floorplan.tcl sets the layers after making them.
if {[file extension $stage_input] ne ".v"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ------------------------------------------------------------------------------
# Stage results
# ------------------------------------------------------------------------------

# Each stage leaves a database for the next one and a DEF for the tools that
# cannot read it.
proc save_stage {name} {
  write_def $::build/$name.def
  write_db  $::build/$name.odb
}
