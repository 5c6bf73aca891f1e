
  // MUTANT CHECK
  // Entry 1's clear on an eviction alone disabled: the write is never enabled.
  assert property (@(posedge clk) rst | ((event_insert || candidate_insert) && insert_onehot[1]) | event_hit[1]
                                  | !evict_hit[1]);

