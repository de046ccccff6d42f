# ==============================================================================
# route_damage.tcl    Routed layout with known faults
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/final.odb
source flow/setup.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Unrouted net
# ------------------------------------------------------------------------------

# The first routed signal net by name loses its wires.
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] >= 2} {
    lappend routed [$net getName]
  }
}
set victim [$block findNet [lindex [lsort $routed] 0]]
odb::dbWire_destroy [$victim getWire]
puts "Damage: wires of [$victim getName] removed"

# ------------------------------------------------------------------------------
# Loose supply pin
# ------------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VDD] ne "NULL"} {
    lappend cells [$inst getName]
  }
}
set loose [$block findInst [lindex [lsort $cells] 0]]
[$loose findITerm VDD] disconnect
puts "Damage: [$loose getName]/VDD disconnected"

# ------------------------------------------------------------------------------
# Short
# ------------------------------------------------------------------------------

# A Metal3 wire of a new net across the middle of the core crosses the
# wires of other nets there.
set core  [$block getCoreArea]
set y     [expr {([$core yMin] + [$core yMax]) / 2 / (42 * $dbu / 100) * (42 * $dbu / 100)}]
set x     [expr {([$core xMin] + [$core xMax]) / 2}]
set net   [odb::dbNet_create $block damage_short]
set wire  [odb::dbWire_create $net]
set coder [odb::dbWireEncoder]
$coder begin $wire
$coder newPath [$tech findLayer Metal3] ROUTED
$coder addPoint $x $y
$coder addPoint [expr {$x + 200 * $dbu}] $y
$coder end
puts "Damage: Metal3 wire of damage_short across the core centre"

file mkdir $build/check_test
write_db $build/check_test/route_broken.odb
