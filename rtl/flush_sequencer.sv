// Flush control from the append hold to the sweep of the descriptor table.
module flush_sequencer
  import quire_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              flush_start,
  input  logic [16:0]       cfg_flush_nodes,
  input  logic [ADDR_W-1:20] cfg_desc_base,

  // APPEND SIDE
  output logic              append_hold,
  output logic              close_all_req,
  input  logic              close_all_done,
  output logic              touch_valid,
  output logic [NODE_W-1:0] touch_node,
  input  logic              touch_ready,
  input  logic              write_idle,

  // DESCRIPTOR TABLE READS
  output logic              table_rreq_valid,
  input  logic              table_rreq_ready,
  output logic [ADDR_W-1:0] table_rreq_addr,
  input  logic              table_rdat_valid,
  input  logic [BEAT_W-1:0] table_rdat_data,

  // DRAIN SIDE
  input  logic              streams_idle,
  input  logic              buffer_empty,
  input  logic              egress_empty,
  input  logic              spill_idle,
  input  logic              pass_done,
  input  logic              pass_clean,

  // STATUS
  output logic              flush_busy,
  output logic              flush_done
);

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    SCAN,
    TOUCH,
    SETTLE,
    QUIET
  } state_t;

  // A touched node may still be missing in the cache a few cycles after it is taken, so the quiet check waits this long.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  state_t      state;
  logic [16:0] node_limit;
  logic [16:0] round_base;    // first node of the round, one node per set
  logic        round_valid;   // round_base holds a round already swept
  logic [3:0]  settle_count;
  logic        window_open;   // a sweep pass is being watched
  logic        window_good;   // nothing was busy during that pass
  logic        busy_now;
  logic        touch_take;
  logic        quiet;
  logic        last_round;

  assign busy_now = !(write_idle && streams_idle && buffer_empty && egress_empty && spill_idle);
  assign touch_take = touch_valid && touch_ready;
  assign last_round = round_valid && (round_base + 17'd256 >= node_limit);

  // QUIET CHECK
  // Quiet needs one whole sweep pass in which no cached list held a chunk and no unit was busy.
  assign quiet = state == QUIET && pass_done && window_open && window_good && pass_clean && !busy_now;

  always_ff @(posedge clk) begin
    if (rst || state != QUIET) begin
      window_open <= 1'b0;
      window_good <= 1'b0;
    end else if (pass_done) begin
      window_open <= 1'b1;
      window_good <= !busy_now;
    end else if (busy_now) begin
      window_good <= 1'b0;
    end
  end

  // TABLE SCAN
  // A round reads the 128 beats that hold its 256 descriptors, and keeps one bit for each list
  // with chunks. It starts only from a quiet cache with every write acknowledged, so memory holds the newest
  // copy of every list outside the cache. Descriptors of the cache's own lists may read stale, which costs
  // at most a touch that hits.
  logic [7:0]   read_index;     // beats requested in this round
  logic [7:0]   reply_index;    // beats answered or padded in this round
  logic [7:0]   answer_count;   // beats answered in this round
  logic         reads_done;
  logic [255:0] has_chunks;     // node round_base + i at bit i once the round is read
  logic [7:0]   touch_index;
  logic [16:0]  read_node;
  logic [16:0]  touch_node_full;
  logic         read_beyond;
  logic         reply_pad;
  logic         reply_take;
  logic         upper_listed;
  logic         lower_listed;
  logic         upper_in_range;

  // Single beats reach the core one to a crossing entry, and AXI4 answers them faster than the core side
  // empties the eight-entry read crossing, so no more than six are outstanding.
  assign read_node = round_base + {8'd0, read_index, 1'b0};

  // The limit check is registered, for the read index with and without this cycle's request, and outside a
  // scan for the base of the next round. Only QUIET leads to SCAN, and the limit is loaded in IDLE alone.
  logic [16:0] round_base_next;

  assign round_base_next = state == IDLE ? 17'd0
                         : (state == QUIET && quiet && round_valid && !last_round) ? round_base + 17'd256
                         : round_base;

  always_ff @(posedge clk) begin
    if (state != SCAN) begin
      read_beyond <= round_base_next >= node_limit;
    end else if (table_rreq_valid && table_rreq_ready) begin
      read_beyond <= read_node + 17'd2 >= node_limit;
    end else begin
      read_beyond <= read_node >= node_limit;
    end
  end
  assign table_rreq_valid = state == SCAN && !reads_done && !read_beyond && read_index - answer_count < 8'd6;
  assign table_rreq_addr = {cfg_desc_base, round_base[15:8], read_index[6:0], 5'b0};

  // Beats past the limit are never read, and their bits are shifted in as zero once every read is answered.
  assign reply_pad = state == SCAN && reply_index[7] == 1'b0 && (reads_done || read_beyond)
                     && answer_count == read_index;
  assign reply_take = state == SCAN && table_rdat_valid;
  assign lower_listed = table_rdat_data[96] && table_rdat_data[64 +: CNT_W] != '0;
  assign upper_listed = table_rdat_data[128 + 96] && table_rdat_data[128 + 64 +: CNT_W] != '0;
  assign upper_in_range = round_base + {8'd0, reply_index, 1'b1} < node_limit;

  always_ff @(posedge clk) begin
    if (state != SCAN) begin
      read_index <= '0;
      reply_index <= '0;
      answer_count <= '0;
      reads_done <= 1'b0;
    end else begin
      if (reply_take) begin
        answer_count <= answer_count + 8'd1;
      end
      if (table_rreq_valid && table_rreq_ready) begin
        read_index <= read_index + 8'd1;
        reads_done <= read_index == 8'd127;
      end
      if (reply_take || reply_pad) begin
        reply_index <= reply_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reply_take) begin
      has_chunks <= {upper_listed && upper_in_range, lower_listed, has_chunks[255:2]};
    end else if (reply_pad) begin
      has_chunks <= {2'b00, has_chunks[255:2]};
    end
  end

  // The touches read the vector at the touch index instead of shifting it,
  // so the append hold behind touch_take does not reach its 256 bits.
  logic touch_listed;

  assign touch_listed = has_chunks[touch_index];

  assign touch_node_full = round_base + {9'd0, touch_index};
  assign touch_node = touch_node_full[NODE_W-1:0];
  assign touch_valid = state == TOUCH && touch_listed;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      append_hold <= 1'b0;
      close_all_req <= 1'b0;
      flush_busy <= 1'b0;
      flush_done <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        IDLE: begin
          round_valid <= 1'b0;
          if (flush_start) begin
            state <= CLOSE;
            append_hold <= 1'b1;
            close_all_req <= 1'b1;
            flush_busy <= 1'b1;
          end
        end
        CLOSE: begin
          if (close_all_done) begin
            close_all_req <= 1'b0;
            state <= SETTLE;
          end
        end
        SCAN: begin
          if (reply_index[7]) begin
            state <= TOUCH;
          end
        end
        TOUCH: begin
          if ((!touch_listed || touch_take) && (touch_index == 8'hFF || touch_node_full + 17'd1 >= node_limit)) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settle_count == '0) begin
            state <= QUIET;
          end
        end
        QUIET: begin
          if (quiet) begin
            if (last_round || node_limit == '0) begin
              state <= IDLE;
              append_hold <= 1'b0;
              flush_busy <= 1'b0;
              flush_done <= 1'b1;
            end else begin
              state <= SCAN;
              round_valid <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ROUNDS
  // Each round covers 256 nodes, one per set, and the cache drains between rounds, so no touch evicts an
  // undrained list.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      round_base <= '0;
      node_limit <= cfg_flush_nodes > 17'h10000 ? 17'h10000 : cfg_flush_nodes;
    end else begin
      round_base <= round_base_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state != TOUCH) begin
      touch_index <= '0;
    end else if (!touch_listed || touch_take) begin
      touch_index <= touch_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SETTLE) begin
      settle_count <= SETTLE_CYCLES;
    end else begin
      settle_count <= settle_count - 4'd1;
    end
  end

endmodule
