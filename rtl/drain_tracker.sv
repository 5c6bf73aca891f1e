// Keeps the fullest cached lists and offers the next one to drain.
module drain_tracker
  import quire_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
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

  // Unsigned a < b as a tree of bit-pair results, which keeps the compare in four levels where a
  // borrow chain would take sixteen.
  function automatic logic below(input logic [CNT_W-1:0] a, input logic [CNT_W-1:0] b);
    logic [CNT_W-1:0] less;
    logic [CNT_W-1:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < CNT_W; span = span * 2) begin
      for (int i = 0; i + span < CNT_W; i = i + 2 * span) begin
        less[i] = less[i + span] | (equal[i + span] & less[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return less[0];
  endfunction

  // ENTRIES
  logic             entry_valid [ENTRIES];
  logic             entry_owned [ENTRIES];   // taken by a stream
  logic [SET_W-1:0] entry_set [ENTRIES];
  logic [1:0]       entry_way [ENTRIES];
  logic [CNT_W-1:0] entry_count [ENTRIES];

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
  // The next set is kept in a register of its own, so the late acknowledge only picks it.
  logic [SET_W-1:0] sweep_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_req <= 1'b0;
      sweep_set <= '0;
      sweep_next <= SET_W'(1);
    end else begin
      sweep_req <= 1'b1;
      if (sweep_req && sweep_ack) begin
        sweep_set <= sweep_next;
        sweep_next <= sweep_next + SET_W'(1);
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

  // SCAN
  // Four entries are read each cycle, so a round covers the table in eight cycles. Each round gives the
  // fullest eligible entry as the next offer and the emptiest unowned entry as the insertion victim.
  localparam int GROUPS = ENTRIES / 4;

  logic [2:0]       scan_group;
  logic [GROUPS-1:0] scan_select;          // one-hot copy of the group
  logic [3:0]       lane_free;             // valid and not owned
  logic [3:0]       lane_eligible;
  logic [CNT_W-1:0] lane_count [4];
  logic [2:0]       lane_group;
  logic             lane_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_group <= '0;
      scan_select <= GROUPS'(1);
    end else begin
      scan_group <= scan_group + 3'd1;
      scan_select <= {scan_select[GROUPS-2:0], scan_select[GROUPS-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic             free;
      logic [CNT_W-1:0] count;
      free = 1'b0;
      count = '0;
      for (int g = 0; g < GROUPS; g++) begin
        free = free | (scan_select[g] && entry_valid[4*g+k] && !entry_owned[4*g+k]);
        count = count | (scan_select[g] ? entry_count[4*g+k] : '0);
      end
      lane_free[k] <= free;
      lane_eligible[k] <= free && count >= drain_min;
      lane_count[k] <= count;
    end
    lane_group <= scan_group;
    lane_last <= scan_group == 3'(GROUPS - 1);
  end

  // GROUP BEST
  logic [16:0] high_a;
  logic [16:0] high_b;
  logic [1:0]  high_lane_a;
  logic [1:0]  high_lane_b;
  logic [16:0] low_a;
  logic [16:0] low_b;
  logic [1:0]  low_lane_a;
  logic [1:0]  low_lane_b;
  logic [16:0] group_high;
  logic [4:0]  group_high_index;
  logic [16:0] group_low;               // inverted free flag above the count, so the smallest key wins
  logic [4:0]  group_low_index;
  logic        group_last;

  always_comb begin
    high_a = {lane_eligible[0], lane_count[0]};
    high_lane_a = 2'd0;
    if ({lane_eligible[1], lane_count[1]} > high_a) begin
      high_a = {lane_eligible[1], lane_count[1]};
      high_lane_a = 2'd1;
    end
    high_b = {lane_eligible[2], lane_count[2]};
    high_lane_b = 2'd2;
    if ({lane_eligible[3], lane_count[3]} > high_b) begin
      high_b = {lane_eligible[3], lane_count[3]};
      high_lane_b = 2'd3;
    end
    low_a = {!lane_free[0], lane_count[0]};
    low_lane_a = 2'd0;
    if ({!lane_free[1], lane_count[1]} < low_a) begin
      low_a = {!lane_free[1], lane_count[1]};
      low_lane_a = 2'd1;
    end
    low_b = {!lane_free[2], lane_count[2]};
    low_lane_b = 2'd2;
    if ({!lane_free[3], lane_count[3]} < low_b) begin
      low_b = {!lane_free[3], lane_count[3]};
      low_lane_b = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (high_b > high_a) begin
      group_high <= high_b;
      group_high_index <= {lane_group, high_lane_b};
    end else begin
      group_high <= high_a;
      group_high_index <= {lane_group, high_lane_a};
    end
    if (low_b < low_a) begin
      group_low <= low_b;
      group_low_index <= {lane_group, low_lane_b};
    end else begin
      group_low <= low_a;
      group_low_index <= {lane_group, low_lane_a};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_last <= 1'b0;
    end else begin
      group_last <= lane_last;
    end
  end

  // ROUND BEST
  logic [16:0] round_high;
  logic [4:0]  round_high_index;
  logic [16:0] round_low;
  logic [4:0]  round_low_index;
  logic        round_start;
  logic [16:0] best_high;
  logic [4:0]  best_high_index;
  logic [16:0] best_low;
  logic [4:0]  best_low_index;
  logic        level3_eligible;
  logic [4:0]  level3_index;
  logic [ENTRIES-1:0] level3_select;
  logic        victim_found;
  logic [4:0]  victim_index;
  logic [ENTRIES-1:0] victim_select;

  always_comb begin
    if (round_start || group_high > round_high) begin
      best_high = group_high;
      best_high_index = group_high_index;
    end else begin
      best_high = round_high;
      best_high_index = round_high_index;
    end
    if (round_start || group_low < round_low) begin
      best_low = group_low;
      best_low_index = group_low_index;
    end else begin
      best_low = round_low;
      best_low_index = round_low_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_start <= 1'b1;
      level3_eligible <= 1'b0;
      victim_found <= 1'b0;
    end else begin
      round_start <= group_last;
      if (group_last) begin
        level3_eligible <= best_high[16];
        victim_found <= !best_low[16];
      end
    end
  end

  always_ff @(posedge clk) begin
    round_high <= best_high;
    round_high_index <= best_high_index;
    round_low <= best_low;
    round_low_index <= best_low_index;
    if (group_last) begin
      level3_index <= best_high_index;
      victim_index <= best_low_index;
      for (int i = 0; i < ENTRIES; i++) begin
        level3_select[i] <= best_high_index == 5'(i);
        victim_select[i] <= best_low_index == 5'(i);
      end
    end
  end

  // INSERTS
  logic               event_insert;
  logic               candidate_insert;
  logic [ENTRIES-1:0] insert_onehot;

  // OFFER
  logic [4:0] offer_index;
  logic       take;
  logic       offer_spent;                // the round result was taken, so wait for the next round

  logic             level3_free;
  logic [SET_W-1:0] level3_set;
  logic [1:0]       level3_way;

  assign take = offer_take && offer_valid;

  always_comb begin
    level3_free = 1'b0;
    level3_set = '0;
    level3_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      level3_free = level3_free | (level3_select[i] && entry_valid[i] && !entry_owned[i]);
      level3_set = level3_set | (level3_select[i] ? entry_set[i] : '0);
      level3_way = level3_way | (level3_select[i] ? entry_way[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_spent <= 1'b0;
    end else if (group_last) begin
      offer_spent <= 1'b0;
    end else if (take) begin
      offer_spent <= 1'b1;
    end
  end

  // The round result is up to eight cycles old, so the winner is checked against the entry as it is now.
  // An entry that takes a new list in this cycle is not offered, or a stream would own the new list.
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= level3_eligible && !offer_spent && !take && level3_free
                     && !((event_insert || candidate_insert) && (insert_onehot & level3_select) != '0);
    end
  end

  always_ff @(posedge clk) begin
    offer_index <= level3_index;
    offer_set <= level3_set;
    offer_way <= level3_way;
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
      candidate_hit[i] = entry_valid[i] && entry_set[i] == candidate_set && entry_way[i] == candidate_way;
      evict_hit[i] = evict_valid && entry_valid[i] && entry_set[i] == evict_set && entry_way[i] == evict_way;
      release_hit[i] = release_valid && entry_valid[i] && entry_set[i] == release_set && entry_way[i] == release_way;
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

  logic             victim_valid_now;
  logic             victim_owned_now;
  logic [CNT_W-1:0] victim_count_now;

  always_comb begin
    victim_valid_now = 1'b0;
    victim_owned_now = 1'b0;
    victim_count_now = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      victim_valid_now = victim_valid_now | (victim_select[i] && entry_valid[i]);
      victim_owned_now = victim_owned_now | (victim_select[i] && entry_owned[i]);
      victim_count_now = victim_count_now | (victim_select[i] ? entry_count[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    victim_target <= victim_index;
    victim_present <= victim_valid_now;
    victim_owned <= victim_owned_now;
    insert_floor <= victim_count_now;
    take_last <= take;
    take_last_index <= offer_index;
    for (int i = 0; i < ENTRIES; i++) begin
      victim_onehot[i] <= victim_select[i];
    end
  end

  assign victim_usable = victim_found && victim_present && !victim_owned
                         && !(offer_valid && offer_index == victim_target)
                         && !(take_last && take_last_index == victim_target);

  assign event_insert = event_valid && event_hit == '0 && event_count != '0
                        && (free_entry != '0 || (victim_usable && below(insert_floor, event_count)));
  assign candidate_insert = candidate_valid && !event_insert && candidate_hit == '0 && !(event_valid && event_set == candidate_set && event_way == candidate_way)
                            && !(evict_valid && evict_set == candidate_set && evict_way == candidate_way)
                            && (free_entry != '0 || (victim_usable && below(insert_floor, candidate_count)));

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

  // Each entry has a clock gate for its list and one for its count, so the rows need no hold multiplexers.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             list_clk;
    logic             count_clk;
    logic             insert_here;
    logic [SET_W-1:0] row_set;
    logic [1:0]       row_way;
    logic [CNT_W-1:0] row_count;

    assign insert_here = (event_insert || candidate_insert) && insert_onehot[i];

    cg_cell u_list_gate (
      .clk         (clk),
      .enable      (insert_here),
      .test_enable (test_enable),
      .gated_clk   (list_clk)
    );

    cg_cell u_count_gate (
      .clk         (clk),
      .enable      (insert_here || event_hit[i]),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge list_clk) begin
      row_set <= insert_set;
      row_way <= insert_way;
    end

    always_ff @(posedge count_clk) begin
      row_count <= insert_here ? insert_count : event_count;
    end

    assign entry_set[i] = row_set;
    assign entry_way[i] = row_way;
    assign entry_count[i] = row_count;
  end

  // CHECKS
  assert property (@(posedge clk) rst | (!offer_take || offer_valid));

endmodule
