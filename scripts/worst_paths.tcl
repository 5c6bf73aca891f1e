# Worst setup path of each clock at SS in func mode on the final database, with its extracted parasitics. The
# path's pins go to the picture's box file, and its report to the log.
define_corners slow
foreach library $env(QUIRE_LIBS) {
  read_liberty -corner slow $library
}
read_db $env(QUIRE_ODB)
set ::clock_tree_built 1
read_sdc $env(QUIRE_SDC)
read_spef $env(QUIRE_SPEF)
set block [ord::get_db_block]
set out [open $env(QUIRE_PATHS) w]

foreach clock {core_clk mem_clk cfg_clk} {
  set paths [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "worst paths: no path in group $clock"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set points {}
  foreach point [get_property $path points] {
    if {[catch {get_property $point pin} pin] || $pin eq ""} {
      continue
    }
    set inst ""
    # get_cells fails on a top-level port's pin.
    if {![catch {get_cells -quiet -of_objects $pin} cell] && $cell ne ""} {
      set inst [sta::sta_to_db_inst $cell]
    }
    if {$inst eq "" || $inst eq "NULL"} {
      set bterm [$block findBTerm [get_full_name $pin]]
      if {$bterm eq "NULL" || $bterm eq ""} {
        error "worst paths: port [get_full_name $pin] not in the database"
      }
      lassign [$bterm getFirstPinLocation] found x y
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $points] < 2 || [lrange $points end-1 end] ne [list $x $y]} {
      lappend points $x $y
    }
  }
  puts $out "path $clock $points"
  puts [format "WORST %s: slack %.1f ps from %s to %s, %d cells" $clock $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {[llength $points] / 2}]]
  report_checks -path_group $clock -format full_clock_expanded -digits 1
}
close $out
