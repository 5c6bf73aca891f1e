# Setup timing of QUIRE_ODB in one mode at the slow corner, with wires estimated from placement and ideal clocks.
set libraries $env(PLATFORM_DIR)/lib/NLDM
foreach flavor {L R SL} {
  foreach library [glob $libraries/asap7sc7p5t_*_${flavor}VT_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $libraries/$macro.lib
}
read_db $env(QUIRE_ODB)
source $env(PLATFORM_DIR)/setRC.tcl
read_sdc $env(QUIRE_SDC)
estimate_parasitics -placement

# PER CLOCK
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks $name]]
  if {[llength $paths]} {
    puts "CLOCK $name worst setup slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
  } else {
    puts "CLOCK $name no constrained path"
  }
}
report_tns
report_wns

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# SLOT LOOP
report_checks -path_delay max -from [get_cells -hier *u_slot_table*] -to [get_cells -hier *u_slot_table*] -fields {fanout} -digits 1
