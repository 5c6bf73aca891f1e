# Global route of a placed database, for the congestion map. The guides give each net's gcells by layer.
read_db $env(QUIRE_ODB)
source $env(PLATFORM_DIR)/fastroute.tcl
set_thread_count $env(QUIRE_THREADS)
global_route -verbose -allow_congestion -congestion_report_file $env(QUIRE_OUT)/congestion.rpt
write_guides $env(QUIRE_OUT)/route.guide

# GCELL GRID
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set out [open $env(QUIRE_OUT)/grid.txt w]
puts $out "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $out "x [$grid getGridX]"
puts $out "y [$grid getGridY]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
  }
}
close $out
