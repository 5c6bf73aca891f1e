# Each chain keeps its flops, and its inner links are made again with the flops of one leaf clock net in a row.
# On the first tree, 4,060 of the 4,066 scan hold misses at FF before repair were links between different
# leaves, and none a link within one leaf.
# The two ends of a chain are port registers, as scan_in and scan_out are timed in the functional mode. Each end
# moves to a flop of the chain whose clock arrives near the domain mean, because the ends taken by location at
# the stitch can sit on a late clock gate copy. Needs propagated clocks on the built tree.
set end_window 10 ;# ps from the mean within which an end is taken near the old end
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan input of the next flop, found through any buffers that repair put on the link
proc next_in_chain {net visited_buffers} {
  upvar $visited_buffers buffers
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[scan_flop $inst] && [[$term getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [next_in_chain [[$inst findITerm Y] getNet] buffers]
      if {$next ne ""} {
        lappend buffers $inst
        return $next
      }
    }
  }
  return ""
}

proc column_order {first second} {
  set column_width [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign $first x0 y0
  lassign $second x1 y1
  set c0 [expr {$x0 / $column_width}]
  set c1 [expr {$x1 / $column_width}]
  if {$c0 != $c1} {
    return [expr {$c0 - $c1}]
  }
  return [expr {$c0 % 2 ? $y1 - $y0 : $y0 - $y1}]
}

proc by_flop_location {first second} {
  return [column_order [$first getLocation] [$second getLocation]]
}

# CHAINS
set chains {}
set cross_before 0
set link_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flop [next_in_chain $net link_buffers]
  set flops {}
  while {$flop ne ""} {
    if {[lsearch -exact $flops $flop] >= 0} {
      error "scan reorder: chain $chain loops at [$flop getName]"
    }
    lappend flops $flop
    set flop [next_in_chain [[$flop findITerm QN] getNet] link_buffers]
  }
  if {[llength $flops] < 3} {
    error "scan reorder: chain $chain has [llength $flops] flops"
  }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
      incr cross_before
    }
  }
  lappend chains $flops
}

# CLOCK OFFSETS
# As the port register window is judged: a register's arrival is midway between its early and late arrival, on
# each edge, against the mean of its clock's registers (clock gates and the cfg divider aside). A flop's offset
# is the larger of its two edges.
set offsets [dict create]
foreach clock {core_clk mem_clk cfg_clk} {
  foreach edge {rise fall} {
    set sum 0.0
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match *cfg_divide* [get_full_name $cell]] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "scan reorder: no $edge arrival at [get_full_name $pin]"
      }
      set arrival [expr {($early + $late) / 2}]
      set sum [expr {$sum + $arrival}]
      lappend arrivals [sta::sta_to_db_inst $cell] $arrival
    }
    if {[llength $arrivals] == 0} {
      error "scan reorder: no register on $clock"
    }
    set mean [expr {$sum / ([llength $arrivals] / 2)}]
    foreach {inst arrival} $arrivals {
      set off [expr {abs($arrival - $mean)}]
      if {![dict exists $offsets $inst] || $off > [dict get $offsets $inst]} {
        dict set offsets $inst $off
      }
    }
  }
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# The flop nearest the old end among those within the window, else the flop nearest the mean
proc pick_end {flops old taken offsets window} {
  set best ""
  foreach flop $flops {
    if {$flop in $taken} {
      continue
    }
    set off [dict get $offsets $flop]
    if {$off <= $window} {
      set key [list 0 [distance $flop $old]]
    } else {
      set key [list 1 $off]
    }
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $flop
      set best_key $key
    }
  }
  return $best
}

# The buffer at a scan_out pin, put there by the stitch. Only its input moves to a new last flop, because the
# buffers that repair put between a last flop and that buffer can also drive functional loads.
proc scan_out_buffer {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan reorder: scan_out\[$chain\] has no port buffer"
  }
  return [$driver getInst]
}

# Buffers in front of a net back to its flop, for the removal of those left without a load
proc driving_buffers {net} {
  set buffers {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}

proc qn_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# ENDS
set worst_end 0.0
set moved_ends 0
set new_chains {}
foreach flops $chains {
  foreach flop $flops {
    if {![dict exists $offsets $flop]} {
      error "scan reorder: [$flop getName] has no clock arrival"
    }
  }
  set old_first [lindex $flops 0]
  set old_last [lindex $flops end]
  set first [pick_end $flops $old_first {} $offsets $end_window]
  set last [pick_end $flops $old_last [list $first] $offsets $end_window]
  set in_net [[$old_first findITerm SI] getNet]
  set out_input [[scan_out_buffer [llength $new_chains]] findITerm A]
  if {$in_net eq "NULL"} {
    error "scan reorder: chain at [$old_first getName] has no scan input net"
  }
  if {$first ne $old_first} {
    [$first findITerm SI] disconnect
    [$old_first findITerm SI] disconnect
    [$first findITerm SI] connect $in_net
    incr moved_ends
  }
  if {$last ne $old_last} {
    set old_net [$out_input getNet]
    $out_input disconnect
    $out_input connect [qn_net $last]
    lappend link_buffers {*}[driving_buffers $old_net]
    incr moved_ends
  }
  set worst_end [expr {max($worst_end, [dict get $offsets $first], [dict get $offsets $last])}]
  set middle {}
  foreach flop $flops {
    if {$flop ne $first && $flop ne $last} {
      lappend middle $flop
    }
  }
  lappend new_chains [list $first {*}$middle $last]
}
set chains $new_chains
puts [format "scan reorder: %d chain ends moved, farthest end %.1f ps from its mean" $moved_ends $worst_end]

# LEAF ORDER
set cross_after 0
set chain 0
foreach flops $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]

  set leaves {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }
  set order [list $first]
  foreach centre [lsort -command column_order $centres] {
    lappend order {*}[lsort -command by_flop_location [dict get $leaves [lindex $centre 2]]]
  }
  lappend order $last

  for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set flop [lindex $order $i]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    set previous [[lindex $order $i-1] findITerm QN]
    set net [$previous getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[[lindex $order $i-1] getName]_scan"]
      $previous connect $net
    }
    $scan_input connect $net
  }
  set scan_input [$last findITerm SI]
  $scan_input disconnect
  $scan_input connect [[[lindex $order end-1] findITerm QN] getNet]

  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]} {
      incr cross_after
    }
  }
  incr chain
}

# Buffers left without a load on the old links go, with their output nets.
set removed 0
set buffers [lsort -unique $link_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer $buffers {
    set out [[$buffer findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
      set changed 1
    } else {
      lappend kept $buffer
    }
  }
  set buffers $kept
}
puts "scan reorder: links between leaves $cross_before before, $cross_after after; $removed link buffers removed"
