set block [ord::get_db_block]
set chain_count 16

# CLOCK TREES
# A flop belongs to the tree of the first clock driver above it that is not a buffer, an inverter or a clock
# gate: one of the clock muxes at the tree roots.
proc tree_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|HB)} $master]} {
      return [$inst getName]
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

set trees {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend trees [tree_root $inst] $inst
  }
}

# CHAINS PER TREE
# The 16 chains are shared out in proportion to each tree's flops, at least one a tree, so that no chain
# crosses trees and chains within a tree differ by one flop at most.
set total 0
dict for {root flops} $trees {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {root flops} $trees {
  set share [expr {max(1, int(double($chain_count) * [llength $flops] / $total))}]
  dict set shares $root $share
  incr given $share
}
while {$given < $chain_count} {
  set widest ""
  dict for {root share} $shares {
    set load [expr {double([llength [dict get $trees $root]]) / $share}]
    if {$widest eq "" || $load > $widest_load} {
      set widest $root
      set widest_load $load
    }
  }
  dict incr shares $widest
  incr given
}
if {$given != $chain_count} {
  error "scan: [dict size $trees] clock trees need more than $chain_count chains"
}

# ORDER
# Flops of a tree run in 20 um columns, up one column and down the next, so each link stays short.
proc by_location {first second} {
  set column_width 20000
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  set c0 [expr {$x0 / $column_width}]
  set c1 [expr {$x1 / $column_width}]
  if {$c0 != $c1} {
    return [expr {$c0 - $c1}]
  }
  return [expr {$c0 % 2 ? $y1 - $y0 : $y0 - $y1}]
}

proc output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# SCAN OUTPUTS
# The RTL ties scan_out low. The port is moved from its tie net, or from the port buffer that the flow put in
# front of it, to a new port buffer at the pin, driven by the last flop of its chain. repair_design leaves nets
# that reach a port alone, so without the buffer the flop drove the wire to the north edge itself (1,549 ps of
# slew at SS). A port buffer left without a load is removed.
proc drive_scan_out {chain net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_out_buf_$chain"]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
}

set chain 0
dict for {root flops} $trees {
  set flops [lsort -command by_location $flops]
  set share [dict get $shares $root]
  set count [llength $flops]
  for {set part 0} {$part < $share} {incr part} {
    set members [lrange $flops [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
    drive_scan_out $chain $net
    puts "scan chain $chain: [llength $members] flops on the tree of $root"
    incr chain
  }
}
