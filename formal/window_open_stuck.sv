
  // MUTANT CHECK
  // window_open read as 1 in the quiet term
  assert property (@(posedge clk) (state == QUIET && pass_done && window_open && window_good && pass_clean && !busy_now)
                                  == (state == QUIET && pass_done && window_good && pass_clean && !busy_now));

