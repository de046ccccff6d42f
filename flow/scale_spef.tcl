# ==============================================================================
# scale_spef.tcl    SPEF copy at another wire capacitance
# ==============================================================================

# The kit's extraction rules are nominal. A corner's maximum or minimum RC is
# read from a copy whose capacitance unit is scaled.
proc scale_spef {source target scale} {
  set in  [open $source]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    error "$source has no *C_UNIT line"
  }
}
