# ==============================================================================
# repair_aims.tcl    Tighter repair aims for stages, resets and SRAMs
# ==============================================================================

# Sourced by the stages that repair timing. Each aim is an uncertainty on a
# set of capture clock pins that holds while repair runs and is taken back
# after it, so nothing of this reaches the SDC or sign-off.

proc capture_clock_pins {cells} {
  if {![llength $cells]} {
    error "no cell to aim repair at"
  }
  get_pins -of_objects $cells -filter "is_clock == 1"
}

# ------------------------------------------------------------------------------
# Stage delays of the span
# ------------------------------------------------------------------------------

# Repair works only on paths that fail, so a stage with slack to spare keeps
# its length even where it sets the spread of the R0 to R9 span. The stage
# registers get the uncertainty that leaves STAGE_DELAY_AIM for a stage.

proc stage_pins {} {
  capture_clock_pins [get_cells -quiet $::env(STAGE_REGISTERS)]
}

proc aim_stages {} {
  set period [get_property [get_clocks core_clk] period]
  set_clock_uncertainty -setup [expr {$period - $::env(STAGE_DELAY_AIM)}] [stage_pins]
}

proc release_stages {} {
  unset_clock_uncertainty -setup [stage_pins]
}

# ------------------------------------------------------------------------------
# Hold into the SRAMs
# ------------------------------------------------------------------------------

# The SRAM data and address pins need over 1 ns of hold at the fast corner,
# and their hold slack falls further than elsewhere from global routes to
# extracted wires. Their clock pins get MACRO_HOLD_MARGIN on top of the hold
# uncertainty of the constraints while hold is repaired.

proc macro_pins {} {
  capture_clock_pins [get_cells -quiet -hierarchical -filter "is_memory == 1 || is_macro == 1" *]
}

proc aim_macro_hold {} {
  set_clock_uncertainty -hold [expr {0.05 + $::env(MACRO_HOLD_MARGIN)}] [macro_pins]
}

proc release_macro_hold {} {
  unset_clock_uncertainty -hold [macro_pins]
}

# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------

# In scan shift the raw reset reaches every reset pin through the bypass of
# its synchronizer, after a long way from its pin, and must arrive within
# 7.84 ns. Functional timing only sees the same trees behind the synchronizer
# flop, where they have slack to spare, so repair lets them grow. While
# repair runs, the trees behind the synchronizer flops are bounded to
# RESET_TREE_AIM, which leaves the raw path its time.

proc reset_sources {} {
  set flops [get_cells -quiet $::env(RESET_SYNC_FLOPS)]
  if {![llength $flops]} {
    error "no register matches $::env(RESET_SYNC_FLOPS)"
  }
  return $flops
}

proc aim_reset_trees {} {
  set_max_delay $::env(RESET_TREE_AIM) -ignore_clock_latency -from [reset_sources]
}

proc release_reset_trees {} {
  unset_path_exceptions -setup -from [reset_sources]
}
