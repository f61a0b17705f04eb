source flow/common/stage.tcl
source flow/common/scan.tcl
source eco/spares.tcl
source $::env(FLOW_SETTINGS)

read_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# A new gate takes a spare no farther than this from its ideal place, twice
# the register-to-island rule, so that a gate between two registers that
# each meet the rule still finds one.
set reach [expr {2 * $spare_reach}]

# START CELLS
# Every cell of the start, fill included, as name, master, place and
# orientation. The routing stage holds its result against the same list.
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

set start_record [cell_record]
set channel [open $results/1_map.start w]
dict for {name item} $start_record {
  puts $channel [join [list $name {*}$item] "\t"]
}
close $channel

proc connections {net} {
  lsort [concat [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [connections $net]
}

# FUNCTIONAL PATCH
# The patch makes its new cells as cells of their own. Each is moved onto a
# spare below and then deleted, so that the database ends with the start's
# cells alone.
source $results/patch.tcl
puts "patch: [llength $eco_new_cells] new cells, [llength $eco_clocked] registers to clock, [llength $eco_removed_registers] registers left out"

# A new register or one that changes its clock needs a leaf of the clock
# tree and a place in a scan chain, which this stage does not make.
if {[llength $eco_clocked]} {
  error "metal-only: the change clocks [llength $eco_clocked] registers anew, such as [lindex $eco_clocked 0 0]"
}
set new_cells [lmap name $eco_new_cells {$block findInst $name}]
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[spare_is_sequential $master] || [scan_twin [$inst getMaster]] ne [$inst getMaster]} {
    error "metal-only: new register or clock gate [$inst getName] ($master)"
  }
}

# Registers that the new netlist lacks stay where they are, clocked and on
# their chain, because no base cell may go.
foreach name $eco_removed_registers {
  puts "register left in place: $name"
}

# SPARES FREE TO TAKE
set free [dict create]
set ties [dict create]
set earlier [earlier_spares]
foreach inst [spare_insts] {
  set name [$inst getName]
  if {[string match *_tie $name]} {
    dict set ties $name $inst
  } elseif {$name ni $earlier} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# IDEAL PLACES
# A new gate's ideal place is the mean of the placed pins on its nets, its
# loads and drivers. A gate whose nets reach only other new gates waits
# until they have spares. Nets of wide fanout pull only a gate that has no
# other.
proc neighbour_pins {inst limit} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend points $x $y
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [$box xCenter] [$box yCenter]
    }
  }
  return $points
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest of the given cells to a point, as cell and Manhattan distance (DBU).
proc nearest_cell {x y cells} {
  set best {}
  foreach inst $cells {
    lassign [centre $inst] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# MAPPING
# Each new gate's pins go onto the nearest free spare of its master: the
# spare's inputs leave the island's tie net first. A new tie-low gives its
# loads the tie net of the nearest island instead, and uses no spare.
# Spares and tie nets are dont_touch against repair. A spare that is used
# becomes a design cell and loses the mark, and each tie net gets it back
# once its pins have moved.
foreach net [$block getNets] {
  if {[string match spare_*_tielo [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set used {}
set tied {}
set unmapped $new_cells
set limit 24
while {[llength $unmapped]} {
  set left {}
  foreach inst $unmapped {
    set points [neighbour_pins $inst $limit]
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach {x y} $points {
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {[llength $points] / 2}]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set name [$inst getName]
    set master [[$inst getMaster] getName]

    if {[string match TIELO* $master]} {
      lassign [nearest_cell $x $y [dict values $ties]] tie distance
      regexp {^(spare_[0-9]+)_} [$tie getName] -> island
      set tie_net [$block findNet ${island}_tielo]
      set net [[$inst findITerm L] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $tie_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend tied [list $name [$tie_net getName] [ord::dbu_to_microns $distance]]
      continue
    }

    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
      error "metal-only: no free spare $master for $name"
    }
    lassign [nearest_cell $x $y [dict get $free $master]] spare distance
    if {[ord::dbu_to_microns $distance] > $reach} {
      error [format "metal-only: the nearest free %s for %s is %s, %.1f um from its ideal place (reach %.1f um)" \
        $master $name [$spare getName] [ord::dbu_to_microns $distance] $reach]
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$spare findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    lappend used [list [$spare getName] $master {*}[$spare getLocation] [$spare getOrient] $name \
      [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] \
      [format %.2f [ord::dbu_to_microns $distance]]]
    puts [format "spare: %s (%s) for %s, %.2f um from its ideal place" [$spare getName] $master $name \
      [ord::dbu_to_microns $distance]]
  }
  if {[llength $left] == [llength $unmapped]} {
    if {$limit > 100000} {
      error "metal-only: [llength $left] new gates share no net with a placed cell, such as [[lindex $left 0] getName]"
    }
    set limit 1000000
  }
  set unmapped $left
}
foreach item $tied {
  puts [format "tie: %s on %s, %.2f um from its ideal place" {*}$item]
}
foreach net [$block getNets] {
  if {[string match spare_*_tielo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# SPARE LISTS
set channel [open $results/spares_used.tsv w]
puts $channel "# spare master x y orient (DBU), patch cell, ideal x y (um), distance (um, Manhattan), written by eco/metal_only.tcl"
set earlier_file [file dirname $::env(ECO_START_DB)]/spares_used.tsv
if {[file exists $earlier_file]} {
  set earlier_channel [open $earlier_file]
  foreach line [split [string trim [read $earlier_channel]] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      puts $channel $line
    }
  }
  close $earlier_channel
}
foreach item $used {
  puts $channel [join $item "\t"]
}
close $channel
write_eco_inventory [lmap item $used {lindex $item 0}]

# CHECKS
# The base is held: the same cells, masters, places and orientations as at
# the start, fill included, and no input of a used spare left open.
set faults {}
set end_record [cell_record]
dict for {name item} $end_record {
  if {![dict exists $start_record $name]} {
    lappend faults "$name ([lindex $item 0]) was added"
    continue
  }
  set start [dict get $start_record $name]
  if {[lindex $start 0] ne [lindex $item 0]} {
    lappend faults "$name was resized from [lindex $start 0] to [lindex $item 0]"
  }
  if {[lrange $start 1 3] ne [lrange $item 1 3]} {
    lappend faults "$name moved from ([lrange $start 1 3]) to ([lrange $item 1 3])"
  }
}
dict for {name item} $start_record {
  if {![dict exists $end_record $name]} {
    lappend faults "$name ([lindex $item 0]) was removed"
  }
}
foreach item $used {
  set inst [$block findInst [lindex $item 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "input [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "metal-only: [llength $faults] changes to the base"
}

# SWEPT GATES
# Base gates that lost their last load stay in place as they are, inputs on
# their old nets and output unloaded: removing or tying them would change
# base cells or route more nets, and they keep the load that the start was
# timed with.
set dead {}
foreach name $eco_sweep_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  if {![llength $loads] && ![llength [$net getBTerms]] && [$net getFirstOutput] ne "NULL"} {
    lappend dead [[[$net getFirstOutput] getInst] getName]
  }
}
puts "gates left without a load: [llength $dead] [lsort $dead]"

# TOUCHED NETS
# Nets whose pins changed, new nets among them, lose their wires here and
# are routed in the next step.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [connections $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set channel [open $results/1_map.nets w]
puts $channel [join $touched \n]
close $channel
puts "spares used: [llength $used], ties taken: [llength $tied], nets touched: [llength $touched]"

save_eco_stage 1_map
write_def $results/1_map.def
