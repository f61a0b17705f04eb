set check slice_budget
set level [expr {[info exists ::env(BUDGET_LEVEL)] ? $::env(BUDGET_LEVEL) : "flat"}]

# PORT GROUPS
# The groups of the slice's constraints, each with one budget a direction.
set groups {
  dsp     input  {dsp_valid dsp_row* dsp_bank dsp_payload* dsp_tag*}
  fil     input  {fil_valid fil_row* fil_bank fil_payload*}
  cfg_req input  {cfg_req_*}
  cfg_rsp output {cfg_rsp_*}
  res     output {res_*}
  status  output {dsp_credit fil_credit busy clear_done}
  reset   input  {rst_n}
  scan    input  {scan_en scan_in*}
  scan    output {scan_out*}
}
set clock_name clk
set clock_ports {clk}

# The group of each port name, or fail where a port has none or two.
proc group_of {name direction} {
  set found {}
  foreach {group way patterns} $::groups {
    foreach pattern $patterns {
      if {$way eq $direction && [string match $pattern $name]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} {
    fail "$direction $name is in [llength $found] port groups"
  }
  return [lindex $found 0]
}

# DESIGN
if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} elseif {$level eq "slice"} {
  # The same two procs as the flat design's.
  proc fail {message} {
    puts "$::check: $message"
    puts FAIL
    exit 2
  }

  proc capture {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$code} {
      fail "$command: $result"
    }
    return $text
  }

  foreach name {SLICE_NETLIST SLICE_SPEF TIMING_LIBS SDC MODE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  foreach file [concat $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(SDC) $::env(TIMING_LIBS)] {
    if {![file readable $file]} {
      fail "$file not found"
    }
  }
  set slice [expr {[info exists ::env(SLICE)] ? $::env(SLICE) : "risk_slice"}]
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set tag ${mode}_$corner
  foreach lib $::env(TIMING_LIBS) {
    capture {read_liberty $lib}
  }
  capture {read_verilog $::env(SLICE_NETLIST)}
  set text [capture {link_design $slice}]
  foreach line [split $text \n] {
    if {[regexp {not found|black box} $line]
        && (![regexp {module (\S+) not found} $line -> module] || ![regexp {^(FILLER|TAPCELL|DECAP)} $module])} {
      fail "link: $line"
    }
  }
  capture {read_spef $::env(SLICE_SPEF)}
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  capture {read_sdc $::env(SDC)}
  set_propagated_clock [all_clocks]

  # A gate held open by scan_en passes no edge in OpenSTA, and the slice
  # alone has no way to time what lies behind it.
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] eq "1"} {
      fail "clock gate [get_full_name $gate] is held open by case analysis"
    }
  }

  set text [capture {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    fail "no count of unannotated drivers in: $text"
  }
  set unannotated 0
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
      if {[llength $net] && [llength [concat [get_pins -of_objects $net -filter "direction == input"] \
          [get_ports -of_objects $net -filter "direction == output"]]]} {
        incr unannotated
      }
    }
  }
  puts "FIGURE unannotated_loaded_drivers_$tag $unannotated"
  if {$unannotated} {
    fail "$unannotated loaded drivers have no parasitics"
  }
} else {
  puts "$check: BUDGET_LEVEL is flat or slice, not $level"
  puts FAIL
  exit 2
}

# report_arrival and report_required print nothing until the timer has
# searched both ways.
worst_slack -max
worst_slack -min

