source flow/common/stage.tcl
source flow/common/floorplan.tcl
source $::env(FLOW_SETTINGS)

read_layout_views
read_libraries
read_verilog $results/synth.v
link_design $design

# BLOCKS
# Slices and ring buffers are found by their masters, in name order.
set block [ord::get_db_block]
set slices {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "risk_slice"} {
    lappend slices $inst
  } elseif {[string match fakeram_* $master]} {
    lappend buffers $inst
  }
}
if {[llength $slices] != 4 || [llength $buffers] != 2} {
  error "expected 4 slices and 2 ring buffers, found [llength $slices] and [llength $buffers]"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set slices [lsort -command $by_name $slices]
set buffers [lsort -command $by_name $buffers]

read_constraints
check_constraints 2_floorplan

# DIE SIZE
# The row of slices and the east strip set the width, the aspect sets the
# height, and the band takes what lies above the slices.
set site [find_site $site_name]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

set core_width [expr {4 * ($slice_width + $slice_channel) + $east_strip}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin}]
set core_height [expr {$die_width / $die_aspect - 2 * $die_margin}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLICES
# One row on the south edge, all R0, the first flush with the core corner.
set slice_x {}
set x $die_margin
foreach slice $slices {
  set x [expr {ceil($x / $slice_grid_x - 1e-6) * $slice_grid_x}]
  lappend slice_x $x
  place_macro -macro_name [$slice getName] -location [list $x $die_margin] -orientation R0 -exact
  set x [expr {$x + $slice_width + $slice_channel}]
}
set slice_top [expr {$die_margin + $slice_height}]
set slice_east [expr {[lindex $slice_x end] + $slice_width}]

# RING BUFFERS
# Stacked at the west side of the east strip with the upper one level with
# the slices' top, and mirrored so that their pins face the egress logic.
set buffer_x [expr {ceil(($slice_east + $slice_channel) / $slice_grid_x - 1e-6) * $slice_grid_x}]
set y [expr {floor(($slice_top - $buffer_height) / $buffer_grid_y + 1e-6) * $buffer_grid_y}]
foreach buffer $buffers {
  place_macro -macro_name [$buffer getName] -location [list $buffer_x $y] -orientation MY -exact
  set y [expr {floor(($y - $buffer_gap - $buffer_height) / $buffer_grid_y + 1e-6) * $buffer_grid_y}]
}

# CHANNELS
# Row pieces in the channels would be too short for taps, so they are cut
# around the macros' halos. The channel west of the buffers also reaches
# below them, so its rows are cut out by hand first.
set dbu [$block getDefUnits]
set channel_west [expr {round($slice_east * $dbu)}]
set channel_east [expr {round($buffer_x * $dbu)}]
set channel_top [expr {round(($slice_top + $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_top || [$box xMax] <= $channel_west || [$box xMin] >= $channel_east} {
    continue
  }
  set row_site [$row getSite]
  set step [$row getSpacing]
  set pieces [list [list [$box xMin] [expr {($channel_west - [$box xMin]) / $step}]]]
  set east_start [expr {[$box xMin] + (($channel_east - [$box xMin] + $step - 1) / $step) * $step}]
  lappend pieces [list $east_start [expr {([$box xMax] - $east_start) / $step}]]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  foreach piece $pieces suffix {west east} {
    lassign $piece x sites
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$suffix $row_site $x $y $orient HORIZONTAL $sites $step
    }
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ROOT CLOCK GATES
# Each slice's root gate stands in the lowest band row right above the
# slice's clock pin, so that the gated clock reaches the slice on a short
# wire and the tree balances the gates, not their long outputs.
set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    lappend placed_boxes [$inst getBBox]
  }
}
foreach slice $slices {
  set clock_net [[$slice findITerm clk] getNet]
  set gate ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock pin of [$slice getName] is not driven by a clock gate"
  }
  set pin_x [[[$slice findITerm clk] getBBox] xCenter]
  set gate_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_top && [$box xMin] <= $pin_x && [$box xMax] > $pin_x
        && ($gate_row eq "" || [$box yMin] < [[$gate_row getBBox] yMin])} {
      set gate_row $row
    }
  }
  set row_box [$gate_row getBBox]
  set step [$gate_row getSpacing]
  set width [[$gate getMaster] getWidth]
  set x [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $step) * $step}]
  set y [$row_box yMin]
  set free 0
  while {!$free} {
    set free 1
    foreach box $placed_boxes {
      if {[$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set free 0
        set x [expr {$x + $step}]
        break
      }
    }
  }
  $gate setOrient [$gate_row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  puts [format "root gate %s at %.3f %.3f" [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# PINS
# Every signal pin stands exactly where release 1.1 has it, so that a new
# base keeps the abstract that integration holds. The list was written from
# release 1.1's routed top; that layout took the regions of release 1.0
# (host links on the west edge level with the band, MAC egress on the east
# edge level with the egress logic, AHB, clocks, resets and scan on the
# north, the clock at the middle of the north edge).
set band_top [expr {$die_height - $die_margin}]
source flow/mqr_top/pins.tcl

# SUMMARY
set channels {}
for {set i 1} {$i < 4} {incr i} {
  lappend channels [format %.3f [expr {[lindex $slice_x $i] - [lindex $slice_x $i-1] - $slice_width}]]
}
lappend channels [format %.3f [expr {$buffer_x - $slice_east}]]
puts [format "die %.3f x %.3f um (aspect %.2f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "slices %.3f x %.3f um, channels %s um, band %.3f um, east strip %.3f um" \
  $slice_width $slice_height $channels [expr {$band_top - $slice_top}] [expr {$die_margin + $core_width - $buffer_x}]]

report_design_area
save_stage 2_floorplan
write_def $results/2_floorplan.def
