# ==============================================================================
# figures.tcl    Clock and port timing figures of the routed block
# ==============================================================================

# One session for each corner and mode: with both corners loaded, the fast
# corner is timed with slow delays in places.
set ::clock_tree_built 1
set corner  $::env(FIGURES_CORNER)
set mode    $::env(FIGURES_MODE)
set parts   $::env(FIGURES_PARTS)
set build   $::env(BUILD_DIR)
set reports $::env(FIGURES_DIR)
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  default { error "FIGURES_CORNER must be slow or fast, not $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/final.odb

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

source flow/scale_spef.tcl
set corner_scale [dict get $::env(CHECK_CAP_SCALE) $corner]
set spef $reports/figures_${mode}_$corner.spef
scale_spef $build/final.spef $spef $corner_scale
read_spef $spef

# The reference pins of the port budgets are picked from the routed clock
# arrivals, so the constraints are read after the parasitics.
if {$mode ni {func shift}} {
  error "FIGURES_MODE must be func or shift, not $mode"
}
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Unused SRAM read ports are the only drivers without parasitics. Any other
# would be timed without its wire, so it stops the run.
set annotation_file $reports/figures_${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set file [open $annotation_file]
set listed 0
set unannotated {}
foreach line [split [string trim [read $file]] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr listed $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_pins -quiet $name]] == 1} {
    lappend unannotated [get_pins $name]
  } else {
    error "unread line of the parasitic annotation report: $line"
  }
}
close $file
if {[llength $unannotated] != $listed} {
  error "the parasitic annotation report lists [llength $unannotated] of $listed drivers"
}
foreach pin $unannotated {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    error "[get_full_name $pin] drives a net without parasitics"
  }
}

set report [open $reports/figures_${mode}_$corner.rpt w]
set conditions {slow "1.08 V, 125 C" fast "1.32 V, -40 C"}
set session [format "%s mode, %s corner (%s), wire capacitance x%.2f" $mode $corner \
  [dict get $conditions $corner] $corner_scale]

# Worst path of a find_timing_paths query as {slack startpoint endpoint}, or
# an empty list where it finds none
proc worst_path {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# A table cell of several values, or a dash for none
proc listed {values separator} {
  if {![llength $values]} {
    return -
  }
  return [join $values $separator]
}

# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------

# The latency of a sink is taken midway between its early and late arrival,
# where the symmetric 5% derates of the constraints cancel.
if {"latency" in $parts} {
  set macro_cells {}
  foreach name $::env(MACRO_NAMES) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
      lappend macro_cells [get_full_name $cell]
    }
  }
  if {![llength $macro_cells]} {
    error "no instance of $::env(MACRO_NAMES) found"
  }

  puts $report "Clock insertion delay, $session"
  puts $report ""
  puts $report [format "%-9s %-10s %6s %8s %8s %8s %8s" Clock Sinks Count "Min/ns" "Mean/ns" "Max/ns" "Skew/ns"]
  foreach clock {core_clk hclk} {
    if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
      error "$clock has falling-edge sinks, which these figures leave out"
    }
    set latencies {registers {} macros {}}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set kind [expr {[get_full_name [get_cells -of_objects $pin]] in $macro_cells ? "macros" : "registers"}]
      dict lappend latencies $kind [expr {($early + $late) / 2.0}]
    }
    foreach kind {registers macros} {
      set values [dict get $latencies $kind]
      if {![llength $values]} {
        if {$kind eq "registers"} {
          error "$clock reaches no register"
        }
        puts $report [format "%-9s %-10s %6d %8s %8s %8s %8s" $clock "SRAM clock" 0 - - - -]
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock \
        [expr {$kind eq "macros" ? "SRAM clock" : "registers"}] [llength $values] $low $mean $high \
        [expr {$high - $low}]]
    }
  }
  puts $report ""
}

# ------------------------------------------------------------------------------
# Slack at the ports
# ------------------------------------------------------------------------------