# Worst slack of the paths from or to the pins, on one side.
proc worst_path_slack {way pins side} {
  set paths [find_timing_paths -$way $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc constant {pin} {
  return [expr {[sta::pin_sim_logic_value [sta::get_port_pin_error pin $pin]] in {0 1}}]
}

# SLICE ALONE
# Worst setup and hold slack of each group under the SDC that was read.
if {$level eq "slice"} {
  set failed 0
  foreach {group direction patterns} $groups {
    set timed {}
    set held {}
    foreach port [get_ports -quiet $patterns] {
      if {[get_property $port direction] ne $direction} {
        continue
      }
      if {[constant $port]} {
        lappend held [get_full_name $port]
      } else {
        lappend timed $port
      }
    }
    set way [expr {$direction eq "input" ? "in" : "out"}]
    if {![llength $timed] && ![llength $held]} {
      fail "group $group $way matches no port"
    }
    if {[llength $held]} {
      puts "FIGURE slice_alone_held_${group}_${way}_$tag [llength $held]"
      puts "  held by case analysis: [join [lrange $held 0 4] { }]"
    }
    if {![llength $timed]} {
      continue
    }
    set from_to [expr {$direction eq "input" ? "from" : "to"}]
    set setup [worst_path_slack $from_to $timed max]
    set hold [worst_path_slack $from_to $timed min]
    if {$setup eq "" || $hold eq ""} {
      fail "group $group $way has no [expr {$setup eq "" ? "setup" : "hold"} ] path"
    }
    puts [format "FIGURE slice_alone_ps_%s_%s_%s setup %.1f hold %.1f" $group $way $tag $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr failed
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      group_of $name [get_property $port direction]
    }
  }
  puts [expr {$failed ? "FAIL" : "PASS"}]
  exit [expr {$failed ? 1 : 0}]
}

# FLAT
set period [get_property [get_clocks $clock_name] period]

# The clock uncertainty is taken off what the top side takes, because the
# slice's own analysis applies it again.
set sdc_copy [file tempfile sdc_path .sdc]
close $sdc_copy
write_sdc -no_timestamp $sdc_path
set handle [open $sdc_path]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_clock_uncertainty} $line] && [lindex $line end] eq $clock_name} {
    if {![regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \S+$} $line -> side value]} {
      fail "unparsed uncertainty: $line"
    }
    set uncertainty($side) $value
  }
}
close $handle
file delete $sdc_path
foreach side {setup hold} {
  if {![info exists uncertainty($side)]} {
    fail "no $side uncertainty on $clock_name"
  }
}

# MEAN CLOCK ARRIVAL OF EACH COPY
# Each register's rising edge midway between early and late, averaged over
# the copy's flops, as the slice's constraints count their budgets.
foreach instance $instances {
  set sum($instance) 0.0
  set count($instance) 0
}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {$instance ni $instances} {
    continue
  }
  set cell [$pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e12 || abs($late) > 1e12} {
    fail "$name has no arrival of $clock_name"
  }
  set sum($instance) [expr {$sum($instance) + ($early + $late) / 2.0}]
  incr count($instance)
}
foreach instance $instances {
  if {!$count($instance)} {
    fail "$clock_name reaches no register of $instance"
  }
  set mean($instance) [expr {$sum($instance) / $count($instance)}]
  puts [format "FIGURE slice_clock_mean_ps_%s_%s %.1f" $instance $tag $mean($instance)]
}

# {rise_early rise_late fall_early fall_late} at a pin for the rising edge
# of the clock, from report_arrival or report_required. A missing value is
# left empty.
proc clock_times {command pin} {
  set text [capture [list $command -digits 3 $pin]]
  set times {}
  foreach line [split [string trim $text] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      fail "$command [get_full_name $pin]: unparsed line: $line"
    }
    set values [lmap value [list $rise_early $rise_late $fall_early $fall_late] {
      expr {[string is double -strict $value] ? $value : ""}
    }]
    if {$clock ne $::clock_name || $edge ne "^"} {
      if {[join $values ""] ne ""} {
        fail "[get_full_name $pin] is reached from ($clock $edge)"
      }
      continue
    }
    set times $values
  }
  return $times
}

proc finite {values} {
  return [lsearch -all -inline -not -exact $values ""]
}

