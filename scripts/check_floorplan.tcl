# Holds a placed database and the flow's settings to the floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl with QUIRE_ODB set, or QUIRE_SELFTEST=1 as well to move
# one append pin to the east edge and expect that failure. With QUIRE_FINAL=1 (the final database, in make signoff)
# the utilization is reported and not judged: the target is the starting utilization, which the placed design
# shows, and the tree, hold buffers and the ECO add to it afterwards.

set root [file dirname [file dirname [file normalize [info script]]]]
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "PASS $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Value of one variable in a make or TOML file, or an error when it is missing.
proc setting {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} {
    error "$file: no line matches $pattern"
  }
  return [string trim $value]
}

read_db $env(QUIRE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# SELF-TEST INPUT
if {[info exists env(QUIRE_SELFTEST)] && $env(QUIRE_SELFTEST)} {
  set bpin [lindex [[$block findBTerm append_valid] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y [$box yMin]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
  puts "self-test: append_valid moved to the east edge"
}

# OUTLINE
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.3) > 0.01} {
  fail [format "outline: core %.2f x %.2f um is %.3f:1, 1.3:1 wanted" $core_width $core_height $aspect]
} else {
  pass [format "outline: core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
}

# UTILIZATION
# Counted as cells and macros over the core, without taps, endcaps and fill. The start is 53%; placement adds
# port buffers and tie cells, so up to 58% passes.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set text [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {[info exists env(QUIRE_FINAL)] && $env(QUIRE_FINAL)} {
  puts "NOTE $text on the final database, not judged (53% wanted at the start)"
} elseif {$utilization < 50.0 || $utilization > 58.0} {
  fail "$text, 53% wanted at the start"
} else {
  pass $text
}

# KEEP-OUT
set keepout [expr {round(25.0 * $dbu)}]
proc in_keepout {box} {
  return [expr {[$box xMin] < $::keepout && [$box yMin] < $::keepout && [$box xMax] > 0 && [$box yMax] > 0}]
}
proc covers_keepout {box} {
  return [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $::keepout && [$box yMax] >= $::keepout}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers_keepout [$blockage getBBox]] && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "keep-out: no hard placement blockage covers it"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout $box]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
    fail "keep-out: no routing blockage on [$layer getName]"
  }
}
# Global placement leaves cells off the rows and may leave a few overlapping the blockage; the legalizer moves
# them out. On such a database cells are counted and noted, and only supply shapes fail.
set row_grid [[lindex [$block getRows] 0] getSite]
set legal 1
set cells_inside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$legal && ($y - [$core yMin]) % [$row_grid getHeight] != 0} {
    set legal 0
  }
  if {[in_keepout [$inst getBBox]]} {
    incr cells_inside
  }
}
set shapes_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_keepout $box]} {
        incr shapes_inside
      }
    }
  }
}
if {$shapes_inside} {
  fail "keep-out: $shapes_inside supply shapes inside"
}
if {$cells_inside && $legal} {
  fail "keep-out: $cells_inside cells inside"
} elseif {$cells_inside} {
  lappend notes "keep-out: $cells_inside cells inside before legalization, judged after detailed placement"
  puts "NOTE keep-out: $cells_inside cells inside at global placement; the database is not legalized, so they are judged after detailed placement"
} elseif {$placement_blocked} {
  pass "keep-out: blocked and empty"
}

# PINS
# Each interface on its edge and layers; append above drain on the west edge. No pin lies within 35 um of the
# south-west corner (the keep-out and its halo).
proc pin_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $layer [$box yMin]]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $layer [$box yMin]]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $layer [$box xMin]]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $layer [$box xMin]]
  }
  return [list inside $layer 0]
}
set sides {
  {append_*} west {M4 M6}
  {drain_*} west {M4 M6}
  {m_axi_*} east {M4 M6}
  {s_axil_* irq *clk* *rst_n test_mode scan_*} north {M5 M7}
}
set misplaced 0
set append_lowest 1e12
set drain_highest -1e12
set halo [expr {round(35.0 * $dbu)}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          fail "pins: supply pin of $name on [[$box getTechLayer] getName], M8 or M9 wanted"
        }
      }
    }
    continue
  }
  incr signal_ports
  if {![llength [$bterm getBPins]]} {
    fail "pins: $name has none"
    continue
  }
  lassign [pin_side $bterm] side layer along
  set wanted ""
  foreach {patterns edge layers} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
        set wanted_layers $layers
      }
    }
  }
  if {$wanted eq ""} {
    fail "pins: $name belongs to no interface"
  } elseif {$side ne $wanted || $layer ni $wanted_layers} {
    fail "pins: $name is on the $side edge on $layer, $wanted on $wanted_layers wanted"
    incr misplaced
  }
  if {$side in {west south} && $along < $halo} {
    fail "pins: $name lies within 35 um of the south-west corner"
  }
  if {[string match append_* $name]} {
    set append_lowest [expr {min($append_lowest, $along)}]
  }
  if {[string match drain_* $name]} {
    set drain_highest [expr {max($drain_highest, $along)}]
  }
}
if {$append_lowest <= $drain_highest} {
  fail "pins: append pins reach down among the drain pins"
}
if {!$misplaced} {
  pass "pins: $signal_ports on their edges and layers"
}

