# ==============================================================================
# eco_error_irq.tcl    Error interrupt of release 1.1 on the routed block
# ==============================================================================

# The change is additive. New gates go in front of the D pins whose function
# changes, every start cell keeps its place, and the new cells take free sites
# beside their unit. The logic below is the patched RTL of the error interrupt,
# written out in cells, and the equivalence checks hold it to that RTL.
set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/setup.tcl
source flow/scan_chains.tcl

set block   [ord::get_db_block]
set dbu     [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------

set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "Start cells: [dict size $start_status]"

# Fill gives way to the new cells and is laid again at the end, so fill in
# gaps that the change leaves alone keeps its names and places.
remove_fillers

global_route -start_incremental

# ------------------------------------------------------------------------------
# Lookup
# ------------------------------------------------------------------------------

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc is_antenna {iterm} {
  string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_count {net} {
  expr {[llength [input_loads $net]] + [llength [$net getBTerms]]}
}

# The logic reads an input port behind its port buffer.
proc port_input {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net   [$bterm getNet]
  set loads [input_loads $net]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name does not feed one port buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] X]
}

# An output port's value is taken ahead of its port buffer, because a register
# that resets to 1 holds its complement.
proc port_output {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "port $name is not driven by a port buffer"
  }
  pin_net [$driver getInst] A
}

proc location {inst} {
  centre $inst
}

# ------------------------------------------------------------------------------
# Registers of release 1.0 that the change reaches
# ------------------------------------------------------------------------------

set state0     {u_ahb.state[0]$_DFFE_PN0P_}
set state1     {u_ahb.state[1]$_DFFE_PN0P_}
set state2     {u_ahb.state[2]$_DFFE_PN0P_}
set hresp      {u_ahb.hresp$_DFFE_PN0P_}
set hrdata0    {u_ahb.hrdata[0]$_DFFE_PN0P_}
set hrdata1    {u_ahb.hrdata[1]$_DFFE_PN0P_}
set irq        {u_ahb.irq$_DFF_PN0_}
set x_write    {u_ahb.x_write$_DFFE_PN0P_}
set errors     [lmap bit {0 1 2} { format {u_control.errors[%d]$_DFF_PP0_} $bit }]

# The D pins whose function changes, with their nets before the change
set changed_d [list $state0 $state1 $state2 $hresp $hrdata0 $hrdata1 $irq]
set old_d [dict create]
foreach name $changed_d {
  dict set old_d $name [pin_net [instance $name] D]
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

set pending   {u_control.error_pending$_DFF_PP0_}
set stage1    {u_ahb.u_error_sync.sync_stage1_reg$_DFF_PN0_}
set stage2    {u_ahb.u_error_sync.sync_stage2_reg$_DFF_PN0_}
set enable    {u_ahb.error_enable$_DFFE_PN0P_}

# Register, the release 1.0 register whose clock, reset and scan enable it
# shares, and the name of its output net
set registers [list \
  [list $pending $errors                        u_control.error_pending] \
  [list $stage1  [list $irq $hrdata0 $state0]   u_ahb.u_error_sync.sync_stage1_reg] \
  [list $stage2  [list $irq $hrdata0 $state0]   u_ahb.error_sync] \
  [list $enable  [list $irq $hrdata0 $state0]   u_ahb.error_enable] \
]

set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set new_cells {}
set new_nets  [dict create]

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    if {[$::block findNet $name] ne "NULL"} {
      error "net $name is in the start database"
    }
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  dict get $::new_nets $name
}

foreach register $registers {
  lassign $register name siblings output
  set inst [odb::dbInst_create $block $flop_master $name]
  [$inst findITerm Q] connect [new_net $output]
  lappend new_cells $inst
}

# ------------------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------------------

# Signals: q:REGISTER is its output, in:PORT an input port behind its buffer,
# out:PORT an output port ahead of its buffer, d:REGISTER the net that drove
# its D pin in release 1.0, and n:NAME a new net.
proc signal {spec} {
  set kind [string range $spec 0 [expr {[string first : $spec] - 1}]]
  set name [string range $spec [expr {[string first : $spec] + 1}] end]
  switch $kind {
    q       { pin_net [instance $name] Q }
    in      { port_input $name }
    out     { port_output $name }
    d       { dict get $::old_d $name }
    n       { new_net $name }
    default { error "unknown signal $spec" }
  }
}

