// Keeps the fullest cached lists and offers the next one to drain.
module drain_tracker
  import quire_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [CNT_W-1:0]            cfg_drain_threshold,
  input  logic                        flush_active,

  // COUNT EVENTS
  input  logic                        cnt_event_valid,
  input  logic [SET_W-1:0]            cnt_event_set,
  input  logic [1:0]                  cnt_event_way,
  input  logic [CNT_W-1:0]            cnt_event_count,
  input  logic                        way_evict_valid,
  input  logic [SET_W-1:0]            way_evict_set,
  input  logic [1:0]                  way_evict_way,

  // SWEEP
  output logic                        sweep_req,
  output logic [SET_W-1:0]            sweep_set,
  input  logic                        sweep_ack,
  input  logic                        sweep_valid,
  input  logic [SET_W-1:0]            sweep_result_set,
  input  logic [WAYS-1:0]             sweep_way_valid,
  input  logic [WAYS-1:0][CNT_W-1:0]  sweep_count,

  // STREAMS
  output logic                        offer_valid,
  output logic [SET_W-1:0]            offer_set,
  output logic [1:0]                  offer_way,
  input  logic                        offer_take,
  input  logic                        release_valid,
  input  logic [SET_W-1:0]            release_set,
  input  logic [1:0]                  release_way,
  input  logic                        release_drop,
  output logic [CNT_W-1:0]            drain_min,

  // FLUSH
  output logic                        pass_done,
  output logic                        pass_clean
);

  localparam int ENTRIES = STREAMS;

  // ENTRIES
  logic             entry_valid [ENTRIES];
  logic             entry_owned [ENTRIES];   // taken by a stream
  logic [SET_W-1:0] entry_set [ENTRIES];
  logic [1:0]       entry_way [ENTRIES];
  logic [CNT_W-1:0] entry_count [ENTRIES];
  logic             entry_eligible [ENTRIES];

  // THRESHOLD
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_min <= 16'd4;
    end else if (flush_active) begin
      drain_min <= 16'd1;
    end else begin
      drain_min <= cfg_drain_threshold < 16'd4 ? 16'd4 : cfg_drain_threshold;
    end
  end

  // INPUT REGISTERS
  logic             event_valid;
  logic [SET_W-1:0] event_set;
  logic [1:0]       event_way;
  logic [CNT_W-1:0] event_count;
  logic             evict_valid;
  logic [SET_W-1:0] evict_set;
  logic [1:0]       evict_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      evict_valid <= 1'b0;
    end else begin
      event_valid <= cnt_event_valid;
      evict_valid <= way_evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_set <= cnt_event_set;
    event_way <= cnt_event_way;
    event_count <= cnt_event_count;
    evict_set <= way_evict_set;
    evict_way <= way_evict_way;
  end

  // SWEEP REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_req <= 1'b0;
      sweep_set <= '0;
    end else begin
      sweep_req <= 1'b1;
      if (sweep_req && sweep_ack) begin
        sweep_set <= sweep_set + 8'd1;
      end
    end
  end

  // SWEEP RESULTS
  logic                       result_valid;
  logic [SET_W-1:0]           result_set;
  logic [WAYS-1:0]            result_way_valid;
  logic [WAYS-1:0][CNT_W-1:0] result_count;
  logic [WAYS-1:0]            result_present;
  logic [WAYS-1:0]            result_nonzero;
  logic                       pick_valid;
  logic [SET_W-1:0]           pick_set;
  logic [WAYS-1:0]            pick_eligible;
  logic [WAYS-1:0][CNT_W-1:0] pick_count;
  logic                       candidate_valid;
  logic [SET_W-1:0]           candidate_set;
  logic [1:0]                 candidate_way;
  logic [CNT_W-1:0]           candidate_count;
  logic [7:0]                 pass_results;
  logic                       pass_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_set <= sweep_result_set;
    result_way_valid <= sweep_way_valid;
    result_count <= sweep_count;
  end

  always_comb begin
    result_present = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_set[i] == result_set) begin
        result_present[entry_way[i]] = 1'b1;
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      result_nonzero[w] = result_way_valid[w] && result_count[w] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_set <= result_set;
    pick_count <= result_count;
    for (int w = 0; w < WAYS; w++) begin
      pick_eligible[w] <= result_way_valid[w] && !result_present[w] && result_count[w] >= drain_min;
    end
  end

  // Only the fullest absent way of a set is offered for insertion. Its neighbours come in on later passes.
  logic [16:0] low_key;
  logic [16:0] high_key;
  logic        low_way;
  logic        high_way;

  always_comb begin
    if (pick_eligible[1] && (!pick_eligible[0] || pick_count[1] > pick_count[0])) begin
      low_key = {1'b1, pick_count[1]};
      low_way = 1'b1;
    end else begin
      low_key = {pick_eligible[0], pick_count[0]};
      low_way = 1'b0;
    end
    if (pick_eligible[3] && (!pick_eligible[2] || pick_count[3] > pick_count[2])) begin
      high_key = {1'b1, pick_count[3]};
      high_way = 1'b1;
    end else begin
      high_key = {pick_eligible[2], pick_count[2]};
      high_way = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pick_valid && (low_key[16] || high_key[16]);
    end
  end

  always_ff @(posedge clk) begin
    candidate_set <= pick_set;
    if (high_key > low_key) begin
      candidate_way <= {1'b1, high_way};
      candidate_count <= high_key[CNT_W-1:0];
    end else begin
      candidate_way <= {1'b0, low_way};
      candidate_count <= low_key[CNT_W-1:0];
    end
  end

  // PASS ACCOUNTING
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_results <= '0;
      pass_nonzero <= 1'b0;
      pass_done <= 1'b0;
      pass_clean <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (result_valid) begin
        pass_results <= pass_results + 8'd1;
        if (pass_results == 8'hFF) begin
          pass_done <= 1'b1;
          pass_clean <= !pass_nonzero && result_nonzero == '0;
          pass_nonzero <= 1'b0;
        end else if (result_nonzero != '0) begin
          pass_nonzero <= 1'b1;
        end
      end
    end
  end

  // VICTIM SCAN
  // The victim is the emptiest unowned entry of the last scan. It is checked again when used, because it may be stale.
  logic [4:0]       scan_index;
  logic             scan_found;
  logic [4:0]       scan_best;
  logic [CNT_W-1:0] scan_count;
  logic             scan_better;
  logic             victim_found;
  logic [4:0]       victim_index;

  assign scan_better = entry_valid[scan_index] && !entry_owned[scan_index]
                       && (!scan_found || entry_count[scan_index] < scan_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index <= '0;
      scan_found <= 1'b0;
      victim_found <= 1'b0;
    end else begin
      scan_index <= scan_index + 5'd1;
      if (scan_index == 5'd31) begin
        scan_found <= 1'b0;
        victim_found <= scan_found || scan_better;
      end else if (scan_better) begin
        scan_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_better) begin
      scan_best <= scan_index;
      scan_count <= entry_count[scan_index];
    end
    if (scan_index == 5'd31) begin
      victim_index <= scan_better ? scan_index : scan_best;
    end
  end

  // INSERTS
  logic               event_insert;
  logic               candidate_insert;
  logic [ENTRIES-1:0] insert_onehot;

  // OFFER TREE
  logic [4:0]       offer_index;
  logic [4:0]       level1_index [8];
  logic [16:0]      level1_key [8];
  logic [4:0]       level2_index [2];
  logic [16:0]      level2_key [2];
  logic [4:0]       level3_index;
  logic             level3_eligible;
  logic             take;

  assign take = offer_take && offer_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_eligible[i] <= entry_valid[i] && !entry_owned[i] && entry_count[i] >= drain_min;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      logic [4:0]  index_a;
      logic [4:0]  index_b;
      logic [16:0] key_a;
      logic [16:0] key_b;
      key_a = {entry_eligible[4*g], entry_count[4*g]};
      index_a = 5'(4*g);
      if ({entry_eligible[4*g+1], entry_count[4*g+1]} > key_a) begin
        key_a = {entry_eligible[4*g+1], entry_count[4*g+1]};
        index_a = 5'(4*g+1);
      end
      key_b = {entry_eligible[4*g+2], entry_count[4*g+2]};
      index_b = 5'(4*g+2);
      if ({entry_eligible[4*g+3], entry_count[4*g+3]} > key_b) begin
        key_b = {entry_eligible[4*g+3], entry_count[4*g+3]};
        index_b = 5'(4*g+3);
      end
      if (key_b > key_a) begin
        level1_key[g] <= key_b;
        level1_index[g] <= index_b;
      end else begin
        level1_key[g] <= key_a;
        level1_index[g] <= index_a;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      logic [4:0]  index_a;
      logic [4:0]  index_b;
      logic [16:0] key_a;
      logic [16:0] key_b;
      key_a = level1_key[4*g];
      index_a = level1_index[4*g];
      if (level1_key[4*g+1] > key_a) begin
        key_a = level1_key[4*g+1];
        index_a = level1_index[4*g+1];
      end
      key_b = level1_key[4*g+2];
      index_b = level1_index[4*g+2];
      if (level1_key[4*g+3] > key_b) begin
        key_b = level1_key[4*g+3];
        index_b = level1_index[4*g+3];
      end
      if (key_b > key_a) begin
        level2_key[g] <= key_b;
        level2_index[g] <= index_b;
      end else begin
        level2_key[g] <= key_a;
        level2_index[g] <= index_a;
      end
    end
  end

  always_comb begin
    if (level2_key[1] > level2_key[0]) begin
      level3_eligible = level2_key[1][16];
      level3_index = level2_index[1];
    end else begin
      level3_eligible = level2_key[0][16];
      level3_index = level2_index[0];
    end
  end

  // The tree is a few cycles old, so the winner is checked against the entry as it is now. An entry that
  // takes a new list in this cycle is not offered, or a stream would take the old list and own the new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= level3_eligible && entry_valid[level3_index] && !entry_owned[level3_index]
                     && !(take && offer_index == level3_index)
                     && !((event_insert || candidate_insert) && insert_onehot[level3_index]);
    end
  end

  always_ff @(posedge clk) begin
    offer_index <= level3_index;
    offer_set <= entry_set[level3_index];
    offer_way <= entry_way[level3_index];
  end

  // UPDATE
  logic [ENTRIES-1:0] event_hit;
  logic [ENTRIES-1:0] evict_hit;
  logic [ENTRIES-1:0] release_hit;
  logic [ENTRIES-1:0] candidate_hit;
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] free_onehot;
  logic               victim_usable;
  logic [ENTRIES-1:0] victim_onehot;
  logic [SET_W-1:0]   insert_set;
  logic [1:0]         insert_way;
  logic [CNT_W-1:0]   insert_count;
  logic [CNT_W-1:0]   insert_floor;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      event_hit[i] = event_valid && entry_valid[i] && entry_set[i] == event_set && entry_way[i] == event_way;
      evict_hit[i] = evict_valid && entry_valid[i] && entry_set[i] == evict_set && entry_way[i] == evict_way;
      release_hit[i] = release_valid && entry_valid[i] && entry_set[i] == release_set && entry_way[i] == release_way;
      candidate_hit[i] = entry_valid[i] && entry_set[i] == candidate_set && entry_way[i] == candidate_way;
      free_entry[i] = !entry_valid[i];
    end
    free_onehot = free_entry;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      free_onehot = free_onehot | (free_onehot << step);
    end
    free_onehot = free_entry & ~(free_onehot << 1);
  end

  // The victim's state is registered to cut the path from the victim index to the entry writes.
  // The entry on offer is never the victim, and a take of the last cycle is not yet in the registered copy.
  logic       victim_present;
  logic       victim_owned;
  logic [4:0] victim_target;
  logic       take_last;
  logic [4:0] take_last_index;

  always_ff @(posedge clk) begin
    victim_target <= victim_index;
    victim_present <= entry_valid[victim_index];
    victim_owned <= entry_owned[victim_index];
    insert_floor <= entry_count[victim_index];
    take_last <= take;
    take_last_index <= offer_index;
    for (int i = 0; i < ENTRIES; i++) begin
      victim_onehot[i] <= victim_index == 5'(i);
    end
  end

  assign victim_usable = victim_found && victim_present && !victim_owned
                         && !(offer_valid && offer_index == victim_target)
                         && !(take_last && take_last_index == victim_target);

  assign event_insert = event_valid && event_hit == '0 && event_count != '0
                        && (free_entry != '0 || (victim_usable && insert_floor < event_count));
  assign candidate_insert = candidate_valid && !event_insert && candidate_hit == '0
                            && !(event_valid && event_set == candidate_set && event_way == candidate_way)
                            && !(evict_valid && evict_set == candidate_set && evict_way == candidate_way)
                            && (free_entry != '0 || (victim_usable && insert_floor < candidate_count));

  assign insert_onehot = free_entry != '0 ? free_onehot : victim_onehot;
  assign insert_set = event_insert ? event_set : candidate_set;
  assign insert_way = event_insert ? event_way : candidate_way;
  assign insert_count = event_insert ? event_count : candidate_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
        entry_owned[i] <= 1'b0;
      end else if ((event_insert || candidate_insert) && insert_onehot[i]) begin
        entry_valid[i] <= 1'b1;
        entry_owned[i] <= 1'b0;
      end else begin
        // An event in the same cycle as an eviction belongs to the new list in that way
        if (event_hit[i]) begin
          if (event_count == '0 && (!entry_owned[i] || evict_hit[i])) begin
            entry_valid[i] <= 1'b0;
          end
        end else if (evict_hit[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (release_valid && release_hit[i] && release_drop) begin
          entry_valid[i] <= 1'b0;
        end
        if (take && offer_index == 5'(i)) begin
          entry_owned[i] <= 1'b1;
        end else if ((release_valid && release_hit[i]) || evict_hit[i]) begin
          entry_owned[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if ((event_insert || candidate_insert) && insert_onehot[i]) begin
        entry_set[i] <= insert_set;
        entry_way[i] <= insert_way;
        entry_count[i] <= insert_count;
      end else if (event_hit[i]) begin
        entry_count[i] <= event_count;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !offer_take || offer_valid);

endmodule
