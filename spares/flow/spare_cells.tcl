# ==============================================================================
# spare_cells.tcl    Spare cell clusters on a grid over the rows
# ==============================================================================

# Kind, master and tied inputs of each cell of a cluster. Inputs tied low go
# to the five tie-low cells in turn, seven at most each, RESET_B to the
# tie-high cell.
set spare_kinds {
  sdff_0  sg13g2_sdfrbp_1 {D SCD SCE CLK}
  sdff_1  sg13g2_sdfrbp_1 {D SCD SCE CLK}
  mux2    sg13g2_mux2_1   {A0 A1 S}
  nand2_0 sg13g2_nand2_1  {A B}
  nand2_1 sg13g2_nand2_1  {A B}
  nor2_0  sg13g2_nor2_1   {A B}
  nor2_1  sg13g2_nor2_1   {A B}
  inv_0   sg13g2_inv_1    {A}
  inv_1   sg13g2_inv_1    {A}
  and2    sg13g2_and2_1   {A B}
  or2     sg13g2_or2_1    {A B}
  xor2    sg13g2_xor2_1   {A B}
  aoi21   sg13g2_a21oi_1  {A1 A2 B1}
  oai21   sg13g2_o21ai_1  {A1 A2 B1}
  buf4    sg13g2_buf_4    {A}
  tielo_0 sg13g2_tielo    {}
  tielo_1 sg13g2_tielo    {}
  tielo_2 sg13g2_tielo    {}
  tielo_3 sg13g2_tielo    {}
  tielo_4 sg13g2_tielo    {}
  tiehi   sg13g2_tiehi    {}
}
set spare_high_pins {RESET_B}
set spare_tie_loads 7

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Free intervals of each row, keyed by its lower edge. The rows under the
# macros and their halos were cut with the floorplan, so every row interval
# can hold logic.
set row_height 0
set site_width 0
set rows [dict create]
set row_orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $rows]]

# Interval of row y that holds [x0, x1], or nothing
proc row_holds {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  foreach span [dict get $::rows $y] {
    lassign $span left right
    if {$x0 >= $left && $x1 <= $right} {
      return 1
    }
  }
  return 0
}

