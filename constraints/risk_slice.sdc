set_units -time ps -capacitance fF

# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "risk_slice.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "func"} {
  set period 1034.3
} else {
  set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# Scan enable is held in each mode, so shift paths are timed only in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Every input is driven by a band register of the top, whose long bus wire
# is repaired with buffers of about this drive.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs

# The clock comes from a root clock gate of drive 4 in the band. A buffer of
# that drive stands in for it, because the gate has several clock arcs, of
# which the timers would each pick another.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# Every output is read by one band register above the pins, through a wire
# of up to about 20 um.
set_load 4.0 $outputs

# BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set func_mode [expr {$mode eq "func"}]

# Each budget is the worst of the four slice copies in flat timing of both
# routed levels, at SS and FF, over the top before and after its clock
# gates, with 50 ps added to the maximum and 20 ps taken from the minimum
# (for outputs, the minimum is the time after the edge that the top's hold
# needs, negated), rounded outward to 5 ps. The margins also cover hold that
# reads worse flat than alone. The minimum serves both modes. Shift keeps
# 3.0 ns on the data ports.

# Leg requests, flat 294.4 ps late and 24.4 ps early
set port_group [get_ports {dsp_valid dsp_row* dsp_bank dsp_payload* dsp_tag*}]
set_input_delay {*}$outside -max [expr {$func_mode ? 345.0 : 3000.0}] $port_group
set_input_delay {*}$outside -min 0.0 $port_group

# Fill requests, flat 284.6 and 23.4 ps
set port_group [get_ports {fil_valid fil_row* fil_bank fil_payload*}]
set_input_delay {*}$outside -max [expr {$func_mode ? 335.0 : 3000.0}] $port_group
set_input_delay {*}$outside -min 0.0 $port_group

# Record access requests, flat 274.0 and 23.5 ps
set port_group [get_ports cfg_req_*]
set_input_delay {*}$outside -max [expr {$func_mode ? 325.0 : 3000.0}] $port_group
set_input_delay {*}$outside -min 0.0 $port_group

# Record access responses, flat 220.0 and -34.5 ps
set port_group [get_ports cfg_rsp_*]
set_output_delay {*}$outside -max [expr {$func_mode ? 270.0 : 3000.0}] $port_group
set_output_delay {*}$outside -min -55.0 $port_group

# Decisions, flat 411.1 and -34.3 ps
set port_group [get_ports res_*]
set_output_delay {*}$outside -max [expr {$func_mode ? 465.0 : 3000.0}] $port_group
set_output_delay {*}$outside -min -55.0 $port_group

# Credits and status, flat 356.1 and 10.6 ps
set port_group [get_ports {dsp_credit fil_credit busy clear_done}]
set_output_delay {*}$outside -max [expr {$func_mode ? 410.0 : 3000.0}] $port_group
set_output_delay {*}$outside -min -10.0 $port_group

# Reset, flat 378.1 and 30.8 ps (the gated top of sign-off run 3 brings
# it 92 ps later than routed run 2 did)
set port_group [get_ports rst_n]
set_input_delay {*}$outside -max [expr {$func_mode ? 430.0 : 3000.0}] $port_group
set_input_delay {*}$outside -min 10.0 $port_group

# Scan
# In shift the top's scan pins carry the tester's 3.0 ns, and the wire to
# the slice comes on top of it. scan_en is held in both modes and takes the
# budget of scan_in. Flat 195.9 and -1.3 ps in, 232.7 and 41.5 ps out in
# func, 3092.6 and -3.7 ps in, 3139.0 and 43.9 ps out in shift.
set port_group [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$func_mode ? 250.0 : 3145.0}] $port_group
set_input_delay {*}$outside -min -25.0 $port_group
set port_group [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {$func_mode ? 285.0 : 3190.0}] $port_group
set_output_delay {*}$outside -min 20.0 $port_group
