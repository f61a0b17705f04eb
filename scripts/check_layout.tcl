foreach name {CHECK_DEF CHECK_TARGETS FLOW_SETTINGS TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_layout: $name is not set"
    exit 2
  }
}
source $::env(FLOW_SETTINGS)
source $::env(CHECK_TARGETS)
foreach key {core_margin utilization macros macro_halo pin_order power_pins top_layer scan_cells plain_flops scan_enable chains} {
  if {![info exists target($key)]} {
    puts "check_layout: $::env(CHECK_TARGETS) sets no target($key)"
    exit 2
  }
}
foreach name {signal_layers clock_layers} {
  if {![info exists $name]} {
    puts "check_layout: $::env(FLOW_SETTINGS) sets no $name"
    exit 2
  }
}
if {$target(pin_order) && ![info exists pin_order]} {
  puts "check_layout: $::env(FLOW_SETTINGS) sets no pin_order"
  exit 2
}
if {![info exists target(pin_edges)]} {
  if {![info exists target(pin_edge)]} {
    puts "check_layout: $::env(CHECK_TARGETS) sets neither target(pin_edge) nor target(pin_edges)"
    exit 2
  }
  set target(pin_edges) [list $target(pin_edge) *]
}
if {![info exists target(top_supply_layer)]} {
  set target(top_supply_layer) $target(top_layer)
}
if {[info exists target(bottom_layer)] && ![info exists layer_stack]} {
  puts "check_layout: $::env(FLOW_SETTINGS) sets no layer_stack"
  exit 2
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Test cases edit the layout here, to show that the checks fail.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set passed 0
set failed 0

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc result {name faults} {
  if {[llength $faults]} {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  and [expr {[llength $faults] - 10}] more"
    }
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

proc box_text {box} {
  format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# The core lies inside the die by the margin of the targets. A DEF keeps no
# core box of its own, and the rows alone are cut around the macros.
lassign [lmap margin $target(core_margin) {ord::microns_to_dbu $margin}] west south east north
set core_xlo [expr {[$die xMin] + $west}]
set core_ylo [expr {[$die yMin] + $south}]
set core_xhi [expr {[$die xMax] - $east}]
set core_yhi [expr {[$die yMax] - $north}]
set outside {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $core_xlo || [$box yMin] < $core_ylo || [$box xMax] > $core_xhi || [$box yMax] > $core_yhi} {
    lappend outside [$row getName]
  }
}

# UTILIZATION
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [expr {$core_xhi - $core_xlo}]] * [um [expr {$core_yhi - $core_ylo}]]}]
set utilization [expr {$area / $core_area}]
lassign $target(utilization) least most
set faults {}
if {[llength $outside]} {
  lappend faults "[llength $outside] rows leave the core, such as [lindex $outside 0]"
}
if {$utilization < $least || $utilization > $most} {
  lappend faults [format "%.3f of the core, outside %s" $utilization $target(utilization)]
}
result [format "utilization %.3f (core %.3f x %.3f um)" $utilization [um [expr {$core_xhi - $core_xlo}]] [um [expr {$core_yhi - $core_ylo}]]] $faults