# Address phase of ERROR_IRQ, taken where the slave is ready (READY or
# ERROR_2) with a word transfer: the slave goes to LOCAL with OKAY, where
# release 1.0 answered ERROR.
set logic [list \
  u_ahb.eco_addr_zero_a  sg13g2_nor4_1  {A in:haddr[6]  B in:haddr[7]  C in:haddr[8]  D in:haddr[9]  Y n:u_ahb.eco_addr_zero_a} \
  u_ahb.eco_addr_zero_b  sg13g2_nor4_1  {A in:haddr[10] B in:haddr[11] C in:haddr[14] D in:haddr[15] Y n:u_ahb.eco_addr_zero_b} \
  u_ahb.eco_addr_zero_c  sg13g2_nor4_1  [list A in:haddr\[2\] B in:hsize\[0\] C in:hsize\[2\] D q:$state2 Y n:u_ahb.eco_addr_zero_c] \
  u_ahb.eco_addr_one_a   sg13g2_and4_1  {A in:haddr[3]  B in:haddr[4]  C in:haddr[5]  D in:haddr[12] X n:u_ahb.eco_addr_one_a} \
  u_ahb.eco_addr_one_b   sg13g2_and4_1  {A in:haddr[13] B in:hsize[1]  C in:hsel     D in:hready    X n:u_ahb.eco_addr_one_b} \
  u_ahb.eco_transfer     sg13g2_and2_1  {A in:htrans[1]  B out:hreadyout X n:u_ahb.eco_transfer} \
  u_ahb.eco_ready_state  sg13g2_xnor2_1 [list A q:$state1 B q:$state0 Y n:u_ahb.eco_ready_state] \
  u_ahb.eco_addr_hit_a   sg13g2_and4_1  {A n:u_ahb.eco_addr_zero_a B n:u_ahb.eco_addr_zero_b C n:u_ahb.eco_addr_zero_c D n:u_ahb.eco_addr_one_a X n:u_ahb.eco_addr_hit_a} \
  u_ahb.eco_addr_hit_b   sg13g2_and3_1  {A n:u_ahb.eco_addr_one_b B n:u_ahb.eco_transfer C n:u_ahb.eco_ready_state X n:u_ahb.eco_addr_hit_b} \
  u_ahb.eco_addr_hit     sg13g2_and2_1  {A n:u_ahb.eco_addr_hit_a B n:u_ahb.eco_addr_hit_b X n:u_ahb.eco_addr_hit} \
  u_ahb.eco_state0_d     sg13g2_or2_1   [list A d:$state0 B n:u_ahb.eco_addr_hit X n:u_ahb.eco_state0_d] \
  u_ahb.eco_state1_d     sg13g2_nor2b_1 [list A n:u_ahb.eco_addr_hit B_N d:$state1 Y n:u_ahb.eco_state1_d] \
  u_ahb.eco_state2_d     sg13g2_nor2b_1 [list A n:u_ahb.eco_addr_hit B_N d:$state2 Y n:u_ahb.eco_state2_d] \
  u_ahb.eco_hresp_d      sg13g2_nor2b_1 [list A n:u_ahb.eco_addr_hit B_N d:$hresp Y n:u_ahb.eco_hresp_d] \
]

