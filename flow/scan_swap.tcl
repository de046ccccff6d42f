# ==============================================================================
# scan_swap.tcl    Scan twin for every flop
# ==============================================================================

# The database cannot swap masters whose pins differ, so each flop is rebuilt
# as its scan twin under the same name, on the same nets, with its scan enable
# on scan_en. The scan inputs stay open until the chains are stitched.

set db    [ord::get_db]
set block [ord::get_db_block]

foreach pair $::env(SCAN_CELLS) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain [$db findMaster $scan]
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]

  if {[$master findMTerm SCE] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
    incr kept
    continue
  }
  if {![dict exists $scan_twin [$master getName]]} {
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block [dict get $scan_twin [$master getName]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Every storage cell with a Q output must now be a scan flop.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm Q] ne "NULL" && [$master findMTerm SCE] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

puts "Scan swap: $swapped flops replaced, $kept scan flops from synthesis"
