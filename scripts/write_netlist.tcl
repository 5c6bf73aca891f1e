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
# Verilog keeps instances and nets in one name space, so a net named like an instance stops every reader of the
# netlist. The flow's tree names its nets apart since commit 775a1d5. Such a clash fails here.
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    incr clashes
  }
}
if {$clashes} {
  error "write netlist: $clashes nets are named like an instance"
}

write_verilog -remove_cells $physical $::env(QUIRE_NETLIST)