# Data phase of ERROR_IRQ in LOCAL: the read data and the enable write
lappend logic \
  u_ahb.eco_local_zero_a sg13g2_nor4_1  {A q:u_ahb.x_addr[6]$_DFFE_PN0P_  B q:u_ahb.x_addr[7]$_DFFE_PN0P_  C q:u_ahb.x_addr[8]$_DFFE_PN0P_  D q:u_ahb.x_addr[9]$_DFFE_PN0P_  Y n:u_ahb.eco_local_zero_a} \
  u_ahb.eco_local_zero_b sg13g2_nor4_1  {A q:u_ahb.x_addr[10]$_DFFE_PN0P_ B q:u_ahb.x_addr[11]$_DFFE_PN0P_ C q:u_ahb.x_addr[14]$_DFFE_PN0P_ D q:u_ahb.x_addr[15]$_DFFE_PN0P_ Y n:u_ahb.eco_local_zero_b} \
  u_ahb.eco_local_zero_c sg13g2_nor3_1  [list A q:u_ahb.x_addr\[2\]\$_DFFE_PN0P_ B q:$state2 C q:$state1 Y n:u_ahb.eco_local_zero_c] \
  u_ahb.eco_local_one_a  sg13g2_and4_1  {A q:u_ahb.x_addr[3]$_DFFE_PN0P_  B q:u_ahb.x_addr[4]$_DFFE_PN0P_  C q:u_ahb.x_addr[5]$_DFFE_PN0P_  D q:u_ahb.x_addr[12]$_DFFE_PN0P_ X n:u_ahb.eco_local_one_a} \
  u_ahb.eco_local_one_b  sg13g2_and2_1  [list A q:u_ahb.x_addr\[13\]\$_DFFE_PN0P_ B q:$state0 X n:u_ahb.eco_local_one_b] \
  u_ahb.eco_local_hit_a  sg13g2_and4_1  {A n:u_ahb.eco_local_zero_a B n:u_ahb.eco_local_zero_b C n:u_ahb.eco_local_zero_c D n:u_ahb.eco_local_one_a X n:u_ahb.eco_local_hit_a} \
  u_ahb.eco_local_hit    sg13g2_and2_1  {A n:u_ahb.eco_local_hit_a B n:u_ahb.eco_local_one_b X n:u_ahb.eco_local_hit} \
  u_ahb.eco_hrdata0_d    sg13g2_mux2_1  [list A0 d:$hrdata0 A1 q:$enable S n:u_ahb.eco_local_hit X n:u_ahb.eco_hrdata0_d] \
  u_ahb.eco_hrdata1_d    sg13g2_mux2_1  [list A0 d:$hrdata1 A1 q:$stage2 S n:u_ahb.eco_local_hit X n:u_ahb.eco_hrdata1_d] \
  u_ahb.eco_enable_write sg13g2_and2_1  [list A n:u_ahb.eco_local_hit B q:$x_write X n:u_ahb.eco_enable_write] \
  u_ahb.eco_enable_d     sg13g2_mux2_1  [list A0 q:$enable A1 in:hwdata\[0\] S n:u_ahb.eco_enable_write X n:u_ahb.eco_enable_d]

# Interrupt, error level and synchronizer
lappend logic \
  u_ahb.eco_irq_d        sg13g2_a21o_1  [list A1 q:$stage2 A2 q:$enable B1 d:$irq X n:u_ahb.eco_irq_d] \
  u_control.eco_errors   sg13g2_or3_1   [list A q:[lindex $errors 0] B q:[lindex $errors 1] C q:[lindex $errors 2] X n:u_control.eco_errors]

# D pins of the new and the changed registers
set d_pins [list \
  $state0  n:u_ahb.eco_state0_d \
  $state1  n:u_ahb.eco_state1_d \
  $state2  n:u_ahb.eco_state2_d \
  $hresp   n:u_ahb.eco_hresp_d \
  $hrdata0 n:u_ahb.eco_hrdata0_d \
  $hrdata1 n:u_ahb.eco_hrdata1_d \
  $irq     n:u_ahb.eco_irq_d \
  $pending n:u_control.eco_errors \
  $stage1  q:$pending \
  $stage2  q:$stage1 \
  $enable  n:u_ahb.eco_enable_d \
]

# A gate is named after its output net, with a suffix, since a netlist may
# not give a cell and a net one name.
foreach {name master pins} $logic {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell ${name}_cell]
  foreach {pin spec} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect [signal $spec]
  }
  lappend new_cells $inst
}

foreach {name spec} $d_pins {
  set iterm [[instance $name] findITerm D]
  $iterm disconnect
  $iterm connect [signal $spec]
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Each new cell starts at the mean place of the start cells that it connects,
# or of its unit's registers where it connects none, and is then legalized
# into free sites with every start cell locked.
proc anchor {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [location [instance $name]] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

set unit_anchor [dict create \
  u_ahb     [anchor [list $irq $hrdata0 $hrdata1 $state0 $hresp]] \
  u_control [anchor $errors]]

proc start_neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $::start_status [$cell getName]]} {
        lappend places [location $cell]
      }
    }
  }
  return $places
}

foreach inst $new_cells {
  set places [start_neighbours $inst]
  if {[llength $places] == 0} {
    set unit [lindex [split [$inst getName] .] 0]
    set places [list [dict get $unit_anchor $unit]]
  }
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  $inst setPlacementStatus PLACED
}

# The new registers sit beside their unit's registers, so the synchronizer's
# stages stay close to each other and to the slave.
foreach register $registers {
  lassign $register name siblings
  lassign [anchor $siblings] x y
  [instance $name] setLocation $x $y
}

# ------------------------------------------------------------------------------
# Clock, reset and scan enable
# ------------------------------------------------------------------------------

# Source of a net through repeaters, with the number of inversions on the way
proc tree_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port:[$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [pin_net $inst A]
      incr inversions
    } else {
      return [list [$inst getName]/[[$driver getMTerm] getName] [expr {$inversions % 2}]]
    }
  }
  error "net [$net getName] has no source within 64 repeaters"
}

