source flow/common/stage.tcl
source flow/common/power.tcl
source flow/mqr_top/checks.tcl
source $::env(FLOW_SETTINGS)

# CORNERS
# Each corner reads the slice's own view of that corner.
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $results/7_stitch.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SLICE INSERTION DELAY
# The slice's back end writes the mean arrival at its registers for each
# corner. The top delivers each slice clock pin early by that much.
set slice_latency [dict create]
set channel [open $::env(SLICE_LATENCY)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(ss|ff) mean_arrival_ps ([0-9.]+)$} [string trim $line] -> corner value]} {
    dict set slice_latency $corner $value
  } elseif {[string trim $line] ne ""} {
    error "$::env(SLICE_LATENCY): unread line '$line'"
  }
}
close $channel
foreach corner {ss ff} {
  if {![dict exists $slice_latency $corner]} {
    error "$::env(SLICE_LATENCY) gives no $corner insertion delay"
  }
}
puts "slice insertion delay: ss [dict get $slice_latency ss] ps, ff [dict get $slice_latency ff] ps"

set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "risk_slice"} continue
  $inst getName
}]]

# Rising-edge arrival at a pin, midway between early and late, in ps.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin ($corner): $text"
  }
  expr {($early + $late) / 2.0}
}

proc top_means {} {
  dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]
}

# Extracted clock wires come out faster than this step's estimate, the long
# register tree more so than the short branches of the slice gates, so
# every slice pin lands later against the registers once routed (by 14 to
# 18 ps at SS and 9 to 12 ps at FF on the routed top). The offsets below
# include that shift, so that the alignment aims at the routed layout.
set routing_shift {ss 16.0 ff 10.0}     ;# ps

# Each slice pin's arrival plus the slice's insertion delay and the routing
# shift, less the mean arrival at the top's registers, as {corner {slice offset}}.
proc slice_offsets {means} {
  global slices slice_latency routing_shift
  set offsets {}
  foreach corner {ss ff} {
    set mean [dict get $means $corner]
    set shift [expr {[dict get $slice_latency $corner] + [dict get $routing_shift $corner]}]
    foreach slice $slices {
      dict set offsets $corner $slice [expr {[rise_arrival $slice/clk $corner] + $shift - $mean}]
    }
  }
  return $offsets
}

proc worst_offset {offsets slice} {
  tcl::mathfunc::max {*}[lmap corner {ss ff} {expr {abs([dict get $offsets $corner $slice])}}]
}

# Register arrivals of clk at one corner: minimum, mean and maximum.
proc register_arrivals {corner} {
  set times {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [get_property [$pin instance] is_memory]} continue
    lappend times [rise_arrival [get_full_name $pin] $corner]
  }
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

proc report_alignment {title} {
  global slices
  set offsets [slice_offsets [top_means]]
  set lines {}
  foreach corner {ss ff} {
    lassign [register_arrivals $corner] low mean high
    set row [format "%-8s %s  top registers %.1f / %.1f / %.1f ps, slices" $title $corner $low $mean $high]
    set levels_low $low
    set levels_high $high
    foreach slice $slices {
      set offset [dict get $offsets $corner $slice]
      append row [format " %+.1f" $offset]
      set levels_low [expr {min($levels_low, $mean + $offset)}]
      set levels_high [expr {max($levels_high, $mean + $offset)}]
    }
    append row [format ", across the levels %.1f ps" [expr {$levels_high - $levels_low}]]
    puts $row
    lappend lines $row
  }
  return $lines
}

# SRAM CLOCK PINS
# The tree builder would give the ring buffers a macro tree of their own,
# clocked well ahead of the registers. They come off the clock net here and
# go onto the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, as in placement. The tree balances each
# slice's pin against its registers by the insertion delay in the slice's
# view, and skew is bounded to the top's share of the limit.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -max_skew 40
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Each SRAM gets a buffer of its own beside its clock pin, a sibling of the
# nearest cell that the free clock's tree feeds: a leaf buffer of ungated
# registers or a clock gate. Cells behind a clock gate are passed over,
# because the SRAMs run on the free clock.
proc behind_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match *BUF* $master]} {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set feeds {}
foreach inst [design_insts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sibling [$driver getInst]
    set pin A
  } elseif {[string match ICG* $master]} {
    set sibling $inst
    set pin CLK
  } else {
    continue
  }
  if {[dict exists $feeds $sibling]} {
    continue
  }
  set net [[$sibling findITerm $pin] getNet]
  if {![behind_gate $net]} {
    dict set feeds $sibling $net
  }
}
if {![dict size $feeds]} {
  error "no cell of the free clock's tree to feed the SRAMs from"
}
set sram_buffer_cell BUFx4_ASAP7_75t_R
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  dict for {sibling feed} $feeds {
    lassign [$sibling getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sibling $feed]
    }
  }
  lassign $best distance sibling feed
  set name [string map {. _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer_cell] ${name}_clock_buffer]
  lassign [$sibling getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "SRAM %s clocked beside %s, %.1f um away" \
    [[$pin getInst] getName] [$sibling getName] [ord::dbu_to_microns $distance]]
}
global_connect
detailed_placement
estimate_parasitics -placement
set alignment [report_alignment tree]

# SLICE PIN ALIGNMENT
# The tree balances by the slice view's clock tree path, which lies some
# picoseconds off the mean arrival that the slice reports. Where every slice
# lands late, the register side is delayed by one buffer. Where a pin still
# lands early, buffers go between its gate and the pin, each the cell that
# leaves the smallest offset over both corners. All are kept from later
# repairs.
set align_tolerance 8.0                 ;# ps, each corner
set align_stages 3
set align_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