# MACRO PLACEMENT
set faults {}
set found {}
foreach {path orient column edge} $target(macros) {
  set matches [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "^[regsub -all {\W} $path {\\&}](\\..*)?\$"]
  if {[llength $matches] != 1} {
    lappend faults "$path: [llength $matches] macros"
    continue
  }
  set inst [$block findInst [lindex $matches 0]]
  lappend found $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    lappend faults "$path: orientation [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$path: [$inst getPlacementStatus], not fixed"
  }
  if {$column eq "west" && [$box xMin] != $core_xlo} {
    lappend faults "$path: west side at [um [$box xMin]], core at [um $core_xlo]"
  }
  if {$column eq "east" && [$box xMax] != $core_xhi} {
    lappend faults "$path: east side at [um [$box xMax]], core at [um $core_xhi]"
  }
  if {$edge eq "north" && [um [expr {$core_yhi - [$box yMax]}]] >= $row_height} {
    lappend faults "$path: [um [expr {$core_yhi - [$box yMax]}]] um below the north edge"
  }
  if {$edge eq "south" && [$box yMin] != $core_ylo} {
    lappend faults "$path: [um [expr {[$box yMin] - $core_ylo}]] um above the south edge"
  }
  if {[$box xMin] < $core_xlo || [$box yMin] < $core_ylo || [$box xMax] > $core_xhi || [$box yMax] > $core_yhi} {
    lappend faults "$path: [box_text $box] leaves the core"
  }
}
if {[llength $macros] != [llength $found]} {
  lappend faults "[llength $macros] macros in the layout, [llength $found] in the targets"
}
foreach first $found {
  foreach second $found {
    set one [$first getBBox]
    set two [$second getBBox]
    if {$first ne $second && [$one xMax] > [$two xMin] && [$one xMin] < [$two xMax] && [$one yMax] > [$two yMin] && [$one yMin] < [$two yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
result "macro orientation, columns and edges" $faults

# KEEP-OUTS
set halo [ord::microns_to_dbu $target(macro_halo)]
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set xlo [expr {[$box xMin] - $halo}]
  set ylo [expr {[$box yMin] - $halo}]
  set xhi [expr {[$box xMax] + $halo}]
  set yhi [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $xlo && [$cell xMin] < $xhi && [$cell yMax] > $ylo && [$cell yMin] < $yhi} {
      lappend faults "[$inst getName] at [box_text $cell] within $target(macro_halo) um of [$macro getName]"
    }
  }
}
set unplaced {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  lappend faults "[llength $unplaced] cells are not placed, such as [lindex $unplaced 0]"
}
result "keep-outs of $target(macro_halo) um around macros" $faults

# PINS
set faults {}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "[$bterm getName] has no pin shape"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > [[$tech findLayer $target(top_layer)] getRoutingLevel]} {
      lappend faults "[$bterm getName] on [$layer getName], above $target(top_layer)"
    }
    set edge ""
    foreach {side patterns} $target(pin_edges) {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set edge $side
          break
        }
      }
      if {$edge ne ""} {
        break
      }
    }
    set on_edge [switch $edge {
      north {expr {[$box yMax] == [$die yMax]}}
      south {expr {[$box yMin] == [$die yMin]}}
      west {expr {[$box xMin] == [$die xMin]}}
      east {expr {[$box xMax] == [$die xMax]}}
      default {expr 0}
    }]
    if {!$on_edge} {
      lappend faults "[$bterm getName] at [box_text $box], off the [expr {$edge eq "" ? "listed" : $edge}] edge"
    }
    lappend signal_pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    break
  }
}
result "signal pins on their edges ([dict keys $target(pin_edges)]), at or below $target(top_layer)" $faults

if {$target(pin_order)} {
  set faults {}
  set along [expr {[lindex $target(pin_edges) 0] in {north south} ? 1 : 2}]
  set placed [lmap pin [lsort -integer -index $along $signal_pins] {lindex $pin 0}]
  set expected {}
  set names [lmap pin $signal_pins {lindex $pin 0}]
  foreach name $pin_order {
    set bits [lsearch -all -inline -regexp $names "^[regsub -all {\W} $name {\\&}](\\\[\[0-9\]+\\\])?\$"]
    lappend expected {*}[lsort -dictionary $bits]
  }
  if {[llength $expected] != [llength $placed]} {
    lappend faults "the pin order covers [llength $expected] of [llength $placed] pins"
  }
  foreach want $expected have $placed {
    if {$want ne $have} {
      lappend faults "$have stands where the order puts $want"
      break
    }
  }
  result "pin order of the flow's settings" $faults
}

set faults {}
foreach {net layer} $target(power_pins) {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend faults "no port $net"
    continue
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne $layer} {
    lappend faults "$net pins on {$layers}, not $layer"
  }
}
result "supply pins on [lsort -unique [dict values $target(power_pins)]]" $faults

