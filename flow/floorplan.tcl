set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The swap comes first, so the outline counts the scan flops' area.
source $::env(QUIRE_ROOT)/flow/scan_swap.tcl

# OUTLINE
# The core holds cells and macros at the target utilization, in a rectangle 1.3 times taller than wide.
# Once the outline is frozen, CORE_SIZE gives its width and height and the measured area only reports.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
  set core_width [expr {sqrt($core_area / $::env(TARGET_ASPECT))}]
  set core_height [expr {$core_width * $::env(TARGET_ASPECT)}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Four rows of margin hold the pins clear of the first row.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# SOUTH-WEST KEEP-OUT
# The partition's thermal sensor and process monitor sit here with their analog routes: no cells, no wires
# on any layer (the power grid included) and no pins. pins.tcl excludes the same corner from both edges.
set keepout_size 25.0
set keepout_edge [expr {round($keepout_size * $dbu)}]
set keepout [odb::dbBlockage_create $block 0 0 $keepout_edge $keepout_edge]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer 0 0 $keepout_edge $keepout_edge
  }
}
