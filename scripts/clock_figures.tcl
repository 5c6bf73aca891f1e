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
source $env(QUIRE_SET_RC)
estimate_parasitics -placement

# The limits are for the tree itself, so the SDC's derates are taken off.
unset_timing_derate

# INSERTION DELAY AND SKEW
set insertion_limits {core_clk 350 mem_clk 350 cfg_clk 420}
set skew_limit 80

foreach {clock limit} $insertion_limits {
  if {![llength [get_clocks -quiet $clock]]} {
    unmeasured "$corner $clock insertion delay" "no such clock"
    unmeasured "$corner $clock skew" "no such clock"
    continue
  }
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 1
  set report [sta::redirect_string_end]

  # Flops and macros take the rising edge, so only the rise section counts. The latency of cfg_clk is its
  # source latency from the core_clk pin through the divider plus its own tree.
  set section ""
  set latest ""
  set skew ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      set section $edge
    } elseif {$section eq "rise"} {
      regexp {^\s*\S+\s+(\S+)\s+latency$} $line -> latest
      regexp {^\s*(\S+)\s+skew$} $line -> skew
    }
  }
  if {![string is double -strict $latest] || ![string is double -strict $skew]} {
    unmeasured "$corner $clock insertion delay" "report_clock_latency gave no rise latency"
    unmeasured "$corner $clock skew" "report_clock_latency gave no rise skew"
    puts $report
    continue
  }
  judge "$corner $clock insertion delay" $latest $limit ps
  judge "$corner $clock skew" $skew $skew_limit ps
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
