# Threshold-voltage touch-up on the routed ECO database, one mode of sign-off at a time.
#
# Each full route after an edit moves a few endpoints, and a route of only the changed nets crashed on this
# design (trial_11, trial_13), so the last slew and hold misses are mended here without moving a cell or a wire:
# a cell only changes its Vt flavour. The three flavours of a cell share their outline and pin shapes in the
# kit's LEF (only the implant obstructions differ), so the routing stays valid and the parasitics stay as
# extracted. A driver of a net over its slew limit takes the next faster flavour (R, L, SL); a cell on a path
# short of hold takes the next slower one, if its setup slack at the slow corner keeps a guard; and a cell on a
# path short of setup takes the next faster one, if its hold slack keeps a guard.
#
# The mode's own sign-off SDC is read, with the slow and the fast corner loaded. The wires' parasitics are the
# ECO's own extraction of the same wires, with the rules that sign-off uses. No session here extracts: OpenRCX
# rewrites the database's wires in its own order, and after trial_14's first touch-up wrote them so, sign-off's
# lvs check found 23 shapes of the database missing from the GDS.
#
# Environment: QUIRE_VT_IN, QUIRE_VT_OUT (databases), QUIRE_VT_SDC (the mode's SDC), QUIRE_VT_SPEF (the ECO's
# SPEF), QUIRE_SLOW_LIBS, QUIRE_FAST_LIBS, QUIRE_DONT_USE, QUIRE_VT_SLEW_TARGET (ps), QUIRE_VT_HOLD_MARGIN (ps),
# QUIRE_VT_SETUP_GUARD (ps), QUIRE_VT_SETUP_TARGET (ps), QUIRE_VT_HOLD_GUARD (ps).
define_corners slow fast
foreach library $env(QUIRE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $env(QUIRE_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $env(QUIRE_VT_IN)
set ::clock_tree_built 1
read_sdc $env(QUIRE_VT_SDC)
set_dont_use $env(QUIRE_DONT_USE)

if {![file exists $env(QUIRE_VT_SPEF)]} {
  error "Vt touch-up: no SPEF at $env(QUIRE_VT_SPEF)"
}
read_spef -corner slow $env(QUIRE_VT_SPEF)
read_spef -corner fast $env(QUIRE_VT_SPEF)

set slew_target $env(QUIRE_VT_SLEW_TARGET)
set hold_margin $env(QUIRE_VT_HOLD_MARGIN)
set setup_guard $env(QUIRE_VT_SETUP_GUARD)
set setup_target $env(QUIRE_VT_SETUP_TARGET)
set hold_guard $env(QUIRE_VT_HOLD_GUARD)
set mode [file rootname [file tail $env(QUIRE_VT_SDC)]]

proc vt_report {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "VT $::mode $label: setup misses [sta::endpoint_violation_count max], hold misses\
    [sta::endpoint_violation_count min], slew [sta::max_slew_violation_count]"
}

# The flavour is the last field of an ASAP7 cell name; the fakeram macros and the pad-less top have none.
set flavours {SL L R}
proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}
proc vt_shifted {master step} {
  set flavour [vt_flavour $master]
  if {$flavour eq ""} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name [regsub {_(SL|L|R)$} $master "_[lindex $::flavours $index]"]
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] == 0} {
    return ""
  }
  return [lindex $cell 0]
}

set swaps {}
proc vt_swap {inst_name step reason} {
  set inst [get_cells $inst_name]
  set master [get_property $inst ref_name]
  set target [vt_shifted $master $step]
  if {$target eq ""} {
    return 0
  }
  set target_name [get_property $target name]
  replace_cell $inst $target
  lappend ::swaps [list $inst_name $master $target_name $reason]
  puts "VT $::mode swap $inst_name $master -> $target_name ($reason)"
  return 1
}

vt_report before

# SLEW
# The check reads pins over the target, which lies under the kit's 320 ps by a margin for what this view and
# sign-off's may differ. Each pass swaps the driver of every net that still has such a pin.
set_max_transition $slew_target [current_design]
for {set pass 0} {$pass < 3} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_property $cell full_name] $pin_name
      puts "VT $::mode: slew pass $pass, $line, driver [get_full_name $driver] [get_property $cell ref_name]"
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  set swapped 0
  dict for {cell pin_name} $drivers {
    incr swapped [vt_swap $cell -1 "slew at $pin_name"]
  }
  if {$swapped == 0} {
    puts "VT $mode: [dict size $drivers] drivers over the slew target have no faster flavour"
    break
  }
}
set_max_transition 320 [current_design]
report_check_types -max_slew -violators

# HOLD
# For each endpoint short of the margin, the cells on its worst hold path are tried from the one with the most
# setup slack down; each takes at most one step, and only while its setup slack keeps the guard.
# An endpoint is a register pin or an output port.
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports $name]
}

proc endpoint_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
# The endpoints are named first, because a swap leaves the paths found before it invalid.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "VT $mode: [llength $endpoints] endpoints under the hold margin of $hold_margin ps"
set unmended 0
foreach endpoint_name $endpoints {
  set endpoint [endpoint_object $endpoint_name]
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[vt_shifted [get_property $cell ref_name] 1] eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup > $setup_guard} {
      lappend candidates [list [get_property $cell full_name] [expr {$setup eq "INF" ? 1e9 : $setup}]]
    }
  }
  set slack [endpoint_slack $endpoint min]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$slack >= $hold_margin} {
      break
    }
    vt_swap [lindex $candidate 0] 1 "hold at $endpoint_name, [format %.1f $slack] ps"
    set slack [endpoint_slack $endpoint min]
  }
  if {$slack < $hold_margin} {
    incr unmended
    puts "VT $mode: hold at $endpoint_name stays at [format %.1f $slack] ps"
  }
}

# SETUP
# For each endpoint short of setup, the cells on its worst path take the next faster flavour, the slowest arc
# first, while the hold slack at their output keeps a guard. Trial_18's routed ECO left four endpoints up to
# 27 ps short, on paths through RVT and LVT cells.
set setup_endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 500 -endpoint_path_count 1] {
  lappend setup_endpoints [get_full_name [get_property $path endpoint]]
}
puts "VT $mode: [llength $setup_endpoints] endpoints under the setup target of $setup_target ps"
set short 0
foreach endpoint_name $setup_endpoints {
  set endpoint [endpoint_object $endpoint_name]
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
  set candidates {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      set hold [get_property $pin slack_min]
      if {[vt_shifted [get_property $cell ref_name] -1] ne "" && ($hold eq "INF" || $hold > $hold_guard)} {
        lappend candidates [list [get_property $cell full_name] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  set slack [endpoint_slack $endpoint max]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$slack >= $setup_target} {
      break
    }
    vt_swap [lindex $candidate 0] -1 "setup at $endpoint_name, [format %.1f $slack] ps"
    set slack [endpoint_slack $endpoint max]
  }
  if {$slack < $setup_target} {
    incr short
    puts "VT $mode: setup at $endpoint_name stays at [format %.1f $slack] ps"
  }
}

vt_report after
puts "VT $mode: [llength $swaps] cells changed flavour, $unmended hold endpoints left under the margin, $short\
  setup endpoints left under the target"
write_db $env(QUIRE_VT_OUT)
