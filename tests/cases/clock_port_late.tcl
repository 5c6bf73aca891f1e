# Four small buffers in front of the clock pin of the first register behind append_valid
set block [ord::get_db_block]
set register [lindex [get_fanout -from [get_ports append_valid] -endpoints_only -flat -only_cells] 0]
set clock_pin [[sta::sta_to_db_inst $register] findITerm CLK]
set net [$clock_pin getNet]
lassign [[sta::sta_to_db_inst $register] getLocation] x y
for {set i 0} {$i < 4} {incr i} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_late_buf_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block port_late_net_$i]
  [$buffer findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "bad input: [get_full_name $register] clocked through four BUFx2"
