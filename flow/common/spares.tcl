# SPARE CELLS
# Islands of spare cells for later metal-only changes (Plan of pahang-mqr,
# section Release 2.0: spare cells). Each island is a TIELO and the level's
# cells, named spare_<island>_<cell>. Every input of every spare, clock and
# scan pins included, is on the island's tie net spare_<island>_tielo, and
# every output is left without a net. The islands are made after global
# placement, legalized with the design, then fixed. No later stage may
# resize, move or remove one, and every stage from placement on holds them
# against the inventory that placement writes.

# Cells of an island, in the order laid out, as name and master. The level's
# settings give spare_flops (the design's scan flop) and spare_extra (the
# sixteenth cell: the design's clock gate at the top, a third scan flop in
# the slice).
proc spare_island_cells {} {
  set cells {
    inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
    buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
  }
  lappend cells flop0 $::spare_flop flop1 $::spare_flop
  lappend cells {*}$::spare_extra
  lappend cells tie $::spare_tie
  return $cells
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Instances of the block that are not spares, for the scripts that walk
# registers, scan flops and clock gates.
proc design_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc spare_insts {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Flops and clock gates among the spares have no dont_touch: the clock tree
# builder stops on a dont_touch register. Their clock pins are tied, so they
# are the sink of no tree.
proc spare_is_sequential {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]}]
}

# Makes every island at its centre (um). Cells lie in two rows, the first
# half of the list on the row at the centre and the rest on the row above,
# each row centred; legalization moves them onto sites.
proc insert_spare_islands {centres} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height 0.27
  set cells [spare_island_cells]
  set half [expr {([llength $cells] / 2 + 1) / 2 * 2}]
  set rows [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]]
  set island 0
  foreach {cx cy} $centres {
    set prefix [format "spare_%02d" $island]
    set tie_master [$db findMaster $::spare_tie]
    foreach {name master_name} $cells {
      if {[$db findMaster $master_name] eq "NULL"} {
        error "spare cell $master_name is not loaded"
      }
    }
    set tie_net [odb::dbNet_create $block ${prefix}_tielo]
    set row_index 0
    foreach row $rows {
      set width 0.0
      foreach {name master_name} $row {
        set width [expr {$width + [[$db findMaster $master_name] getWidth] / double($dbu)}]
      }
      set x [expr {$cx - $width / 2.0}]
      set y [expr {$cy + $row_index * $row_height}]
      foreach {name master_name} $row {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          } elseif {$name eq "tie"} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth] / double($dbu)}]
      }
      incr row_index
    }
    incr island
  }
  global_connect
  # Combinational spares, ties and tie nets are kept from every repair.
  foreach inst [spare_insts] {
    if {![spare_is_sequential [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tielo [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  puts "spares: $island islands, [llength [spare_insts]] cells"
  return $island
}

# After legalization: every spare fixed, and the inventory written for the
# later stages.
proc fix_spare_islands {} {
  set block [ord::get_db_block]
  set channel [open $::results/spares.tsv w]
  puts $channel "# name master x y orient (DBU), written by flow/common/spares.tcl at placement"
  foreach inst [lsort -command spare_order [spare_insts]] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
  }
  close $channel
}

proc spare_order {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Every stage: before placement no spare may exist; from placement on the
# spares are those of the inventory, each with its master, place and
# orientation, fixed, inputs on its island's tie net and outputs unloaded.
proc check_spares {stage} {
  set found [spare_insts]
  regexp {^([0-9]+)_} $stage -> number
  if {[info exists number] && [scan $number %d] < 6} {
    if {[llength $found]} {
      error "spares: [llength $found] spare cells exist before placement"
    }
    return
  }
  set file $::results/spares.tsv
  if {![file exists $file]} {
    error "spares: no inventory $file"
  }
  set channel [open $file]
  set expected [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name master x y orient
    dict set expected $name [list $master $x $y $orient]
  }
  close $channel
  set faults {}
  set seen [dict create]
  foreach inst $found {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $expected $name]} {
      lappend faults "$name is not in the inventory"
      continue
    }
    lassign [dict get $expected $name] master x y orient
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
    regexp {^(spare_[0-9]+)_} $name -> island
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$mterm getIoType] eq "INPUT" && $net_name ne "${island}_tielo"} {
        lappend faults "$name/[$mterm getName] is on '$net_name', not ${island}_tielo"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match *_tie $name]} {
          if {$net_name ne "${island}_tielo"} {
            lappend faults "$name/[$mterm getName] is on '$net_name', not ${island}_tielo"
          }
        } elseif {$net_name ne ""} {
          lappend faults "$name/[$mterm getName] drives $net_name"
        }
      }
    }
  }
  dict for {name data} $expected {
    if {![dict exists $seen $name]} {
      lappend faults "$name was removed"
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "spares: [llength $faults] faults at $stage"
  }
  puts "spares: [llength $found] cells as placed, at $stage"
}

# Distance rule: every register of the level (spares left out) within
# spare_reach um, Manhattan, of an island, centre to centre. An island's
# centre is the middle of its cells' bounding box.
proc check_spare_reach {stage} {
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach inst [spare_insts] {
    regexp {^(spare_[0-9]+)_} [$inst getName] -> island
    set box [$inst getBBox]
    if {[dict exists $boxes $island]} {
      lassign [dict get $boxes $island] x0 y0 x1 y1
      dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  dict for {island box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
  }
  if {![llength $centres]} {
    error "spares: no island to measure the reach from"
  }
  set worst 0.0
  set worst_name ""
  set count 0
  foreach inst [design_insts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best ""
    foreach {cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_name [$inst getName]
    }
  }
  set worst_um [ord::dbu_to_microns [expr {round($worst)}]]
  puts [format "spares: %d islands, %d registers, farthest %.1f um from an island (%s), at %s" \
    [dict size $boxes] $count $worst_um $worst_name $stage]
  if {$worst_um > $::spare_reach} {
    error "spares: register $worst_name is [format %.1f $worst_um] um from the nearest island, over $::spare_reach um"
  }
}
