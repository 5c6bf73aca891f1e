// Chunk queue, chunk assembly from the slot banks, and chunk writes until their response.
module chunk_writer
  import quire_pkg::*;
#(
  parameter int PENDING_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
  input  logic [ADDR_W-1:35]          cfg_pool_hi,
  input  logic                        park_valid,
  input  logic [LINE_W-1:0]           park_line,
  input  logic [1:0]                  park_fill,
  input  logic [1:0]                  park_rotation,
  output logic [LINE_W-1:0]           lookup_line,
  input  logic [PTR_W-1:0]            lookup_chunk,
  input  logic [NODE_W-1:0]           lookup_node,
  output logic                        fetch_valid,
  output logic [LINE_W-1:0]           fetch_line,
  output logic [PTR_W-1:0]            fetch_chunk,
  output logic [NODE_W-1:0]           fetch_node,
  output logic                        release_valid,
  output logic [LINE_W-1:0]           release_line,
  input  logic [3:0]                  bank_busy,
  output logic [3:0]                  bank_read,
  output logic [LINE_W-1:0]           bank_line,
  input  logic [3:0][BEAT_W-1:0]      bank_data,
  output logic                        wreq_valid,
  input  logic                        wreq_ready,
  output logic [1:0]                  wreq_id,
  output logic [ADDR_W-1:0]           wreq_addr,
  output logic                        wreq_len,
  output logic                        wdat_valid,
  input  logic                        wdat_ready,
  output logic [2*BEAT_W-1:0]         wdat_data,
  output logic [2*BEAT_W/8-1:0]       wdat_strb,
  output logic                        wdat_two,
  output logic                        wdat_last,
  input  logic                        bresp_valid,
  input  logic                        ptr_query_valid,
  input  logic [PTR_W-1:0]            ptr_query_next,
  output logic                        ptr_pending,
  output logic                        writer_idle,
  output logic                        ev_chunk_write
);

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [1:0]        fill;       // rays minus one
    logic [1:0]        rotation;
  } park_t;

  // CHUNK QUEUE
  // Every record owns a distinct bank line, so 64 rows never overflow. Rows shift on every park,
  // and the oldest record is the top filled row.
  park_t [LINES-1:0] queue_row_q;
  logic [LINES-1:0]  queue_filled_q;     // rows 0 to count - 1
  logic [LINES-1:0]  queue_oldest;
  logic              queue_empty;
  logic              queue_pop;
  park_t             queue_head;
  logic              queue_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_filled_q <= '0;
    end else if (park_valid & ~queue_pop) begin
      queue_filled_q <= {queue_filled_q[LINES-2:0], 1'b1};
    end else if (queue_pop & ~park_valid) begin
      queue_filled_q <= {1'b0, queue_filled_q[LINES-1:1]};
    end
  end

  cg_cell u_queue_gate (
    .clk         (clk),
    .enable      (park_valid),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_row_q <= {queue_row_q[LINES-2:0], park_line, park_fill, park_rotation};
  end

  assign queue_empty = ~queue_filled_q[0];
  assign queue_oldest = queue_filled_q & ~{1'b0, queue_filled_q[LINES-1:1]};

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < LINES; e++) begin
      queue_head |= {$bits(park_t){queue_oldest[e]}} & queue_row_q[e];
    end
  end

  // LINE CONTEXTS
  logic [1:0] context_valid_q;
  park_t      context_q [2];
  logic       pop_context_q;       // takes the next record from the queue
  logic       fetch_context_q;     // oldest line not yet released
  logic [1:0] context_done;
  logic       release_now;

  // PAIR REGISTER
  logic [1:0]             half_full_q;
  logic [1:0][RAY_W-1:0]  half_ray_q;
  logic [PTR_W-1:0]       successor_q;
  logic [1:0]             out_pair_q;     // context and pair in the register
  logic [1:0]             out_pair_next;
  logic                   pair_accept;
  logic [1:0]             half_load;
  logic [1:0]             half_full_next;

  // BANK READS
  // Each half reads the beat it needs after this cycle, so a half that is still full one cycle
  // later drops the word and reads it again. This keeps one pair of staging flops at full rate.
  logic [1:0]             read_pending_q;
  logic [1:0][3:0]        read_select_q;  // bank of the word, none for a beat without a ray
  logic                   read_first_q;   // beat 0 with the successor
  logic [1:0][1:0]        target;
  logic [1:0][1:0]        target_beat;
  logic [1:0][1:0]        target_bank;
  logic [1:0]             target_zero;
  logic [1:0]             target_ready;
  logic [1:0]             issue;
  logic                   lead;
  logic                   read_context;
  logic                   pending_room;
  logic                   command_sent_q;

  assign pair_accept = wdat_valid & wdat_ready;
  assign out_pair_next = out_pair_q + 2'(pair_accept);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_load[h] = read_pending_q[h] & (~half_full_q[h] | pair_accept);
      half_full_next[h] = half_load[h] | (half_full_q[h] & ~pair_accept);
      target[h] = out_pair_next + 2'(half_full_next[h]);
      target_beat[h] = {target[h][0], 1'(h)};
      target_bank[h] = target_beat[h] + context_q[target[h][1]].rotation;
      target_zero[h] = target_beat[h] > context_q[target[h][1]].fill;
      target_ready[h] = context_valid_q[target[h][1]] & (target_zero[h] | ~bank_busy[target_bank[h]])
                      & (pending_room | ~target[h][0]);
    end
  end

  // Both reads of a cycle share one line. The half that the next pair needs first decides it.
  assign lead = half_full_next[0];
  assign read_context = (target_ready[lead] & ~target_zero[lead]) ? target[lead][1] : target[~lead][1];

  always_comb begin
    bank_read = '0;
    for (int h = 0; h < 2; h++) begin
      issue[h] = target_ready[h] & (target_zero[h] | (target[h][1] == read_context));
      if (issue[h] & ~target_zero[h]) begin
        bank_read[target_bank[h]] = 1'b1;
      end
    end
  end

  assign bank_line = context_q[read_context].line;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= '0;
      half_full_q <= '0;
      out_pair_q <= '0;
    end else begin
      read_pending_q <= issue;
      half_full_q <= half_full_next;
      out_pair_q <= out_pair_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      read_select_q[h] <= target_zero[h] ? 4'b0000 : 4'b0001 << target_bank[h];
    end
    read_first_q <= target_beat[0] == 2'd0;
  end

  // HALF LOAD
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic             half_clk;
    logic [RAY_W-1:0] word;

    cg_cell u_gate (
      .clk         (clk),
      .enable      (half_load[h]),
      .test_enable (test_enable),
      .gated_clk   (half_clk)
    );

    always_comb begin
      word = '0;
      for (int b = 0; b < 4; b++) begin
        word |= {RAY_W{read_select_q[h][b]}} & bank_data[b][RAY_W-1:0];
      end
    end

    always_ff @(posedge half_clk) begin
      half_ray_q[h] <= word;
    end
  end

  logic             successor_clk;
  logic [PTR_W-1:0] successor_word;

  cg_cell u_successor_gate (
    .clk         (clk),
    .enable      (half_load[0] & read_first_q),
    .test_enable (test_enable),
    .gated_clk   (successor_clk)
  );

  always_comb begin
    successor_word = '0;
    for (int b = 0; b < 4; b++) begin
      successor_word |= {PTR_W{read_select_q[0][b]}} & bank_data[b][RAY_W +: PTR_W];
    end
  end

  always_ff @(posedge successor_clk) begin
    successor_q <= successor_word;
  end

  // CONTEXT UPDATE
  // A context takes the next record in the cycle its last pair leaves. The line itself returns
  // to the pool earlier, once both halves hold its last pair.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      context_done[c] = pair_accept & (out_pair_q == {1'(c), 1'b1});
    end
  end

  assign queue_pop = ~queue_empty & (~context_valid_q[pop_context_q] | context_done[pop_context_q]);
  assign release_now = context_valid_q[fetch_context_q] & (out_pair_q == {fetch_context_q, 1'b1})
                     & (half_full_q[0] | half_load[0]) & (half_full_q[1] | half_load[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid_q <= '0;
      pop_context_q <= 1'b0;
      fetch_context_q <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (queue_pop & (pop_context_q == 1'(c))) begin
          context_valid_q[c] <= 1'b1;
        end else if (context_done[c]) begin
          context_valid_q[c] <= 1'b0;
        end
      end
      if (queue_pop) begin
        pop_context_q <= ~pop_context_q;
      end
      if (release_now) begin
        fetch_context_q <= ~fetch_context_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      context_q[pop_context_q] <= queue_head;
    end
  end

  // CHUNK AND NODE COPIES
  // Each context keeps C and node of its line, read from the line table one cycle after the
  // context loads. Its command waits for that copy. The table row of a parked line is written
  // only while its opening is in A3, which is before the park, and not again until the line
  // returns to the pool, so the copy cannot go stale while the line is fetched.
  logic              lookup_due_q;        // copy of this context loads at the next edge
  logic              lookup_context_q;
  logic [LINE_W-1:0] lookup_line_q;
  logic [PTR_W-1:0]  context_chunk_q [2];
  logic [NODE_W-1:0] context_node_q [2];
  logic              copy_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_due_q <= 1'b0;
    end else begin
      lookup_due_q <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lookup_context_q <= pop_context_q;
      lookup_line_q <= queue_head.line;
    end
  end

  assign lookup_line = lookup_line_q;

  always_ff @(posedge clk) begin
    if (lookup_due_q) begin
      context_chunk_q[lookup_context_q] <= lookup_chunk;
      context_node_q[lookup_context_q] <= lookup_node;
    end
  end

  assign copy_ready = ~(lookup_due_q & (lookup_context_q == fetch_context_q));
  assign fetch_valid = context_valid_q[fetch_context_q] & copy_ready;
  assign fetch_line = context_q[fetch_context_q].line;
  assign fetch_chunk = context_chunk_q[fetch_context_q];
  assign fetch_node = context_node_q[fetch_context_q];

  assign release_valid = release_now;
  assign release_line = fetch_line;

  // WRITE COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      command_sent_q <= 1'b0;
      ev_chunk_write <= 1'b0;
    end else begin
      if (release_now) begin
        command_sent_q <= 1'b0;
      end else if (wreq_valid & wreq_ready) begin
        command_sent_q <= 1'b1;
      end
      ev_chunk_write <= wreq_valid & wreq_ready;
    end
  end

  assign wreq_valid = fetch_valid & ~command_sent_q;
  assign wreq_id = ID_CHUNK;
  assign wreq_addr = {cfg_pool_hi, fetch_chunk, 7'b0};
  assign wreq_len = 1'b1;

  // DATA PAIRS
  // Pair 0 holds beat 0 with successor and mask and beat 1 with the node. While pair 0 is in
  // the register its line is still the fetch line.
  logic [1:0] out_fill;
  logic [3:0] out_mask;

  assign out_fill = context_q[out_pair_q[1]].fill;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_mask[k] = 2'(k) <= out_fill;
    end
  end

  assign wdat_valid = (half_full_q == 2'b11) & (out_pair_q[0] | command_sent_q);

  always_comb begin
    if (out_pair_q[0]) begin
      wdat_data = {{(BEAT_W - RAY_W){1'b0}}, half_ray_q[1], {(BEAT_W - RAY_W){1'b0}}, half_ray_q[0]};
    end else begin
      wdat_data = {{(BEAT_W - RAY_W - NODE_W){1'b0}}, fetch_node, half_ray_q[1], out_mask, successor_q,
                   half_ray_q[0]};
    end
  end

  assign wdat_strb = '1;
  assign wdat_two = 1'b1;
  assign wdat_last = out_pair_q[0];

  // PENDING WRITES
  // Responses of ID 0 return in order, so the table is a FIFO of shifting rows like the queue.
  // The arbiter passes only good responses, so an entry whose write failed never retires.
  logic [PENDING_DEPTH-1:0][PTR_W-1:0] pending_chunk_q;
  logic [PENDING_DEPTH-1:0]            pending_filled_q;   // rows 0 to count - 1
  logic                                pending_clk;
  logic                                query_match;

  assign pending_room = ~pending_filled_q[PENDING_DEPTH-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_filled_q <= '0;
    end else if (release_now & ~bresp_valid) begin
      pending_filled_q <= {pending_filled_q[PENDING_DEPTH-2:0], 1'b1};
    end else if (bresp_valid & ~release_now) begin
      pending_filled_q <= {1'b0, pending_filled_q[PENDING_DEPTH-1:1]};
    end
  end

  cg_cell u_pending_gate (
    .clk         (clk),
    .enable      (release_now),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_chunk_q <= {pending_chunk_q[PENDING_DEPTH-2:0], fetch_chunk};
  end

  // POINTER QUERY
  // The pointer is registered here in one kept copy per half of the table, next to its compares.
  localparam int QUERY_COPIES = 2;
  localparam int QUERY_GROUP = PENDING_DEPTH / QUERY_COPIES;

  logic [PTR_W-1:0] query_copy [QUERY_COPIES];

  for (genvar k = 0; k < QUERY_COPIES; k++) begin : g_query_copy
    logic [PTR_W-1:0] copy_q;

    (* keep *) always_ff @(posedge clk)
      copy_q <= ptr_query_next;

    assign query_copy[k] = copy_q;
  end

  always_comb begin
    query_match = 1'b0;
    for (int p = 0; p < PENDING_DEPTH; p++) begin
      query_match |= pending_filled_q[p] & (pending_chunk_q[p] == query_copy[p / QUERY_GROUP]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_pending <= 1'b0;
      writer_idle <= 1'b1;
    end else begin
      ptr_pending <= ptr_query_valid & query_match;
      writer_idle <= queue_empty & ~park_valid & (context_valid_q == '0) & ~pending_filled_q[0];
    end
  end

  // CHECKS
  assert property (@(posedge clk) rst | ~(park_valid) | ~queue_filled_q[LINES-1] | queue_pop);
  assert property (@(posedge clk) rst | ~(bresp_valid) | pending_filled_q[0]);
  assert property (@(posedge clk) rst | ~(release_now) | pending_room);

endmodule
