# FLOORPLAN
set site_name asap7sc7p5t
set die_margin 2.16                     ;# um, die edge to core, on the site and row grids
set slice_channel 10.0                  ;# um, plain channel between neighbouring slices
set east_strip 50.0                     ;# um, ring buffers and egress logic
set die_aspect 1.6
set buffer_gap 1.08                     ;# um, between the two ring buffers
set macro_halo 2.16                     ;# um, rows kept clear around every macro
set min_row_width 15.0                  ;# um, shorter row pieces get no taps

# Slice origins lie on this grid, where the site grid and the M5 pin tracks
# meet, so that the pins of every copy fall on the top's tracks.
set slice_grid_x 0.432
set buffer_grid_y 0.048                 ;# fakeram pins on M4 tracks

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells. M8
# follows the slices' M6 pin straps, M9 runs under the bump columns, and M7
# straps under the M9 straps join M6 to M8 at their crossings. Joining M6
# and M8 directly would lay an M7 bar along every strap, across the M7
# signal tracks.
set m5_strap {0.12 0.072 5.4}           ;# width, spacing, pitch
set m7_width 0.544
set m8_width 0.48                       ;# um, below the width at which M8 needs wide spacing
set m9_strap {1.6 3.4 10.0}             ;# width, spacing, pitch
set bump_pitch 25.0                     ;# um, neighbouring bumps of a row, VDD and VSS alternating
set bump_row_pitch 50.0
set bump_pad 16.0
set bump_edge 2.0                       ;# um, least distance of a pad from the die edge
set cut_pitch_m6_m7 0.078               ;# V6 and V7 cuts stand 46 nm apart
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set slice_pin_reach 20.0                ;# um, most that a register driving a slice input may stand aside its pin
set port_buffer BUFx2_ASAP7_75t_R
set vt_flavours {RVT {_R$} LVT {_L$} SLVT {_SL$}}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASR* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# SCAN
# Top chains by clock, as bits of scan_in and scan_out. The slices' chains
# are wired in the netlist.
set scan_chains {clk {0 1 2 3 4} fab_clk {5}}
set scan_band_height 10.0               ;# um, rows of the chain order

# SPARE CELLS
# Islands of 16 RVT cells for metal-only changes (flow/common/spares.tcl),
# with the design's clock gate as the sixteenth cell. Three staggered rows,
# 32 um pitch, over the logic band north of the slices; two staggered
# columns over the east strip beside the ring buffers; one more island each
# at the AHB slave, the dispatcher, the packer and the reject merge. None in
# the channels between slices or in a macro halo. On release 1.1's
# placement no register is more than 23 um from an island; 57 islands hold
# 3.4% of the top's cell area (Plan of pahang-mqr, section Release 2.0:
# spare cells).
set spare_flop SDFHx1_ASAP7_75t_R
set spare_extra {icg ICGx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_reach 30.0                     ;# um, Manhattan, register to island
set spare_islands {}
for {set x 20} {$x < 470} {incr x 32} {
  lappend spare_islands $x 226 $x 283
  if {$x + 16 < 470} {
    lappend spare_islands [expr {$x + 16}] 254
  }
}
foreach y {76 106 136 166 196} {
  lappend spare_islands 448 $y
}
foreach y {91 121 151 181} {
  lappend spare_islands 464 $y
}
lappend spare_islands 236 288 146 240 306 242 174 242
