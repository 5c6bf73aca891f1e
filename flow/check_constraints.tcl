# Reads one mode's SDC on the placed database at the slow corner, with ideal clocks, and runs check_setup.
# The Makefile fails the run on any warning from either, such as a name that matches nothing.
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

puts "CHECK read_sdc $env(QUIRE_SDC)"
read_sdc $env(QUIRE_SDC)
puts "CHECK check_setup"
check_setup -verbose
puts "CHECK done"
