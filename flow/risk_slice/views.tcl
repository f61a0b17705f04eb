source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)

# SESSION
# A session writes either one corner's timing model (VIEW_CORNER) or one
# mode's constraints (VIEW_MODE). One corner a session: with two loaded, the
# fast view would take the slow clock-to-output and hide hold misses at the
# top. Each mode also has a session of its own, so that nothing of one mode's
# constraints can stay in the other's file.
set views $results/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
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
set ::SIGNOFF_MODE $mode

# The port budgets are written as numbers against their reference register,
# so that the file loads in a timer without the sign-off helper.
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
  write_block_sdc $views/risk_slice_$mode.sdc

} else {

  # CONSTRAINTS OF THE MODEL
  # The model is written without the drivers of the ports. The clock port's
  # driver would otherwise be counted into every arc, and the top adds its own.
  set channel [open $::env(SDC_FILE)]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] != [llength $lines] - 2} {
    error "expected two set_driving_cell lines in $::env(SDC_FILE)"
  }
  set ::env(SDC_FILE) $views/risk_slice_$corner.sdc
  set channel [open $::env(SDC_FILE) w]
  puts $channel [join $kept \n]
  close $channel
  read_constraints

  # TIMING MODEL
  write_timing_model -library_name risk_slice_$corner -cell_name risk_slice $views/risk_slice_$corner.lib
  puts [format "%s mean_arrival_ps %.1f" $corner [mean_clock_arrival clk]]
  write_block_sdc $views/risk_slice_$corner.sdc

  # ABSTRACT AND NETLISTS
  # They do not depend on the corner and are written with the slow view.
  # The routing blockages along the pin row only kept the slice's own wires
  # off it, and are taken out first. Note that the abstract blocks each of
  # M1 to M6 over the whole die all the same, so the strip is not open to
  # the top's wires either way.
  if {$corner eq "ss"} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
      odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef -bloat_occupied_layers $views/risk_slice.lef
    write_verilog $views/risk_slice.v
    write_verilog -include_pwr_gnd $views/risk_slice_pg.v
  }
}
