# CLOCK WIRES
# Clock nets are routed on M5 and above, whose resistance is far below the platform's default estimate.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the 13 macros on a tree of their own, clocked well ahead of the registers that
# talk to them. Their clock pins leave the tree here and join the register tree in cts_post.tcl.
set ::quire_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # clk on the RAMs, rclk and wclk on the register files
  foreach clock_pin [$inst getITerms] {
    set pin_name [[$clock_pin getMTerm] getName]
    if {![string match *clk $pin_name]} {
      continue
    }
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    lappend ::quire_sram_clocks [list $inst $pin_name [$clock_net getName]]
    $clock_pin disconnect
  }
}
puts "CTS hook: [llength $::quire_sram_clocks] SRAM clock pins taken off the tree"

# CLOCK GATES
# The RTL's gates are ICGx1 in RVT, the slowest stage of every gated branch at about 45 ps. They are sized up
# to ICGx2 in LVT here, which took 15 to 30 ps off the slow-corner insertion delay.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [$inst swapMaster $gate_master]} {
    incr resized
  }
}
puts "CTS hook: $resized clock gates resized to ICGx2_ASAP7_75t_L"
