set check idle_power
source [file join [file dirname [info script]] flat_design.tcl]

foreach name {IDLE_ACTIVITY WORKLOAD_ACTIVITY WORKLOAD_FROM_NS WORKLOAD_TO_NS ACTIVITY_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit [expr {[info exists ::env(IDLE_MAX_PCT)] ? $::env(IDLE_MAX_PCT) : 15.0}]

# WORKLOAD WINDOW
# The workload's activity must span the bench's traffic window exactly. A
# file of the whole run, bring-up and drain included, would dilute the figure.
proc saif_ns {file} {
  if {![file readable $file]} {
    fail "$file not found"
  }
  set channel [open $file]
  set head [read $channel 4000]
  close $channel
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $head -> count unit]
      || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration]} {
    fail "no TIMESCALE or DURATION in the header of $file"
  }
  return [expr {$duration * $count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
}
foreach name {WORKLOAD_FROM_NS WORKLOAD_TO_NS} {
  if {![string is double -strict $::env($name)]} {
    fail "$name is '$::env($name)', not a time"
  }
}
set window [expr {$::env(WORKLOAD_TO_NS) - $::env(WORKLOAD_FROM_NS)}]
if {$window <= 0.0} {
  fail "the window from $::env(WORKLOAD_FROM_NS) to $::env(WORKLOAD_TO_NS) ns is empty"
}
set recorded [saif_ns $::env(WORKLOAD_ACTIVITY)]
if {abs($recorded - $window) > 0.002} {
  fail [format "workload activity covers %.3f ns, not the window of %.3f ns" $recorded $window]
}
puts [format "FIGURE workload_from_ns %.3f" $::env(WORKLOAD_FROM_NS)]
puts [format "FIGURE workload_to_ns %.3f" $::env(WORKLOAD_TO_NS)]

# Standard-cell power in mW, the total less macros and pads
proc cell_power {run file} {
  if {![file readable $file]} {
    fail "$file not found"
  }
  capture [list read_saif -scope $::env(ACTIVITY_SCOPE) $file]

  # Nearly every pin must take its activity from the run, as the simulator
  # saw it, and not from the default toggle rate.
  set text [capture report_activity_annotation]
  if {![regexp -line {^\s*vcd\s+(\d+)} $text -> annotated] && ![regexp -line {^\s*saif\s+(\d+)} $text -> annotated]} {
    fail "no annotated pin count in: $text"
  }
  if {![regexp -line {^\s*unannotated\s+(\d+)} $text -> unannotated]} {
    fail "no unannotated pin count in: $text"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "FIGURE activity_annotated_pct_%s %.1f" $run $share]
  if {$share < 95.0} {
    puts $text
    fail "$run: only [format %.1f $share]% of pins have activity from $file"
  }

  set text [capture {report_power -digits 6}]
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value($group)]
        || ![string is double -strict $value($group)]} {
      puts $text
      fail "no $group row in the power report of $run"
    }
  }
  puts $text
  return [expr {($value(Total) - $value(Macro) - $value(Pad)) * 1e3}]
}

# BREAKDOWN
# Each leaf instance's power goes to its unit (the first part of its name at
# the top; every slice copy as one) and to its group: the clock tree (clock
# gates and the buffers that the tree builder adds), registers, logic, the
# leakage of these, and macros (which the figure leaves out). Rows are
# printed as BREAKDOWN RUN UNIT GROUP MW.
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
proc unit_of {name} {
  if {[regexp {^(u_slice\d+)/} $name]} {
    return slices
  }
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(clkbuf|clkload|cts|delaybuf|clone)} $name]} {
    return clock_tree
  }
  return other
}
proc breakdown {run} {
  array set keys {}
  set scene [sta::parse_scene keys]
  array set sum {}
  foreach cell $::leaves {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set power [sta::instance_power $cell $scene]
    if {[llength $power] < 3} {
      fail "$run: no power for $name: $power"
    }
    lassign $power internal switching leakage
    set unit [unit_of $name]
    if {[regexp {^ICG} $master] || $unit eq "clock_tree"} {
      set group clock_tree
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      set group registers
    } elseif {[regexp {^fakeram} $master]} {
      set group macro
    } else {
      set group logic
    }
    if {$group eq "macro"} {
      set parts [list $unit,macro [expr {$internal + $switching + $leakage}]]
    } else {
      set parts [list $unit,$group [expr {$internal + $switching}] $unit,leakage $leakage]
    }
    foreach {key value} $parts {
      if {![string is double -strict $value]} {
        fail "$run: power of $name is '$value'"
      }
      if {![info exists sum($key)]} {
        set sum($key) 0.0
      }
      set sum($key) [expr {$sum($key) + $value * 1e3}]
    }
  }
  if {![array size sum]} {
    fail "$run: no instance power to break down"
  }
  foreach key [lsort [array names sum]] {
    lassign [split $key ,] unit group
    puts [format "BREAKDOWN %s %s %s %.4f" $run $unit $group $sum($key)]
  }
}

# IDLE AND WORKLOAD
set idle [cell_power idle $::env(IDLE_ACTIVITY)]
breakdown idle
set workload [cell_power workload $::env(WORKLOAD_ACTIVITY)]
breakdown workload
if {$workload <= 0.0} {
  fail "workload power is $workload mW"
}
set ratio [expr {100.0 * $idle / $workload}]
puts [format "FIGURE idle_cell_power_mw_%s %.3f" $tag $idle]
puts [format "FIGURE workload_cell_power_mw_%s %.3f" $tag $workload]
puts [format "FIGURE idle_power_pct_%s %.2f" $tag $ratio]

set failed [expr {$ratio > $limit}]
if {$failed} {
  puts [format "idle_power: idle %.2f%% of the workload's, limit %.1f%%" $ratio $limit]
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
