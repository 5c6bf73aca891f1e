# Worst setup and hold slack of the AXI4-Lite and irq ports against cfg_clk_out, inputs and outputs apart, at one
# corner of func mode on a database with its extracted parasitics. One corner a session, as sign-off times it, so
# that the forwarded clock's latency is that corner's. A report for the integration notes, not a check: the
# sign-off command's slack check judges these paths.
# Environment: QUIRE_ODB, QUIRE_SPEF, QUIRE_SDC, QUIRE_LIBS, QUIRE_CORNER (a name for the report).
define_corners $env(QUIRE_CORNER)
foreach library $env(QUIRE_LIBS) {
  read_liberty -corner $env(QUIRE_CORNER) $library
}
read_db $env(QUIRE_ODB)
set ::clock_tree_built 1
read_sdc $env(QUIRE_SDC)
read_spef $env(QUIRE_SPEF)

# s_axil_wstrb is left out: the block does not read it (an unread input of the sign-off configuration).
set inputs [get_ports -quiet {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_bready
  s_axil_arvalid s_axil_araddr* s_axil_rready}]
set outputs [get_ports -quiet {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
  s_axil_rdata* s_axil_rresp* irq}]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  error "port slack: AXI4-Lite ports not found"
}
# The slack of each port is read as a property of the port (in the Liberty's unit, ps), since report_checks -from a port does not end on this
# design (the flow's ports time against reference pins behind the clock muxes).
foreach side {inputs outputs} {
  foreach {delay check} {max setup min hold} {
    set worst ""
    set worst_port ""
    foreach port [set $side] {
      set slack [get_property $port slack_$delay]
      if {$slack eq "" || [string is alpha $slack]} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port [get_full_name $port]
      }
    }
    if {$worst eq ""} {
      error "port slack: no timed $check path at the $side"
    }
    puts [format "PORT %s %s %s: slack %.1f ps at %s" $env(QUIRE_CORNER) $side $check $worst \
      $worst_port]
  }
}
