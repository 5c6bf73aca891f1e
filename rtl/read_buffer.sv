// Chunk read buffer, a ring of beat pairs in two macros ahead of a four-beat egress FIFO.
module read_buffer
  import quire_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,
  input  logic                rd_chunk_valid,
  input  logic [2*BEAT_W-1:0] rd_chunk_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [NODE_W-1:0]   out_node,
  output logic [RAY_W-1:0]    out_ray,
  output logic                slot_release,
  output logic                buffer_empty
);

  localparam int PAIRS = 3;

  // RING STATE
  logic [5:0] write_index;
  logic [5:0] read_index;
  logic [6:0] ring_count;
  logic       read_pending;

  // EGRESS FIFO
  logic [NODE_W-1:0] fifo_node [PAIRS];
  logic [RAY_W-1:0]  fifo_even [PAIRS];
  logic [RAY_W-1:0]  fifo_odd [PAIRS];
  logic [1:0]        fifo_mask [PAIRS];
  logic [PAIRS-1:0]  head_select;   // one-hot
  logic [PAIRS-1:0]  tail_select;   // one-hot
  logic [2:0]        fifo_count;    // beats
  logic [1:0]        head_mask;
  logic              pair_push;
  logic              head_done;
  logic [PAIRS-1:0]  fifo_busy;

  // PAIR STAGE
  logic              second_pair;   // next pushed pair holds beats 2 and 3
  logic [1:0]        upper_mask;
  logic [NODE_W-1:0] chunk_node;

  logic                pop;
  logic [2:0]          space_after_pop;
  logic                staged_valid;   // a pair held back one cycle, older than the arriving one
  logic [RAY_W-1:0]    staged_even_ray;
  logic [3:0]          staged_mask;
  logic [RAY_W-1:0]    staged_odd_ray;
  logic [NODE_W-1:0]   staged_node;
  logic                oldest_valid;
  logic [RAY_W-1:0]    oldest_even_ray;
  logic [3:0]          oldest_mask;
  logic [RAY_W-1:0]    oldest_odd_ray;
  logic [NODE_W-1:0]   oldest_node;
  logic [BEAT_W-1:0]   even_wdata;
  logic [BEAT_W-1:0]   odd_wdata;
  logic                bypass;
  logic                pick_macro;
  logic                pick_staged;
  logic                pick_arrival;
  logic                ring_write;
  logic                ring_read;
  logic                read_wanted;
  logic                push_valid;
  logic [RAY_W-1:0]    even_ray;
  logic [RAY_W-1:0]    odd_ray;
  logic [3:0]          pair_mask;
  logic [NODE_W-1:0]   pair_node;
  // The successor field and the zero header bits come back from the macros unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BEAT_W-1:0]   even_rdata;
  logic [BEAT_W-1:0]   odd_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                macro_ce;
  logic [5:0]          macro_addr;
  logic [1:0]          push_mask;
  logic [NODE_W-1:0]   push_node;
  logic [1:0]          push_beats;

  assign pop = out_valid && out_ready;
  assign space_after_pop = fifo_count - {2'b00, pop};

  // SCHEDULE
  // Reads go first so the FIFO never runs dry while the ring holds data. An arriving pair then waits in the
  // staging register, and it must be written in the next cycle if another pair arrives behind it.
  assign oldest_valid = staged_valid || rd_chunk_valid;
  assign oldest_even_ray = staged_valid ? staged_even_ray : rd_chunk_data[RAY_W-1:0];
  assign oldest_mask = staged_valid ? staged_mask : rd_chunk_data[255:252];
  assign oldest_odd_ray = staged_valid ? staged_odd_ray : rd_chunk_data[BEAT_W+RAY_W-1:BEAT_W];
  assign oldest_node = staged_valid ? staged_node : rd_chunk_data[BEAT_W+239:BEAT_W+224];
  assign pick_macro = read_pending;
  assign pick_staged = !read_pending && staged_valid;
  assign pick_arrival = !read_pending && !staged_valid;
  assign bypass = oldest_valid && ring_count == 7'd0 && !read_pending && space_after_pop <= 3'd2;
  assign read_wanted = ring_count != 7'd0 && (space_after_pop + (push_valid ? 3'd2 : 3'd0)) <= 3'd2;
  assign ring_read = read_wanted && !(staged_valid && rd_chunk_valid);
  assign ring_write = oldest_valid && !bypass && !ring_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else if (rd_chunk_valid) begin
      staged_valid <= !(!staged_valid && (bypass || ring_write));
    end else if (bypass || ring_write) begin
      staged_valid <= 1'b0;
    end
  end

  // Only the ray, mask and node fields are staged. The successor and the spare header bits go to the
  // macros as zeros, because nothing reads them back.
  logic stage_clk;

  cg_cell u_stage_gate (
    .clk         (clk),
    .enable      (rd_chunk_valid && (staged_valid || !(bypass || ring_write))),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_even_ray <= rd_chunk_data[RAY_W-1:0];
    staged_mask <= rd_chunk_data[255:252];
    staged_odd_ray <= rd_chunk_data[BEAT_W+RAY_W-1:BEAT_W];
    staged_node <= rd_chunk_data[BEAT_W+239:BEAT_W+224];
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      ring_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (ring_write) begin
        write_index <= write_index + 6'd1;
      end
      if (ring_read) begin
        read_index <= read_index + 6'd1;
      end
      ring_count <= ring_count + {6'd0, ring_write} - {6'd0, ring_read};
      read_pending <= ring_read;
    end
  end

  // MACROS
  assign macro_ce = ring_write || ring_read;
  assign macro_addr = ring_write ? write_index : read_index;
  assign even_wdata = {oldest_mask, 28'd0, oldest_even_ray};
  assign odd_wdata = {16'd0, oldest_node, oldest_odd_ray};

  sram_64x256 even_bank (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (ring_write),
    .addr  (macro_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  sram_64x256 odd_bank (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (ring_write),
    .addr  (macro_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  // PAIR TO BEATS
  assign push_valid = read_pending || bypass;
  // The pair source is picked from three one-hot selects in one level rather than through the staging
  // multiplexer of the macro write data.
  assign even_ray = ({RAY_W{pick_macro}} & even_rdata[RAY_W-1:0])
                    | ({RAY_W{pick_staged}} & staged_even_ray)
                    | ({RAY_W{pick_arrival}} & rd_chunk_data[RAY_W-1:0]);
  assign odd_ray = ({RAY_W{pick_macro}} & odd_rdata[RAY_W-1:0])
                   | ({RAY_W{pick_staged}} & staged_odd_ray)
                   | ({RAY_W{pick_arrival}} & rd_chunk_data[BEAT_W+RAY_W-1:BEAT_W]);
  assign pair_mask = read_pending ? even_rdata[255:252] : oldest_mask;
  assign pair_node = read_pending ? odd_rdata[239:224] : oldest_node;
  assign push_mask = second_pair ? upper_mask : pair_mask[1:0];
  assign push_node = second_pair ? chunk_node : pair_node;
  assign push_beats = {1'b0, push_mask[0]} + {1'b0, push_mask[1]};

  // The credit is registered before it travels to the streams, so it returns one cycle after the second
  // pair leaves the ring.
  always_ff @(posedge clk) begin
    if (rst) begin
      second_pair <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      if (push_valid) begin
        second_pair <= !second_pair;
      end
      slot_release <= push_valid && second_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && !second_pair) begin
      upper_mask <= pair_mask[3:2];
      chunk_node <= pair_node;
    end
  end

  // FIFO
  // The FIFO keeps whole pairs in three entries and skips empty beats on the way out, so no beat is
  // steered on the way in. The schedule still counts beats, and at most two beats remain after a pop
  // whenever a pair is pushed, so a free entry always exists.

  assign pair_push = push_valid && push_mask != 2'b00;
  assign head_done = pop && head_mask != 2'b11;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= PAIRS'(1);
      tail_select <= PAIRS'(1);
      fifo_count <= '0;
    end else begin
      if (head_done) begin
        head_select <= {head_select[PAIRS-2:0], head_select[PAIRS-1]};
      end
      if (pair_push) begin
        tail_select <= {tail_select[PAIRS-2:0], tail_select[PAIRS-1]};
      end
      fifo_count <= fifo_count - {2'b00, pop} + (push_valid ? {1'b0, push_beats} : 3'd0);
    end
  end

  for (genvar e = 0; e < PAIRS; e++) begin : g_fifo
    logic              entry_clk;
    logic              entry_write;
    logic [NODE_W-1:0] entry_node;
    logic [RAY_W-1:0]  entry_even;
    logic [RAY_W-1:0]  entry_odd;
    logic [1:0]        entry_mask;        // beats not yet popped

    assign entry_write = pair_push && tail_select[e];

    cg_cell u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_node <= push_node;
      entry_even <= even_ray;
      entry_odd <= odd_ray;
    end

    // The masks are cleared with the pointers. A mem-reset stop can hold beats in the FIFO until the core
    // reset, and a stale mask would mark an entry busy that the reset tail then reuses.
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_mask <= 2'b00;
      end else if (entry_write) begin
        entry_mask <= push_mask;
      end else if (pop && head_select[e]) begin
        entry_mask <= {entry_mask[1] && entry_mask[0], 1'b0};
      end
    end

    assign fifo_node[e] = entry_node;
    assign fifo_even[e] = entry_even;
    assign fifo_odd[e] = entry_odd;
    assign fifo_mask[e] = entry_mask;
    assign fifo_busy[e] = entry_mask != 2'b00 && !(head_done && head_select[e]);
  end

  // A beat without a ray is skipped, so the odd beat leaves first when the even one is empty.
  always_comb begin
    head_mask = '0;
    out_node = '0;
    out_ray = '0;
    for (int e = 0; e < PAIRS; e++) begin
      head_mask = head_mask | (head_select[e] ? fifo_mask[e] : '0);
      out_node = out_node | (head_select[e] ? fifo_node[e] : '0);
      out_ray = out_ray | (head_select[e] && fifo_mask[e][0] ? fifo_even[e] : '0)
                | (head_select[e] && !fifo_mask[e][0] ? fifo_odd[e] : '0);
    end
  end

  assign out_valid = fifo_count != 3'd0;

  // STATUS
  assign buffer_empty = ring_count == 7'd0 && !read_pending && !staged_valid && fifo_count == 3'd0;

  // CHECKS
  assert property (@(posedge clk) rst | (!(ring_write && ring_count == 7'd64)));
  assert property (@(posedge clk) rst | (!(push_valid && (fifo_count - {2'b00, pop} + {1'b0, push_beats}) > 3'd4)));

  assert property (@(posedge clk) rst | (!(pair_push && (tail_select & fifo_busy) != '0)));

endmodule
