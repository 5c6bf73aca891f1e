
  // A1 of the AND-OR cell tied low
  always_comb assert (clk_out == (clk1 & select));

