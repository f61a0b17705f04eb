source flow/common/stage.tcl
source flow/common/scan.tcl
source $::env(FLOW_SETTINGS)

load_stage 3_pdn

# FLOP SWAP
set swapped [swap_scan_flops scan_en]
puts "scan flops swapped: $swapped"

set plain [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] [lindex $scan_twin_map 0]]
if {[llength $plain]} {
  error "[llength $plain] plain flops are left"
}

# CLOCK GATE TESTS
set gates [connect_clock_gate_tests scan_en]
puts "clock gates moved to scan_en: $gates"

global_connect
check_constraints 4_scan
save_stage 4_scan
