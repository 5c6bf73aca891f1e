# Procedures of the ECO on the routed database (flow/eco.tcl): the placement snapshot, the legalization of new and
# resized cells only, and the second design repair on global-route parasitics.

# Each cell's master, location and orientation, by name.
proc quire_eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Cells that were there keep their places, and only new and resized cells are legalized.
# Only the cells locked here are unlocked after, so the macros stay fixed (trial_13's final database had them
# PLACED, which the floorplan check fails).
proc quire_eco_legalize {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $snapshot [$inst getName]]
        && [lindex [dict get $snapshot [$inst getName]] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# SECOND DESIGN REPAIR
# The first repair judges each net that it adds or changes by its pins alone (no wire estimate). On trial_18 one such
# net, the test enable of 28 clock-gate copies behind a wire buffer, was routed to 362 ps of slew against 320 ps;
# on the ECO's final placement it read 193 ps by a placement estimate and 321 ps by a global route (scratch run on
# trial_18's ECO database; over the 552 nets above 200 ps extracted, extraction read 1.08 times the global-route
# estimate on average and 1.10 times the placement estimate, the worst nets 1.67 and 1.88 times). So every net is
# routed globally after the first edits and repaired again on that estimate with the same 30% slew margin, and the
# new cells are legalized and routed globally before the detailed route. The detailed wires are gone by then: with
# them in place, the global route missed 47 pins and the repair stopped on one of them (RSZ-0074).
proc quire_eco_slew_round {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set slew_before [sta::max_slew_violation_count]
  set snapshot [quire_eco_snapshot]
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 20
  quire_eco_legalize $snapshot
  global_route -end_incremental
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $snapshot [$inst getName]]} {
      incr added
    }
  }
  puts "ECO second repair: slew misses on the global-route estimate [set slew_before] before,\
    [sta::max_slew_violation_count] after, $added cells added"
}
