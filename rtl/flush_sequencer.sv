// Flush control from the append hold to the sweep of the descriptor table.
module flush_sequencer
  import quire_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              flush_start,
  input  logic [16:0]       cfg_flush_nodes,

  // APPEND SIDE
  output logic              append_hold,
  output logic              close_all_req,
  input  logic              close_all_done,
  output logic              touch_valid,
  output logic [NODE_W-1:0] touch_node,
  input  logic              touch_ready,
  input  logic              write_idle,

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
    TOUCH,
    SETTLE,
    QUIET
  } state_t;

  // A touched node may still be missing in the cache a few cycles after it is taken, so the quiet check waits this long.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  state_t      state;
  logic [16:0] node_limit;
  logic [16:0] next_node;
  logic [3:0]  settle_count;
  logic        window_open;   // a sweep pass is being watched
  logic        window_good;   // nothing was busy during that pass
  logic        busy_now;
  logic        touch_take;
  logic        quiet;

  assign busy_now = !(write_idle && streams_idle && buffer_empty && egress_empty && spill_idle);
  assign touch_take = touch_valid && touch_ready;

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

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      append_hold <= 1'b0;
      close_all_req <= 1'b0;
      touch_valid <= 1'b0;
      flush_busy <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        IDLE: begin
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
        TOUCH: begin
          if (touch_take && (next_node + 17'd1 == node_limit || next_node[7:0] == 8'hFF)) begin
            touch_valid <= 1'b0;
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
            if (next_node == node_limit) begin
              state <= IDLE;
              append_hold <= 1'b0;
              flush_busy <= 1'b0;
              flush_done <= 1'b1;
            end else begin
              state <= TOUCH;
              touch_valid <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // NODE COUNTER
  // Touches go in rounds of 256 nodes, one per set, and the cache drains between rounds, so no touch evicts an undrained list.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      next_node <= '0;
      node_limit <= cfg_flush_nodes > 17'h10000 ? 17'h10000 : cfg_flush_nodes;
    end else if (touch_take) begin
      next_node <= next_node + 17'd1;
    end
  end

  assign touch_node = next_node[NODE_W-1:0];

  always_ff @(posedge clk) begin
    if (state != SETTLE) begin
      settle_count <= SETTLE_CYCLES;
    end else begin
      settle_count <= settle_count - 4'd1;
    end
  end

endmodule
