# ==============================================================================
# span.tcl    Registers of the R0 to R9 span and their sinks
# ==============================================================================

# Sourced by the cloning stage and the fanout report. A sink is a pin that a
# register's output reaches through repeaters only. Buffers, delay cells and
# inverters count as wire, because repair builds repeater chains from
# inverter pairs as well. Antenna diodes do not count, a repeater in front of
# a port counts as the port, and every other cell pin counts once.

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::env(REPEATER_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc is_inverter {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::env(INVERTER_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sink pins of a net, each with the polarity that reaches it (1 behind an odd
# number of inverters), and the repeaters on the way: {sinks repeaters ports}
proc net_sinks {net {inverted 0}} {
  set sinks {}
  set repeaters {}
  set ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {![is_repeater $inst] || [drives_port $inst]} {
      lappend sinks [list $iterm $inverted]
      continue
    }
    lappend repeaters $inst
    set polarity [expr {$inverted ^ [is_inverter $inst]}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [net_sinks [$output getNet] $polarity] more_sinks more_repeaters more_ports
        lappend sinks {*}$more_sinks
        lappend repeaters {*}$more_repeaters
        incr ports $more_ports
      }
    }
  }
  list $sinks $repeaters $ports
}

# Data registers of the span, sorted by name. Clock gates are left out: their
# outputs are clock nets, which the tree builder splits.
proc span_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    foreach pattern $::env(SPAN_REGISTERS) {
      if {[string match $pattern [$inst getName]]} {
        lappend found [list [$inst getName] $inst]
        break
      }
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Sink count of a register over all its outputs
proc register_sinks {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [net_sinks [$iterm getNet]] sinks repeaters ports
      incr count [expr {[llength $sinks] + $ports}]
    }
  }
  return $count
}
