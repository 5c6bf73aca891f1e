# Second, small ECO on the database that the routed ECO wrote. Only the endpoints that its full route left short
# are repaired, and only the nets of changed cells are routed again, so every other wire keeps its extracted
# delay.
define_corners slow fast
foreach library $env(QUIRE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $env(QUIRE_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $env(QUIRE_ECO_IN)
set ::clock_tree_built 1
read_sdc $env(QUIRE_ROOT)/constraints/flow.sdc
read_sdc $env(QUIRE_ROOT)/flow/eco_shift.sdc
source $env(QUIRE_SET_RC)
set_dont_use $env(QUIRE_DONT_USE)
source $env(QUIRE_FASTROUTE_TCL)
source $env(QUIRE_ROOT)/flow/grt_pre.tcl
set block [ord::get_db_block]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(QUIRE_RCX_RULES)
write_spef $env(QUIRE_ECO_SPEF)
read_spef -corner slow $env(QUIRE_ECO_SPEF)
read_spef -corner fast $env(QUIRE_ECO_SPEF)

proc touchup_report {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "TOUCHUP $label: setup misses [sta::endpoint_violation_count max], hold misses\
    [sta::endpoint_violation_count min], slew [sta::max_slew_violation_count],\
    capacitance [sta::max_capacitance_violation_count]"
}
touchup_report before

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# Small margins, so that only the few endpoints and nets short after the full route are touched.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 5 -verbose

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]
      && [lindex [dict get $placed_before [$inst getName]] 0] eq [[$inst getMaster] getName]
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

# WIRES
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
global_connect
global_route -end_incremental
set rerouted 0
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "TOUCHUP: [llength $changed] cells new, resized or moved, $rerouted nets routed again"

# ROUTE
source $env(QUIRE_ROOT)/flow/route_pre.tcl
set route_args [list -output_drc $env(QUIRE_ECO_DRC) -droute_end_iter 64 -verbose 1]

# A pin of an untouched net can lose its access points to a new or moved neighbour (DRT-1231, seen on trial_13's
# database). The pins are read back from this session's log, their cells' wires destroyed and the route started
# again.
proc touchup_route {route_args} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set log [open $::env(QUIRE_ECO_LOG)]
    set text [read $log]
    close $log
    set cells [dict create]
    foreach {line cell} [regexp -all -inline {Pin ([^ ]+)/[^/ ]+ does not have access point} $text] {
      dict set cells $cell 1
    }
    set nets 0
    foreach cell [dict keys $cells] {
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL"} {
        error "touch-up route: cell $cell of DRT-1231 not found"
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
    }
    puts "TOUCHUP route: DRT-1231 on [dict size $cells] cells, $nets nets routed again"
    if {$nets == 0} {
      error "touch-up route: DRT-1231 with no wire left to remove"
    }
  }
  error "touch-up route: DRT-1231 after $attempt attempts"
}

touchup_route $route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  touchup_route $route_args
}
write_db $env(QUIRE_ECO_OUT)

# TIMING AFTER THE TOUCH-UP
extract_parasitics -ext_model_file $env(QUIRE_RCX_RULES)
write_spef $env(QUIRE_ECO_SPEF)
read_spef -corner slow $env(QUIRE_ECO_SPEF)
read_spef -corner fast $env(QUIRE_ECO_SPEF)
touchup_report after