# Port groups by name, first match wins. Every signal port must fall in one,
# and each group is split by direction and by the clocks of its budget.
set port_groups {
  clocks          {core_clk hclk}
  resets          {core_rst_n hresetn}
  irq             {irq}
  AHB             {h*}
  "fetch request" {fe_req_*}
  "fetch return"  {fe_ret_*}
  "BEV stream"    {bev_*}
  evidence        {ev_*}
  "scan chains"   {scan_in* scan_out*}
  "test control"  {scan_en test_mode}
}

if {"ports" in $parts} {
  set group_of {}
  set index 0
  foreach {group patterns} $port_groups {
    foreach port [get_ports -quiet $patterns] {
      set name [get_full_name $port]
      if {![dict exists $group_of $name]} {
        dict set group_of $name [list $index $group]
      }
    }
    incr index
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output} && ![dict exists $group_of [get_full_name $port]]} {
      error "port [get_full_name $port] is in no port group"
    }
  }

  # Budgets and held ports as the timer holds them, read back from its own
  # constraints
  set written_sdc $reports/figures_${mode}_$corner.sdc
  write_sdc $written_sdc
  set file [open $written_sdc]
  set budgets {}
  set held {}
  set references {}
  set budget_line {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\](.*)\[get_ports \{([^\}]+)\}\]\s*$}
  foreach line [split [read $file] \n] {
    if {[regexp $budget_line $line -> direction value clock options names]} {
      if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin]} {
        dict set references $clock $pin
      }
      set bounds {}
      foreach bound {max min} {
        if {[string match "*-$bound *" $options] || ![regexp -- {-(max|min) } $options]} {
          lappend bounds $bound
        }
      }
      foreach name $names {
        foreach bound $bounds {
          dict set budgets $name $clock $bound [format %.2f $value]
        }
      }
    } elseif {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{([^\}]+)\}\]} $line -> value names]} {
      foreach name $names {
        dict set held $name $value
      }
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      error "unread port budget in $written_sdc: $line"
    }
  }
  close $file

  # Rows of ports that share a group, a direction and the clocks of a budget
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $group_of $name] || [lindex [dict get $group_of $name] 1] eq "clocks"} {
      continue
    }
    set clocks [expr {[dict exists $budgets $name] ? [lsort [dict keys [dict get $budgets $name]]] : {}}]
    dict lappend rows [list {*}[dict get $group_of $name] $direction $clocks] $name
  }

  puts $report "Port slack, $session"
  puts $report ""
  set row_format "%-14s %-3s %5s %-13s %-11s %-11s %9s %9s  %-22s %s"
  puts $report [format $row_format Group Dir Ports Clock "Max delay" "Min delay" "Setup/ns" "Hold/ns" \
    "Worst setup port" "Worst hold port"]
  foreach key [lsort -integer -index 0 [lsort -index 2 [lsort -index 3 [dict keys $rows]]]] {
    lassign $key - group direction clocks
    set names [dict get $rows $key]
    set ports [get_ports $names]

    # Budget of the group, each distinct value once
    set budget {max {} min {}}
    foreach name $names {
      foreach clock $clocks {
        dict for {bound value} [dict get $budgets $name $clock] {
          if {$value ni [dict get $budget $bound]} {
            dict lappend budget $bound $value
          }
        }
      }
    }

    set held_values [lsort -unique [lmap name $names {
      expr {[dict exists $held $name] ? [dict get $held $name] : "free"}
    }]]
    set columns [list $group [string range $direction 0 2] [llength $names] [listed $clocks ,] \
      [listed [dict get $budget max] /] [listed [dict get $budget min] /]]
    if {"free" ni $held_values} {
      puts $report [format $row_format {*}$columns - - "held at $held_values by case analysis" ""]
      continue
    }

    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [worst_path $side $ports -path_delay max]
    set hold  [worst_path $side $ports -path_delay min]

    # A row with a budget must be timed both ways. Rows without one (the raw
    # resets) have a bound on setup only and no hold check.
    if {![llength $setup]} {
      error "no setup path $side $group ports ($direction) in $mode mode"
    }
    if {![llength $hold] && [llength [dict get $budget min]]} {
      error "no hold path $side $group ports ($direction) in $mode mode"
    }
    set port_index [expr {$direction eq "input" ? 1 : 2}]
    set hold_slack "no check"
    set hold_port  -
    if {[llength $hold]} {
      set hold_slack [format %.3f [lindex $hold 0]]
      set hold_port  [lindex $hold $port_index]
    }
    puts $report [format $row_format {*}$columns [format %.3f [lindex $setup 0]] $hold_slack \
      [lindex $setup $port_index] $hold_port]
  }
  puts $report ""

  # The budgets start from the clock's arrival at a register near the mean
  # of its tree, not from the clock port.
  dict for {clock name} $references {
    set pin [get_pins $name]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts $report [format "Port delays on %s start from its arrival at %s, %.3f ns after the port." $clock $name \
      $arrival]
  }
  puts $report ""
}

