set corner $env(QUIRE_CORNER)
set failures 0

proc judge {name value limit unit {below 0}} {
  set bound [expr {$below ? "under $limit" : "at most $limit"}]
  if {$below ? $value < $limit : $value <= $limit} {
    puts [format "PASS %s: %.1f %s, %s" $name $value $unit $bound]
  } else {
    puts [format "FAIL %s: %.1f %s, %s" $name $value $unit $bound]
    incr ::failures
  }
}

proc unmeasured {name reason} {
  puts "FAIL $name: not measured, $reason"
  incr ::failures
}

# DESIGN
# One corner a session, because with two loaded a generated clock takes the slow latency up to its divider.
define_corners $corner
foreach library $env(QUIRE_LIBS) {
  read_liberty -corner $corner $library
}
read_db $env(QUIRE_ODB)
if {$env(QUIRE_EDIT) ne ""} {
  source $env(QUIRE_EDIT)
}
set ::clock_tree_built 1
read_sdc $env(QUIRE_SDC)
# A routed database is read with its extracted parasitics, a placed one with estimated wires.
if {$env(QUIRE_SPEF) ne ""} {
  read_spef $env(QUIRE_SPEF)
} else {
  source $env(QUIRE_SET_RC)
  # clock wires on the layer the flow estimates them on (flow/cts_pre.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# PORT REGISTERS
# Sign-off holds the registers on port paths near their domain's mean arrival. As there, a register's arrival is
# midway between its early and late arrival with the SDC's derates, and the mean is taken over every register
# of the clock, clock gates and the cfg divider aside. Both edges are judged.
set window [expr {[info exists env(QUIRE_PORT_WINDOW)] ? $env(QUIRE_PORT_WINDOW) : 40}]
set generators {}
foreach cell [get_cells -quiet *clock_reset*cfg_divide*] {
  if {[string match DFF* [get_property $cell ref_name]]} {
    lappend generators $cell
  }
}
set data_inputs [get_ports -quiet -filter "direction == input" {append_* drain_* m_axi_* s_axil_* scan_in*}]
set data_outputs [get_ports -quiet -filter "direction == output" {append_* drain_* m_axi_* s_axil_* irq scan_out*}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[llength [get_cells -quiet -of_objects $pin]]} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_registers [lsort -unique $port_registers]
foreach clock {core_clk mem_clk cfg_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    unmeasured "$corner $clock port register window" "no such clock"
    continue
  }
  foreach edge {rise fall} {
    set sum 0.0
    set count 0
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[lsearch -exact $generators $cell] >= 0 || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      set arrival [expr {($early + $late) / 2}]
      set sum [expr {$sum + $arrival}]
      incr count
      dict set arrivals [get_full_name $cell] $arrival
    }
    if {$count == 0} {
      unmeasured "$corner $clock port register window ($edge)" "no register with an arrival"
      continue
    }
    set mean [expr {$sum / $count}]
    set worst 0.0
    set worst_name ""
    set ports 0
    foreach name $port_registers {
      if {![dict exists $arrivals $name]} {
        continue
      }
      incr ports
      set off [expr {abs([dict get $arrivals $name] - $mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_name $name
      }
    }
    if {$ports == 0} {
      unmeasured "$corner $clock port register window ($edge)" "no port register found"
      continue
    }
    puts [format "NOTE %s %s %s: mean %.1f ps over %d registers, %d port registers, farthest %s" $corner $clock \
      $edge $mean $count $ports $worst_name]
    judge "$corner $clock port register window ($edge)" $worst $window ps
  }
}

# CLOCK SLEW
# Sign-off's limit is at the typical corner only; the other corners report.
set slew_limit 60
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst_pin eq ""} {
  unmeasured "$corner clock pin slew" "no register clock pin with a slew"
} elseif {$corner eq "typical"} {
  puts "NOTE $corner clock pin slew: worst at $worst_pin"
  judge "$corner clock pin slew" $worst_slew $slew_limit ps
} else {
  puts [format "NOTE %s clock pin slew: %.1f ps at %s (judged at typical only)" $corner $worst_slew $worst_pin]
}
if {$corner eq "typical"} {
  puts "$corner: $failures figures missed or not measured"
  exit [expr {$failures > 0}]
}

