# SETTINGS
set pad_window 35 ;# ps below the domain's latest leaf that needs no pad
set pad_stage 16 ;# ps one pad adds at SS with derate
set pad_most 4 ;# pads in front of one leaf in a pass
set pad_passes 5

# ROUTES
# The pads are sized on a global route of this database. Placement-estimated wires missed single branch nets of
# trial_14's tree by up to 35 ps once routed, where a global route of the same database came within 18 ps. The
# layers and adjustments are the global route stage's.
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(QUIRE_ROOT)/flow/grt_pre.tcl
global_route -congestion_iterations 30 -allow_congestion

# PADS
# SLVT like the rest of the tree, so that a pad scales with it from SS to FF
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

# PASSES
# A pad takes less input load than the leaf driver it precedes, so its branch net speeds up and the other leaves
# on that net come earlier (by up to 9 ps in a scratch run on trial_14's placement). The arrivals are read again
# after each pass.
set block [ord::get_db_block]
set pads 0
for {set pass 0} {$pass < $pad_passes} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set pass_pads 0
  foreach clock {core_clk mem_clk cfg_clk} {

    # LEAF ARRIVALS
    # Latest register arrival on each leaf driver (buffer, SRAM pin buffer or gate copy)
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if {[string match *cfg_divide* [get_full_name $pin]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "clock pad: no arrival at [get_full_name $pin]"
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {!([string match clock_leaf_* $name] || [string match clock_macro_* $name]
            || [string match ICG* [get_property $cell ref_name]])} {
        error "clock pad: [get_full_name $pin] is not on a tree leaf"
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $arrivals $inst] || $arrival > [dict get $arrivals $inst]} {
        dict set arrivals $inst $arrival
      }
    }
    if {[dict size $arrivals] == 0} {
      error "clock pad: no register on $clock"
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]

    # PADS
    set padded 0
    dict for {inst arrival} $arrivals {
      set stages [expr {min($pad_most, int(round(($latest - $pad_window - $arrival) / $pad_stage)))}]
      if {$stages <= 0} {
        continue
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      lassign [$inst getLocation] x y
      set net [$input getNet]
      $input disconnect
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name "clock_pad_${clock}_${pass}_${padded}_$stage"
        set pad [odb::dbInst_create $block $pad_master $name]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$pad findITerm Y] connect $net
        incr pass_pads
      }
      $input connect $net
      incr padded
    }
    puts [format "clock pad pass %d, %s: %d leaves from %.1f to %.1f ps, %d padded" $pass $clock \
      [dict size $arrivals] $earliest $latest $padded]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  incr pads $pass_pads
  if {$pass_pads == 0} {
    break
  }
}
puts "clock pad: $pads pads"
