# ==============================================================================
# check_route.tcl    Landing checks of the routed block
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(CHECK_INPUT)
source flow/setup.tcl

# The check's test takes a constraint away here to see the check fail.
if {[info exists ::env(CHECK_SDC_CHANGE)]} {
  source $::env(CHECK_SDC_CHANGE)
}

set block   [ord::get_db_block]
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Open items
# ------------------------------------------------------------------------------

# A failing item passes only where tb/pending lists its key. Keys of
# these checks have no colon, unlike those of the sign-off command.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "tb/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    set key [lindex [string trim $line] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $file
}

set results {}
set failed 0
proc result {key count figure} {
  set state pass
  if {$count} {
    set state [expr {$key in $::pending ? "pending" : "FAIL"}]
  }
  if {$state eq "FAIL"} {
    set ::failed 1
  }
  lappend ::results [format "%-22s %-8s %s" $key $state $figure]
}

# ------------------------------------------------------------------------------
# Unrouted nets
# ------------------------------------------------------------------------------

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
foreach name [lrange [lsort $unrouted] 0 9] {
  puts "Unrouted: $name"
}
result route-unrouted [llength $unrouted] "[llength $unrouted] of [llength [$block getNets]] nets without wires"

# ------------------------------------------------------------------------------
# Router rules
# ------------------------------------------------------------------------------

set drc_file $reports/check_route_drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  result route-drc 1 "the rule check wrote no report"
} else {
  set file [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  result route-drc $markers "$markers markers ($drc_file)"
}

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        puts "Supply pin not on a $type net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr loose
    }
  }
}
set broken {}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $reports/check_route_$supply.rpt} message]} {
    puts "Grid of $supply: $message"
    lappend broken $supply
  }
}
result route-supply [expr {$loose + [llength $broken]}] \
  "$loose supply pins unconnected, grid faults on: [expr {[llength $broken] ? $broken : {none}}]"

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# The kit's extraction rules are nominal. Setup is read at the maximum RC and
# hold at the minimum, as sign-off reads them, by scaling the capacitance unit
# of the SPEF for each corner (CHECK_CAP_SCALE).
source flow/scale_spef.tcl

# Extraction refuses a layout with opens or shorts. The timing items then
# fail as untimed, and the other items are still reported.
set extracted [expr {![catch {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/check_route.spef
  foreach {corner scale} $::env(CHECK_CAP_SCALE) {
    scale_spef $reports/check_route.spef $reports/check_route_$corner.spef $scale
    read_spef -corner $corner $reports/check_route_$corner.spef
  }
} message]}]
if {!$extracted} {
  puts "Extraction failed: $message"
}

# Worst slack over every path group, or an empty string where nothing is timed
proc worst_slack {corner delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {kind delay} {setup max hold min} {
  foreach corner {slow fast} {
    set slack [expr {$extracted ? [worst_slack $corner $delay] : ""}]
    if {$slack eq ""} {
      result route-$kind-$corner 1 "not timed on extracted wires"
    } else {
      result route-$kind-$corner [expr {$slack < 0}] [format "worst slack %.3f ns" $slack]
    }
  }
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# The timer also lists input ports that drive nothing (unused AHB bits). They
# end no path, so they are left out, and every other line of its report must
# be read or the check fails.
set setup_file $reports/check_route_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file
set file [open $setup_file]
set lines [split [string trim [read $file]] \n]
close $file
set unconstrained {}
set unread {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  set port [$block findBTerm $line]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    continue
  }
  if {[regexp {\s} $line]} {
    lappend unread $line
  } else {
    lappend unconstrained $line
  }
}
# A synchronizer's data pin fed by an asynchronous input has no launching
# clock, so the timer lists it although a maximum delay bounds it. It counts
# as timed when a bounded path reaches it from an input port, whose slack
# the setup items above include.
set untimed {}
set timed {}
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  set ends {}
  if {[llength $pin]} {
    set ends [find_timing_paths -to $pin -path_delay max]
  }
  if {[llength $ends]} {
    set start [get_property [lindex $ends 0] startpoint]
    if {[get_property $start is_port] && [get_property $start direction] eq "input"} {
      lappend timed [format "%s from %s, slack %.3f ns" $name [get_full_name $start] \
                       [get_property [lindex $ends 0] slack]]
      continue
    }
  }
  lappend untimed $name
}
set unconstrained $untimed
foreach line $unread {
  puts "Unread line of check_setup: $line"
}
foreach line $timed {
  puts "Timed by a maximum delay alone: $line"
}
foreach name [lrange $unconstrained 0 9] {
  puts "Unconstrained: $name"
}
result route-unconstrained [expr {[llength $unconstrained] + [llength $unread]}] \
  "[llength $unconstrained] endpoints, [llength $unread] unread lines"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "%-22s %-8s %s" Check Result Figure]
foreach line $results {
  puts $line
}
if {$failed} {
  puts "Route checks: FAIL"
  exit 1
}
puts "Route checks: pass"