# SCHEDULED OFFSET
# The cfg divide register is clocked at the core root, ahead of the core sinks. Its worst slacks, with the
# SDC's derates, go to the offset table of the plan.
foreach cell $generators {
  set setup ""
  set hold ""
  foreach pin [get_pins -of_objects $cell -filter "direction != input || is_clock == 0"] {
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && ([set $kind] eq "" || $slack < [set $kind])} {
        set $kind $slack
      }
    }
  }
  puts [format "NOTE %s offset %s: worst setup slack %s ps, worst hold slack %s ps" $corner [get_full_name $cell] \
    $setup $hold]
}

# The limits are for the tree itself, so the SDC's derates are taken off.
unset_timing_derate

# INSERTION DELAY AND SKEW
set insertion_limits {core_clk 350 mem_clk 350 cfg_clk 420}
set skew_limit 80

# Each figure is read from the arrival of the rising edge at every register and macro clock pin, counted from
# the core_clk or mem_clk pin. For cfg_clk that takes in the divider and the cfg tree. report_clock_latency
# adds a generated clock's source latency to a network latency that already contains it, so it is not used.
# The cfg divide register is left out of core_clk: it is the root of cfg_clk and is clocked at the core root
# on purpose, which is a scheduled offset.
foreach {clock limit} $insertion_limits {
  if {![llength [get_clocks -quiet $clock]]} {
    unmeasured "$corner $clock insertion delay" "no such clock"
    unmeasured "$corner $clock skew" "no such clock"
    continue
  }
  set earliest ""
  set latest ""
  set sinks 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[lsearch -exact $generators [get_cells -of_objects $pin]] >= 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    incr sinks
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
  if {$sinks == 0} {
    unmeasured "$corner $clock insertion delay" "no register clock pin with an arrival"
    unmeasured "$corner $clock skew" "no register clock pin with an arrival"
    continue
  }
  puts [format "NOTE %s %s: %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" $corner $clock $sinks \
    $earliest $earliest_pin $latest $latest_pin]
  if {$clock eq "core_clk"} {
    foreach cell $generators {
      set arrival [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] arrival_max_rise]
      puts [format "NOTE %s offset %s: clock at %.1f ps, %.1f ps ahead of the earliest core sink" $corner \
        [get_full_name $cell] $arrival [expr {$earliest - $arrival}]]
    }
  }
  judge "$corner $clock insertion delay" $latest $limit ps
  judge "$corner $clock skew" [expr {$latest - $earliest}] $skew_limit ps
}

# FORWARDED CLOCK
# The AXI4-Lite budgets count from cfg_clk_out at its pin, so the integration notes give the pin's arrival. It is
# read as the timer uses it, as the launch latency of an AXI4-Lite input path.
set forwarded [[ord::get_db_block] findBTerm cfg_clk_out]
set lite_input [lindex [get_ports -filter "direction == input" s_axil_*] 0]
if {$forwarded eq "NULL" || [$forwarded getNet] eq "NULL" || [[$forwarded getNet] getITermCount] == 0} {
  unmeasured "$corner cfg_clk_out pin arrival" "the port has no driver"
} else {
  sta::redirect_string_begin
  report_checks -from $lite_input -path_delay min -format full_clock_expanded -digits 1
  set report [sta::redirect_string_end]
  if {[regexp {clock cfg_clk_out \(rise edge\)\s*\n\s*[-0-9.]+\s+([-0-9.]+)\s+clock network delay} $report -> arrival]} {
    puts [format "NOTE %s cfg_clk_out pin: rising edge at %.1f ps" $corner $arrival]
  } else {
    unmeasured "$corner cfg_clk_out pin arrival" "no path from [get_full_name $lite_input] launched by cfg_clk_out"
  }
}

# CELL SHARES
# They do not depend on the corner, so only the slow session judges them. The resizer names every buffer
# of its hold repair hold*, which is the only mark such a buffer carries in the database.
if {$corner eq "slow"} {
  set cell_area 0
  set hold_area 0
  set cells 0
  set slvt_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  if {$cells == 0} {
    unmeasured "hold buffer area share" "no standard cell in the database"
    unmeasured "SLVT cell share" "no standard cell in the database"
  } else {
    judge "hold buffer area share" [expr {100.0 * $hold_area / $cell_area}] 10 "% of cell area" 1
    judge "SLVT cell share" [expr {100.0 * $slvt_cells / $cells}] 25 "% of $cells cells"
  }
}

puts "$corner: $failures figures missed or not measured"
exit [expr {$failures > 0}]