# LAYERS
set faults {}
set top [[$tech findLayer $target(top_layer)] getRoutingLevel]
set top_supply [[$tech findLayer $target(top_supply_layer)] getRoutingLevel]
set bottom 1
set layers_text "up to $target(top_layer)"
if {[info exists target(bottom_layer)]} {
  set bottom [[$tech findLayer $target(bottom_layer)] getRoutingLevel]
  set layers_text "$target(bottom_layer) to $target(top_layer)"
  if {$layer_stack ne [list $target(bottom_layer) $target(top_layer)]} {
    lappend faults "the flow's layer stack is {$layer_stack}, not $target(bottom_layer) to $target(top_layer)"
  }
}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] lowest highest
  if {[[$tech findLayer $highest] getRoutingLevel] > $top} {
    lappend faults "the flow routes $kind nets up to $highest"
  }
  if {[[$tech findLayer $lowest] getRoutingLevel] < $bottom} {
    lappend faults "the flow routes $kind nets down to $lowest"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set highest [expr {[$net getSigType] in {POWER GROUND} ? $top_supply : $top}]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest} {
        lappend faults "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
result "routing layers $layers_text, supplies up to $target(top_supply_layer)" $faults

# SCAN
# The input port or the cell output behind a net, through buffers and pairs
# of inverters; empty where an odd number of inverters lies between.
proc net_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] kind]} {
      return [expr {$inverted ? "" : "[$inst getName]/[[$driver getMTerm] getName]"}]
    }
    if {$kind in {INV CKINV}} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The port or the cell behind a net through buffers and inverters, as
# {port NAME} or {cell INSTANCE}, with clock gates passed from output to clock.
proc chain_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list cell [$driver getName]]
    }
  }
  return {}
}

set faults {}
set flops 0
set chain_cells {}
set loops 0
# Spare flops are tied and on no chain until an ECO uses one.
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp $target(plain_flops) $name] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr flops
  if {![regexp $target(scan_cells) $name]} {
    lappend faults "[$inst getName] is a $name"
    continue
  }
  lappend chain_cells $inst
  set source [net_source [[$inst findITerm SE] getNet]]
  if {$source ne $target(scan_enable)} {
    lappend faults "[$inst getName] takes its scan enable from {$source}"
  }
  if {[net_source [[$inst findITerm SI] getNet]] eq "[$inst getName]/QN"} {
    incr loops
  }
}
if {$flops == 0} {
  lappend faults "no flops"
}
set chain_text $target(chains)
switch [lindex $target(chains) 0] {
  unstitched {
    if {$loops != [llength $chain_cells]} {
      lappend faults "[expr {[llength $chain_cells] - $loops}] of [llength $chain_cells] scan inputs are stitched, the targets expect none yet"
    }
  }
  stitched {
    # Links from each scan input back to a scan port or the flop before it.
    set heads {}
    array unset next
    foreach inst $chain_cells {
      lassign [chain_source [[$inst findITerm SI] getNet]] kind from
      if {$kind eq "port"} {
        lappend heads [list $from $inst]
      } elseif {$kind eq "cell" && [info exists next($from)]} {
        lappend faults "[$inst getName] and [[set next($from)] getName] both follow $from"
      } elseif {$kind eq "cell"} {
        set next($from) $inst
      } else {
        lappend faults "[$inst getName] takes its scan input from no flop or port"
      }
    }
    set tails {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lassign [chain_source [$bterm getNet]] kind from
        if {$kind eq "cell"} {
          dict set tails $from [$bterm getName]
        }
      }
    }
    if {[llength $heads] != [lindex $target(chains) 1]} {
      lappend faults "[llength $heads] chains, the targets expect [lindex $target(chains) 1]"
    }
    set visited 0
    set lengths {}
    foreach head [lsort -index 0 -dictionary $heads] {
      lassign $head port inst
      set clock [chain_source [[$inst findITerm CLK] getNet]]
      set length 0
      while {1} {
        incr length
        incr visited
        if {[chain_source [[$inst findITerm CLK] getNet]] ne $clock} {
          lappend faults "[$inst getName] on the chain from $port is on another clock than its chain"
        }
        if {![info exists next([$inst getName])] || $length > [llength $chain_cells]} {
          break
        }
        set inst $next([$inst getName])
      }
      if {![dict exists $tails [$inst getName]]} {
        lappend faults "the chain from $port ends at [$inst getName], which drives no scan output"
      }
      lappend lengths $length
    }
    if {$visited != [llength $chain_cells]} {
      lappend faults "[expr {[llength $chain_cells] - $visited}] scan flops lie on no chain"
    }
    if {[llength $lengths]} {
      set chain_text "stitched, [llength $lengths] of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
  }
  default {
    lappend faults "chain target $target(chains) is not known"
  }
}
result "$flops flops, all scan flops on $target(scan_enable), chains $chain_text" $faults

puts "check_layout: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
