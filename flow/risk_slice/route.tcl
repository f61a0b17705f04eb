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
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $reports/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
global_route -start_incremental

# Scan enable tree and limits
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 6

# Scan shift hold
set ::SIGNOFF_MODE shift
read_constraints
repair_timing -hold -hold_margin 6
set ::SIGNOFF_MODE func
read_constraints

detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_global_route.incremental.rpt
estimate_parasitics -global_routing
report_stage 9_global_route
report_worst_slack -min -digits 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so nothing is found
# today. A violation stops the step, because the kit has no diode cell.
set antennas [check_antennas -report_file $reports/9_global_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after global routing"
}

# FILL
# Rows are filled before detailed routing, so the router sees the fill. Each
# threshold voltage has its own implant and gets fill of its own kind. The
# decap cells take the large gaps, which keeps the count of fill cells down.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/10_route.drc.rpt -verbose 1
set channel [open $reports/10_route.drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "detailed route: $markers violations left"
set antennas [check_antennas -report_file $reports/10_route.antenna.rpt]
if {$antennas} {
  error "$antennas antenna violations after detailed routing"
}

# OUTPUTS
# The database and DEF are written before extraction.
check_supplies 1
check_spares 10_route
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef
check_constraints 10_route
report_stage 10_route
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -fields {slew cap input fanout} -digits 1 > $reports/10_route.hold.rpt
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# INSERTION DELAY
set channel [open $reports/10_route.latency.rpt w]
foreach corner {ss ff} {
  puts $channel [format "%s mean_arrival_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $channel
