source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)

# SESSION
# One corner's timing model (VIEW_CORNER) or one mode's constraints
# (VIEW_MODE) a session, as for the slice. The slices are macros here, timed
# by their own view of the same corner.
set views $::env(VIEWS_DIR)
file mkdir $views
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set corner ""
  set libraries SLOW_LIB_FILES
} else {
  set mode func
  set corner $::env(VIEW_CORNER)
  set libraries [dict get {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES} $corner]
}
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1

# The constraints file has a flow mode of its own, with scan_en free. The
# views take the sign-off modes only.
if {$mode ni {func shift}} {
  error "VIEW_MODE is $mode, not func or shift"
}
set ::SIGNOFF_MODE $mode

proc write_block_sdc {file} {
  set temporary $file.written
  write_sdc $temporary
  set channel [open $temporary]
  set text [read $channel]
  close $channel
  file delete $temporary
  if {![regsub {(?n)^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
    error "write_sdc gave no current_design line in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

if {$corner eq ""} {

  # MODE CONSTRAINTS
  read_constraints
  write_block_sdc $views/mqr_top_$mode.sdc

} else {

  # CONSTRAINTS OF THE MODEL
  # The model is written without the drivers of the inputs, which the chip
  # adds, so that the clock ports' driver is not counted into every arc.
  set channel [open $::env(SDC_FILE)]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] != [llength $lines] - 1} {
    error "expected one set_driving_cell line in $::env(SDC_FILE)"
  }
  set ::env(SDC_FILE) $views/mqr_top_$corner.sdc
  set channel [open $::env(SDC_FILE) w]
  puts $channel [join $kept \n]
  close $channel
  read_constraints

  # TIMING MODEL
  # The model is made without the exceptions that name a -to, which drops
  # the bounds between clk and fab_clk. Every port's arcs relate to its own
  # domain's clock only, so no arc of the model depends on those bounds.
  write_timing_model -library_name mqr_top_$corner -cell_name mqr_top $views/mqr_top_$corner.lib
  foreach clock {clk fab_clk} {
    puts [format "%s %s mean_arrival_ps %.1f" $corner $clock [mean_clock_arrival $clock]]
  }
  write_block_sdc $views/mqr_top_$corner.sdc

  # ABSTRACT AND NETLISTS
  # They do not depend on the corner and are written with the slow view.
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/mqr_top.lef
    write_verilog $views/mqr_top.v
    write_verilog -include_pwr_gnd $views/mqr_top_pg.v
  }
}
