# cfg_clk_out cut from the net that drives it
set port [[ord::get_db_block] findBTerm cfg_clk_out]
set net [$port getNet]
$port disconnect
puts "bad input: cfg_clk_out disconnected from [$net getName]"