# ------------------------------------------------------------------------------
# Fill exposure
# ------------------------------------------------------------------------------

# The chip's fill step adds floating metal beside the block's wires, which
# raises their capacitance. It is modelled as a uniform rise on top of the
# corner's own scale, by each of FILL_CAP_FACTORS in turn. The rise is an
# estimate (10 to 15% is the usual rule of thumb for rule-based fill at
# minimum densities), not a figure of this kit's extraction.
if {"fill" in $parts} {
  puts $report "Fill exposure, $mode mode, $corner corner ([dict get $conditions $corner])"
  puts $report ""
  puts $report [format "%-12s %8s %10s %10s %10s %10s  %s" Case "Wire C" "Setup/ns" "TNS/ns" "Hold/ns" \
    "TNS/ns" Verdict]
  set cases [list nominal $corner_scale]
  foreach factor $::env(FILL_CAP_FACTORS) {
    lappend cases [format "fill +%.0f%%" [expr {100 * ($factor - 1)}]] [expr {$corner_scale * $factor}]
  }
  set fill_spef $reports/figures_${mode}_${corner}_fill.spef
  set fill_ends {}
  foreach {case scale} $cases {
    if {$case ne "nominal"} {
      scale_spef $build/final.spef $fill_spef $scale
      read_spef $fill_spef
      file delete $fill_spef
    }
    set setup [worst_path -path_delay max]
    set hold  [worst_path -path_delay min]
    if {![llength $setup] || ![llength $hold]} {
      error "no timed path at wire capacitance x$scale"
    }
    set setup_tns [total_negative_slack -max]
    set hold_tns  [total_negative_slack -min]
    set verdict [expr {[lindex $setup 0] < 0 || [lindex $hold 0] < 0 ? "MISS" : "met"}]
    puts $report [format "%-12s %8.3f %10.3f %10.3f %10.3f %10.3f  %s" $case $scale [lindex $setup 0] \
      $setup_tns [lindex $hold 0] $hold_tns $verdict]
    lappend fill_ends [list $case setup {*}$setup] [list $case hold {*}$hold]
  }
  puts $report ""
  puts $report "Worst paths:"
  foreach end $fill_ends {
    lassign $end case check slack start finish
    puts $report [format "  %-12s %-5s %8.3f  %s -> %s" $case $check $slack $start $finish]
  }
  puts $report ""
}

# ------------------------------------------------------------------------------
# Worst endpoints
# ------------------------------------------------------------------------------

# The ten worst endpoints of each check, one line each, for the comparison
# with sign-off's reports
if {"endpoints" in $parts} {
  set endpoint_file $reports/figures_${mode}_${corner}_endpoints.tsv
  set file [open $endpoint_file w]
  puts $file "check\tendpoint\tslack\tstartpoint"
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
      }
    }
    set ranked [lsort -real -index 1 [lmap {endpoint value} $worst { list $endpoint {*}$value }]]
    if {[llength $ranked] < 10} {
      error "only [llength $ranked] timed $check endpoints found"
    }
    puts $report "Worst $check endpoints, $session"
    puts $report ""
    puts $report [format "%8s  %s" "Slack/ns" "Endpoint (startpoint)"]
    foreach row [lrange $ranked 0 9] {
      lassign $row endpoint slack start
      puts $file [format "%s\t%s\t%.6f\t%s" $check $endpoint $slack $start]
      puts $report [format "%8.3f  %s (%s)" $slack $endpoint $start]
    }
    puts $report ""
  }
  close $file
}

close $report
file delete $spef
