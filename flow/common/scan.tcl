# Plain flop masters and their scan twins on this kit, as a regexp and its substitution.
set scan_twin_map {{^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}}

proc scan_twin {master} {
  lassign $::scan_twin_map pattern twin_name
  if {![regexp $pattern [$master getName]]} {
    return $master
  }
  set twin [[ord::get_db] findMaster [regsub $pattern [$master getName] $twin_name]]
  if {$twin eq "NULL"} {
    error "no scan twin of [$master getName] is loaded"
  }
  return $twin
}

# Every plain flop becomes its scan twin, with the enable on the scan port.
# Until the chains are stitched each scan input reads the flop's own output,
# so that no input floats and shift mode only inverts each flop in place.
# The twin has two pins more, so the instance is made anew under its old name.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq $master} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {![dict exists $nets QN]} {
      dict set nets QN [odb::dbNet_create $block "${name}_scan_loop"]
    }
    dict set nets SI [dict get $nets QN]
    dict set nets SE $enable
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    incr count
  }
  return $count
}

# Clock gates that synthesis infers have their test enable tied low, which
# would stop the chains behind them in shift. Each is moved to the scan
# enable, and tie cells that are left without a load are removed.
proc connect_clock_gate_tests {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq $enable} {
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIELO* [[$driver getMaster] getName]]} {
          lappend ties $driver
        } elseif {[$iterm isOutputSignal]} {
          error "test enable of [$inst getName] is driven by [$driver getName], not a tie cell"
        }
      }
      $test disconnect
    }
    $test connect $enable
    incr count
  }
  foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  return $count
}
