
  // way compare of entry 25's eviction hit stuck at 0
  assert property (@(posedge clk) evict_hit[25] == (evict_valid && !free_entry[25] && entry_set[25] == evict_set));

