# ==============================================================================
# floorplan.tcl    Core, macros, pins, scan flops and power grid, two lanes
# ==============================================================================

set stage_input $::env(BUILD_DIR)/synth.v
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Synthesis buffers were chosen before the cells had places, and placement
# repair buffers again by the wires it sees. They go before the core is sized.
remove_buffers

# Scan flops replace the plain ones after this step, so the core is sized
# with their area.
foreach pair $::env(SCAN_CELLS) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain [$db findMaster $scan]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [dict get $scan_twin [$master getName]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed since the RTL freeze (DIE_AREA and CORE_AREA). The
# utilization and shape that synthesis now gives are reported against it, and
# the floorplan check holds them to the targets.
set core_area   [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
lassign $::env(DIE_AREA)  die_lx  die_ly  die_ux  die_uy
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "Cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]
puts [format "Starting utilization %.2f%% of the fixed core (target %s%%); at the target the core would be %.0f um2 against %.0f" \
  [expr {($cell_area + $macro_area) * 100.0 / ($core_width * $core_height)}] \
  $::env(CORE_UTILIZATION) $core_area [expr {$core_width * $core_height}]]

# The core origin and far corner sit on the site and row grid.
foreach {value step name} [list $core_lx $site_width "core west edge" $core_ux $site_width "core east edge" \
                             $core_ly $row_height "core south edge" $core_uy $row_height "core north edge"] {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "$name at $value um is off the grid of $step um"
  }
}

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $::env(PLACE_SITE)

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks on the cells' own grid of 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macros of one kind, in the order of their index (word or row order)
proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no macro matches $pattern"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Positions are kept on the site and row grid, rounded towards the core.
proc snap {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  expr {$origin + $steps * $pitch}
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set halo         $::env(MACRO_HALO)
set row_gap      $::env(MACRO_ROW_GAP)
set channel      $::env(GRID_CHANNEL)
set remap_north  $::env(REMAP_NORTH_MACROS)
set remap_shelf  $::env(REMAP_SHELF_CHANNEL)

# North row: the first remap macros from the west corner, pins facing south.
# Three do not fit across the core.
set remap [macros_named $::env(REMAP_MACROS)]
set x $core_lx
foreach inst [lrange $remap 0 [expr {$remap_north - 1}]] {
  lassign [macro_size $inst] width height
  set y [snap [expr {$core_uy - $height}] $core_ly $row_height down]
  place_at $inst $x $y R0
  set north_bottom $y
  set north_east   [expr {$x + $width}]
  set x [snap [expr {$x + $width + $row_gap}] $core_lx $site_width up]
}

# Shelf: the other remap macros under the north row from the west corner,
# mirrored so that their pins face those of the row across a channel that
# holds the table read registers
set x $core_lx
foreach inst [lrange $remap $remap_north end] {
  lassign [macro_size $inst] width height
  set y [snap [expr {$north_bottom - $remap_shelf - $height}] $core_ly $row_height down]
  place_at $inst $x $y MX
  set shelf_bottom $y
  set x [snap [expr {$x + $width + $row_gap}] $core_lx $site_width up]
}

# South row: weights FIFO from the west corner, mirrored so the pins face north
set x $core_lx
foreach inst [macros_named $::env(WEIGHTS_MACROS)] {
  lassign [macro_size $inst] width height
  place_at $inst $x $core_ly MX
  set south_top  [expr {$core_ly + $height}]
  set south_east [expr {$x + $width}]
  set x [snap [expr {$x + $width + $row_gap}] $core_lx $site_width up]
}

# East column: evidence grid against the east edge, top to bottom, pins facing
# south over a channel, and the partial sums at the foot
set top [expr {$north_bottom - $::env(GRID_NORTH_GAP)}]
set column_top $top
foreach inst [concat [macros_named $::env(GRID_MACROS)] [macros_named $::env(PARTIAL_MACROS)]] {
  lassign [macro_size $inst] width height
  set x [snap [expr {$core_ux - $width}] $core_lx $site_width down]
  set y [snap [expr {$top - $height}] $core_ly $row_height down]
  place_at $inst $x $y R0
  set top [expr {$y - $channel}]
  set column_bottom $y
}

# Rows under the macros and their halos go, so no cell is placed there.
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins, scan flops and power grid
# ------------------------------------------------------------------------------

source flow/pins.tcl

# The scan flops go in before the power grid is built.
source flow/scan_swap.tcl
source flow/pdn.tcl

save_stage 2_floorplan
