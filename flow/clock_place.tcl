set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The clock muxes, the cfg divider and its clock buffer stand in the top rows under their clock pins and are
# fixed there before global placement. Left to the placer or the tree builder, the muxes went to the middle of
# their sinks, so each clock crossed half the die as a port net and came back north (cfg) or went south and
# east again (mem).
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clock placement: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first free place in the row nearest to y, going out from x in both directions, as {x orient}.
proc free_place {inst x y taken} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set best_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best_row eq "" || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set box [$best_row getBBox]
  set site_width [[$best_row getSite] getWidth]
  set row_y [$box yMin]
  set row_top [$box yMax]
  set start [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach side {1 -1} {
      set left [expr {$start + $side * $step * $site_width}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} {
        continue
      }
      set clear 1
      foreach other $taken {
        lassign $other other_left other_bottom other_right other_top
        if {$left < $other_right && $right > $other_left && $row_y < $other_top && $row_top > $other_bottom} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $left $row_y [$best_row getOrient]]
      }
    }
  }
  error "clock placement: no free site for [$inst getName]"
}

# Fixed cells (taps, macros, the cells fixed here) as {left bottom right top}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fix_at {name x y} {
  upvar taken taken
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock placement: no instance $name"
  }
  lassign [free_place $inst $x $y $taken] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "clock placement: %s at (%.2f, %.2f)" $name [expr {double($left) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [expr {double($bottom) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# CORE AND CFG ROOTS
# The core mux drives the core spine and the divider, and the cfg mux takes the divided clock from the buffer
# beside them, so the cfg tree starts in the north where its registers are. The core reset synchronizer stands
# beside the divider, whose set it drives: its x1 output had 497 to 661 ps of slew at the divider's set pin
# when the two stood apart (runs trial_6 and trial_8).
lassign [pin_centre core_clk] core_x core_y
fix_at u_clock_reset.u_core_mux.u_mux $core_x $core_y
fix_at u_clock_reset.u_cfg_divide [expr {$core_x + 2 * $micron}] $core_y
fix_at u_clock_reset.u_cfg_buf.u_buf [expr {$core_x + 4 * $micron}] $core_y
fix_at u_clock_reset.u_cfg_mux.u_mux [expr {$core_x + 6 * $micron}] $core_y
fix_at u_clock_reset.u_core_sync.u_stage2 [expr {$core_x - 2 * $micron}] $core_y
fix_at u_clock_reset.u_core_sync.u_stage1 [expr {$core_x - 4 * $micron}] $core_y

# MEM ROOT
# The mem registers fill the east strip from north to south, and the spine runs down it from the mux.
lassign [pin_centre mem_clk] mem_x mem_y
fix_at u_clock_reset.u_mem_mux.u_mux $mem_x $mem_y
