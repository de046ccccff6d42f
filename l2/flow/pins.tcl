# ==============================================================================
# pins.tcl    Port placement by edge from the port lists, two lanes
# ==============================================================================

# Sourced by floorplan.tcl, whose macro rows and column bound each edge's span.

set keepout $::env(PIN_CORNER_KEEPOUT)

# Ports of each named bus in bit order, or the single port of that name
proc port_names {bases} {
  set block [ord::get_db_block]
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[scan $name "$base\[%d\]%n" index length] == 2 && $length == [string length $name]} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "no port named $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Pins in list order, evenly over a span of one edge: top to bottom on the
# west and east edges, west to east on the north and south edges. Neighbours
# take turns on the edge's layers, so a short span can hold a wide bus.
proc spread {names edge low high} {
  if {$edge in {west east}} {
    set layers $::env(PIN_LAYERS_HORIZONTAL)
  } else {
    set layers $::env(PIN_LAYERS_VERTICAL)
  }
  set step  [expr {($high - $low) / max([llength $names], 1)}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 [expr {$high + $low - $along}]] }
      east  { set location [list $::die_ux [expr {$high + $low - $along}]] }
      north { set location [list $along $::die_uy] }
      south { set location [list $along 0] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# West: fetch engine, requests above returns, lane by lane
# ------------------------------------------------------------------------------

# Between the weights row and the remap shelf, whose macros reach the west edge
set west_low  [expr {$south_top + $halo}]
set west_high [expr {$shelf_bottom - $halo}]
spread [port_names {fe_req_valid fe_req_ready fe_req_data fe_ret_valid fe_ret_data}] \
  west $west_low $west_high

# ------------------------------------------------------------------------------
# East: lane fitter and compositor, below the evidence column
# ------------------------------------------------------------------------------

spread [port_names {ev_valid ev_row ev_col ev_data bev_valid bev_sof bev_eol bev_data}] \
  east [expr {$core_ly + $keepout}] [expr {$column_bottom - $halo}]

# ------------------------------------------------------------------------------
# North-east corner: AHB-Lite, east of the remap row
# ------------------------------------------------------------------------------

# The remap row leaves too short a stretch of the north edge for the bus, so
# the pins go on around the corner and down the east edge to the top of the
# evidence column, in the gap that holds the AHB logic. They are shared out in
# proportion to the two lengths.
set host [port_names {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready \
                      hreadyout hresp hrdata irq}]
set north_length [expr {$die_ux - $keepout - $north_east}]
set east_low     [expr {$column_top + $halo}]
set east_length  [expr {$die_uy - $keepout - $east_low}]
set on_north [expr {int(round([llength $host] * $north_length / ($north_length + $east_length)))}]
spread [lrange $host 0 [expr {$on_north - 1}]] north $north_east [expr {$die_ux - $keepout}]
spread [lrange $host $on_north end] east $east_low [expr {$die_uy - $keepout}]

# ------------------------------------------------------------------------------
# South: clock, reset and scan, east of the weights row
# ------------------------------------------------------------------------------

spread [port_names {scan_in scan_en test_mode core_clk core_rst_n scan_out}] \
  south [expr {$south_east + $halo}] [expr {$die_ux - $keepout}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
