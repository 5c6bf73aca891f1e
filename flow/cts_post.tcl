# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again with propagated clocks before repair.
set ::clock_tree_built 1
read_sdc $::env(QUIRE_SDC)
source $::env(QUIRE_ROOT)/flow/clock_pad.tcl
read_sdc $::env(QUIRE_SDC)

# SCAN ORDER
# The chain ends are chosen by clock arrival on the padded tree, with the clock wires of the pads' global route.
estimate_parasitics -global_routing
source $::env(QUIRE_ROOT)/flow/scan_reorder.tcl
estimate_parasitics -placement

# The divided clock's nets ahead of and at the cfg clock buffer stay as built. With both corners loaded the
# repair timed the forwarded cfg_clk_out against a mix of them and put seven hold buffers ahead of the cfg clock
# buffer, which delayed every cfg sink by about 190 ps at SS. Sign-off judges that port one corner at a time.
set_dont_touch [get_nets -of_objects [get_pins {u_clock_reset.u_cfg_divide/QN u_clock_reset.u_cfg_buf.u_buf/Y}]]

# The gate copies hang on their gate's enable and test-enable nets, which then reached 1,018 ps of slew at SS
# across their registers' area, so the design rules are repaired again before timing.
repair_design_helper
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
