# Every data input port meets a buffer before any logic, as sign-off's electrical check requires. On trial_11 the
# ports gained buffers from placement's port buffering, hold repair or wire repair, except scan_in[14], which
# reached its first scan flop directly. A buffer goes at the pin, in front of every load that is not a buffer.
# The clock ports feed the tree's muxes and keep no buffer. test_mode, which selects those muxes, gets one too.
proc quire_buffer_input_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] getWidth]
  set height [[[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] getHeight]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
        || [lsearch -exact {core_clk mem_clk scan_clk} $name] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![string match BUF* [[[$term getInst] getMaster] getName]]} {
        lappend loads $term
      }
    }
    if {![llength $loads]} {
      continue
    }
    # Cells are made in odb, as the tree's and the scan chains' are: sta's pin patterns would need the escaped
    # brackets of the flop names.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "port_buf_$added"]
    set pin [$bterm getBBox]
    $buffer setLocation [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}] \
      [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "port_buf_net_$added"]
    foreach term $loads {
      $term disconnect
      $term connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    puts "port buffer: $name had [llength $loads] loads with no buffer in front"
    incr added
  }
  puts "port buffer: $added input ports buffered"
  return $added
}