# BOUNDARY
# Each slice pin is judged at the top's own cells on its net: the driver of
# an input, the loads of an output. Both minimum figures are thus on the
# safe side, and the maximum figures short by the top's wire stub.
set held_total 0
set worst {}
foreach {group direction patterns} $groups {
  set way [expr {$direction eq "input" ? "in" : "out"}]
  foreach instance $instances {
    set timed_pins {}
    set held {}
    set latest ""
    set earliest ""
    set setup_required ""
    set hold_required ""
    foreach pin [get_pins -filter "direction == $direction" $instance/*] {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      if {$port in $clock_ports || [group_of $port $direction] ne $group} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {![llength $net]} {
        fail "[get_full_name $pin] is not connected"
      }
      set ends {}
      foreach other [get_pins -of_objects $net] {
        if {[get_property $other is_hierarchical]} {
          if {$other ne $pin} {
            fail "[get_full_name $pin] meets [get_full_name $other] with no cell between"
          }
        } elseif {[get_property $other direction] eq ($direction eq "input" ? "output" : "input")} {
          lappend ends $other
        }
      }
      foreach port_end [get_ports -quiet -of_objects $net] {
        if {[get_property $port_end direction] eq $direction} {
          lappend ends $port_end
        }
      }
      if {![llength $ends]} {
        fail "[get_full_name $pin] has no [expr {$direction eq "input" ? "driver" : "load"}] at the top"
      }
      set live {}
      foreach end $ends {
        if {[constant $end]} {
          continue
        }
        lappend live $end
      }
      if {![llength $live]} {
        lappend held [get_full_name $pin]
        continue
      }
      lappend timed_pins $pin
      foreach end $live {
        if {$direction eq "input"} {
          set times [clock_times report_arrival $end]
          lassign $times rise_early rise_late fall_early fall_late
          set early [finite [list $rise_early $fall_early]]
          set late [finite [list $rise_late $fall_late]]
          if {![llength $early] || ![llength $late]} {
            fail "no arrival at [get_full_name $end], driver of [get_full_name $pin]"
          }
          set latest [tcl::mathfunc::max {*}$late {*}$latest]
          set earliest [tcl::mathfunc::min {*}$early {*}$earliest]
        } else {
          set times [clock_times report_required $end]
          lassign $times rise_hold rise_setup fall_hold fall_setup
          set hold [finite [list $rise_hold $fall_hold]]
          set setup [finite [list $rise_setup $fall_setup]]
          if {![llength $hold] || ![llength $setup]} {
            fail "no required time at [get_full_name $end], load of [get_full_name $pin]"
          }
          set setup_required [tcl::mathfunc::min {*}$setup {*}$setup_required]
          set hold_required [tcl::mathfunc::max {*}$hold {*}$hold_required]
        }
      }
    }
    if {![llength $timed_pins] && ![llength $held]} {
      fail "group $group $way matches no pin of $instance"
    }
    if {[llength $held]} {
      incr held_total [llength $held]
      puts "FIGURE slice_budget_held_${group}_${way}_${instance}_$tag [llength $held]"
      puts "  held by case analysis: [join [lrange $held 0 4] { }]"
    }
    if {![llength $timed_pins]} {
      continue
    }

    # External delays from the copy's mean clock arrival.
    if {$direction eq "input"} {
      set max [expr {$latest - $mean($instance)}]
      set min [expr {$earliest - $mean($instance)}]
    } else {
      set max [expr {$mean($instance) + $period - $uncertainty(setup) - $setup_required}]
      set min [expr {$mean($instance) + $uncertainty(hold) - $hold_required}]
    }
    set setup_slack [worst_path_slack through $timed_pins max]
    set hold_slack [worst_path_slack through $timed_pins min]
    if {$setup_slack eq "" || $hold_slack eq ""} {
      fail "no [expr {$setup_slack eq "" ? "setup" : "hold"}] path through group $group $way of $instance"
    }
    puts [format "FIGURE slice_budget_ps_%s_%s_%s_%s max %.1f min %.1f setup_slack %.1f hold_slack %.1f" \
      $group $way $instance $tag $max $min $setup_slack $hold_slack]
    dict lappend worst $group,$way [list $max $min]
  }
}

# WORST COPY
dict for {key figures} $worst {
  lassign [split $key ,] group way
  set max [tcl::mathfunc::max {*}[lmap figure $figures {lindex $figure 0}]]
  set min [tcl::mathfunc::min {*}[lmap figure $figures {lindex $figure 1}]]
  puts [format "FIGURE slice_budget_ps_%s_%s_worst_%s max %.1f min %.1f" $group $way $tag $max $min]
}
puts "FIGURE slice_budget_held_pins_$tag $held_total"
puts PASS
exit 0
