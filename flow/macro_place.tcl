set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros by master and by the unit that holds them, in name order.
proc macros_of {master unit count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${unit}*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "expected $count $master in $unit, found [llength $found]: $found"
  }
  return $found
}

# Every macro has its pins on its west edge, so R0 faces them west and MY east.
proc place_locked {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

set slot_banks [macros_of fakeram7_64x256 slot_banks 4]
set read_buffers [macros_of fakeram7_64x256 read_buffer 2]
set ways [macros_of fakeram_256x64 descriptor_cache 4]
set count_banks [macros_of fakeregfile_128x64 count_array 2]
set free_fifo [macros_of fakeram7_256x32 chunk_allocator 1]

# WEST GROUP
# Two columns of three 64x256 macros with their pins facing the channel between them, where the slot table
# and the bank registers sit. The west strip keeps the append and drain registers. The bottom row (read
# buffers) starts above the keep-out and a 10 um halo; the rows spread up to 10 um below the north edge.
lassign [size_of fakeram7_64x256] bank_width bank_height
set west_strip 12.0
set west_channel 30.0
set west_left [expr {$core_left + $west_strip}]
set west_right [expr {$west_left + $bank_width + $west_channel}]
set bottom_row 35.0
set row_gap [expr {($core_top - 10.0 - $bottom_row - 3 * $bank_height) / 2}]
if {$row_gap < 10.0} {
  error "west group: rows $row_gap um apart, 10 um needed"
}
set rows {}
foreach row {0 1 2} {
  lappend rows [expr {$bottom_row + $row * ($bank_height + $row_gap)}]
}
place_locked [lindex $read_buffers 0] $west_left [lindex $rows 0] MY
place_locked [lindex $read_buffers 1] $west_right [lindex $rows 0] R0
place_locked [lindex $slot_banks 0] $west_left [lindex $rows 2] MY
place_locked [lindex $slot_banks 1] $west_right [lindex $rows 2] R0
place_locked [lindex $slot_banks 2] $west_left [lindex $rows 1] MY
place_locked [lindex $slot_banks 3] $west_right [lindex $rows 1] R0

# MIDDLE COLUMNS
# The four ways stand in one column, and the count arrays with the free-address FIFO in a second column east of
# it, across a 12 um channel from their pins. Both face west and are centred together between the west group
# and a 24 um strip along the east edge that holds the crossings and the AXI4 master, but keep at least a
# 12 um channel in front of the way pins.
lassign [size_of fakeram_256x64] way_width way_height
lassign [size_of fakeregfile_128x64] count_width count_height
lassign [size_of fakeram7_256x32] fifo_width fifo_height
set east_strip 24.0
set pin_channel 12.0
set column_gap 12.0
set span_left [expr {$west_right + $bank_width}]
set span_right [expr {$core_right - $east_strip}]
set pair_width [expr {$way_width + $pin_channel + $count_width}]
set way_left [expr {max($span_left + $pin_channel, $span_left + ($span_right - $span_left - $pair_width) / 2)}]
set count_left [expr {$way_left + $way_width + $pin_channel}]
if {$count_left + $count_width > $span_right} {
  error "count column: reaches [expr {$count_left + $count_width - $span_right}] um into the east strip"
}

set middle [expr {($core_bottom + $core_top) / 2}]
set way_stack [expr {4 * $way_height + 3 * $column_gap}]
set y [expr {$middle - $way_stack / 2}]
foreach way $ways {
  place_locked $way $way_left $y R0
  set y [expr {$y + $way_height + $column_gap}]
}

set count_stack [expr {2 * $count_height + $fifo_height + 2 * $column_gap}]
set y [expr {$middle - $count_stack / 2}]
place_locked [lindex $count_banks 0] $count_left $y R0
set y [expr {$y + $count_height + $column_gap}]
place_locked [lindex $free_fifo 0] $count_left $y R0
set y [expr {$y + $fifo_height + $column_gap}]
place_locked [lindex $count_banks 1] $count_left $y R0
