array set option {-blackboxes {} -threads 4 -effort medium -clock_gating 0 -allowed {}}
array set option $argv
foreach key {-top -files -sdc -out -libs -lefs} {
  if {![info exists option($key)]} {
    puts stderr "usage: synth.tcl -top T -files F.. -sdc S -out DIR -libs L.. -lefs L.. \[-blackboxes M..\] \[-threads N\] \[-effort E\] \[-clock_gating 0|1\] \[-allowed CELLS..\]"
    exit 2
  }
}
set out $option(-out)
set_thread_count $option(-threads)

# LIBRARIES
# Slow corner only. The macros' views come last, because the first file sets the units.
foreach lib $option(-libs) {
  read_liberty $lib
}
foreach lef $option(-lefs) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Fractional drives are barred to ease routing, as in the kit's own flow.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which SDFH replaces.
# Flops stay in RVT, so that the scan swap and the clock tree see one flavour.
# With leaf gating, ICGx1 in RVT stays free to serve as the inferred gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFL* DFFASR* DHL* DLL*}
if {$option(-clock_gating)} {
  set_dont_use {ICGx[2-9]* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
} else {
  set_dont_use {ICG*}
}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# A change for spare cells maps onto their masters alone. Macros and the
# slice's view are not the kit's cells and stay free.
if {[llength $option(-allowed)]} {
  foreach name $option(-allowed) {
    if {![llength [get_lib_cells -quiet $name]]} {
      puts stderr "synth.tcl: no library cell $name"
      exit 2
    }
  }
  set barred {}
  foreach cell [get_lib_cells *_ASAP7_75t_*] {
    if {[get_name $cell] ni $option(-allowed)} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
}

# DESIGN
set boxes {}
foreach box $option(-blackboxes) {
  lappend boxes -blackbox $box
}
read_rtl -top $option(-top) {*}$boxes $option(-files)

# Registers keep their names and stay even where equal or constant, so that
# the sign-off structure check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $option(-top)

# Instantiated clock gates stay, also those whose enable is always on.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(-sdc)

# LEAF CLOCK GATES
# Registers of four bits or more that share an enable get a gate in place of
# their hold multiplexers. The gates' test enables are tied low here and
# moved to scan_en in the scan step.
if {$option(-clock_gating)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 16
}

# BUILD
file mkdir $out/stages
synthesize -effort $option(-effort) -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 20 > $out/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 -fields {fanout cap slew} > $out/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_electrical.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
