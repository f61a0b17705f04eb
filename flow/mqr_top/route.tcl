source flow/common/stage.tcl
source flow/common/power.tcl
source flow/mqr_top/checks.tcl
source $::env(FLOW_SETTINGS)

# CORNERS
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# GLOBAL ROUTE
global_route -congestion_report_file $reports/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0

# As after the tree, hold repair leaves 40 ps of setup slack.
repair_timing -hold -hold_margin 6 -setup_margin 40
set ::SIGNOFF_MODE shift
read_constraints
repair_timing -hold -hold_margin 6 -setup_margin 40
set ::SIGNOFF_MODE func
read_constraints
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_global_route.incremental.rpt
estimate_parasitics -global_routing

# SECOND ROUND
# Rerouting the repaired nets can take back what the repair gained: after
# the slice input registers moved, the rej_ready paths fell from +22.6 ps
# in the repair's estimate to -38.4 ps on the new routes, one of them
# through a hold buffer that the shift mode's hold repair had put on a
# func-critical input. Where the new routes miss setup, setup repair runs
# again on them, keeping every buffer (hold buffers included), and hold is
# repaired again in both modes with the same setup margin.
if {[worst_slack -max] < 0} {
  puts [format "second round: setup slack %.1f ps on the new routes" [worst_slack -max]]
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -skip_buffer_removal
  repair_timing -hold -hold_margin 6 -setup_margin 40
  set ::SIGNOFF_MODE shift
  read_constraints
  repair_timing -hold -hold_margin 6 -setup_margin 40
  set ::SIGNOFF_MODE func
  read_constraints
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_global_route.second.rpt
  estimate_parasitics -global_routing
}
report_stage 9_global_route
report_worst_slack -min -digits 1
check_port_buffers

# ANTENNAS
# The kit's technology LEF states no antenna rules, so nothing is found
# today. A violation left after repair stops the step.
repair_antennas
set antennas [check_antennas -report_file $reports/9_global_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after global routing"
}

# FILL
# Fill of every threshold voltage is offered, because each has its own
# implant layer.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/10_route.drc.rpt -verbose 1
set_thread_count 4
set channel [open $reports/10_route.drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations: $router_violations"
set antennas [check_antennas -report_file $reports/10_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after detailed routing"
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
check_supplies 1
save_stage 10_route
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef
check_constraints_with_tree 10_route
report_stage 10_route
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/10_route.hold.rpt

# SKEW ACROSS THE LEVELS
# Each slice pin's arrival plus the slice's insertion delay, against the
# mean arrival at the top's registers.
set slice_latency [dict create]
set channel [open $::env(SLICE_LATENCY)]
foreach line [split [string trim [read $channel]] \n] {
  if {![regexp {^(ss|ff) mean_arrival_ps ([0-9.]+)$} [string trim $line] -> corner value]} {
    error "$::env(SLICE_LATENCY): unread line '$line'"
  }
  dict set slice_latency $corner $value
}
close $channel

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin ($corner)"
  }
  expr {($early + $late) / 2.0}
}

set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "risk_slice"} continue
  $inst getName
}]]
set channel [open $reports/10_route.alignment.rpt w]
foreach corner {ss ff} {
  set times {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro] && ![get_property [$pin instance] is_memory]} {
      lappend times [rise_arrival [get_full_name $pin] $corner]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [mean_clock_arrival clk $corner]
  set row [format "routed   %s  top registers %.1f / %.1f / %.1f ps, slices" $corner $low $mean $high]
  foreach slice $slices {
    set offset [expr {[rise_arrival $slice/clk $corner] + [dict get $slice_latency $corner] - $mean}]
    append row [format " %+.1f" $offset]
    set low [expr {min($low, $mean + $offset)}]
    set high [expr {max($high, $mean + $offset)}]
  }
  append row [format ", across the levels %.1f ps" [expr {$high - $low}]]
  puts $row
  puts $channel $row
}
close $channel
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_skew -include_internal_latency -digits 1

# A layout with router violations is no result of this step. The make
# recipe then removes the DEF and leaves the database for a look.
if {$router_violations} {
  error "$router_violations router violations, see $reports/10_route.drc.rpt"
}
