# ==============================================================================
# scan_restitch.tcl    Scan chains stitched again after cloning
# ==============================================================================

# Sourced once the register copies are placed legally. Every chain is taken
# apart and stitched again by place over all scan flops, copies included, so
# the chains stay balanced. The port buffers of scan_in and scan_out stay.

source flow/scan_chains.tcl

set block [ord::get_db_block]

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

proc is_repeater {inst} {
  expr {[is_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]}
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no signal [expr {$output ? "output" : "input"}]"
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# Head: the net after the buffers that serve only scan_in[i]
proc chain_head {index} {
  set net [port_net "scan_in\[$index\]"]
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [[signal_pin $inst 1] getNet]
    if {$net eq "NULL"} {
      error "buffer [$inst getName] after scan_in\[$index\] drives nothing"
    }
  }
}

# Tail: the port scan_out[i], or the input of the first buffer that serves
# only that port
proc chain_tail {index} {
  set pin [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set private [expr {[llength [input_loads $net]] + [llength [$net getBTerms]] == 1}]
    set driver  [$net getFirstOutput]
    if {!$private || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set pin [signal_pin [$driver getInst] 0]
    set net [$pin getNet]
  }
  return $pin
}

set heads {}
set tails {}
for {set index 0} {$index <= $::env(SCAN_FABRIC_CHAIN)} {incr index} {
  dict set heads $index [chain_head $index]
  dict set tails $index [chain_tail $index]
}
set head_nets [dict values $heads]

# ------------------------------------------------------------------------------
# Old links
# ------------------------------------------------------------------------------

# Buffers left driving nothing once the scan inputs are cut go too. Nets of
# flop outputs and the chain heads stay, as they are linked again.
proc sweep_repeaters {net} {
  if {$net in $::head_nets || [llength [$net getBTerms]] || [llength [input_loads $net]]} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    return
  }
  set inst  [$driver getInst]
  set input [[signal_pin $inst 0] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  if {$input ne "NULL"} {
    sweep_repeaters $input
  }
}

set cut {}
set removed [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL" || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  lappend cut [[$scan_data getNet] getName]
  $scan_data disconnect
}
foreach name [lsort -unique $cut] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep_repeaters $net
  }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "Scan links cut: [llength $cut] scan inputs, $removed repeaters removed"

# ------------------------------------------------------------------------------
# New links
# ------------------------------------------------------------------------------

foreach entry [plan_chains] {
  lassign $entry index root chain
  set net  [link_chain $chain [dict get $heads $index]]
  set tail [dict get $tails $index]
  set old  [$tail getNet]
  $tail disconnect
  $tail connect $net
  if {$old ne "NULL"} {
    sweep_repeaters $old
  }
  report_chain $index $root $chain
}
