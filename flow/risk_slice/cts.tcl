source flow/common/stage.tcl
source flow/common/power.tcl
source $::env(FLOW_SETTINGS)

# CORNERS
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

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. They come off the clock net here and go onto the
# register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's much higher default. Skew is bounded to the slice's share of
# the flat limit.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -max_skew 40
set_propagated_clock [all_clocks]

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# one stage above the nearest leaf buffer, so that its edge comes about one
# buffer delay ahead of the registers around it. Its inputs need 50 ps of
# hold, and the earlier edge saves about half of the hold buffers, while the
# read path gains the same time.
set leaf_buffers {}
foreach inst [design_insts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set leaf_buffers [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] 1
  }
}
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf [dict keys $leaf_buffers] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set name [string map {. _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_clock_buffer]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set parent [[[$leaf findITerm A] getNet] getFirstOutput]
  [$buffer findITerm A] connect [[[$parent getInst] findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "SRAM %s clocked beside %s, %.1f um away" \
    [[$pin getInst] getName] [$leaf getName] [ord::dbu_to_microns [lindex $best 0]]]
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets follow the tree's mean arrival, so the constraints are read
# again once it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1

# Scan enable tree and limits
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
repair_timing -setup -setup_margin 0

# Hold keeps 6 ps in hand, because flat timing of the top reads hold inside
# a block up to that much worse than the block alone.
repair_timing -hold -hold_margin 6

# Scan shift paths are timed only with the scan enable held high, so their
# hold is repaired under the shift constraints, which are then put back.
set ::SIGNOFF_MODE shift
read_constraints
repair_timing -hold -hold_margin 6
set ::SIGNOFF_MODE func
read_constraints

# LEGALIZE
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# INSERTION DELAY
# The top delivers each slice clock pin early by the mean arrival at the
# slice registers, so that figure is kept for each corner.
set channel [open $reports/8_cts.latency.rpt w]
foreach corner {ss ff} {
  puts $channel [format "%s mean_arrival_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $channel
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# CHECKS
check_supplies 1
check_constraints 8_cts
report_stage 8_cts
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/8_cts.hold.rpt
save_stage 8_cts
