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

# The mapped design is read as DEF. Held wiring is made special below, and
# the sign-off notes on ECOs report a crash when that is done on a design
# read from .odb.
read_layout_views
read_def $results/1_map.def
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

set channel [open $results/1_map.nets]
set touched [split [string trim [read $channel]] \n]
close $channel

# HELD WIRING
# The detailed router moves wires beside the nets it routes, whatever
# their type. Every other net's wire is therefore taken off its net and
# its shapes are given to the net as special wiring, which the router
# routes around but never moves. The wires go back after the route.
set held [dict create]
set rules {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $touched || [$net isSpecial]} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules [$net getNonDefaultRule]
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] $wire
}

# Special wiring carries no non-default rule, and new wires would pass a
# held clock net at the default spacing. The touched nets are routed under
# the clock nets' rule instead, whose spacing then holds from both sides,
# and leave it after the route. Its widths are the layers' own.
set rules [lsort -unique $rules]
if {[llength $rules] > 1} {
  error "held nets have [llength $rules] non-default rules, [lmap rule $rules {$rule getName}]"
}
set route_rule [lindex $rules 0]
set ruled {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && $route_rule ne "" && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $route_rule
    lappend ruled $net
  }
}
puts "held: [dict size $held] nets, routing [llength $touched]"

# ROUTE
global_route -congestion_report_file $reports/2_route.congestion.rpt
detailed_route -output_drc $reports/2_route.drc.rpt -verbose 1
set channel [open $reports/2_route.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

dict for {name wire} $held {
  set net [$block findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
foreach net $ruled {
  $net setNonDefaultRule NULL
}
puts "router violations: $violations"
if {$violations} {
  error "$violations router violations, see $reports/2_route.drc.rpt"
}

# CHECKS
# Every net of the change is routed, and the rules hold around the new
# wires with the held ones back in place. Cells, fill included, are the
# start's, as the mapping stage listed them.
set unrouted {}
set area {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set box [$wire getBBox]
  if {![llength $area]} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] touched nets have no wire, such as [lindex $unrouted 0]"
}
if {[llength $area]} {
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign $area x0 y0 x1 y1
  drt::check_drc -output_file $reports/2_route.check_drc.rpt \
    -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set channel [open $reports/2_route.check_drc.rpt]
  set rule_faults [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "rule check around the change: $rule_faults violations"
  if {$rule_faults} {
    error "$rule_faults violations around the change, see $reports/2_route.check_drc.rpt"
  }
}

# Held clock nets keep their rule's spacing to every new wire, above M1
# where the cells' pins lie.
proc wire_boxes {net} {
  set boxes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] >= 2} {
          lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] >= 2} {
      set box [$shape getBox]
      lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc clearance_faults {touched rule} {
  set block [ord::get_db_block]
  set new_boxes {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      foreach box [wire_boxes $net] {
        lappend new_boxes [list $name {*}$box]
      }
    }
  }
  set faults {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL" || [$net getName] in $touched} {
      continue
    }
    foreach held_box [wire_boxes $net] {
      lassign $held_box layer x0 y0 x1 y1
      set spacing [[$rule getLayerRule $layer] getSpacing]
      foreach new_box $new_boxes {
        lassign $new_box name new_layer a0 b0 a1 b1
        if {$new_layer ne $layer} {
          continue
        }
        set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
        set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
        if {hypot($dx, $dy) < $spacing} {
          lappend faults "$name on [$layer getName] at ($a0 $b0 $a1 $b1) lies [expr {round(hypot($dx, $dy))}] from [$net getName], under its spacing of $spacing"
        }
      }
    }
  }
  return $faults
}

if {$route_rule ne ""} {
  set faults [clearance_faults $touched $route_rule]
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] new wires lie within a held clock net's spacing"
  }
  puts "clock spacing: held nets of [$route_rule getName] clear of the new wires"
}

set faults {}
set start_count 0
set channel [open $results/1_map.start]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name master x y orient
  incr start_count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name was removed"
    continue
  }
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend faults "$name is [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient], not $master at $x $y $orient"
  }
}
close $channel
if {[llength [$block getInsts]] != $start_count} {
  lappend faults "[llength [$block getInsts]] cells against $start_count at the start"
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "metal-only: [llength $faults] changes to the base"
}
check_supplies 1

# OUTPUTS
# Written before extraction, which drops the router's patches.
save_eco_stage 2_route
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# TIMING OF THE CHANGE
# No cell may be added or sized, so nothing is repaired here. Each touched
# net's worst setup path at SS and hold path at FF is reported, and a
# negative one stops the stage after the outputs are written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef

# Worst endpoint of report_checks -format end, over its path groups, as
# slack and endpoint, or nothing where no path runs.
proc worst_end {text} {
  set worst {}
  foreach {line endpoint slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint]
    }
  }
  return $worst
}

set failing {}
set channel [open $reports/2_route.touched.rpt w]
puts $channel "# net, worst setup slack at SS (ps) and its endpoint, worst hold slack at FF (ps) and its endpoint; '-' where no timed path runs through the net"
foreach name [lsort $touched] {
  set net [get_nets -quiet $name]
  set row [list $name]
  foreach {delay corner} {max ss min ff} {
    set worst {}
    if {[llength $net]} {
      with_output_to_variable text [list report_checks -path_delay $delay -through $net -scenes $corner -format end -digits 1]
      set worst [worst_end $text]
    }
    if {![llength $worst]} {
      set worst {- -}
    }
    lappend row {*}$worst
  }
  puts $channel [join $row "\t"]
  foreach slack [list [lindex $row 1] [lindex $row 3]] {
    if {$slack ne "-" && $slack < 0} {
      lappend failing $name
    }
  }
}
close $channel
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/2_route.$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/2_route.$corner.hold.rpt
}
puts [format "final: ss setup %.1f hold %.1f, ff setup %.1f hold %.1f" [worst_slack -max -corner ss] \
  [worst_slack -min -corner ss] [worst_slack -max -corner ff] [worst_slack -min -corner ff]]
check_constraints_with_tree 2_route
if {[llength $failing]} {
  error "paths through [llength [lsort -unique $failing]] touched nets fail, see $reports/2_route.touched.rpt"
}