proc worst_of_all {offsets} {
  global slices
  tcl::mathfunc::max {*}[lmap slice $slices {worst_offset $offsets $slice}]
}

proc earliest_of_all {offsets} {
  global slices
  tcl::mathfunc::min {*}[lmap corner {ss ff} {tcl::mathfunc::min {*}[dict values [dict get $offsets $corner]]}]
}

set feed_nets {}
set slice_gates {}
foreach slice $slices {
  set gate [[[[[$block findInst $slice] findITerm clk] getNet] getFirstOutput] getInst]
  while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "$slice clock pin is driven through [$gate getName], not a clock gate"
  }
  dict set feed_nets [[$gate findITerm CLK] getNet] 1
  dict set slice_gates [$gate getName] 1
}

# Input pins of a net's loads, as timer pins, less the instances given.
proc net_loads {net skip} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $skip [[$iterm getInst] getName]]} continue
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# Every register of the top sits behind the gates of its unit, spread over
# the whole tree, so the register side is delayed as a whole. On each net
# from the clock port down to the slice gates, the loads that lead elsewhere
# get one buffer, a copy of the tree buffer on that path, so that every
# other sink is one buffer later and the slice gates are not.
set offsets [slice_offsets [top_means]]
set before [worst_of_all $offsets]
if {$before > $align_tolerance && [earliest_of_all $offsets] > 0} {
  set path_nets {}
  set path_cells {}
  foreach net [dict keys $feed_nets] {
    while {$net ne "NULL" && ![dict exists $path_nets $net]} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        dict set path_nets $net BUFx16f_ASAP7_75t_R
        break
      }
      set driver [$output getInst]
      if {![string match *BUF* [[$driver getMaster] getName]]} {
        error "clock net [$net getName] on the way to a slice gate is driven by [$driver getName]"
      }
      dict set path_nets $net [[$driver getMaster] getName]
      dict set path_cells [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  set buffers {}
  set index 0
  set skip [dict merge $slice_gates $path_cells]
  dict for {net cell} $path_nets {
    set loads [net_loads $net $skip]
    if {![llength $loads]} {
      continue
    }
    set first [lindex [$net getITerms] 0]
    lassign [$first getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name register_clock_delay_$index -net_name register_clock_delayed_$index]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    lappend buffers $inst
    puts "register side: [$net getName], [llength $loads] loads behind a $cell"
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  set trial [slice_offsets [top_means]]
  set worst [worst_of_all $trial]
  if {$worst < $before} {
    foreach inst $buffers {
      set_dont_touch [$inst getName]
    }
    set offsets $trial
    puts [format "register side: %d buffers added, worst offset %.1f ps, was %.1f" [llength $buffers] $worst $before]
  } else {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
    estimate_parasitics -placement
    puts [format "register side: %d buffers, no gain (%.1f ps against %.1f), removed" [llength $buffers] $worst $before]
  }
}

set means [top_means]
set offsets [slice_offsets $means]
foreach slice $slices {
  set pin [[$block findInst $slice] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  for {set stage 0} {$stage < $align_stages} {incr stage} {
    set before [worst_offset $offsets $slice]
    if {$before <= $align_tolerance || [dict get $offsets ss $slice] > 0} {
      break
    }
    set buffer [insert_buffer -buffer_cell [lindex $align_cells 0] -load_pins [get_pins $slice/clk] \
      -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 3.0}]] \
      -buffer_name ${slice}_clock_align -net_name ${slice}_clock_aligned]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    set best {}
    foreach cell $align_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [slice_offsets $means]
      set worst [worst_offset $trial $slice]
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $cell $trial]
      }
    }
    lassign $best worst cell trial
    if {$worst >= $before} {
      remove_buffers [get_full_name $buffer]
      estimate_parasitics -placement
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set_dont_touch [get_full_name $buffer]
    set offsets $trial
    puts [format "%s: %s added, worst offset %.1f ps, was %.1f" $slice $cell $worst $before]
  }
}
detailed_placement
estimate_parasitics -placement
lappend alignment {*}[report_alignment aligned]

# TIMING REPAIR
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once it stands.
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
repair_design
repair_timing -setup -setup_margin 0

# Hold repair is told to leave 40 ps of setup slack, which keeps its buffers
# off the data pins that the valid inputs' select paths share with short
# paths from the data ports (slack after this step +7.8 ps without, +44.0
# with).
repair_timing -hold -hold_margin 6 -setup_margin 40

# Scan shift paths are timed only with the scan enable held high, so their
# hold is repaired under the shift constraints, which are then put back.
set ::SIGNOFF_MODE shift
read_constraints
repair_timing -hold -hold_margin 6 -setup_margin 40
set ::SIGNOFF_MODE func
read_constraints

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SKEW ACROSS THE LEVELS
# The plan gives 20 ps to the match at the slice pins.
lappend alignment {*}[report_alignment repaired]
set channel [open $reports/8_cts.alignment.rpt w]
puts $channel [join $alignment \n]
close $channel
set offsets [slice_offsets [top_means]]
foreach slice $slices {
  if {[worst_offset $offsets $slice] > 20.0} {
    error [format "%s clock pin is %.1f ps off the top's mean arrival" $slice [worst_offset $offsets $slice]]
  }
}
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_skew -include_internal_latency -digits 1

# CHECKS
check_supplies 1
check_port_buffers
check_constraints_with_tree 8_cts
report_stage 8_cts
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/8_cts.hold.rpt
save_stage 8_cts
