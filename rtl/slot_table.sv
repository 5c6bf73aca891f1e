// Open-slot table with node match, victim choice, line table and free-line pool.
module slot_table
  import quire_pkg::*;
#(
  parameter int NUM_SLOTS = 48,
  localparam int SLOT_W = $clog2(NUM_SLOTS)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              a1_clk,       // gated clock of the A1 registers
  input  logic [NODE_W-1:0] a1_load_node,
  input  logic [NODE_W-1:0] a0_node,      // append node waiting in A0
  input  logic              update,
  input  logic              line_wait,    // A1 holds for a line while A2 to A4 move
  output logic              a1_open_hit,
  output logic              a1_open,
  output logic              a1_new,
  output logic              a1_known,
  output logic [1:0]        a1_known_way,
  output logic [SLOT_W-1:0] a1_slot,
  input  logic              learn_valid,
  input  logic [SLOT_W-1:0] learn_slot,
  input  logic [1:0]        learn_way,
  output logic [1:0]        a1_position,
  output logic [1:0]        a1_rotation,
  output logic [LINE_W-1:0] a1_line,
  output logic              a1_park_valid,
  output logic [LINE_W-1:0] a1_park_line,
  output logic [1:0]        a1_park_fill,
  output logic [1:0]        a1_park_rotation,
  input  logic              close_enable,
  input  logic [NUM_SLOTS-1:0] close_keep,  // entries of appends in A2 and A3
  input  logic              a1_held,      // A1 holds an append or touch
  input  logic              a1_load,      // A1 takes the next append or touch
  output logic              close_park_valid,
  output logic [LINE_W-1:0] close_park_line,
  output logic [1:0]        close_park_fill,
  output logic [1:0]        close_park_rotation,
  output logic              slots_empty,
  input  logic              line_write,
  input  logic              line_load,
  input  logic [LINE_W-1:0] line_write_line,
  input  logic [PTR_W-1:0]  line_write_chunk,
  input  logic [NODE_W-1:0] line_write_node,
  input  logic [LINE_W-1:0] lookup_line,
  output logic [PTR_W-1:0]  lookup_chunk,
  output logic [NODE_W-1:0] lookup_node,
  input  logic              fetch_valid,  // checks only
  input  logic [LINE_W-1:0] fetch_line,
  input  logic [PTR_W-1:0]  fetch_chunk,
  input  logic [NODE_W-1:0] fetch_node,
  input  logic              release_valid,
  input  logic [LINE_W-1:0] release_line,
  output logic              pool_empty_next,
  input  logic              ptr_query_valid,
  input  logic [PTR_W-1:0]  ptr_query_next,
  input  logic              ptr_pending,
  output logic [1:0]        ptr_state
);

  localparam int NODE_COPIES = 8;
  localparam int COPY_SIZE = (NUM_SLOTS + NODE_COPIES - 1) / NODE_COPIES;
  localparam int TREE_LEAVES = 64;

  // The victim tree names 64 slots, and the match halves need more than 32.
  if (NUM_SLOTS < 33 || NUM_SLOTS > TREE_LEAVES) begin : g_slot_range
    $error("NUM_SLOTS must be 33 to 64");
  end

  localparam logic [1:0] LINE_FREE = 2'd0;
  localparam logic [1:0] LINE_OPEN = 2'd1;
  localparam logic [1:0] LINE_PARKED = 2'd2;

  // SLOT REGISTERS
  logic [NODE_W-1:0] node_copy_q [NODE_COPIES];   // A1 node register, one copy per group of slots
  logic [NUM_SLOTS-1:0] slot_valid_q;  // holds a list
  logic [NUM_SLOTS-1:0] slot_open_q;   // holds a line
  logic [NUM_SLOTS-1:0] slot_known_q;  // way of the list recorded
  logic [1:0]        slot_way_q [NUM_SLOTS];
  logic [NODE_W-1:0] slot_node_q [NUM_SLOTS];
  logic [1:0]        slot_fill_q [NUM_SLOTS];   // rays held, 1 to 3
  logic [1:0]        slot_rot_q [NUM_SLOTS];
  logic [LINE_W-1:0] slot_line_q [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] victim_q;       // one-hot
  logic [TREE_LEAVES-1:1] plru_q;

  // NODE REGISTER COPIES
  // Each copy is a kept process of its own block, so synthesis does not
  // merge them. A kept process that writes an element of a shared array is
  // merged all the same.
  for (genvar k = 0; k < NODE_COPIES; k++) begin : g_node_copy
    logic [NODE_W-1:0] copy_q;

    (* keep *) always_ff @(posedge a1_clk)
      copy_q <= a1_load_node;

    assign node_copy_q[k] = copy_q;
  end

  // MATCH
  // The append in A0 is compared with the registered entries and the match
  // is registered with it. An entry that opens in A1 in the same cycle holds
  // the A1 node from the next edge, so its bit is taken from a compare of the
  // A0 and A1 nodes instead. Entries change only through A1 openings and the
  // close-all scan, which runs with A1 empty or held.
  logic [NUM_SLOTS-1:0] match;          // in A1
  logic [NUM_SLOTS-1:0] a0_match;
  logic [NUM_SLOTS-1:0] open_select;
  logic [NUM_SLOTS-1:0] reopen_select;
  logic [NUM_SLOTS-1:0] fill_select;
  logic [NUM_SLOTS-1:0] open_after;     // open flags after this cycle's update
  logic                 a0_same;
  logic                 hit;
  logic                 open_hit;
  logic                 open_hit_q;
  logic                 a1_reclosed;    // the scan closed the A1 entry while A1 was held
  logic                 hit_known;      // way of the matched list recorded
  logic [1:0]           hit_way;
  logic [NUM_SLOTS-1:0] learn_here;
  logic [NUM_SLOTS-1:0] known_after;    // known flags after this cycle's update
  logic                 a0_known;
  logic [1:0]           a0_way;

  assign a0_same = a0_node == node_copy_q[0];

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (open_select[s]) begin
        a0_match[s] = a0_same;
      end else begin
        a0_match[s] = slot_valid_q[s] & (slot_node_q[s] == a0_node);
      end
      open_after[s] = open_select[s] | reopen_select[s]
                    | (slot_open_q[s] & ~(fill_select[s] & (slot_fill_q[s] == 2'd3)));
      learn_here[s] = learn_valid & (learn_slot == SLOT_W'(s));
      known_after[s] = (slot_known_q[s] | learn_here[s]) & ~open_select[s];
    end
  end

  // The recorded way of the match follows the way learned in this cycle.
  always_comb begin
    a0_known = 1'b0;
    a0_way = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      a0_known |= a0_match[s] & known_after[s];
      a0_way |= (learn_here[s] ? learn_way : slot_way_q[s]) & {2{a0_match[s]}};
    end
  end

  // The any-hit and the hit on an open entry are registered as well, so the
  // opening read leaves A1 a few gates after the edge.
  always_ff @(posedge a1_clk) begin
    match <= a0_match;
    hit <= |a0_match;
    open_hit_q <= |(a0_match & open_after);
    hit_known <= a0_known;
    hit_way <= a0_way;
  end

  // A held append whose entry the close-all scan parked opens the next chunk in the same entry.
  assign open_hit = open_hit_q & ~a1_reclosed;

  // A closed entry keeps its list, so a match on it opens the next chunk in the same entry.
  logic reopen;
  logic miss_open;

  assign a1_open = update & ~open_hit;
  assign a1_open_hit = open_hit;
  assign reopen = update & hit & ~open_hit;
  assign miss_open = update & ~hit;

  // HIT FIELDS
  logic [1:0]        hit_fill;
  logic [1:0]        hit_rot;
  logic [LINE_W-1:0] hit_line;
  logic [SLOT_W-1:0] hit_index;
  logic [SLOT_W-1:0] victim_index;

  always_comb begin
    hit_fill = '0;
    hit_rot = '0;
    hit_line = '0;
    hit_index = '0;
    victim_index = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      hit_fill |= slot_fill_q[s] & {2{match[s]}};
      hit_rot |= slot_rot_q[s] & {2{match[s]}};
      hit_line |= slot_line_q[s] & {LINE_W{match[s]}};
      hit_index |= SLOT_W'(s) & {SLOT_W{match[s]}};
      victim_index |= SLOT_W'(s) & {SLOT_W{victim_q[s]}};
    end
  end

  assign a1_known = hit_known;
  assign a1_known_way = hit_way;
  assign a1_slot = hit ? hit_index : victim_index;

  // VICTIM FIELDS
  logic              victim_valid;
  logic              victim_open;
  logic [1:0]        victim_fill;
  logic [1:0]        victim_rot;
  logic [LINE_W-1:0] victim_line;
  logic [1:0]        open_rot;

  always_comb begin
    victim_valid = 1'b0;
    victim_open = 1'b0;
    victim_fill = '0;
    victim_rot = '0;
    victim_line = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      victim_valid |= slot_valid_q[s] & victim_q[s];
      victim_open |= slot_open_q[s] & victim_q[s];
      victim_fill |= slot_fill_q[s] & {2{victim_q[s]}};
      victim_rot |= slot_rot_q[s] & {2{victim_q[s]}};
      victim_line |= slot_line_q[s] & {LINE_W{victim_q[s]}};
    end
  end

  // A free entry takes its rotation from a count of openings, so lists that open together
  // write their rays to different banks and the chunk writer finds free banks.
  logic [1:0] open_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count_q <= '0;
    end else if (a1_open) begin
      open_count_q <= open_count_q + 2'd1;
    end
  end

  assign open_rot = victim_valid ? victim_rot + victim_fill : open_count_q;

  // EARLY EVICTION
  // With as many slots as lines, every line can be open, and an opening that
  // must evict then waits for the line that its own eviction returns. It
  // therefore parks the victim's line while it waits in A1, and opens the
  // freed entry once a line is back. The victim register follows the free
  // entry one cycle late, so the free-entry check keeps a second eviction out.
  logic                 early_evict;
  logic [NUM_SLOTS-1:0] evict_select;

  if (NUM_SLOTS >= LINES) begin : g_early_evict
    assign early_evict = line_wait & ~hit & victim_open & (&slot_valid_q);
  end else begin : g_no_early_evict
    assign early_evict = 1'b0;
  end

  assign evict_select = victim_q & {NUM_SLOTS{early_evict}};

  // FREE LINE POOL
  logic [LINE_W-1:0] pool_q [LINES];
  logic [LINE_W-1:0] pool_read_q;
  logic [LINE_W-1:0] pool_write_q;
  logic [LINE_W:0]   pool_count_q;
  logic [LINE_W-1:0] pool_head;
  logic [LINE_W:0]   pool_count_next;

  // Both results are formed before the late opening picks one.
  logic [LINE_W:0] pool_count_kept;
  logic [LINE_W:0] pool_count_taken;

  assign pool_head = pool_q[pool_read_q];
  assign pool_count_kept = pool_count_q + (LINE_W + 1)'(release_valid);
  assign pool_count_taken = pool_count_kept - 1'b1;
  assign pool_count_next = a1_open ? pool_count_taken : pool_count_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LINES; l++) begin
        pool_q[l] <= LINE_W'(l);
      end
      pool_read_q <= '0;
      pool_write_q <= '0;
      pool_count_q <= (LINE_W + 1)'(LINES);
    end else begin
      if (release_valid) begin
        pool_q[pool_write_q] <= release_line;
        pool_write_q <= pool_write_q + 1'b1;
      end
      if (a1_open) begin
        pool_read_q <= pool_read_q + 1'b1;
      end
      pool_count_q <= pool_count_next;
    end
  end

  // The hold copies in the append pipeline load the next flag as well.
  logic pool_empty;

  assign pool_empty_next = ~rst & ((pool_count_kept == '0) | (a1_open & (pool_count_taken == '0)));

  always_ff @(posedge clk) begin
    pool_empty <= pool_empty_next;
  end

  // A1 RESULTS
  logic a1_close;

  // A closed entry ended on four rays, so its rotation carries over unchanged.
  assign a1_close = update & open_hit & (hit_fill == 2'd3);
  assign a1_new = miss_open | early_evict;
  assign a1_position = open_hit ? hit_fill : 2'd0;
  assign a1_rotation = hit ? hit_rot : open_rot;
  assign a1_line = open_hit ? hit_line : pool_head;
  assign a1_park_valid = a1_close | (miss_open & victim_open) | early_evict;
  assign a1_park_line = a1_close ? hit_line : victim_line;
  assign a1_park_fill = a1_close ? 2'd3 : victim_fill - 2'd1;
  assign a1_park_rotation = a1_close ? hit_rot : victim_rot;

  // CLOSE ALL
  // The record of the first valid entry is registered in every cycle, and
  // the request only sets the valid flag, so the flush and the pipeline's
  // empty check stay out of the record's paths.
  logic [NUM_SLOTS-1:0] close_first;
  logic [NUM_SLOTS-1:0] close_select;
  logic [LINE_W-1:0]    close_line;
  logic [1:0]           close_fill;
  logic [1:0]           close_rotation;

  // The first valid entry is found in groups of eight, so no chain runs
  // across all the entries.
  localparam int GROUP = 8;
  localparam int GROUPS = (NUM_SLOTS + GROUP - 1) / GROUP;

  logic [GROUPS*GROUP-1:0] valid_padded;
  logic [GROUPS-1:0]       group_valid;
  logic [NUM_SLOTS-1:0]    close_candidate;

  // While an opening waits for pointers, the scan passes over the entries of the openings in A2 and A3,
  // which have no chunk address yet. An entry that the held A1 append matches is parked but keeps its list,
  // so that the registered match stays true, and is then passed over.
  assign close_candidate = slot_valid_q & ~close_keep & ~(match & {NUM_SLOTS{a1_held}} & ~slot_open_q);
  assign valid_padded = (GROUPS*GROUP)'(close_candidate);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid[g] = |valid_padded[g*GROUP +: GROUP];
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      logic [GROUP-1:0]  below_in_group;
      logic [GROUPS-1:0] groups_below;
      below_in_group = valid_padded[(s / GROUP) * GROUP +: GROUP] & GROUP'((1 << (s % GROUP)) - 1);
      groups_below = group_valid & GROUPS'((1 << (s / GROUP)) - 1);
      close_first[s] = close_candidate[s] & ~|below_in_group & ~|groups_below;
    end
  end

  assign close_select = close_first & {NUM_SLOTS{close_enable}};

  always_ff @(posedge clk) begin
    if (rst | a1_load) begin
      a1_reclosed <= 1'b0;
    end else if (a1_held & |(close_select & match)) begin
      a1_reclosed <= 1'b1;
    end
  end

  always_comb begin
    close_line = '0;
    close_fill = '0;
    close_rotation = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      close_line |= slot_line_q[s] & {LINE_W{close_first[s]}};
      close_fill |= (slot_fill_q[s] - 2'd1) & {2{close_first[s]}};
      close_rotation |= slot_rot_q[s] & {2{close_first[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_park_valid <= 1'b0;
    end else begin
      close_park_valid <= |(close_select & slot_open_q);
    end
  end

  always_ff @(posedge clk) begin
    close_park_line <= close_line;
    close_park_fill <= close_fill;
    close_park_rotation <= close_rotation;
  end

  // SLOT UPDATE
  logic [NUM_SLOTS-1:0] touched;
  logic [NUM_SLOTS-1:0] slot_valid_next;

  assign open_select = victim_q & {NUM_SLOTS{miss_open}};
  assign reopen_select = match & {NUM_SLOTS{reopen}};
  assign fill_select = match & slot_open_q & {NUM_SLOTS{update}};
  assign touched = (match & {NUM_SLOTS{update}}) | open_select;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_valid_next[s] = slot_valid_q[s];
      if (open_select[s]) begin
        slot_valid_next[s] = 1'b1;
      end
      if ((close_select[s] & ~(a1_held & match[s])) | evict_select[s]) begin
        slot_valid_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_open_q <= '0;
      slot_known_q <= '0;
      slots_empty <= 1'b1;
    end else begin
      slot_valid_q <= slot_valid_next;
      slots_empty <= ~|slot_valid_q;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (fill_select[s] & (slot_fill_q[s] == 2'd3)) begin
          slot_open_q[s] <= 1'b0;
        end
        if (open_select[s] | reopen_select[s]) begin
          slot_open_q[s] <= 1'b1;
        end
        if (close_select[s] | evict_select[s]) begin
          slot_open_q[s] <= 1'b0;
        end
        // A learned way is kept until the entry takes another list.
        if (learn_here[s]) begin
          slot_known_q[s] <= 1'b1;
        end
        if (open_select[s]) begin
          slot_known_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (fill_select[s]) begin
        slot_fill_q[s] <= slot_fill_q[s] + 2'd1;
      end else if (open_select[s] | reopen_select[s]) begin
        slot_fill_q[s] <= 2'd1;
      end
      if (open_select[s]) begin
        slot_node_q[s] <= node_copy_q[s / COPY_SIZE];
        slot_rot_q[s] <= open_rot;
      end
      if (open_select[s] | reopen_select[s]) begin
        slot_line_q[s] <= pool_head;
      end
      if (learn_here[s]) begin
        slot_way_q[s] <= learn_way;
      end
    end
  end

  // PSEUDO-LRU TREE
  // Leaves at and above NUM_SLOTS never exist, so a node whose right half holds no slot
  // keeps pointing left.
  logic [2*TREE_LEAVES-1:1] touched_below;
  logic [TREE_LEAVES-1:1]   plru_fixed;
  logic [LINE_W-1:0]        subtree_victim [2*TREE_LEAVES-1:1];

  always_comb begin
    for (int n = 1; n < TREE_LEAVES; n++) begin
      int depth;
      int span;
      int low;
      depth = $clog2(n + 1) - 1;
      span = TREE_LEAVES >> depth;
      low = (n - (1 << depth)) * span;
      plru_fixed[n] = (low + span / 2) >= NUM_SLOTS;
    end
  end

  always_comb begin
    for (int l = 0; l < TREE_LEAVES; l++) begin
      touched_below[TREE_LEAVES + l] = (l < NUM_SLOTS) ? touched[l % NUM_SLOTS] : 1'b0;
      subtree_victim[TREE_LEAVES + l] = LINE_W'(l);
    end
    for (int n = TREE_LEAVES - 1; n >= 1; n--) begin
      touched_below[n] = touched_below[2 * n] | touched_below[2 * n + 1];
      subtree_victim[n] = plru_q[n] ? subtree_victim[2 * n + 1] : subtree_victim[2 * n];
    end
  end

  // A touch turns the root away from its half and leaves the other half as it was.
  localparam int HALF = TREE_LEAVES / 2;

  logic hit_left;
  logic hit_right;
  logic victim_left;

  assign hit_left = |match[HALF-1:0];
  assign hit_right = |match[NUM_SLOTS-1:HALF];
  assign victim_left = |victim_q[HALF-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      plru_q <= '0;
    end else begin
      for (int n = 1; n < TREE_LEAVES; n++) begin
        if (plru_fixed[n]) begin
          plru_q[n] <= 1'b0;
        end else if (touched_below[2 * n]) begin
          plru_q[n] <= 1'b1;
        end else if (touched_below[2 * n + 1]) begin
          plru_q[n] <= 1'b0;
        end
      end
    end
  end

  // VICTIM REGISTER
  // Free entries come first. Every candidate is found from the registers, and the hit and the
  // opening only select among them: the first free entry is lost only when it opens now.
  logic [NUM_SLOTS-1:0] first_free;
  logic [NUM_SLOTS-1:0] second_free;
  logic [NUM_SLOTS-1:0] root_onehot;
  logic [NUM_SLOTS-1:0] left_onehot;
  logic [NUM_SLOTS-1:0] right_onehot;
  logic                 first_exists;
  logic                 first_opens;
  logic                 second_exists;

  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (~slot_valid_q[s]) begin
        second_free = first_free;
        first_free = '0;
        first_free[s] = 1'b1;
      end
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      root_onehot[s] = subtree_victim[1] == LINE_W'(s);
      left_onehot[s] = subtree_victim[2] == LINE_W'(s);
      right_onehot[s] = subtree_victim[3] == LINE_W'(s);
    end
  end

  assign first_exists = |first_free;
  assign first_opens = |(first_free & victim_q);
  assign second_exists = |second_free;

  // Each case of the next victim is formed from registers. The two half hits pick one late.
  logic [NUM_SLOTS-1:0] idle_victim;
  logic [NUM_SLOTS-1:0] open_victim;
  logic [NUM_SLOTS-1:0] left_hit_victim;
  logic [NUM_SLOTS-1:0] right_hit_victim;

  always_comb begin
    idle_victim = first_exists ? first_free : root_onehot;
    left_hit_victim = first_exists ? first_free : right_onehot;
    right_hit_victim = first_exists ? first_free : left_onehot;
    if (first_exists & ~first_opens) begin
      open_victim = first_free;
    end else if (second_exists) begin
      open_victim = second_free;
    end else if (victim_left) begin
      open_victim = right_onehot;
    end else begin
      open_victim = left_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_q <= NUM_SLOTS'(1);
    end else if (~update) begin
      victim_q <= idle_victim;
    end else if (hit_left) begin
      victim_q <= left_hit_victim;
    end else if (hit_right) begin
      victim_q <= right_hit_victim;
    end else begin
      victim_q <= open_victim;
    end
  end

  // LINE TABLE
  logic [1:0]        line_state_q [LINES];
  logic [LINES-1:0]  line_known_q;      // chunk address written
  logic [PTR_W-1:0]  line_chunk_q [LINES];
  logic [NODE_W-1:0] line_node_q [LINES];

  // Openings and parks from A1 reach the line table a cycle later, to keep the match out of
  // these paths. Until then a parked line still reads as open, which only ends a walk early.
  logic              open_event_q;
  logic [LINE_W-1:0] open_line_q;
  logic              park_event_q;
  logic [LINE_W-1:0] park_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_event_q <= 1'b0;
      park_event_q <= 1'b0;
    end else begin
      open_event_q <= a1_open;
      park_event_q <= a1_park_valid;
    end
  end

  always_ff @(posedge clk) begin
    open_line_q <= pool_head;
    park_line_q <= a1_park_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LINES; l++) begin
        line_state_q[l] <= LINE_FREE;
      end
      line_known_q <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (open_event_q & (open_line_q == LINE_W'(l))) begin
          line_state_q[l] <= LINE_OPEN;
          line_known_q[l] <= 1'b0;
        end
        if ((park_event_q & (park_line_q == LINE_W'(l)))
            | (close_park_valid & (close_park_line == LINE_W'(l)))) begin
          line_state_q[l] <= LINE_PARKED;
        end
        if (release_valid & (release_line == LINE_W'(l))) begin
          line_state_q[l] <= LINE_FREE;
        end
        if (line_write & (line_write_line == LINE_W'(l))) begin
          line_known_q[l] <= 1'b1;
        end
      end
    end
  end

  // The chunk and node of a line are loaded in every cycle in which its
  // opening waits in A3, so the hold stays out of the row enables. The line
  // belongs to that opening alone and reads as known only from the commit.
  always_ff @(posedge clk) begin
    if (line_load) begin
      line_chunk_q[line_write_line] <= line_write_chunk;
      line_node_q[line_write_line] <= line_write_node;
    end
  end

  assign lookup_chunk = line_chunk_q[lookup_line];
  assign lookup_node = line_node_q[lookup_line];

  // CHUNK POINTER QUERY
  // The pointer is registered here in one kept copy per group of 16 lines, so each copy is placed
  // among its own compares.
  localparam int QUERY_COPIES = 4;
  localparam int QUERY_GROUP = LINES / QUERY_COPIES;

  logic [PTR_W-1:0] query_copy [QUERY_COPIES];
  logic query_open;
  logic query_parked;
  logic query_open_q;
  logic query_busy_q;

  for (genvar k = 0; k < QUERY_COPIES; k++) begin : g_query_copy
    logic [PTR_W-1:0] copy_q;

    (* keep *) always_ff @(posedge clk)
      copy_q <= ptr_query_next;

    assign query_copy[k] = copy_q;
  end

  always_comb begin
    query_open = 1'b0;
    query_parked = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      if (line_known_q[l] & (line_chunk_q[l] == query_copy[l / QUERY_GROUP])) begin
        query_open |= line_state_q[l] == LINE_OPEN;
        query_parked |= line_state_q[l] == LINE_PARKED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_open_q <= 1'b0;
      query_busy_q <= 1'b0;
    end else begin
      query_open_q <= ptr_query_valid & query_open;
      query_busy_q <= ptr_query_valid & query_parked;
    end
  end

  // Both flags are registered here and in the chunk writer.
  always_comb begin
    if (query_open_q) begin
      ptr_state = PTR_OPEN;
    end else if (query_busy_q | ptr_pending) begin
      ptr_state = PTR_BUSY;
    end else begin
      ptr_state = PTR_WRITTEN;
    end
  end

  // CHECKS
  assert property (@(posedge clk) rst | (close_first == (close_candidate & (~close_candidate + NUM_SLOTS'(1)))));

  // The registered match equals a compare of the A1 node with the entries.
  logic [NUM_SLOTS-1:0] a1_compare;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      a1_compare[s] = slot_valid_q[s] & (slot_node_q[s] == node_copy_q[s / COPY_SIZE]);
    end
  end

  assert property (@(posedge clk) rst | ~(update) | (match == a1_compare));
  assert property (@(posedge clk) rst | ~(update) | (hit == |a1_compare));
  assert property (@(posedge clk) rst | ~(update) | (open_hit == |(a1_compare & slot_open_q)));
  // A commit can record the way of a list while its fill waits in A1 for a
  // line. The recorded way is read only by an opening, so only an opening
  // must see it.
  assert property (@(posedge clk) rst | ~(a1_open) | (hit_known == |(a1_compare & slot_known_q)));

  // A line parks only after the append that opened it has written its chunk address.
  assert property (@(posedge clk) rst | ~(a1_park_valid) | (line_known_q[a1_park_line]));
  assert property (@(posedge clk) rst | ~(a1_open) | (~pool_empty));

  // The chunk writer's copies of C and node match the row of the line it fetches.
  assert property (@(posedge clk) rst | ~(fetch_valid) | (fetch_chunk == line_chunk_q[fetch_line]));
  assert property (@(posedge clk) rst | ~(fetch_valid) | (fetch_node == line_node_q[fetch_line]));

endmodule