# Nets of the same tree, by source and polarity, driven by a repeater
set tree_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[catch {tree_source $net} source]} {
    continue
  }
  dict lappend tree_nets $source $net
}

# A clock net is taken only where it already feeds registers alone, so a new
# sink sits at the leaves and takes their insertion delay.
proc leaf_net {net} {
  foreach iterm [input_loads $net] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Each new register joins the nearest net of its sibling's tree that has a
# free load under the kit's fanout limit.
set max_fanout 8
set tree_report {}

proc nearest_net {nets x y usable} {
  set best ""
  set best_distance 0
  foreach net $nets {
    if {![{*}$usable $net]} {
      continue
    }
    lassign [location [[$net getFirstOutput] getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc free_loads {count net} {
  expr {[load_count $net] + $count <= $::max_fanout}
}

proc join_tree {inst pin net distance} {
  [$inst findITerm $pin] connect $net
  lappend ::tree_report [format "  %-48s %-8s %-28s %2d loads  %7.1f um" [$inst getName] $pin [$net getName] \
                           [load_count $net] [expr {double($distance) / $::dbu}]]
}

# The new registers of one clock share a leaf, so the synchronizer's stages
# see no skew between them. Where no leaf of that clock has room for all of
# them, a new leaf buffer, of the kind that drives the nearest leaf, hangs on
# the nearest net above the leaves that has a free load.
proc free_leaf {count net} {
  expr {[free_loads $count $net] && [leaf_net $net]}
}

proc drives_leaves {net} {
  if {![free_loads 1 $net]} {
    return 0
  }
  foreach iterm [input_loads $net] {
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![leaf_net [$output getNet]]} {
      return 0
    }
  }
  return 1
}

set clock_groups [dict create]
foreach register $registers {
  lassign $register name siblings
  set source [tree_source [pin_net [instance [lindex $siblings 0]] CLK]]
  dict lappend clock_groups $source $name
}
dict for {source names} $clock_groups {
  set x 0
  set y 0
  foreach name $names {
    lassign [location [instance $name]] flop_x flop_y
    set x [expr {$x + $flop_x / [llength $names]}]
    set y [expr {$y + $flop_y / [llength $names]}]
  }
  lassign [nearest_net [dict get $tree_nets $source] $x $y [list free_leaf [llength $names]]] leaf distance
  if {$leaf eq ""} {
    lassign [nearest_net [dict get $tree_nets $source] $x $y drives_leaves] parent distance
    if {$parent eq ""} {
      error "no net of the [lindex $source 0] tree has room for a new leaf"
    }
    lassign [nearest_net [dict get $tree_nets $source] $x $y [list free_leaf 0]] model
    set master [[[$model getFirstOutput] getInst] getMaster]
    set clock  [string map {port: {}} [lindex $source 0]]
    set buffer [odb::dbInst_create $block $master clkbuf_leaf_eco1_$clock]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    set leaf [new_net clknet_leaf_eco1_$clock]
    [$buffer findITerm X] connect $leaf
    join_tree $buffer A $parent $distance
    set distance 0
  }
  foreach name $names {
    join_tree [instance $name] CLK $leaf $distance
  }
}

foreach register $registers {
  lassign $register name siblings
  set inst [instance $name]
  lassign [location $inst] x y
  foreach pin {RESET_B SCE} {
    set source [tree_source [pin_net [instance [lindex $siblings 0]] $pin]]
    lassign [nearest_net [dict get $tree_nets $source] $x $y [list free_loads 1]] net distance
    if {$net eq ""} {
      error "no net of [lindex $source 0] has a free load for $name/$pin"
    }
    join_tree $inst $pin $net $distance
  }
}
puts "Clock, reset and scan enable of the new registers:"
puts [join $tree_report \n]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain links: scan flop -> the net on its scan input, from the head net on
proc chain_links {} {
  set links {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm SCD] getNet]
    if {$net ne "NULL" && ![dict exists $::start_status [$inst getName]]} {
      continue
    }
    if {$net ne "NULL"} {
      lappend links [list $inst $net]
    }
  }
  return $links
}

# The new flops go into the link of their clock's chains that adds the least
# wire: ahead of flop B, after the flop or port net that fed B.
proc insert_into_chain {names clock} {
  set first [instance [lindex $names 0]]
  set last  [instance [lindex $names end]]
  lassign [location $first] first_x first_y
  lassign [location $last]  last_x  last_y
  set best ""
  set best_cost 0
  foreach link [chain_links] {
    lassign $link inst net
    if {[clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [location [$driver getInst]] from_x from_y
    lassign [location $inst] to_x to_y
    set cost [expr {abs($from_x - $first_x) + abs($from_y - $first_y) + abs($to_x - $last_x) + abs($to_y - $last_y) \
                    - abs($from_x - $to_x) - abs($from_y - $to_y)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  lassign $best next net
  [$next findITerm SCD] disconnect
  foreach name $names {
    set inst [instance $name]
    [$inst findITerm SCD] connect $net
    set net [pin_net $inst Q]
  }
  [$next findITerm SCD] connect $net
  puts [format "Scan: %s inserted ahead of %s (%.1f um more wire)" [join $names " -> "] [$next getName] \
          [expr {double($best_cost) / $::dbu}]]
}

# The synchronizer's first stage feeds its second directly, in the chain too.
insert_into_chain [list $pending] core_clk
insert_into_chain [list $stage1 $stage2] hclk
insert_into_chain [list $enable] hclk

# ------------------------------------------------------------------------------
# Legal places and repair of the new nets
# ------------------------------------------------------------------------------

# Start cells are locked for the legalizer and kept from the repairs, so only
# new cells move and only new nets get repeaters.
proc hold_start_cells {hold} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_status $name] || [dict get $::start_status $name] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
    $inst setDoNotTouch $hold
  }
}

# Start nets that the change touched, clocks aside, stay open to repair: a
# register output that feeds new gates may need a buffer for its fanout.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
      dict set touched [$net getName] 1
    }
  }
}
set start_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
    lappend start_nets $net
  }
}

