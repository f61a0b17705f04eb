source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)

load_stage 6_place
set block [ord::get_db_block]

# The top's chains are stitched by location after global placement. This
# step traces them as placement left them and stops on any fault, so that
# the clock tree is built only on a scan design that shifts.
set enable_fanout_limit 64              ;# loads on one net of the enable tree

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  $bterm getNet
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The port that a clock pin's net comes from, through buffers and gates.
proc clock_source {net} {
  while 1 {
    set port [input_port $net]
    if {$port ne "NULL"} {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

# TOP CHAINS
# Each chain is traced back from its scan output through buffers, inverters
# and flops to its scan input. ASAP7's scan flop has QN only, so every flop
# inverts once and any other inverters must come in pairs.
set report [open $reports/7_stitch.chains.rpt w]
set on_chain [dict create]
set clock_counts {}
foreach {clock bits} $scan_chains {
  foreach bit $bits {
    set in_port "scan_in\[$bit\]"
    set out_port "scan_out\[$bit\]"
    set net [port_net $out_port]
    set members {}
    set inverters 0
    while 1 {
      set port [input_port $net]
      if {$port ne "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "chain to $out_port: net [$net getName] has no driver"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[dict exists $on_chain [$inst getName]]} {
          error "flop [$inst getName] is on two chains"
        }
        dict set on_chain [$inst getName] $bit
        lappend members $inst
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        if {[string match INV* $master]} {
          incr inverters
        }
        set net [[$inst findITerm A] getNet]
      } else {
        error "chain to $out_port passes [$inst getName] ($master)"
      }
    }
    if {[$port getName] ne $in_port} {
      error "chain to $out_port starts at [$port getName]"
    }
    if {$inverters % 2} {
      error "chain to $out_port has $inverters inverters besides its flops"
    }
    if {![llength $members]} {
      error "chain to $out_port holds no flop"
    }

    # One clock a chain. The flop nearest the scan output ends the chain, and
    # a synchronizer's first stage there would shift out a metastable value.
    foreach flop $members {
      set source [clock_source [[$flop findITerm CLK] getNet]]
      if {$source ne $clock} {
        error "chain to $out_port holds [$flop getName] on $source, not $clock"
      }
    }
    set last [[lindex $members 0] getName]
    if {[string match *stage1* $last]} {
      error "chain to $out_port ends on the synchronizer stage $last"
    }
    dict lappend clock_counts $clock [llength $members]
    puts $report [format "%-12s %-12s %-8s %5d flops, last %s" $in_port $out_port $clock [llength $members] $last]
  }
}

# Spare flops, tied and unloaded, join no chain until an ECO uses one.
set scan_flops 0
foreach inst [design_insts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    error "plain flop [$inst getName] ($master) is left"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
}
if {[dict size $on_chain] != $scan_flops} {
  error "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}

# Chains of one clock are balanced within 10% of their mean length.
dict for {clock counts} $clock_counts {
  set mean [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}]
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 0.1 * $mean} {
    error "chains on $clock are not balanced within 10%: $counts"
  }
}

# SLICE CHAINS
# The bits above the top's own pass straight through the slice pins, one
# group a slice in slice order, with nothing but buffers between port and
# pin.
proc source_of {net} {
  while 1 {
    set port [input_port $net]
    if {$port ne "NULL"} {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set top_bits [concat {*}[dict values $scan_chains]]
set first_bit [expr {[tcl::mathfunc::max {*}$top_bits] + 1}]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "risk_slice"} continue
  $inst getName
}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "expected the slices u_slice0 to u_slice3, found: $slices"
}
set slice_chains [llength [lsearch -all [lmap mterm [[[$block findInst u_slice0] getMaster] getMTerms] {$mterm getName}] {scan_in\[*}]]
set port_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$first_bit + 4 * $slice_chains != $port_count} {
  error "$port_count scan inputs, but [llength $top_bits] top chains and 4 slices of $slice_chains"
}
for {set slice 0} {$slice < 4} {incr slice} {
  set inst [$block findInst u_slice$slice]
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set bit [expr {$first_bit + $slice_chains * $slice + $chain}]
    set source [source_of [[$inst findITerm "scan_in\[$chain\]"] getNet]]
    if {$source ne "scan_in\[$bit\]"} {
      error "u_slice$slice/scan_in\[$chain\] reads $source, not scan_in\[$bit\]"
    }
    set source [source_of [port_net "scan_out\[$bit\]"]]
    if {$source ne "u_slice$slice/scan_out\[$chain\]"} {
      error "scan_out\[$bit\] reads $source, not u_slice$slice/scan_out\[$chain\]"
    }
    puts $report [format "%-12s %-12s slice %d chain %d" "scan_in\[$bit\]" "scan_out\[$bit\]" $slice $chain]
  }
}

# SCAN ENABLE
# scan_en reaches every scan flop, every clock gate and every slice through
# buffers alone, and no net of that tree drives more than the limit.
set reached [dict create]
set enable_nets 0
set depth 0
set level [list [port_net scan_en]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    incr enable_nets
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] > $enable_fanout_limit} {
      error "scan_en tree net [$net getName] drives [llength $loads] loads"
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {$pin in {SE scan_en}} {
        dict set reached [$inst getName] $depth
      } else {
        error "scan_en reaches [$inst getName]/$pin ($master)"
      }
    }
  }
  set level $next
  incr depth
}
set gates 0
set slices 0
foreach inst [design_insts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master] || $master eq "risk_slice"} {
    if {![dict exists $reached [$inst getName]]} {
      error "scan_en does not reach [$inst getName] ($master)"
    }
    incr gates [string match ICG* $master]
    incr slices [expr {$master eq "risk_slice"}]
  }
}
set unbuffered [lmap {name level} $reached {
  if {$level} continue
  set name
}]
if {[llength $unbuffered]} {
  error "scan_en drives [llength $unbuffered] pins with no buffer, such as [lindex $unbuffered 0]"
}
puts $report [format "scan_en: %d pins (%d clock gates, %d slices) over %d nets, %d levels" \
  [dict size $reached] $gates $slices $enable_nets $depth]
close $report

set channel [open $reports/7_stitch.chains.rpt]
puts [read $channel]
close $channel

# CHECKS
check_constraints 7_stitch
save_stage 7_stitch
