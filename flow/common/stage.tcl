source flow/common/spares.tcl

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_layout_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# An SDC object query that finds nothing stops the step, because a constraint
# that lands nowhere leaves its paths silently untimed.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "$::env(SDC_FILE): $message"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# A pin of an instance whose net a tie cell drives is held constant: the
# clock and data pins of spare flops and clock gates are. The constraint
# checks pass such pins by, as sign-off does.
proc held_constant {item} {
  set block [ord::get_db_block]
  if {![regexp {^(.+)/([^/]+)$} $item -> inst_name pin_name]} {
    return 0
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Unconstrained endpoints, ports without delays and unclocked registers stop
# the step, except pins held constant, which are counted and passed by.
proc check_constraints {name} {
  set report $::reports/$name.check_setup.rpt
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set section ""
  set items -1
  set constant 0
  set found {}
  foreach line [concat $lines [list "Warning: There are 0 ends."]] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> next]} {
      # A finding that lists no pin stops the step as it stands.
      if {$items == 0} {
        lappend found $section
      }
      set section $next
      set items 0
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    incr items
    if {[string match "  *" $line] && [held_constant [string trim $line]]} {
      incr constant
      continue
    }
    lappend found "$section: [string trim $line]"
  }
  puts "constraint check: $constant pins held constant passed by"
  if {[llength $found]} {
    puts [join [lrange $found 0 19] \n]
    error "check_setup found gaps in the constraints, see $report"
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::results/$name.odb
  read_constraints
}

proc save_stage {name} {
  check_spares $name
  write_db $::results/$name.odb
}

# Cells of each threshold flavour, by the end of the master's name.
proc report_flavours {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach {flavour pattern} $::vt_flavours {
      if {[regexp $pattern $master]} {
        dict incr counts $flavour
        incr total
        break
      }
    }
  }
  dict for {flavour count} $counts {
    puts [format "%-5s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
}

proc report_stage {name} {
  report_design_area
  report_flavours
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $::reports/$name.setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$name.electrical.rpt
}