proc hold_start_nets {hold} {
  foreach net $::start_nets {
    $net setDoNotTouch $hold
  }
}

hold_start_cells 1
detailed_placement
hold_start_nets 1
estimate_parasitics -placement
repair_design
detailed_placement
hold_start_nets 0
hold_start_cells 0
check_placement

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

global_route -end_incremental
detailed_route \
  -output_drc           $reports/7_1_eco_irq_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Fill and what the change added
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set added   {}
set removed {}
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  if {![dict exists $start_status [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
dict for {name status} $start_status {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
puts "Cells added: [llength $added]"
puts "  [join [lsort $added] "\n  "]"
puts "Cells removed: [llength $removed]"
puts "  [join [lsort $removed] "\n  "]"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each chain is followed from its scan input port, through the scan inputs
# of its flops, to its scan output port. Between two links the path may pass
# repeaters that also feed other logic.
proc repeater_output {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return ""
  }
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  $output getNet
}

# Scan inputs and scan output ports behind a net, through repeaters alone
proc chain_targets {net index} {
  set targets {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          lappend targets port
        }
      }
      foreach iterm [input_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend targets [$iterm getInst]
        } elseif {[set output [repeater_output [$iterm getInst]]] ni {"" NULL}} {
          lappend next_nets $output
        }
      }
    }
    set nets $next_nets
  }
  return $targets
}

proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 4096} {incr step} {
    set targets [chain_targets $net $index]
    if {[llength $targets] != 1} {
      error "chain $index has [llength $targets] ways on after net [$net getName]"
    }
    if {$targets eq "port"} {
      return $flops
    }
    lappend flops $targets
    set net [pin_net $targets Q]
  }
  error "chain $index does not reach scan_out\[$index\] within 4096 flops"
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "scan_in*"]]
for {set index 0} {$index < $chains} {incr index} {
  set flops [trace_chain $index]
  report_chain $index [clock_root [[lindex $flops 0] findITerm CLK]] $flops
}

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

source flow/scale_spef.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/7_1_eco_irq.spef
foreach {corner scale} $::env(CHECK_CAP_SCALE) {
  scale_spef $reports/7_1_eco_irq.spef $reports/7_1_eco_irq_$corner.spef $scale
  read_spef -corner $corner $reports/7_1_eco_irq_$corner.spef
}

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -max_slew -max_fanout -violators

set new_pins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "Worst setup and hold through the new cells:"
report_checks -path_delay max -corner slow -through [get_pins $new_pins] -group_path_count 5 -format end -digits 3
report_checks -path_delay min -corner fast -through [get_pins $new_pins] -group_path_count 5 -format end -digits 3
report_checks -path_delay max -corner slow -through [get_pins $new_pins] -fields {slew cap fanout} -digits 3 \
  > $reports/7_1_eco_irq_setup.rpt
report_checks -path_delay min -corner fast -through [get_pins $new_pins] -fields {slew cap fanout} -digits 3 \
  > $reports/7_1_eco_irq_hold.rpt

save_stage 7_1_eco_irq
