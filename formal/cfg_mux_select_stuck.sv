
  // MUTANT CHECK
  // B2 of the AND-OR cell tied low
  always_comb assert (clk_out == (clk0 & select_n));