# MACROS
# Placed and locked, inside the core, apart from each other, R0 or MY only (pins on the west or east edge), and
# with 10 um clear in front of the pin edge and between macros of one column.
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macros: $name is [$inst getOrient], its pins face north or south"
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
set channel [expr {round(10.0 * $dbu)}]
foreach first $boxes {
  lassign $first name x0 y0 x1 y1 orient
  if {$orient eq "R0"} {
    set front_low [expr {$x0 - $channel}]
    set front_high $x0
  } else {
    set front_low $x1
    set front_high [expr {$x1 + $channel}]
  }
  if {$front_low < [$core xMin] || $front_high > [$core xMax]} {
    fail "macros: $name faces the core edge with less than 10 um"
  }
  foreach second $boxes {
    lassign $second other a0 b0 a1 b1
    if {$other eq $name} {
      continue
    }
    if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
      fail "macros: $name overlaps $other"
    }
    if {$a0 < $front_high && $a1 > $front_low && $b0 < $y1 && $b1 > $y0} {
      fail "macros: $other stands in the pin channel of $name"
    }
    if {$a0 < $x1 && $a1 > $x0 && $b0 >= $y1 && $b0 - $y1 < $channel} {
      fail [format "macros: %s and %s are %.2f um apart in their column" $name $other [um [expr {$b0 - $y1}]]]
    }
  }
}
pass "macros: [llength $macros] checked"

# SUPPLY
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getSWires]]} {
    fail "supply: $net has no grid"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  fail "supply: $open supply pins unconnected"
} else {
  pass "supply: every supply pin connected"
}

# ROUTING LAYERS
set flow_top [setting $root/flow/config.mk {^export MAX_ROUTING_LAYER\s*=\s*(\S+)}]
set limit_top [setting $root/signoff/quire_rlm.limits.toml {^top_layer\s*=\s*"(\S+)"}]
if {$flow_top ne "M7" || $limit_top ne "M7"} {
  fail "routing layers: flow tops out at $flow_top, limits at $limit_top, M7 wanted"
} else {
  pass "routing layers: signal routing up to M7"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SI pins, and through the buffers that repair adds on
# its ports and links once the design is routed. Before stitching every SI pin is open.
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [[$inst getMaster] getName] ne "" && [string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[$si getNet] ne "NULL"} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  lappend notes "scan chains: not judged, $scan_flops scan flops with SI still open"
  puts "SKIP scan chains: not stitched yet ($scan_flops scan flops, SI open)"
} elseif {$stitched != $scan_flops} {
  fail "scan chains: $stitched of $scan_flops SI pins connected"
} else {
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end {}
    while {$net ne ""} {
      set pending [list $net]
      set net ""
      while {[llength $pending] && $net eq ""} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            set end [list $bterm]
          }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set master [[$iterm getInst] getMaster]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            incr length
            set net [[[$iterm getInst] findITerm QN] getNet]
            set end {}
            if {$net eq "NULL"} {
              set net ""
            }
            break
          }
          if {[string match BUF* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
    }
    if {![llength $end] || [[lindex $end 0] getName] ne "scan_out\[$chain\]"} {
      fail "scan chains: chain $chain does not end on scan_out\[$chain\]"
    }
    puts "chain $chain: $length flops"
  }
}

puts "[llength $failures] failures"
if {[info exists env(QUIRE_SELFTEST)] && $env(QUIRE_SELFTEST)} {
  if {[lsearch -glob $failures "pins: append_valid is on the east edge*"] >= 0} {
    puts "self-test: the moved pin failed as expected"
    exit 0
  }
  puts "self-test: the moved pin passed"
  exit 1
}
exit [expr {[llength $failures] > 0}]