# A cluster takes three rows from row y on, at x0 to x0 + width
proc cluster_fits {x0 y} {
  set x1 [expr {$x0 + $::cluster_width}]
  for {set index 0} {$index < 3} {incr index} {
    if {![row_holds [expr {$y + $index * $::row_height}] $x0 $x1]} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Cluster shape
# ------------------------------------------------------------------------------

# The cells go into three rows by first fit, largest first, so the cluster
# is a block of three rows and SPARE_WIDTH at most.
set limit [expr {round($::env(SPARE_WIDTH) * $dbu)}]
set sized {}
foreach {kind master_name pins} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not found"
  }
  lappend sized [list $kind $master [$master getWidth]]
}
set fills {0 0 0}
set slots [dict create]
foreach entry [lsort -integer -decreasing -index 2 $sized] {
  lassign $entry kind master width
  set placed 0
  for {set index 0} {$index < 3} {incr index} {
    set used [lindex $fills $index]
    if {$used + $width <= $limit} {
      dict set slots $kind [list $index $used]
      lset fills $index [expr {$used + $width}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "spare cluster does not fit three rows of $::env(SPARE_WIDTH) um"
  }
}
set cluster_width [tcl::mathfunc::max {*}$fills]
set cluster_width [expr {int(ceil(double($cluster_width) / $site_width)) * $site_width}]

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Row and site nearest to (x, y) at which a cluster fits, searched outwards
# up to reach along x and y, or nothing
proc nearest_fit {x y reach} {
  set best {}
  set best_distance {}
  foreach row_y $::row_bottoms {
    set dy [expr {abs($row_y + 1.5 * $::row_height - $y)}]
    if {$dy > $reach} {
      continue
    }
    foreach span [dict get $::rows $row_y] {
      lassign $span left right
      set x0 [expr {$x - $::cluster_width / 2}]
      set x0 [expr {$left + int(round(double($x0 - $left) / $::site_width)) * $::site_width}]
      set x0 [expr {max($left, min($x0, $right - $::cluster_width))}]
      if {$x0 < $left} {
        continue
      }
      set dx [expr {abs($x0 + $::cluster_width / 2 - $x)}]
      if {$dx > $reach || ![cluster_fits $x0 $row_y]} {
        continue
      }
      set distance [expr {max($dx, $dy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $x0 $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Clusters as {x0 y0}, their footprints kept free of one another
set clusters {}

proc overlaps_cluster {x0 y0} {
  foreach cluster $::clusters {
    lassign $cluster cx cy
    if {$x0 < $cx + $::cluster_width && $cx < $x0 + $::cluster_width &&
        $y0 < $cy + 3 * $::row_height && $cy < $y0 + 3 * $::row_height} {
      return 1
    }
  }
  return 0
}

proc add_cluster {x0 y0} {
  if {[overlaps_cluster $x0 $y0]} {
    return 0
  }
  lappend ::clusters [list $x0 $y0]
  return 1
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set cover [expr {round($::env(SPARE_COVER) * $dbu)}]

for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {incr y $pitch} {
  for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {incr x $pitch} {
    set fit [nearest_fit $x $y [expr {$pitch / 4}]]
    if {[llength $fit]} {
      add_cluster {*}$fit
    }
  }
}
set grid_count [llength $clusters]

# ------------------------------------------------------------------------------
# Channels and gaps
# ------------------------------------------------------------------------------

# Points along every row, a few microns apart, each must lie within
# SPARE_COVER along x and y of a cluster's centre. The first point that does
# not gets the nearest cluster that fits, until every point is covered.
proc covered {x y} {
  foreach cluster $::clusters {
    lassign $cluster cx cy
    set dx [expr {abs($cx + $::cluster_width / 2 - $x)}]
    set dy [expr {abs($cy + 1.5 * $::row_height - $y)}]
    if {$dx <= $::cover && $dy <= $::cover} {
      return 1
    }
  }
  return 0
}

set step [expr {10 * $dbu}]
set added 1
while {$added} {
  set added 0
  foreach row_y $row_bottoms {
    set y [expr {$row_y + $row_height / 2}]
    foreach span [dict get $rows $row_y] {
      lassign $span left right
      for {set x $left} {$x <= $right} {incr x $step} {
        if {[covered $x $y]} {
          continue
        }
        set fit [nearest_fit $x $y $cover]
        if {![llength $fit] || ![add_cluster {*}$fit]} {
          error "no room for a spare cluster near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
        }
        set added 1
      }
    }
  }
}
set channel_count [expr {[llength $clusters] - $grid_count}]

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

# The clusters are numbered by place, south to north and west to east, so
# their names follow the floorplan. Each cell is fixed for the placement
# that follows and freed for legalization, and no repair may touch it.
set clusters [lsort -integer -index 1 [lsort -integer -index 0 $clusters]]
set spare_cells {}
set spare_area 0
set index 0
foreach cluster $clusters {
  lassign $cluster x0 y0
  set prefix [format "%s%03d" $::env(SPARE_PREFIX) $index]
  set cells [dict create]
  foreach {kind master_name pins} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    lassign [dict get $slots $kind] row offset
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setPlacementStatus FIRM
    dict set cells $kind $inst
    lappend spare_cells $inst
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }

  set low_net  {}
  set low_used $spare_tie_loads
  set low_tie  -1
  set high_net [odb::dbNet_create $block ${prefix}_tie_hi]
  set nets [list $high_net]
  [[dict get $cells tiehi] findITerm L_HI] connect $high_net
  foreach {kind master_name pins} $spare_kinds {
    set inst [dict get $cells $kind]
    foreach pin $pins {
      if {$low_used == $spare_tie_loads} {
        incr low_tie
        set low_net [odb::dbNet_create $block ${prefix}_tie_lo_$low_tie]
        lappend nets $low_net
        [[dict get $cells tielo_$low_tie] findITerm L_LO] connect $low_net
        set low_used 0
      }
      [$inst findITerm $pin] connect $low_net
      incr low_used
    }
    foreach pin $spare_high_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm connect $high_net
      }
    }
  }
  if {$low_tie != 4} {
    error "cluster $prefix uses [expr {$low_tie + 1}] tie-low cells, not 5"
  }
  foreach object [concat $nets [dict values $cells]] {
    $object setDoNotTouch 1
  }
  incr index
}
global_connect

set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Spare clusters: %d (%d on the grid, %d in channels and gaps), %d cells, %.0f um2" \
  [llength $clusters] $grid_count $channel_count [llength $spare_cells] \
  [expr {double($spare_area) / $dbu / $dbu}]]
