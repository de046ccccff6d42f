# ==============================================================================
# scan_chains.tcl    Scan flops, chain order and stitching
# ==============================================================================

# Chains 0 to 15 take the core_clk flops in vertical stripes of equal count,
# west to east, and the last chain takes every hclk flop, so no chain crosses
# clocks.

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set iterm  [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare flops join no chain until a fix uses them.
proc scan_flops {} {
  set flops [dict create core_clk {} hclk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
      error "[$inst getName] is clocked from '$root', not from core_clk or hclk"
    }
    dict lappend flops $root [concat [list $inst [$inst getName]] [centre $inst]]
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Up the west half of a stripe and down the east half, in a serpentine over
# bins of a few rows, so both ends of a chain lie at the south edge.
proc serpentine {flops direction} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set bin [expr {$::env(SCAN_ROW_BIN) * $dbu}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst name x y
    set row [expr {int($y / $bin)}]
    set across [expr {$row % 2 ? -$x : $x}]
    set up [expr {$direction eq "up" ? $row : -$row}]
    lappend keyed [list $up $across $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lindex $entry 2
  }
}

proc chain_order {flops} {
  set flops [lsort -real -index 2 $flops]
  set half  [expr {[llength $flops] / 2}]
  concat [serpentine [lrange $flops 0 [expr {$half - 1}]] up] \
         [serpentine [lrange $flops $half end] down]
}

# A chain must not end on a synchronizer's first stage, whose output may feed
# only its second stage, nor on a flop that already drives a port.
proc can_end {flop} {
  lassign $flop inst name
  set q [[$inst findITerm Q] getNet]
  expr {![string match $::env(SCAN_NO_TAIL) $name] && ($q eq "NULL" || ![llength [$q getBTerms]])}
}

proc settle_tail {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {[can_end [lindex $chain $index]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "no flop can end the chain"
}

# Chain index and ordered flops of every chain
proc plan_chains {} {
  set flops       [scan_flops]
  set core_chains $::env(SCAN_CORE_CHAINS)
  set core_flops  [lsort -real -index 2 [dict get $flops core_clk]]
  set total       [llength $core_flops]
  set plan {}
  for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $total / $core_chains}]
    set last  [expr {($index + 1) * $total / $core_chains - 1}]
    lappend plan [list $index core_clk [settle_tail [chain_order [lrange $core_flops $first $last]]]]
  }
  lappend plan [list $::env(SCAN_FABRIC_CHAIN) hclk [settle_tail [chain_order [dict get $flops hclk]]]]
  return $plan
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A driver left without loads goes, and so does the logic that only fed it.
proc sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst   [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    sweep $input
  }
}

# Links the flops from the head net to the tail, a port or the input pin of
# the port's buffer, and returns the last flop's output net.
proc link_chain {chain head} {
  set block [ord::get_db_block]
  set net   $head
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set q   [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  return $net
}

proc report_chain {index root chain} {
  puts "Scan chain $index: $root, [llength $chain] flops"
}
