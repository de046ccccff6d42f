# ==============================================================================
# fanout.tcl    Sinks of the span registers
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/$::env(FANOUT_STAGE).odb
source flow/setup.tcl
source flow/span.tcl

set limit $::env(SPAN_MAX_SINKS)

set registers [span_registers]
if {![llength $registers]} {
  puts "Error: no register matches $::env(SPAN_REGISTERS)"
  exit 1
}

# Widest registers first, then by name
set rows {}
foreach inst $registers {
  lappend rows [list [register_sinks $inst] [$inst getName]]
}
set rows [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $rows]]

set copies [llength [lsearch -all -glob [lmap inst $registers { $inst getName }] *_copy*]]
puts [format "%-64s %6s" Register Sinks]
foreach row [lrange $rows 0 19] {
  puts [format "%-64s %6d" [lindex $row 1] [lindex $row 0]]
}
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
puts "[llength $registers] span registers, $copies of them copies; widest [lindex $rows 0 0] sinks, $over over the limit of $limit"
if {$over} {
  puts "Fanout: FAIL"
  exit 1
}
puts "Fanout: pass"
