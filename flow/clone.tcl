# ==============================================================================
# clone.tcl    Copies of span registers with wide fanout
# ==============================================================================

set stage_input $::env(BUILD_DIR)/3_3_detailed.odb
source flow/setup.tcl
source flow/span.tcl

set block [ord::get_db_block]
set limit  $::env(SPAN_MAX_SINKS)
set target $::env(CLONE_SINKS)

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach path [find_timing_paths -through $pin -path_delay max -corner slow] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return "-"
  }
  format %.3f $worst
}

proc centre {object} {
  if {[string match "*dbITerm*" $object]} {
    set object [$object getInst]
  }
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers over the limit, with their sinks and slack before any change
set wide {}
foreach inst [span_registers] {
  set sinks [register_sinks $inst]
  if {$sinks > $limit} {
    lappend wide [list $inst $sinks [output_slack $inst]]
  }
}
puts "Span registers over $limit sinks at placement: [llength $wide]"

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------

# Splits sinks, each {iterm output inverted x y}, into count groups of
# near-equal size by halving along the longer side of their box. Ties fall
# back to the pin name, so the groups do not depend on the order in the
# database.
proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 3 }]
  set ys [lmap sink $sinks { lindex $sink 4 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 3 : 4}]
  set named  [lmap sink $sinks { list {*}$sink [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName] }]
  set sorted [lsort -integer -index $axis [lsort -dictionary -index 5 $named]]
  set sorted [lmap sink $sorted { lrange $sink 0 4 }]
  set low_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_count / $count)}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
         [split_sinks [lrange $sorted $cut end] [expr {$count - $low_count}]]
}

proc group_centre {group} {
  set count [llength $group]
  list [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 3 }]] / double($count))}] \
       [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 4 }]] / double($count))}]
}

# Sinks that sat behind an odd number of inverters keep their polarity
# through one inverter per driver and output, made on first use and placed
# at the group's centre. Repair sizes and buffers it later.
proc inverted_net {driver output net group} {
  set block [ord::get_db_block]
  set name "[$driver getName]_${output}_inverted"
  set inverted [$block findNet $name]
  if {$inverted ne "NULL"} {
    return $inverted
  }
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLONE_INVERTER)] "${name}_cell"]
  set inverted [odb::dbNet_create $block $name]
  foreach iterm [$inverter getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm connect [expr {[$iterm isOutputSignal] ? $inverted : $net}]
  }
  lassign [group_centre $group] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  return $inverted
}

# ------------------------------------------------------------------------------
# Cloning
# ------------------------------------------------------------------------------

# Each copy takes every input of the original, and keeps its scan input until
# the chains are stitched again after legal placement. The repeaters between
# the original and its sinks are removed, each group of sinks is driven by
# one register placed at its centre, and electrical repair buffers the new
# nets again. Groups are cut below the limit, because later setup repair
# rebuilds logic cones and can move a few loads between equal registers.
set report {}
foreach entry $wide {
  lassign $entry inst sinks_before slack_before
  set name   [$inst getName]
  set master [$inst getMaster]

  set sinks {}
  set repeaters {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [net_sinks [$iterm getNet]] pins found ports
    if {$ports} {
      error "$name drives a port, which cloning cannot split"
    }
    set output [[$iterm getMTerm] getName]
    foreach pin $pins {
      lassign $pin iterm inverted
      lappend sinks [list $iterm $output $inverted {*}[centre $iterm]]
    }
    lappend repeaters {*}$found
  }
  set copies [expr {($sinks_before + $target - 1) / $target}]
  set groups [split_sinks $sinks $copies]

  foreach pin [lmap sink $sinks { lindex $sink 0 }] {
    $pin disconnect
  }
  foreach repeater [lsort -unique $repeaters] {
    foreach iterm [$repeater getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $repeater
  }

  # The original keeps the group nearest to it, the others get copies in order.
  lassign [centre $inst] home_x home_y
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_centre [lindex $groups $index]] x y
    set distance [expr {abs($home_x - $x) + abs($home_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set groups [linsert [lreplace $groups $nearest $nearest] 0 [lindex $groups $nearest]]

  set copy_index 0
  foreach group $groups {
    if {$copy_index == 0} {
      set driver $inst
    } else {
      set driver [odb::dbInst_create $block $master "${name}_copy$copy_index"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      # Halfway between the original and its group, because the copy shares
      # the original's inputs, which for the head register come straight from
      # an SRAM read late in the cycle.
      lassign [group_centre $group] x y
      set x [expr {($x + $home_x) / 2}]
      set y [expr {($y + $home_y) / 2}]
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
    }
    foreach sink $group {
      lassign $sink pin output inverted
      set driver_pin [$driver findITerm $output]
      set net [$driver_pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$driver getName]_$output"]
        $driver_pin connect $net
      }
      if {$inverted} {
        set net [inverted_net $driver $output $net $group]
      }
      $pin connect $net
    }
    incr copy_index
  }

  # Each sink must hang on the original or one copy, with its old polarity.
  set before [dict create]
  foreach sink $sinks {
    lassign $sink pin output inverted
    dict set before "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $inverted
  }
  set after [dict create]
  for {set index 0} {$index < $copies} {incr index} {
    set driver [expr {$index ? [$block findInst "${name}_copy$index"] : $inst}]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach pin [lindex [net_sinks [$iterm getNet]] 0] {
          lassign $pin sink_pin inverted
          set key "[[$sink_pin getInst] getName]/[[$sink_pin getMTerm] getName]"
          if {[dict exists $after $key]} {
            error "cloning $name: $key is driven twice"
          }
          dict set after $key $inverted
        }
      }
    }
  }
  if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    error "cloning $name: the sinks differ after rewiring"
  }
  dict for {key inverted} $before {
    if {[dict get $after $key] != $inverted} {
      error "cloning $name: $key changed polarity"
    }
  }

  lappend report [list $name $sinks_before $slack_before $copies]
}

global_connect

# ------------------------------------------------------------------------------
# Legal placement, scan chains and repair
# ------------------------------------------------------------------------------

detailed_placement
source flow/scan_restitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

set lines [list [format "%-60s %7s %8s %6s %7s %8s" Register Before Slack Copies After Slack]]
foreach row $report {
  lassign $row name sinks_before slack_before copies
  set inst [$block findInst $name]
  set after [register_sinks $inst]
  for {set index 1} {$index < $copies} {incr index} {
    set after [expr {max($after, [register_sinks [$block findInst "${name}_copy$index"]])}]
  }
  lappend lines [format "%-60s %7d %8s %6d %7d %8s" $name $sinks_before $slack_before $copies $after [output_slack $inst]]
}
set worst 0
foreach inst [span_registers] {
  set worst [expr {max($worst, [register_sinks $inst])}]
}
lappend lines "Cloned [llength $report] registers; the widest span register now drives $worst sinks (limit $limit)"
set file [open $reports/3_4_clone.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_4_cloned
