proc fail {message} {
  puts "$::check: $message"
  puts FAIL
  exit 2
}

# The output of a command as text. An error in it ends the run.
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "$command: $result"
  }
  return $text
}

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF TIMING_LIBS SDC MODE CORNER SLICE_INSTANCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(SDC) $::env(TIMING_LIBS)] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "mqr_top"}]
set slice [expr {[info exists ::env(SLICE)] ? $::env(SLICE) : "risk_slice"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set tag ${mode}_$corner

# NETLISTS
foreach lib $::env(TIMING_LIBS) {
  capture {read_liberty $lib}
}
capture {read_verilog $::env(SLICE_NETLIST)}
capture {read_verilog $::env(TOP_NETLIST)}
set text [capture {link_design $top}]

# Fill and tap cells have no timing view and stand as black boxes.
foreach line [split $text \n] {
  if {![regexp {not found|black box} $line]} {
    continue
  }
  if {![regexp {module (\S+) not found} $line -> module] || ![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
    fail "link: $line"
  }
}

set instances [lsort [lmap cell [get_cells -filter "ref_name == $slice" *] {get_full_name $cell}]]
if {$instances ne [lsort $::env(SLICE_INSTANCES)]} {
  fail "instances of $slice are {$instances}, expected {$::env(SLICE_INSTANCES)}"
}
puts "FIGURE slice_instances [llength $instances]"

# PARASITICS
# Each copy of the slice takes the same extracted file under its own path.
capture {read_spef $::env(TOP_SPEF)}
foreach instance $instances {
  capture {read_spef -path $instance $::env(SLICE_SPEF)}
}

# CONSTRAINTS
# The clock tree is built, so the SDC's port budgets count from the flat
# mean arrival and every clock is propagated.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
capture {read_sdc $::env(SDC)}
set_propagated_clock [all_clocks]

# CLOCK GATES
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# as scan_en is in shift mode, which would leave every register behind it
# untimed. Such a gate is timed with SE at 0 and its enable free, which
# takes the same clock arc.
set held {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend held $enable
  }
}
if {[llength $held]} {
  set_case_analysis 0 $held
}
puts "FIGURE clock_gates_scan_held_$tag [llength $held]"

# A loaded driver without parasitics would be timed as if its wire were
# free. Drivers of unread nets (spare SRAM bits, unused outputs) carry none.
set text [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  fail "no count of unannotated drivers in: $text"
}
set unannotated {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "unannotated driver $name not found"
    }
    # A driver whose pin has no net at all is an open output.
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -of_objects $net -filter "direction == input"] \
      [get_ports -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend unannotated $name
    }
  }
}
puts "FIGURE unannotated_loaded_drivers_$tag [llength $unannotated]"
if {[llength $unannotated]} {
  puts [join [lrange $unannotated 0 19] \n]
  fail "[llength $unannotated] loaded drivers have no parasitics"
}
