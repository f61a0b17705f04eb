source flow/common/stage.tcl
source $::env(FLOW_SETTINGS)

load_stage 6_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop is a scan flop on the slice clock. There are no clock gates in
# the slice, so any flop off the clk net would be a second domain.
set scan_in_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set chain_count [llength $scan_in_ports]
set scan_out_ports [lmap port $scan_in_ports {string map {scan_in scan_out} $port}]
foreach port $scan_out_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    error "no port $port for the chain of [string map {scan_out scan_in} $port]"
  }
}

set clock_net [[$block findBTerm clk] getNet]
set flops {}
# Spare flops, tied and unloaded, join no chain until an ECO uses one.
foreach inst [design_insts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    error "plain flop [$inst getName] ($master) is left"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    error "flop [$inst getName] is not clocked by clk"
  }
  lappend flops $inst
}
puts "scan flops: [llength $flops] in $chain_count chains"

# CHAIN ORDER
# The flops are cut into vertical strips of equal count, one a chain. Each
# chain runs south along the west half of its strip and back north along the
# east half, so both of its ends lie near the scan pins on the north edge.
proc location {inst} {
  lmap coordinate [$inst getLocation] {ord::dbu_to_microns $coordinate}
}

proc strip_order {members} {
  set keyed [lmap inst $members {list {*}[location $inst] $inst}]
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west [lsort -real -decreasing -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set east [lsort -real -index 1 [lrange $keyed $half end]]
  lmap item [concat $west $east] {lindex $item 2}
}

set by_x [lmap item [lsort -real -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]] {lindex $item 1}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $chain_count}]
  set last [expr {($chain + 1) * [llength $by_x] / $chain_count - 1}]
  set members [strip_order [lrange $by_x $first $last]]

  # A synchronizer's first stage may go metastable, so it never ends a chain.
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chains $members
}

set sizes [lmap members $chains {llength $members}]
set mean [expr {double([llength $flops]) / $chain_count}]
if {([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]) > 0.1 * $mean} {
  error "chains are not balanced within 10%: $sizes"
}

# STITCH
# ASAP7's scan flop has QN only, so each SI reads the previous flop's QN and
# the chain inverts once a flop. Each scan input gets a buffer at its pin.
# Each scan output keeps the port buffer that placement put on its tie cell,
# which now reads the last flop of its chain.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set ties {}
foreach members $chains in_port $scan_in_ports out_port $scan_out_ports {
  set bterm [$block findBTerm $in_port]
  set pin_box [$bterm getBBox]
  set name [string map {[ _ ] {}} $in_port]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$bterm getNet]
  set net [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm Y] connect $net

  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set out_net [[$block findBTerm $out_port] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "$out_port is not driven by a port buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  lappend ties [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
}

foreach tie_net [lsort -unique $ties] {
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
global_connect

# REPAIR AND LEGALIZE
estimate_parasitics -placement

# The scan enable is held by case analysis in both modes, which hides its
# buffer tree from repair, so the tree is repaired with the enable free.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHAIN CHECK
# Each chain is traced back from its scan output through buffers, inverters
# and flops to its scan input. Every flop lies on exactly one chain, and the
# chain inverts exactly once a flop.
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan net [$net getName] has no driver"
  }
  return $driver
}

set report [open $reports/7_stitch.chains.rpt w]
set seen [dict create]
foreach in_port $scan_in_ports out_port $scan_out_ports {
  set net [[$block findBTerm $out_port] getNet]
  set count 0
  set inverters 0
  set length 0.0
  set previous [[$block findBTerm $out_port] getBBox]
  while 1 {
    set driver [scan_driver $net]
    if {[string match *dbBTerm* $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set length [expr {$length + [ord::dbu_to_microns [expr {abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]]}]
    set previous $box
    if {[string match SDFH* $master]} {
      if {[dict exists $seen [$inst getName]]} {
        error "flop [$inst getName] is on two chains"
      }
      dict set seen [$inst getName] $in_port
      incr count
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
  if {[$driver getName] ne $in_port} {
    error "chain to $out_port starts at [$driver getName]"
  }
  if {$inverters % 2} {
    error "chain to $out_port has $inverters inverters besides its flops"
  }
  puts $report [format "%-12s %-12s %5d flops %8.1f um" $in_port $out_port $count $length]
}
close $report
if {[dict size $seen] != [llength $flops]} {
  error "[expr {[llength $flops] - [dict size $seen]}] flops are on no chain"
}
puts "chains traced: [dict size $seen] flops"

# CHECKS
check_constraints 7_stitch
report_stage 7_stitch
save_stage 7_stitch
