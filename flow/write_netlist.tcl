# ==============================================================================
# write_netlist.tcl    Verilog netlist of a layout stage
# ==============================================================================

set stage $::env(BUILD_DIR)/$::env(NETLIST_STAGE)
read_db $stage.odb

# Fill and decap cells have no signal pins and carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Cells left out: [lsort $physical]"

write_verilog -remove_cells $physical $stage.v
