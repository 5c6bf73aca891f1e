read_db $::env(QUIRE_ODB)
set block [ord::get_db_block]

# Taps, fillers and decaps have supply pins only and no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

# NET NAMES
# The clock tree names each buffer and its output net alike, which Verilog rejects in one module. Such a net
# takes a suffix here, in this session only, so the instance names that the testbenches reach stay as placed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name "${name}_net"
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  if {![$net rename $new_name]} {
    error "write netlist: net $name cannot be renamed"
  }
  incr renamed
}
puts "write netlist: $renamed nets renamed apart from instances of the same name"

write_verilog -remove_cells $physical $::env(QUIRE_NETLIST)
