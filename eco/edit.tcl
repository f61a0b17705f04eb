source flow/common/stage.tcl
source flow/common/scan.tcl
source eco/spares.tcl
source $::env(FLOW_SETTINGS)

read_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# START CELLS
# Every placed cell of the release stays where it is. The status of each is
# kept, so that it can be given back once the new cells are legal.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set start_status [$inst getName] $status
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_count [llength [$block getInsts]]

# The release's cells, for the routing step's count of what changed.
set channel [open $results/1_edit.start w]
foreach inst [$block getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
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
source $results/patch.tcl
puts "patch: [llength $eco_new_cells] cells added, [llength $eco_clocked] registers to clock"

# SPARES
# The change uses none, and the start's inventory holds. A patch that names
# a spare as a removed register stops here: the generator leaves them out.
write_eco_inventory {}
foreach name $eco_removed_registers {
  if {[string match spare_* $name]} {
    error "patch removes spare $name"
  }
}

# REMOVED REGISTERS
# A register that the new netlist lacks leaves the scan chain: the flop or
# port after it takes its scan input instead.
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SI" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "removed register $name still drives [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect $scan_input
  }
  foreach bterm [$output getBTerms] {
    error "removed register $name drives port [$bterm getName]"
  }
}

# SWEEP
# Cells whose outputs lost every load go, and so do the cells that fed only
# them. Registers go only where the new netlist lacks them.
proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_registers [lmap name $eco_removed_registers {[$block findInst $name] getName}]
set swept 0
set queue [concat $eco_sweep_nets [lmap name $eco_removed_registers {[[[$block findInst $name] findITerm QN] getNet] getName}]]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loaded $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || ![string match CORE* [$master getType]] ||
      [is_spare $inst]} {
    continue
  }
  if {[string match SDF* [$master getName]] && [$inst getName] ni $removed_registers} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  if {[llength [lmap output $outputs {if {![loaded $output]} continue; set output}]]} {
    continue
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    [$iterm getNet] getName
  }]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
  incr swept
}
puts "sweep: $swept cells removed"

# SCAN FLOPS
# New flops take their scan twins as in the release. The twin has two pins
# more, so each is made anew under its name, its scan input on its own
# output until it joins a chain.
set swapped 0
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq [$inst getMaster]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict set nets SI [dict get $nets QN]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops swapped: $swapped"
set new_cells [lmap name $eco_new_cells {$block findInst $name}]

# PLACEMENT
# Each new cell starts at the mean of the pins that it shares nets with,
# the new cells in turn as they get places, and only new cells are then
# legalised. Nets of wide fanout pull only a cell that has no other.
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

set unplaced $new_cells
set limit 24
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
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
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    if {$limit > 100000} {
      error "[llength $left] new cells share no net with a placed cell, such as [[lindex $left 0] getName]"
    }
    set limit 1000000
  }
  set unplaced $left
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# CLOCKS
# A flop that the change clocks anew hangs on the leaf of its free clock's
# tree with the nearest register, and is moved beside that register, since a
# first run that left new flops at their logic read up to 129 ps of clock
# slew at them. Leaves behind a clock gate are passed over, since the new
# netlist's gates became hold muxes in the patch.
proc clock_root {net} {
  set gated 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
}

set leaves [dict create]
foreach inst [design_insts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [clock_root $net] root gated
  if {!$gated && $root ne ""} {
    dict set leaves $net [list $root $inst]
  }
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best {}
  foreach {item other} $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $item]
    }
  }
  lindex $best 1
}

foreach item $eco_clocked {
  lassign $item name root
  set inst [$block findInst $name]
  set candidates {}
  dict for {net leaf} $leaves {
    if {[lindex $leaf 0] ne $root} {
      continue
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[string match SDFH* [[$sink getMaster] getName]] && [lsearch -exact $new_cells $sink] < 0} {
        lappend candidates $sink $sink
      }
    }
  }
  if {![llength $candidates]} {
    error "no free leaf of $root for $name"
  }
  set neighbour [nearest $inst $candidates]
  set leaf [[$neighbour findITerm CLK] getNet]
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $leaf
  $inst setLocation {*}[$neighbour getLocation]
  puts "clock: $name on [$leaf getName] ($root), beside [$neighbour getName]"
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# SCAN ENABLE AND CHAINS
# The scan enable comes from the nearest net of its buffer tree that has
# room. Each new flop goes into a chain of its own clock right after the
# nearest flop that another flop follows, so no chain ends on a new flop.
set enable_fanout_limit 64
set enable_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  if {[llength $loads] >= $enable_fanout_limit} {
    continue
  }
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend enable_nets $net [$driver getInst]
      break
    }
  }
}

set scan_flops [dict create]
set chained [dict create]
foreach inst [design_insts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
    if {[lsearch -exact $new_cells $inst] < 0} {
      dict set chained $inst 1
    }
  }
}

foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SE] connect [nearest $inst $enable_nets]

  set root [dict get $scan_flops $inst]
  set candidates {}
  dict for {other other_root} $scan_flops {
    if {$other_root ne $root || ![dict exists $chained $other]} {
      continue
    }
    foreach iterm [[[$other findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $chained [$iterm getInst]] &&
          [$iterm getInst] ne $other && [dict get $scan_flops [$iterm getInst]] eq $root} {
        lappend candidates $iterm $other
        break
      }
    }
  }
  set follower [nearest $inst $candidates]
  set before [[[$follower getNet] getFirstOutput] getInst]
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$before findITerm QN] getNet]
  $follower disconnect
  $follower connect [[$inst findITerm QN] getNet]
  dict set chained $inst 1
  puts "chain: [$inst getName] after [$before getName] on $root"
}

# CHECKS
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "plain flop [$inst getName] is left"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      error "input [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# TOUCHED NETS
# Nets whose pins changed are routed again in the next step.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [connections $net]} {
    lappend touched $name
  }
}
set channel [open $results/1_edit.nets w]
puts $channel [join $touched \n]
close $channel

set end_count [llength [$block getInsts]]
puts "cells: $start_count at the start without fill, $end_count now, $swept swept, [llength $new_cells] added"
puts "nets touched: [llength $touched]"
save_eco_stage 1_edit
