
  // MUTANT CHECK
  // Entry 15's clear on an eviction alone written to entry 14: the write is never enabled.
  assert property (@(posedge clk) rst | ((event_insert || candidate_insert) && insert_onehot[15]) | event_hit[15]
                                  | !evict_hit[15]);

