# SPARES OF AN ECO
# An ECO starts from a routed top whose inventory (spares.tsv) holds every
# free spare as placement left it. A spare that the change puts to use
# becomes a design cell: it leaves the inventory and is listed in
# spares_used.tsv. Every other spare must stay as placed, tied and
# unloaded. Both files are written beside the ECO's databases, so that the
# next change starts from them. The flow's own check treats stages numbered
# below 6 as unplaced, so the ECO's stages save through save_eco_stage.

proc read_inventory {file} {
  if {![file exists $file]} {
    error "spares: no inventory $file"
  }
  set channel [open $file]
  set inventory [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name master x y orient
    dict set inventory $name [list $master $x $y $orient]
  }
  close $channel
  return $inventory
}

proc start_inventory {} {
  return [file dirname $::env(ECO_START_DB)]/spares.tsv
}

proc read_used {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend names [lindex [split $line "\t"] 0]
    }
  }
  close $channel
  return $names
}

# Spares that an earlier ECO used are design cells, listed in the start's
# spares_used.tsv, and this change's list repeats them.
proc earlier_spares {} {
  return [read_used [file dirname $::env(ECO_START_DB)]/spares_used.tsv]
}

proc used_spares {} {
  set earlier [earlier_spares]
  return [lmap name [read_used $::results/spares_used.tsv] {if {$name in $earlier} continue; set name}]
}

# A change that uses no spare passes the start's list of used spares on.
proc write_eco_inventory {used} {
  set start [read_inventory [start_inventory]]
  foreach name $used {
    if {![dict exists $start $name]} {
      error "spares: $name is not in the start's inventory"
    }
  }
  set channel [open $::results/spares.tsv w]
  puts $channel "# name master x y orient (DBU), the start's inventory less [llength $used] spares used, written by eco/spares.tcl"
  dict for {name item} $start {
    if {$name ni $used} {
      puts $channel [join [list $name {*}$item] "\t"]
    }
  }
  close $channel
  set earlier [file dirname $::env(ECO_START_DB)]/spares_used.tsv
  if {![llength $used]} {
    file delete $::results/spares_used.tsv
    if {[file exists $earlier]} {
      file copy $earlier $::results/spares_used.tsv
    }
  }
}

proc check_eco_spares {stage} {
  set expected [read_inventory $::results/spares.tsv]
  set start [read_inventory [start_inventory]]
  set used [used_spares]
  set earlier [earlier_spares]
  set faults {}
  set seen [dict create]
  foreach inst [spare_insts] {
    set name [$inst getName]
    dict set seen $name 1
    if {$name in $earlier} {
      continue
    }
    if {$name in $used} {
      set item [dict get $start $name]
    } elseif {[dict exists $expected $name]} {
      set item [dict get $expected $name]
    } else {
      lappend faults "$name is not in the inventory"
      continue
    }
    lassign $item master x y orient
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name resized from $master to [[$inst getMaster] getName]"
    }
    if {$ix != $x || $iy != $y || [$inst getOrient] ne $orient} {
      lappend faults "$name moved from ($x $y $orient) to ($ix $iy [$inst getOrient])"
    }
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$name in $used} {
      continue
    }
    regexp {^(spare_[0-9]+)_} $name -> island
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set tied [expr {[$mterm getIoType] eq "INPUT" || [string match *_tie $name]}]
      if {$tied && $net_name ne "${island}_tielo"} {
        lappend faults "$name/[$mterm getName] is on '$net_name', not ${island}_tielo"
      } elseif {!$tied && $net_name ne ""} {
        lappend faults "$name/[$mterm getName] drives $net_name"
      }
    }
  }
  foreach name [concat [dict keys $expected] $used] {
    if {![dict exists $seen $name]} {
      lappend faults "$name was removed"
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "spares: [llength $faults] faults at $stage"
  }
  puts "spares: [dict size $expected] cells as placed, [llength $used] used by this change, at $stage"
}

proc save_eco_stage {name} {
  check_eco_spares $name
  write_db $::results/$name.odb
}
