# ==============================================================================
# reset_place.tcl    Reset synchronizers between their pin and registers
# ==============================================================================

set block [ord::get_db_block]

proc is_repeater_master {master} {
  set name [$master getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}
}

proc signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Reset port behind a register's RESET_B, through repeaters
proc reset_port {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater_master [[$driver getInst] getMaster]]} {
      break
    }
    set net [[lindex [signal_iterms [$driver getInst] in] 0] getNet]
  }
  error "no reset port behind [$inst getName]"
}

# Gates between the synchronizer's output and the first net that reaches a
# reset pin (the test-mode bypass), and the registers behind that net and the
# repeaters after it
proc reset_cone {stage2} {
  set bypass {}
  set registers [dict create]
  set seen [dict create]
  set front [list [list [[$stage2 findITerm Q] getNet] 0 0]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net depth in_tree
    if {[dict exists $seen [$net getName]] || $depth > 64} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict set registers [[$iterm getInst] getName] [$iterm getInst]
        set in_tree 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set repeater [is_repeater_master $master]
      if {!$repeater && ($in_tree || $depth >= 3)} {
        continue
      }
      if {!$in_tree && [lsearch -exact $bypass $inst] < 0} {
        lappend bypass $inst
      }
      foreach output [signal_iterms $inst out] {
        lappend front [list [$output getNet] [expr {$depth + 1}] $in_tree]
      }
    }
  }
  list $bypass [dict values $registers]
}

# Nearest point of a row to (x, y)
proc row_point {x y} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {max([$box xMin], min($x, [$box xMax]))}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reset_placed {}
foreach pattern $::env(RESET_SYNC_FLOPS) {
  set stage2 {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend stage2 $inst
    }
  }
  if {[llength $stage2] != 1} {
    error "$pattern matches [llength $stage2] registers, not one"
  }
  set stage2 [lindex $stage2 0]
  set stage1 [$block findInst [string map {sync_stage2 sync_stage1} [$stage2 getName]]]
  if {$stage1 eq "NULL"} {
    error "no first stage beside [$stage2 getName]"
  }

  # A synchronizer whose output only clears logic synchronously drives no
  # reset tree, and the placer keeps it by that logic.
  lassign [reset_cone $stage2] bypass registers
  if {![llength $registers]} {
    puts "Reset synchronizer [$stage2 getName] drives no reset pin, left to the placer"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    lassign [inst_centre $register] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $registers]}]
  set centre_y [expr {$sum_y / [llength $registers]}]

  set port [reset_port $stage1]
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]

  set share $::env(RESET_SYNC_SHARE)
  lassign [row_point [expr {$pin_x + $share * ($centre_x - $pin_x)}] \
                     [expr {$pin_y + $share * ($centre_y - $pin_y)}]] x y
  foreach inst [concat [list $stage1 $stage2] $bypass] {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus FIRM
    lappend reset_placed $inst
  }
  puts [format "Reset synchronizer %s: pin %s at (%.1f, %.1f), %d registers centred at (%.1f, %.1f), placed at (%.1f, %.1f) with %d bypass gates: %s" \
    [$stage2 getName] [$port getName] [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}] [llength $registers] \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $bypass] \
    [join [lmap inst $bypass {$inst getName}] " "]]
}
