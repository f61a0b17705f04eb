source flow/common/stage.tcl
source flow/common/power.tcl
source flow/mqr_top/checks.tcl
source eco/spares.tcl
source $::env(FLOW_SETTINGS)

# CORNERS
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $results/1_edit.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

set channel [open $results/1_edit.nets]
set touched [split [string trim [read $channel]] \n]
close $channel

# Wires of the given nets are taken off and the nets routed again, globally.
proc reroute {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# On a routed block the router can stop on a pin without an access point
# (DRT-1231), on nets that the change did not touch. Their wires go too,
# and the route runs again.
proc route_in_detail {report} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    if {!$failed} {
      set channel [open $report]
      set violations [regexp -all -line {^violation type:} [read $channel]]
      close $channel
      return $violations
    }
    set nets [lsort -unique [regexp -all -inline {net [^ ,.;]+} $message]]
    if {![string match *DRT-1231* $message] || ![llength $nets]} {
      error $message
    }
    puts "detailed route stopped ($message), routing [llength $nets] nets again"
    reroute [lmap item $nets {lindex $item 1}]
  }
  error "detailed route stopped three times"
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef -corner ss $::results/$name.spef
  read_spef -corner ff $::results/$name.spef
}

proc report_corners {title} {
  set figures {}
  foreach corner {ss ff} {
    lappend figures [format "%s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts "$title: [join $figures {, }]"
}

proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $record
}

# ROUTE THE PATCH
reroute $touched
set violations [route_in_detail $reports/2_route.patch.drc.rpt]
puts "patch routed: [llength $touched] nets, $violations router violations"
extract 2_route.patch
report_corners "patch routed"
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $reports/2_route.patch.$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $reports/2_route.patch.$corner.hold.rpt
}

# REPAIR
# Setup and hold are repaired in both modes as in the release's routing,
# with the same margins, and a second round on the new routes keeps every
# buffer. Cells that a round did not add, size or move are locked for the
# legalisation, so only those near the change move.
proc repair_round {round} {
  global block reports touched
  set before [cell_record]
  global_route -start_incremental
  if {$round == 1} {
    repair_design
    repair_timing -setup -setup_margin $::setup_target
  } else {
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
  }
  repair_timing -hold -hold_margin 6 -setup_margin 40
  set ::SIGNOFF_MODE shift
  read_constraints
  repair_timing -hold -hold_margin 6 -setup_margin 40
  set ::SIGNOFF_MODE func
  read_constraints

  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net on a cell that is new, resized or moved is routed again.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        lappend changed [$net getName]
      }
    }
  }
  global_route -end_incremental
  set changed [lsort -unique $changed]
  set violations [route_in_detail $reports/2_route.drc.rpt]
  puts "repair round $round routed: [llength $changed] nets, $violations router violations"
  lappend touched {*}$changed
  extract 2_route.repair
  report_corners "repair round $round"
  return $violations
}

# Rounds go on while setup still gains. Setup is repaired to 10 ps, because
# the first ECO run read +2.2 ps here and -1.2 ps in sign-off's timing.
set setup_target 10
set last_setup [worst_slack -max]
for {set round 1} {$round <= 4} {incr round} {
  if {[worst_slack -max] >= $setup_target && [worst_slack -min] >= 0} {
    break
  }
  set violations [repair_round $round]
  if {$round > 1 && [worst_slack -max] < $setup_target && [worst_slack -max] <= $last_setup + 1.0} {
    break
  }
  set last_setup [worst_slack -max]
}

# ANTENNAS
# Rerouted long nets can break the rule again. The kit's technology LEF
# states no antenna rules today, so nothing is found.
set antennas [check_antennas -report_file $reports/2_route.antenna.rpt]
if {$antennas} {
  global_route -start_incremental
  repair_antennas
  detailed_placement
  global_route -end_incremental
  set violations [route_in_detail $reports/2_route.drc.rpt]
  set antennas [check_antennas -report_file $reports/2_route.antenna.rpt]
}
if {$antennas} {
  error "$antennas antenna violations after detailed routing"
}

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# FIGURES
# Cells against the release's routed top, fill left out, and nets against
# the edited database. The lists serve the frozen check's exceptions.
set start_record [dict create]
set channel [open $results/1_edit.start]
foreach line [split [string trim [read $channel]] \n] {
  dict set start_record [lindex $line 0] [lrange $line 1 end]
}
close $channel
set changes [dict create added {} resized {} moved {} removed {}]
set end_record [cell_record]
dict for {name item} $end_record {
  if {[string match FILLER* [lindex $item 0]]} {
    continue
  }
  if {![dict exists $start_record $name]} {
    dict lappend changes added $name
    continue
  }
  set start [dict get $start_record $name]
  if {[lindex $start 0] ne [lindex $item 0]} {
    dict lappend changes resized $name
  }
  if {[lrange $start 1 2] ne [lrange $item 1 2]} {
    dict lappend changes moved $name
  }
}
dict for {name item} $start_record {
  if {![dict exists $end_record $name]} {
    dict lappend changes removed $name
  }
}
set channel [open $reports/2_route.changes.rpt w]
dict for {kind names} $changes {
  puts $channel "$kind [llength $names]"
  foreach name [lsort $names] {
    puts $channel "  $name"
  }
}
close $channel
puts [format "against the release: %d cells added, %d resized, %d moved, %d removed, %d nets routed again" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
  [llength [dict get $changes removed]] [llength [lsort -unique $touched]]]

# OUTPUTS
check_supplies 1
if {$violations} {
  save_eco_stage 2_route
  error "$violations router violations, see $reports/2_route.drc.rpt"
}
save_eco_stage 2_route
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# ROUTED TIMING
extract final
check_constraints_with_tree 2_route
report_stage 2_route
report_corners "final"
set ::SIGNOFF_MODE shift
read_constraints
report_corners "final, shift mode"
set ::SIGNOFF_MODE func
read_constraints
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/2_route.hold.rpt
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/2_route.$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/2_route.$corner.hold.rpt
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
