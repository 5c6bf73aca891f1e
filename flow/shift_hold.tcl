# Hold repair in shift mode, run on the clock tree stage's database after the flow's own repair. In shift mode
# one clock drives all three trees, so paths that cross between them are timed, which the functional constraints
# of the flow leave out. Both corners are loaded, since shift mode has no divided clock whose latency they mix.
define_corners slow fast
foreach library $env(QUIRE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $env(QUIRE_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $env(QUIRE_ODB)
set ::clock_tree_built 1
read_sdc $env(QUIRE_ROOT)/constraints/shift.sdc
source $env(QUIRE_SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $env(QUIRE_DONT_USE)
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $env(QUIRE_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
write_db $env(QUIRE_ODB)
