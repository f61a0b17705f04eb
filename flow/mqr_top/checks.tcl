# CONSTRAINTS WITH THE TREE
# Once inputs count from a register's clock pin, check_setup lists the
# input ports that nothing reads as unconstrained endpoints. Those are
# counted and passed by, every other finding stops the step.
proc check_constraints_with_tree {name} {
  set report $::reports/$name.check_setup.rpt
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set block [ord::get_db_block]
  set section ""
  set unread {}
  set constant 0
  set found {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> section] || [string trim $line] eq ""} {
      continue
    }
    set item [string trim $line]
    if {[string match "  *" $line] && [held_constant $item]} {
      incr constant
      continue
    }
    if {$section in {"unconstrained endpoint" "unconstrained endpoints"} && [string match "  *" $line]} {
      set bterm [$block findBTerm $item]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
        lappend unread $item
        continue
      }
    }
    lappend found "$section: $item"
  }
  puts "input ports that nothing reads: [llength $unread]; pins held constant: $constant"
  if {[llength $found]} {
    puts [join [lrange $found 0 19] \n]
    error "check_setup found gaps in the constraints, see $report"
  }
}

# PORT BUFFERS
# Every port that switches meets exactly one buffer. Clock inputs, inputs
# that nothing reads and outputs tied to a constant are left out.
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc unbuffered_ports {} {
  set clock_ports [clock_ports]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc check_port_buffers {} {
  set found [unbuffered_ports]
  if {[llength $found]} {
    error "[llength $found] ports have no buffer of their own, such as [lrange $found 0 4]"
  }
  puts "every switching port has a buffer of its own"
}
