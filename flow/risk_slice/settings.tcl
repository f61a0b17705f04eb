# FLOORPLAN
set site_name asap7sc7p5t
set core_utilization 0.52

# The core lies this far inside the die at the north and south edges, so that
# the rails and their vias stay inside it. The margin is on both the row grid
# (0.27 um) and the grid of the SRAM pins (0.048 um).
set core_margin_y 2.16
set macro_halo 2.0                      ;# um, rows kept clear around every SRAM

# SRAM columns, listed north to south. Bank 0 is flipped so that its pins face
# east into the logic, bank 1 keeps its pins on the west side of the macro.
set macro_columns {
  west MY {u_bank0_quote u_bank0_position u_bank0_param}
  east R0 {u_bank1_quote u_bank1_position u_bank1_param}
}

# The fakeram pins sit on M4 tracks only where the macro's y is on this grid.
set macro_grid_y 0.048

# PINS
# One order for all four copies, west to east, bit 0 first.
set pin_order {
  dsp_valid dsp_row dsp_bank dsp_payload dsp_tag
  fil_valid fil_row fil_bank fil_payload
  cfg_req_valid cfg_req_write cfg_req_row cfg_req_bank cfg_req_field cfg_req_wdata
  cfg_rsp_valid cfg_rsp_rdata
  res_valid res_kind res_tag res_decision res_reason res_status res_key res_side res_qty
  dsp_credit fil_credit busy clear_done
  clk rst_n scan_en scan_in scan_out
}
set pin_layer M5
set pin_pitch 0.144                     ;# three M5 tracks

# TAPS AND POWER
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set power_pin_layer M6

# Straps in VDD and VSS pairs: layer {width spacing pitch offset}, in um.
set straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
}
set pin_strap_clearance 0.1             ;# um between a signal pin and an M5 strap
set pin_access_layers {M4 M6}           ;# kept free above the pin row

# LAYERS
# The slice owns M1 to M6. M1 carries the cells' pins and rails, so the
# router's tracks start on M2.
set layer_stack {M1 M6}
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set vt_flavours {RVT {_R$} LVT {_L$} SLVT {_SL$}}

# Repair keeps to the cells that synthesis may use, with flops in RVT only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASR* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# SPARE CELLS
# Islands of 16 RVT cells for metal-only changes (flow/common/spares.tcl):
# the design's scan flop three times, as the slice has no clock gates. Four
# columns of eight, 14 um and 24 um apart, over the logic between the banks
# from the south end of the registers to the pins, with the outer columns
# beside the banks' check pipeline: no register more than 19 um from an
# island on release 1.1's placement, and 32 islands hold 2.1% of the
# slice's cell area (Plan of pahang-mqr, section Release 2.0: spare
# cells).
set spare_flop SDFHx1_ASAP7_75t_R
set spare_extra {flop2 SDFHx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_reach 30.0                     ;# um, Manhattan, register to island
set spare_islands {}
foreach x {24 38 52 66} {
  for {set row 0} {$row < 8} {incr row} {
    lappend spare_islands $x [expr {36 + 24 * $row}]
  }
}
