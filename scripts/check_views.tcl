proc cannot_run {message} {
  puts "check_views: $message"
  puts FAIL
  exit 2
}

proc fault {message} {
  puts "check_views: $message"
  incr ::faults
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

# A missing view is counted, and the session goes on with the others.
proc present {file} {
  if {[file readable $file]} {
    return 1
  }
  puts "check_views: $file not found"
  incr ::missing
  return 0
}

proc compare_names {what expected found} {
  set absent {}
  foreach name $expected {
    if {$name ni $found} {
      lappend absent $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $absent]} {
    fault "$what lacks [llength $absent] of the database's pins, such as [lrange $absent 0 4]"
  }
  if {[llength $extra]} {
    fault "$what has [llength $extra] pins that the database lacks, such as [lrange $extra 0 4]"
  }
}

proc finish {} {
  if {$::missing} {
    puts FAIL
    exit 2
  }
  if {$::faults} {
    puts "check_views: $::faults faults in the views of $::design"
    puts FAIL
    exit 1
  }
  puts PASS
  exit 0
}

set part [setting CHECK_PART]
set design [setting CHECK_DESIGN]
set views [setting CHECK_VIEWS]
set work [setting CHECK_WORK]
set ports_file $work/ports.txt
set faults 0
set missing 0
file mkdir $work

if {$part eq "layout"} {

  # DATABASE
  # Its terminals, with directions and shapes, are what every view is held
  # against, and are written out for the netlist sessions.
  file delete $ports_file
  set database $views/$design.odb
  if {![file readable $database]} {
    cannot_run "$database not found"
  }
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    cannot_run "$database holds [$block getName], not $design"
  }
  set die [$block getDieArea]
  set terminals [dict create]
  set signals {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    dict set terminals $name [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
    } else {
      lappend signals $name
    }
  }
  if {![llength $signals] || ![llength $supplies]} {
    cannot_run "$database has [llength $signals] signal and [llength $supplies] supply terminals"
  }
  set channel [open $ports_file w]
  puts $channel "instances [llength [$block getInsts]]"
  dict for {name terminal} $terminals {
    puts $channel [list $name [lindex $terminal 0] [lindex $terminal 1]]
  }
  close $channel
  puts "FIGURE ${design}_terminals [llength $signals] signal, [llength $supplies] supply"

  # ABSTRACT
  # Every terminal, supplies included, with its direction and layers, and
  # each signal pin with its exact shapes.
  set lef $views/$design.lef
  if {[present $lef]} {
    if {[catch {read_lef $lef} message]} {
      fault "$lef does not read: $message"
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fault "$lef has no macro $design"
    } else {
      set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
      set height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
      if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fault [format "%s is %.3f x %.3f um, the die %.3f x %.3f um" $lef \
          [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $width $height]
      }
      puts [format "FIGURE %s_abstract_um %.3f x %.3f" $design \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
      set pins [dict create]
      foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
              lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $shapes]]
      }
      compare_names "the abstract" [dict keys $terminals] [dict keys $pins]
      set wrong {}
      dict for {name terminal} $terminals {
        if {![dict exists $pins $name]} {
          continue
        }
        lassign $terminal io sigtype shapes
        lassign [dict get $pins $name] pin_io pin_sigtype pin_shapes
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        set pin_layers [lsort -unique [lmap shape $pin_shapes {lindex $shape 0}]]
        if {$io ne $pin_io || $sigtype ne $pin_sigtype} {
          lappend wrong "$name is $pin_io $pin_sigtype, not $io $sigtype"
        } elseif {$layers ne $pin_layers} {
          lappend wrong "$name is on $pin_layers, not $layers"
        } elseif {$name in $signals && $shapes ne $pin_shapes} {
          lappend wrong "$name has other shapes than in the database"
        }
      }
      if {[llength $wrong]} {
        fault "[llength $wrong] pins of the abstract differ from the database: [join [lrange $wrong 0 4] {; }]"
      }
    }
  }

  # TIMING MODELS
  # Each corner's library carries its corner in its name and the nominal
  # voltage and temperature of the kit's library of that corner. Its cell
  # has the signal terminals as pins and the supplies as supply pins.
  set kit_libraries [setting CHECK_CORNER_LIBS]
  set directions {INPUT input OUTPUT output INOUT bidirect}
  proc nominal {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set head [read $channel 20000]
    close $channel
    foreach name {nom_voltage nom_temperature} {
      if {![regexp "$name\\s*:\\s*(\[-0-9.\]+)" $head -> value]} {
        cannot_run "$file states no $name"
      }
      lappend found $value
    }
    return $found
  }
  foreach corner {ss tt ff} {
    set liberty $views/${design}_$corner.lib
    if {![dict exists $kit_libraries $corner]} {
      cannot_run "CHECK_CORNER_LIBS names no library for $corner"
    }
    if {![present $liberty] || ![present [dict get $kit_libraries $corner]]} {
      continue
    }
    if {[catch {read_liberty $liberty} message]} {
      fault "$liberty does not read: $message"
      continue
    }
    set library ${design}_$corner
    if {$library ni [lmap lib [get_libs *] {get_name $lib}]} {
      fault "$liberty has no library $library"
      continue
    }
    if {![llength [get_lib_cells -quiet $library/$design]]} {
      fault "$liberty has no cell $design"
      continue
    }
    set pins [dict create]
    foreach pin [get_lib_pins -quiet $library/$design/*] {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    compare_names "the $corner model" $signals [dict keys $pins]
    set wrong {}
    foreach name $signals {
      set io [lindex [dict get $terminals $name] 0]
      if {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $directions $io]} {
        lappend wrong "$name is [dict get $pins $name], not [dict get $directions $io]"
      }
    }
    if {[llength $wrong]} {
      fault "[llength $wrong] pins of the $corner model have the wrong direction: [join [lrange $wrong 0 4] {; }]"
    }
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set pg_pins [lsort [regexp -all -inline -- {pg_pin\s*\(\s*"?\w+} $text]]
    set pg_pins [lmap entry $pg_pins {lindex [split $entry {("}] end}]
    compare_names "the $corner model's supply pins" [lsort $supplies] [lsort -unique $pg_pins]
    lassign [nominal $liberty] voltage temperature
    lassign [nominal [dict get $kit_libraries $corner]] kit_voltage kit_temperature
    if {$voltage != $kit_voltage || $temperature != $kit_temperature} {
      fault "the $corner model is at $voltage V and $temperature C, the kit's $corner library at $kit_voltage V and $kit_temperature C"
    }
    puts "FIGURE ${design}_${corner}_model $voltage V $temperature C, [dict size $pins] pins"
  }
  finish

} elseif {$part eq "netlist"} {

  # NETLIST
  # It reads and links on the cells' abstracts, and its ports are the
  # database's signal terminals, or all of them in the netlist with supplies.
  set netlist [setting CHECK_NETLIST]
  set with_supplies [setting CHECK_SUPPLIES]
  foreach file [concat $ports_file [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    if {![file readable $file]} {
      cannot_run "$file not found"
    }
  }
  if {![present $netlist]} {
    finish
  }
  set expected [dict create]
  set channel [open $ports_file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[regexp {^instances (\d+)$} $line -> count]} {
      set instances $count
    } elseif {[llength $line] == 3} {
      lassign $line name io sigtype
      if {$with_supplies || $sigtype ni {POWER GROUND}} {
        dict set expected $name $io
      }
    } else {
      cannot_run "$ports_file: unread line '$line'"
    }
  }
  close $channel
  if {![info exists instances] || ![dict size $expected]} {
    cannot_run "$ports_file has no instance count or no ports"
  }

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
  }
  if {[catch {read_verilog $netlist} message]} {
    fault "$netlist does not read: $message"
    finish
  }
  if {[catch {link_design $design} message]} {
    fault "$netlist does not link as $design: $message"
    finish
  }
  set block [ord::get_db_block]
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
  compare_names $netlist [dict keys $expected] [dict keys $ports]
  set wrong {}
  dict for {name io} $expected {
    if {[dict exists $ports $name] && [dict get $ports $name] ne $io} {
      lappend wrong "$name is [dict get $ports $name], not $io"
    }
  }
  if {[llength $wrong]} {
    fault "[llength $wrong] ports of $netlist have the wrong direction: [join [lrange $wrong 0 4] {; }]"
  }
  set count [llength [$block getInsts]]
  if {$count != $instances} {
    fault "$netlist has $count instances, the database $instances"
  }
  puts "FIGURE [file tail $netlist] [dict size $ports] ports, $count instances"

  # CONSTRAINTS
  # Each mode's file reads on the plain netlist without an error, and an
  # object query that finds nothing counts as one. It defines exactly the
  # block's clocks, and each is known to the timer afterwards.
  if {$with_supplies} {
    finish
  }
  set clocks [lsort [setting CHECK_CLOCKS]]
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::all_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::all_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  foreach mode [setting CHECK_MODES] {
    set sdc $views/${design}_$mode.sdc
    if {![present $sdc]} {
      continue
    }
    if {[catch {read_sdc $sdc} message]} {
      fault "$sdc does not read: $message"
      continue
    }
    set channel [open $sdc]
    set defined [lsort [regexp -all -inline -line -- {^create_clock .*-name \S+} [read $channel]]]
    close $channel
    set defined [lsort [lmap line $defined {lindex $line end}]]
    if {$defined ne $clocks} {
      fault "$sdc defines the clocks {$defined}, not {$clocks}"
    }
    foreach clock $defined {
      if {![llength [all_get_clocks -quiet $clock]]} {
        fault "$sdc: clock $clock is unknown after reading"
      }
    }
    puts "FIGURE [file tail $sdc] clocks $defined"
  }
  finish

} else {
  cannot_run "CHECK_PART is $part, not layout or netlist"
}
