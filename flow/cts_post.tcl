# A leaf net drives register clock pins, and its drivers lead back to the given root net. The tree builder
# names its buffers clkbuf_* and the balancing buffers delaybuf_*, both of the CTS buffer master.
proc quire_tree_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]}]
}

proc quire_leaf_of {net root_name} {
  set drives_registers 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getMaster] ne "" && [[[$term getInst] getMaster] isSequential]} {
      set drives_registers 1
    }
  }
  if {!$drives_registers} {
    return 0
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![quire_tree_buffer $driver]} {
      return 0
    }
    set net ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net eq ""} {
      return 0
    }
  }
  return 0
}

# SRAM CLOCK PINS
# Each macro joins the leaf net of its own domain's tree whose driver stands closest to its clock pin.
set block [ord::get_db_block]
foreach entry $::quire_sram_clocks {
  lassign $entry inst pin_name root_name
  set clock_pin [$inst findITerm $pin_name]
  # the pins sit on the macro's west edge, or its east edge when mirrored
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_net ""
  set best_distance 1e12
  foreach buffer [$block getInsts] {
    if {![quire_tree_buffer $buffer]} {
      continue
    }
    set out_net ""
    foreach term [$buffer getITerms] {
      if {[$term isOutputSignal]} {
        set out_net [$term getNet]
      }
    }
    if {$out_net eq "" || ![quire_leaf_of $out_net $root_name]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $out_net
    }
  }
  if {$best_net eq ""} {
    error "no leaf clock net found for [$inst getName]/$pin_name on $root_name"
  }
  $clock_pin connect $best_net
  puts [format "CTS hook: %s/%s on %s, %.1f um from its driver" [$inst getName] $pin_name [$best_net getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CFG DIVIDER CLOCK
# The tree builder hangs the divide register on a leaf of the core tree, so every cfg sink was clocked about
# 250 ps (FF) after the core sinks and 19,920 endpoints missed hold. The register moves to the core root, the
# output of the core clock mux, which takes the cfg sinks back to within about 100 ps of the core sinks.
set cfg_divider ""
set core_mux ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *clock_reset*cfg_divide* $name] && [[$inst getMaster] isSequential]} {
    set cfg_divider $inst
  }
  if {[string match *clock_reset*core_mux*u_mux $name]} {
    set core_mux $inst
  }
}
if {$cfg_divider eq "" || $core_mux eq ""} {
  error "cfg divide register or core clock mux not found"
}
set core_root ""
foreach term [$core_mux getITerms] {
  if {[$term isOutputSignal]} {
    set core_root [$term getNet]
  }
}
set divider_clock [$cfg_divider findITerm CLK]
puts "CTS hook: [$cfg_divider getName]/CLK moves from [[$divider_clock getNet] getName] to [$core_root getName]"
$divider_clock disconnect
$divider_clock connect $core_root

# In shift mode the cfg mux passed scan_clk straight from the port, so the cfg sinks were clocked about 170 ps
# (FF) ahead of the core sinks and every cfg-to-core path missed hold. The mux's scan input moves to the core
# root, which carries scan_clk in that mode, and the function of the mux output is unchanged.
set cfg_mux ""
foreach inst [$block getInsts] {
  if {[string match *clock_reset*cfg_mux*u_mux [$inst getName]]} {
    set cfg_mux $inst
  }
}
if {$cfg_mux eq ""} {
  error "cfg clock mux not found"
}
set scan_input [$cfg_mux findITerm B1]
puts "CTS hook: [$cfg_mux getName]/B1 moves from [[$scan_input getNet] getName] to [$core_root getName]"
$scan_input disconnect
$scan_input connect $core_root

# The register and the cfg clock buffer then stand beside the mux. The register drives only its own D and
# the buffer, and a new buffer takes its data loads (cfg_phase). At SS the register's clock had come over
# 190 um of wire from the mux (342 ps slew), and its QN drove 22 fF.
set cfg_buffer ""
foreach term [[[$cfg_divider findITerm QN] getNet] getITerms] {
  set inst [$term getInst]
  if {[string match *clock_reset*cfg_buf* [$inst getName]]} {
    set cfg_buffer $inst
  }
}
if {$cfg_buffer eq ""} {
  error "cfg clock buffer not found on [$cfg_divider getName]/QN"
}
lassign [$core_mux getLocation] mux_x mux_y
set micron [$block getDbUnitsPerMicron]
$cfg_divider setLocation [expr {$mux_x + 2 * $micron}] $mux_y
$cfg_buffer setLocation [expr {$mux_x + 5 * $micron}] $mux_y
$cfg_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set phase_loads {}
set divider_output [[$cfg_divider findITerm QN] getNet]
foreach term [$divider_output getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && $inst ne $cfg_divider && $inst ne $cfg_buffer} {
    lappend phase_loads [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
  }
}
if {[llength $phase_loads]} {
  # the buffer is sized from parasitics, which the moves above have left stale
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$divider_output getName]] \
    -load_pins $phase_loads -location [list [expr {double($mux_x) / $micron + 8}] [expr {double($mux_y) / $micron}]] \
    -buffer_name cfg_phase_buf -net_name cfg_phase
}

# A buffer beside the core mux drives the wire to the cfg mux's scan input, so that the core root sees one small
# load. Wired straight to the root, that input slowed every core sink by 20 to 45 ps.
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$core_root getName]] \
  -load_pins [get_pins "[$cfg_mux getName]/B1"] \
  -location [list [expr {double($mux_x) / $micron + 2}] [expr {double($mux_y) / $micron + 1.5}]] \
  -buffer_name cfg_scan_buf -net_name cfg_scan_clk
detailed_placement

# SCAN ORDER
source $::env(QUIRE_ROOT)/flow/scan_reorder.tcl

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again with propagated clocks before repair.
set ::clock_tree_built 1
read_sdc $::env(QUIRE_SDC)
estimate_parasitics -placement
# A first pass of the full flow may leave setup for later (QUIRE_CTS_SETUP_REPAIR = 0): with several hundred ps
# still missing in the RTL, setup repair here ran for over 50 minutes without moving the worst slack.
if {$::env(QUIRE_CTS_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
# QUIRE_CTS_HOLD_REPAIR = 0 leaves hold to a later step run with one corner loaded.
if {$::env(QUIRE_CTS_HOLD_REPAIR)} {
  repair_timing_helper -hold -allow_setup_violations
}
detailed_placement
check_placement -verbose
