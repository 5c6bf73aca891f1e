read_db $env(QUIRE_ODB)
set block [ord::get_db_block]
set out [open $env(QUIRE_BOXES) w]

proc box_line {channel kind box extra} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $extra"
}

box_line $out die [$block getDieArea] ""
box_line $out core [$block getCoreArea] ""
foreach blockage [$block getBlockages] {
  box_line $out blockage [$blockage getBBox] ""
}

# INSTANCES
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *DF* $name]} {
    set kind flop
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set kind cell
  }
  box_line $out $kind [$inst getBBox] [$inst getOrient]
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $out pin $box [$bterm getName]
    }
  }
}
close $out
