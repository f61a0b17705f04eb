source flow/common/stage.tcl
source flow/mqr_top/checks.tcl
source $::env(FLOW_SETTINGS)

load_stage 5_global_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# SPARE ISLANDS
# Made here, after global placement, and legalized with the design below.
insert_spare_islands $spare_islands

# PORT BUFFERS
# A port that buffer_ports passes by gets its buffer by hand. The port keeps
# its net, which bears the port's name, and the cells on it move to a new
# net behind the buffer. Moving the port instead would leave a net named
# like the port that the netlist writer renames and the parasitics do not,
# and insert_buffer -net would leave an output port on one net with the
# driver's other loads.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $port_buffer]
set index 0
foreach name [unbuffered_ports] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master port_buffer_$index]
  set inner_net [odb::dbNet_create $block port_net_$index]
  incr index
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
}
if {$index} {
  global_connect
  puts "$index ports buffered by hand"
}
check_port_buffers

# The wire between a port and its buffer is kept from later repairs. Hold
# buffers put there would delay every path from the port, the setup-critical
# valid inputs among them, where only the short paths need them.
set clock_ports [clock_ports]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] && [$bterm getName] ni $clock_ports} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
fix_spare_islands

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_port_buffers
check_spare_reach 6_place

# REPORTS
estimate_parasitics -placement
report_stage 6_place
report_checks -path_delay max -group_path_count 5 -format end > $reports/6_place.endpoints.rpt
save_stage 6_place
write_def $results/6_place.def
write_verilog $results/6_place.v
