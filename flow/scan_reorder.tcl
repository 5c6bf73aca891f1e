# Each chain keeps its flops and its two ends, and its inner links are made again with the flops of one leaf
# clock net in a row. On the first tree, 4,060 of the 4,066 scan hold misses at FF before repair were links
# between different leaves, and none a link within one leaf.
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
  lappend chains $flops
}

# LEAF ORDER
set cross_before 0
set cross_after 0
set chain 0
foreach flops $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
      incr cross_before
    }
  }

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
