set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Port names that match each pattern in turn, with bus bits in ascending order.
proc ports_like {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins in the given order, evenly along one edge from one coordinate to the other (um), alternating between
# two layers and each on a track of its layer.
proc pin_row {edge layers from to names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {left right}} {
      lassign [$grid getGridPatternY 0] origin count pitch
    } else {
      lassign [$grid getGridPatternX 0] origin count pitch
    }
    set position [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set position [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]
    set along [expr {double($position) / $dbu}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    switch $edge {
      left { set location [list 0 $along]; set size [list 0.24 $width] }
      right { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size [list 0.24 $width] }
      top { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size [list $width 0.24] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WEST EDGE
# Append in the north part and drain in the south part, starting 10 um above the south-west keep-out.
set west_middle [expr {$die_height / 2}]
pin_row left {M4 M6} [expr {$west_middle + 2}] [expr {$die_height - 10}] \
  [ports_like append_valid append_ready append_node* append_ray*]
pin_row left {M4 M6} 35 [expr {$west_middle - 2}] \
  [ports_like drain_valid drain_ready drain_node* drain_ray*]

# EAST EDGE
# Write channels in the north half, read channels in the south half.
pin_row right {M4 M6} [expr {$die_height / 2 + 2}] [expr {$die_height - 5}] \
  [ports_like m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awvalid m_axi_awready \
     m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_wready \
     m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_bready]
pin_row right {M4 M6} 5 [expr {$die_height / 2 - 2}] \
  [ports_like m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_arready \
     m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready]

# NORTH EDGE
# Test and reset pins in the west third, the AXI4-Lite port in the middle, mem_clk toward the east, where the
# mem domain sits. core_clk and cfg_clk_out stand at the middle of the edge, among the AXI4-Lite pins, because
# the core spine runs from there to the middle of the die.
set third [expr {$die_width / 3}]
pin_row top {M5 M7} 30 [expr {$third - 2}] \
  [ports_like scan_in* scan_out* test_mode scan_en scan_clk core_rst_n]
pin_row top {M5 M7} [expr {$third + 2}] [expr {2 * $third - 2}] \
  [ports_like s_axil_aw* s_axil_w* s_axil_b* core_clk cfg_clk_out s_axil_ar* s_axil_r* irq]
pin_row top {M5 M7} [expr {2 * $third + 2}] [expr {$die_width - 30}] \
  [ports_like mem_rst_n mem_clk]

# Every port must have been listed above.
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}
