source flow/common/stage.tcl
source flow/common/power.tcl
source $::env(FLOW_SETTINGS)

load_stage 5_global_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SPARE ISLANDS
# Made here, after global placement, and legalized with the design below.
insert_spare_islands $spare_islands

# PORT BUFFERS
buffer_ports -buffer_cell $port_buffer

# REPAIR
repair_design
repair_timing -setup -setup_margin 0

# LEGALIZE
detailed_placement
fix_spare_islands
check_spare_reach 6_place
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_supplies 1
check_constraints 6_place
report_stage 6_place
save_stage 6_place
write_def $results/6_place.def
write_verilog $results/6_place.v
