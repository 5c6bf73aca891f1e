set corner $env(QUIRE_CORNER)

# DESIGN
# The flat block with the SDC of the model, so no port budgets, derates or uncertainty
define_corners $corner
foreach library $env(QUIRE_LIBS) {
  read_liberty -corner $corner $library
}
read_db $env(QUIRE_ODB)
read_spef $env(QUIRE_SPEF)
read_sdc $env(QUIRE_SDC)
set_cmd_units -time ps -capacitance fF

# PORT CLOCKS
# Only a clock on an input port can be the related pin of a model arc.
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[$source is_top_level_port] && [sta::pin_direction $source] eq "input"} {
      dict set port_clocks [get_full_name $clock] [get_full_name $source]
    }
  }
}
set outputs [all_outputs]
set out [open $env(QUIRE_OUT) w]

# ONE PASS FOR EACH PORT LOAD AND CLOCK
# The SPEF is read again after each change of load. Without it the port nets keep the reduced parasitics of the
# first delay calculation, and the arrival at the port does not move with the load.
foreach load $env(QUIRE_LOADS) {
  set_load -pin_load $load $outputs
  read_spef $env(QUIRE_SPEF)

  dict for {clock source} $port_clocks {
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set others [lsearch -all -inline -not -exact [lmap other [all_clocks] {get_full_name $other}] $clock]
    if {[llength $others]} {
      set_false_path -from [get_clocks $clock] -to [get_clocks $others]
      set_false_path -from [get_clocks $others] -to [get_clocks $clock]
    }
    set_output_delay 0 -clock $clock $outputs

    foreach port $outputs {
      set pin [sta::get_port_pin_error port $port]
      foreach edge {rise fall} {
        set slack [get_property $port slack_max_$edge]
        if {$slack eq "INF" || abs($slack) > 1e20} {
          continue
        }
        set arrival [format %.3f [expr {$period - $slack}]]
        set slew [format %.3f [get_property $pin slew_max_$edge]]
        puts $out [join [list [get_full_name $port] $source $edge $load $arrival $slew] \t]
      }
    }

    unset_output_delay -clock $clock $outputs
    if {[llength $others]} {
      unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $others]
      unset_path_exceptions -from [get_clocks $others] -to [get_clocks $clock]
    }
  }
}
close $out
puts "OUTPUT LOADS written"
