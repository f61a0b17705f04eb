source flow/common/stage.tcl
source flow/mqr_top/scan_chains.tcl
source $::env(FLOW_SETTINGS)

load_stage 4_scan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The clock will be routed on M5, whose resistance is far below the
# platform's mean clock wire.
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
# The top's cells fill a small share of the band and the east strip, so the
# density target sets how tightly they gather around their pins.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# REGISTERS AT THE SLICE INPUTS
# The top times each slice by its view, which allows a slice input far more
# than the slice's budget (the leg requests meet at 780 ps alone against a
# budget of 345 ps). The placer therefore draws a register that drives a
# slice input towards its fan-in: on sign-off run 4 the leg-request valid
# register of u_slice0 stood 167 um east of its pin, over slice 1, and its
# request reached the slice at 428 ps. Each register that drives a slice
# input, through buffers and inverters only, and stands more than
# $slice_pin_reach um aside its pin is moved right above the pin, with the
# buffers and inverters between, keeping its row. Its fan-in then takes the
# longer wire, inside the top's own timing. Legalization follows in the
# placement stage.
proc single_input_cell {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "risk_slice"} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set chain {}
    set driver [net_driver [$pin getNet]]
    while {$driver ne ""} {
      set cell [$driver getInst]
      if {[dict exists $registers [$cell getName]]} {
        break
      }
      if {![single_input_cell $cell]} {
        set driver ""
        break
      }
      lappend chain $cell
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set driver [net_driver [$input getNet]]
    }
    if {$driver eq ""} {
      continue
    }
    set register [$driver getInst]
    set pin_x [[$pin getBBox] xCenter]
    lassign [$register getLocation] x y
    if {abs($x - $pin_x) <= [ord::microns_to_dbu $slice_pin_reach]} {
      continue
    }
    foreach cell [concat [list $register] $chain] {
      lassign [$cell getLocation] cell_x cell_y
      $cell setLocation $pin_x $cell_y
    }
    incr moved
    puts [format "slice input %s/%s: %s moved from x %.3f to %.3f um, with %d cells between" \
      [$inst getName] [[$pin getMTerm] getName] [$register getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_x] [llength $chain]]
  }
}
puts "slice inputs: $moved registers moved to their pins"

# SCAN CHAINS
# Stitched by location once the flops have their places, one set of chains
# for each clock.
set block [ord::get_db_block]
set stitched 0
foreach {clock bits} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set stitched [expr {$stitched + [llength $flops]}]
  stitch_chains [chain_order $flops $scan_band_height] \
    [lmap bit $bits {format "scan_in\[%d\]" $bit}] [lmap bit $bits {format "scan_out\[%d\]" $bit}]
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$stitched != $scan_flops} {
  error "$stitched of $scan_flops scan flops are on a chain"
}

report_stage 5_global_place
save_stage 5_global_place
