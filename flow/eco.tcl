# Timing and electrical ECO on the routed database. Parasitics come from extraction of the routed wires, so the
# repairs see what sign-off sees more closely than the global-route estimate that the flow's last repair used.
# Only new, resized and moved cells are placed again, and only their nets are routed again.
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
# Shift mode joins the view: the full route of trial_12 left shift hold at -21.0 ps at FF in sign-off, on
# cfg-to-core paths that the functional constraints do not time.
read_sdc $env(QUIRE_ROOT)/flow/eco_shift.sdc
source $env(QUIRE_SET_RC)
set_dont_use $env(QUIRE_DONT_USE)
source $env(QUIRE_FASTROUTE_TCL)
source $env(QUIRE_ROOT)/flow/grt_pre.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed nets take their extracted parasitics. The nets that the first edits add or change get no wire
# estimate (EST-0027, wire load models, of which the kit has none), so those edits judge them by their pins; a
# placement estimate made before reading the extraction stopped the first repair with EST-0104 (inconsistent
# parasitics state, trial_19's first start). The second design repair below judges them on a global route.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(QUIRE_RCX_RULES)
write_spef $env(QUIRE_ECO_SPEF)
read_spef -corner slow $env(QUIRE_ECO_SPEF)
read_spef -corner fast $env(QUIRE_ECO_SPEF)

# The slacks come first: with shift mode in the view, counting misses before timing is up to date crashed the
# session (trial_13, a segfault in endpointViolationCount).
proc eco_report {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "ECO $label: setup misses [sta::endpoint_violation_count max], hold misses [sta::endpoint_violation_count min],\
    slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}
eco_report before

# CELLS BEFORE THE EDITS
source $env(QUIRE_ROOT)/flow/eco_slew.tcl
set placed_before [quire_eco_snapshot]

# EDITS
global_route -start_incremental
source $env(QUIRE_ROOT)/flow/port_buffers.tcl
quire_buffer_input_ports
# The whole design is routed again after the edits, which moved trial_11's worst setup slack from +0.4 to -43.3 ps
# and left 85 slew misses. The edits therefore keep margins that cover that change. The slew margin is 30%: on
# trial_13, a net that this repair had buffered for 80% of the limit (256 ps, the wires of new nets estimated)
# came out at 326 ps once routed and extracted, 27% over the estimate.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
# Hold keeps the flow's 15 ps. Earlier repair leaves most endpoints just above it (6,299 below 16 ps and 30,476
# below 20 ps on trial_12's routed database), so a wider margin reopens all of them. The SRAM inputs take the
# larger QUIRE_ECO_HOLD_MARGIN through their clock pins' uncertainty, because the full route moved an address pin of
# trial_12 by 15.6 ps.
set sram_hold_uncertainty [expr {8 + $env(QUIRE_ECO_HOLD_MARGIN) - 15}]
set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach clock_pin {clk rclk wclk} {
  set pins [get_pins -quiet -of_objects $srams -filter "lib_pin_name == $clock_pin"]
  if {[llength $pins]} {
    set_clock_uncertainty -hold $sram_hold_uncertainty $pins
  }
}
repair_timing -hold -hold_margin 15 -allow_setup_violations -verbose

quire_eco_legalize $placed_before

# WIRES
# Every signal wire is routed again on the guides. On trial_11's routed database, a route of only the nets of
# changed cells ran track assignment over the whole design, left 22,925 nets unconnected and crashed, whereas
# a route from the guides took 52 minutes and ended clean.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
global_route -end_incremental
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
quire_eco_slew_round
global_connect
puts "ECO: $changed cells new, resized or moved, $rerouted nets routed again"

# ROUTE
source $env(QUIRE_ROOT)/flow/route_pre.tcl
source $env(QUIRE_ROOT)/flow/cut_keepout.tcl
quire_cut_keepouts
set route_args [list -output_drc $env(QUIRE_ECO_DRC) -droute_end_iter 64 -verbose 1]

# The router can stop on a pin of an untouched net whose access points a new or moved neighbour took (DRT-1231).
# The pins are read back from this session's log, their cells' wires destroyed and the route started again.
proc eco_route {route_args} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set log [open [file join [file dirname [file dirname $::env(QUIRE_ECO_DRC)]] logs 5_2_eco.log]]
    set text [read $log]
    close $log
    set cells [dict create]
    foreach {line cell} [regexp -all -inline {No access point for ([^ /]+)/} $text] {
      dict set cells $cell 1
    }
    foreach {line cell} [regexp -all -inline {Pin ([^ ]+)/[^/ ]+ does not have access point} $text] {
      dict set cells $cell 1
    }
    set nets 0
    foreach cell [dict keys $cells] {
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL"} {
        error "ECO route: cell $cell of DRT-1231 not found"
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
    }
    puts "ECO route: DRT-1231 on [dict size $cells] cells, $nets nets routed again"
    if {$nets == 0} {
      error "ECO route: DRT-1231 with no wire left to remove"
    }
  }
  error "ECO route: DRT-1231 after $attempt attempts"
}

eco_route $route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_route $route_args
}
write_db $env(QUIRE_ECO_OUT)

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $env(QUIRE_RCX_RULES)
write_spef $env(QUIRE_ECO_SPEF)
read_spef -corner slow $env(QUIRE_ECO_SPEF)
read_spef -corner fast $env(QUIRE_ECO_SPEF)
eco_report after
