// Chunk queue, chunk assembly from the slot banks, and chunk writes until their response.
module chunk_writer
  import quire_pkg::*;
#(
  parameter int PENDING_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [ADDR_W-1:35]          cfg_pool_hi,
  input  logic                        park_valid,
  input  logic [LINE_W-1:0]           park_line,
  input  logic [1:0]                  park_fill,
  input  logic [1:0]                  park_rotation,
  output logic [LINE_W-1:0]           fetch_line,
  input  logic [PTR_W-1:0]            fetch_chunk,
  input  logic [NODE_W-1:0]           fetch_node,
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
  input  logic [PTR_W-1:0]            ptr_query,
  output logic                        ptr_pending,
  output logic                        writer_idle,
  output logic                        ev_chunk_write
);

  localparam int PENDING_W = $clog2(PENDING_DEPTH);

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [1:0]        fill;       // rays minus one
    logic [1:0]        rotation;
  } park_t;

  typedef struct packed {
    logic [PTR_W-1:0]  chunk;
    logic [NODE_W-1:0] node;
    logic [3:0]        mask;
  } command_t;

  // CHUNK QUEUE
  // Every queued record owns a distinct bank line, so the queue never overflows.
  park_t             queue_q [LINES];
  logic [LINE_W-1:0] queue_read_q;
  logic [LINE_W-1:0] queue_write_q;
  logic [LINE_W:0]   queue_count_q;
  logic              queue_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (park_valid) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (LINE_W + 1)'(park_valid) - (LINE_W + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (park_valid) begin
      queue_q[queue_write_q] <= '{line: park_line, fill: park_fill, rotation: park_rotation};
    end
  end

  // FETCH STAGE
  logic             fetch_valid_q;
  park_t            fetch_q;
  logic [3:0]       fetch_need_q;    // positions not yet read
  logic [3:0]       fetch_need_next;
  logic             fetch_done;
  logic             pending_room;
  logic             command_room;

  // STAGING BEATS
  logic [3:0]              stage_valid_q;
  logic [3:0][RAY_W-1:0]   stage_ray_q;
  logic [PTR_W-1:0]        stage_successor_q;   // from above the first ray
  logic [3:0]              load_pending_q;
  logic [3:0]              load_zero_q;
  logic [3:0][1:0]         load_bank_q;
  logic                    pair_q;       // next pair to send
  logic                    pair_accept;
  logic [3:0]              stage_free;
  logic [3:0]              issue;
  logic [3:0]              zero_beat;
  logic [3:0][1:0]         position_bank;

  assign pair_accept = wdat_valid & wdat_ready;

  // A beat is free once its pair leaves, even in the cycle it leaves.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      position_bank[k] = 2'(k) + fetch_q.rotation;
      zero_beat[k] = 2'(k) > fetch_q.fill;
      stage_free[k] = ~load_pending_q[k] & (~stage_valid_q[k] | (pair_accept & (pair_q == 1'(k / 2))));
      issue[k] = fetch_valid_q & fetch_need_q[k] & stage_free[k]
               & (zero_beat[k] | ~bank_busy[position_bank[k]]);
    end
  end

  always_comb begin
    bank_read = '0;
    for (int k = 0; k < 4; k++) begin
      if (issue[k] & ~zero_beat[k]) begin
        bank_read[position_bank[k]] = 1'b1;
      end
    end
  end

  assign bank_line = fetch_q.line;
  assign fetch_line = fetch_q.line;
  assign fetch_need_next = fetch_need_q & ~issue;
  assign fetch_done = fetch_valid_q & (fetch_need_next == '0) & pending_room & command_room;
  assign queue_pop = (queue_count_q != '0) & (~fetch_valid_q | fetch_done);
  assign release_valid = fetch_done;
  assign release_line = fetch_q.line;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
      fetch_need_q <= '0;
    end else begin
      if (queue_pop) begin
        fetch_valid_q <= 1'b1;
        fetch_need_q <= '1;
      end else if (fetch_done) begin
        fetch_valid_q <= 1'b0;
        fetch_need_q <= '0;
      end else begin
        fetch_need_q <= fetch_need_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fetch_q <= queue_q[queue_read_q];
    end
  end

  // STAGING LOAD
  // The bank word of a read arrives one cycle after the read.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
      load_pending_q <= '0;
      pair_q <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (load_pending_q[k]) begin
          stage_valid_q[k] <= 1'b1;
        end else if (pair_accept & (pair_q == 1'(k / 2))) begin
          stage_valid_q[k] <= 1'b0;
        end
      end
      load_pending_q <= issue;
      if (pair_accept) begin
        pair_q <= ~pair_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (issue[k]) begin
        load_zero_q[k] <= zero_beat[k];
        load_bank_q[k] <= position_bank[k];
      end
      if (load_pending_q[k]) begin
        stage_ray_q[k] <= load_zero_q[k] ? '0 : bank_data[load_bank_q[k]][RAY_W-1:0];
      end
    end
    if (load_pending_q[0]) begin
      stage_successor_q <= bank_data[load_bank_q[0]][RAY_W +: PTR_W];
    end
  end

  // COMMAND QUEUE
  command_t         command_q [2];
  logic             command_write_q;
  logic             command_send_q;
  logic             command_data_q;
  logic [1:0]       command_count_q;    // pushed, data not done
  logic [1:0]       command_unsent_q;
  logic             command_accept;
  logic             command_finish;
  logic [3:0]       fetch_mask;

  always_comb begin
    case (fetch_q.fill)
      2'd0: fetch_mask = 4'b0001;
      2'd1: fetch_mask = 4'b0011;
      2'd2: fetch_mask = 4'b0111;
      default: fetch_mask = 4'b1111;
    endcase
  end

  assign command_room = command_count_q != 2'd2;
  assign command_accept = wreq_valid & wreq_ready;
  assign command_finish = pair_accept & pair_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_write_q <= 1'b0;
      command_send_q <= 1'b0;
      command_data_q <= 1'b0;
      command_count_q <= '0;
      command_unsent_q <= '0;
      ev_chunk_write <= 1'b0;
    end else begin
      if (fetch_done) begin
        command_write_q <= ~command_write_q;
      end
      if (command_accept) begin
        command_send_q <= ~command_send_q;
      end
      if (command_finish) begin
        command_data_q <= ~command_data_q;
      end
      command_count_q <= command_count_q + 2'(fetch_done) - 2'(command_finish);
      command_unsent_q <= command_unsent_q + 2'(fetch_done) - 2'(command_accept);
      ev_chunk_write <= command_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_done) begin
      command_q[command_write_q] <= '{chunk: fetch_chunk, node: fetch_node, mask: fetch_mask};
    end
  end

  assign wreq_valid = command_unsent_q != '0;
  assign wreq_id = ID_CHUNK;
  assign wreq_addr = {cfg_pool_hi, command_q[command_send_q].chunk, 7'b0};
  assign wreq_len = 1'b1;

  // DATA PAIRS
  // Pair 0 holds beat 0 with successor and mask and beat 1 with the node.
  logic sent_ahead;

  assign sent_ahead = (command_count_q - command_unsent_q) != '0;
  assign wdat_valid = sent_ahead & stage_valid_q[{pair_q, 1'b0}] & stage_valid_q[{pair_q, 1'b1}];

  always_comb begin
    if (pair_q) begin
      wdat_data = {{(BEAT_W - RAY_W){1'b0}}, stage_ray_q[3], {(BEAT_W - RAY_W){1'b0}}, stage_ray_q[2]};
    end else begin
      wdat_data = {{(BEAT_W - RAY_W - NODE_W){1'b0}}, command_q[command_data_q].node, stage_ray_q[1],
                   command_q[command_data_q].mask, stage_successor_q, stage_ray_q[0]};
    end
  end

  assign wdat_strb = '1;
  assign wdat_two = 1'b1;
  assign wdat_last = pair_q;

  // PENDING WRITES
  // A chunk stays here from the release of its line until its write response. The arbiter
  // passes only good responses, so an entry whose write failed never retires.
  logic [PENDING_DEPTH-1:0] pending_valid_q;
  logic [PTR_W-1:0]         pending_chunk_q [PENDING_DEPTH];
  logic [PENDING_W-1:0]     pending_write_q;
  logic [PENDING_W-1:0]     pending_retire_q;
  logic [PENDING_W:0]       pending_count_q;
  logic                     pending_retire;
  logic                     query_match;

  assign pending_room = pending_count_q != (PENDING_W + 1)'(PENDING_DEPTH);
  assign pending_retire = bresp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= '0;
      pending_write_q <= '0;
      pending_retire_q <= '0;
      pending_count_q <= '0;
    end else begin
      if (fetch_done) begin
        pending_valid_q[pending_write_q] <= 1'b1;
        pending_write_q <= pending_write_q + 1'b1;
      end
      if (pending_retire) begin
        pending_valid_q[pending_retire_q] <= 1'b0;
        pending_retire_q <= pending_retire_q + 1'b1;
      end
      pending_count_q <= pending_count_q + (PENDING_W + 1)'(fetch_done) - (PENDING_W + 1)'(pending_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_done) begin
      pending_chunk_q[pending_write_q] <= fetch_chunk;
    end
  end

  always_comb begin
    query_match = 1'b0;
    for (int p = 0; p < PENDING_DEPTH; p++) begin
      query_match |= pending_valid_q[p] & (pending_chunk_q[p] == ptr_query);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_pending <= 1'b0;
      writer_idle <= 1'b1;
    end else begin
      ptr_pending <= ptr_query_valid & query_match;
      writer_idle <= (queue_count_q == '0) & ~park_valid & ~fetch_valid_q & (command_count_q == '0)
                   & (pending_count_q == '0) & ~fetch_done;
    end
  end

  // CHECKS
  assert property (@(posedge clk) rst | ~(park_valid) | (queue_count_q < (LINE_W + 1)'(LINES)));
  assert property (@(posedge clk) rst | ~(pending_retire) | (pending_count_q != '0));

endmodule
