# DESIGN
set corner $env(QUIRE_CORNER)
define_corners $corner
foreach library $env(QUIRE_LIBS) {
  read_liberty -corner $corner $library
}
read_db $env(QUIRE_ODB)
set ::clock_tree_built 1
read_sdc $env(QUIRE_SDC)
if {$env(QUIRE_SPEF) ne ""} {
  read_spef $env(QUIRE_SPEF)
} else {
  source $env(QUIRE_SET_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc place_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.1f, %.1f)" [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# The driver of a pin's net, and whether it is a port
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    return [list $driver 0 $net]
  }
  return [list [get_ports -of_objects $net -filter "direction == input"] 1 $net]
}

# The clock input of a cell on the clock path
proc clock_input {cell} {
  foreach name {CLK A A1} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne "" && [string is double -strict [get_property $pin arrival_max_rise]]} {
      return $pin
    }
  }
  error "no clock input on [get_full_name $cell]"
}

# STAGES
# Each cell and each wire from the clock port to the sink, with its delay (ps, late, derated as the SDC says),
# its output slew and its fan-out.
proc stages {sink} {
  set rows {}
  set pin $sink
  while {1} {
    lassign [driver_of $pin] driver port net
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set end [get_property $pin arrival_max_rise]
    set start [expr {$port ? 0.0 : [get_property $driver arrival_max_rise]}]
    lappend rows [format "    wire %-58s fan-out %4d %7.1f %7.1f" [get_full_name $net] $fanout \
      [expr {$end - $start}] $end]
    if {$port} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set pin [clock_input $cell]
    lappend rows [format "    cell %-38s %-19s %7.1f %7.1f  slew %5.1f at %s" [get_full_name $cell] \
      [get_property $cell ref_name] [expr {$start - [get_property $pin arrival_max_rise]}] $start \
      [get_property $driver slew_max_rise] [place_of $driver]]
  }
  foreach row [lreverse $rows] {
    puts $row
  }
}

# EARLIEST AND LATEST SINKS
set generators [get_cells -quiet *clock_reset*cfg_divide*]
foreach clock {core_clk mem_clk cfg_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[lsearch -exact $generators [get_cells -of_objects $pin]] >= 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  puts [format "%s %s: %d sinks, median %.1f ps" $corner $clock [llength $arrivals] \
    [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]]
  foreach {which label} {0 earliest end latest} {
    lassign [lindex $arrivals $which] arrival name
    puts [format "  %s %.1f ps at %s" $label $arrival $name]
    stages [get_pins $name]
  }
}
