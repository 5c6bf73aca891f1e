// Orders the units' memory requests onto the crossing and routes responses by ID.
module memory_arbiter
  import quire_pkg::*;
#(
  parameter int WRITE_CREDITS = 32   // entries of the response crossing
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  fatal_stop,

  // WRITE SOURCES
  input  logic                  chunk_wreq_valid,
  output logic                  chunk_wreq_ready,
  input  logic [1:0]            chunk_wreq_id,
  input  logic [ADDR_W-1:0]     chunk_wreq_addr,
  input  logic                  chunk_wreq_len,
  input  logic                  chunk_wdat_valid,
  output logic                  chunk_wdat_ready,
  input  logic [2*BEAT_W-1:0]   chunk_wdat_data,
  input  logic [2*BEAT_W/8-1:0] chunk_wdat_strb,
  input  logic                  chunk_wdat_two,
  input  logic                  chunk_wdat_last,
  input  logic                  desc_wreq_valid,
  output logic                  desc_wreq_ready,
  input  logic [1:0]            desc_wreq_id,
  input  logic [ADDR_W-1:0]     desc_wreq_addr,
  input  logic                  desc_wreq_len,
  input  logic                  desc_wdat_valid,
  output logic                  desc_wdat_ready,
  input  logic [2*BEAT_W-1:0]   desc_wdat_data,
  input  logic [2*BEAT_W/8-1:0] desc_wdat_strb,
  input  logic                  desc_wdat_two,
  input  logic                  desc_wdat_last,
  input  logic                  ring_wreq_valid,
  output logic                  ring_wreq_ready,
  input  logic [1:0]            ring_wreq_id,
  input  logic [ADDR_W-1:0]     ring_wreq_addr,
  input  logic                  ring_wreq_len,
  input  logic                  ring_wdat_valid,
  output logic                  ring_wdat_ready,
  input  logic [2*BEAT_W-1:0]   ring_wdat_data,
  input  logic [2*BEAT_W/8-1:0] ring_wdat_strb,
  input  logic                  ring_wdat_two,
  input  logic                  ring_wdat_last,

  // READ SOURCES
  input  logic                  desc_rreq_valid,
  output logic                  desc_rreq_ready,
  input  logic [1:0]            desc_rreq_id,
  input  logic [ADDR_W-1:0]     desc_rreq_addr,
  input  logic                  desc_rreq_len,
  input  logic                  ring_rreq_valid,
  output logic                  ring_rreq_ready,
  input  logic [1:0]            ring_rreq_id,
  input  logic [ADDR_W-1:0]     ring_rreq_addr,
  input  logic                  ring_rreq_len,
  input  logic                  chunk_rreq_valid,
  output logic                  chunk_rreq_ready,
  input  logic [1:0]            chunk_rreq_id,
  input  logic [ADDR_W-1:0]     chunk_rreq_addr,
  input  logic                  chunk_rreq_len,

  // CROSSING
  output logic                  wcmd_valid,
  input  logic                  wcmd_ready,
  output logic [1:0]            wcmd_id,
  output logic [ADDR_W-1:0]     wcmd_addr,
  output logic [7:0]            wcmd_len,
  output logic                  wdat_valid,
  input  logic                  wdat_ready,
  output logic [2*BEAT_W-1:0]   wdat_data,
  output logic [2*BEAT_W/8-1:0] wdat_strb,
  output logic                  wdat_two,
  output logic                  wdat_last,
  input  logic                  bresp_valid,
  output logic                  bresp_ready,
  input  logic [1:0]            bresp_id,
  input  logic                  bresp_error,
  output logic                  rcmd_valid,
  input  logic                  rcmd_ready,
  output logic [1:0]            rcmd_id,
  output logic [ADDR_W-1:0]     rcmd_addr,
  output logic [7:0]            rcmd_len,
  input  logic                  rdat_valid,
  output logic                  rdat_ready,
  input  logic [1:0]            rdat_id,
  input  logic [2*BEAT_W-1:0]   rdat_data,
  input  logic                  rdat_two,
  input  logic                  rdat_last,
  input  logic                  rdat_error,

  // RESPONSES
  output logic                  b_chunk_valid,
  output logic                  b_desc_valid,
  output logic                  b_ring_valid,
  output logic                  rd_chunk_valid,
  output logic                  rd_chunk_last,
  output logic                  rd_desc_valid,
  output logic                  rd_ring_valid,
  output logic [2*BEAT_W-1:0]   rd_data
);

  // Write sources in priority order: descriptor, ring, chunk.
  localparam logic [1:0] SOURCE_DESC = 2'd0;
  localparam logic [1:0] SOURCE_RING = 2'd1;
  localparam logic [1:0] SOURCE_CHUNK = 2'd2;
  localparam int WRITE_CREDIT_W = $clog2(WRITE_CREDITS + 1);

  logic halted;

  // STOP
  // Any error response stops the arbiter at once, so no later response is used before fatal_stop arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      halted <= 1'b0;
    end else if (fatal_stop || (rdat_valid && rdat_error) || (bresp_valid && bresp_error)) begin
      halted <= 1'b1;
    end
  end

  // WRITE COMMANDS
  // The chosen command is registered here before the crossing, so that the source valids, which come from
  // across the block, drive the command register and not the crossing's entries. The burst owner is
  // recorded when the register takes the command, so data can cross ahead of its command.
  logic [1:0] owner [4];   // source of each burst whose data is not yet sent
  logic [1:0] owner_head;
  logic [1:0] owner_tail;
  logic [2:0] owner_count;
  logic       cmd_valid_q;
  logic       wcmd_open;
  logic       wcmd_take;
  logic [1:0] wcmd_source;
  logic [1:0] next_id;
  logic [ADDR_W-1:0] next_addr;
  logic       next_len;
  logic       wdat_take;
  logic       data_avail;
  logic       desc_turn;    // data of the oldest burst comes from this source
  logic       ring_turn;
  logic       chunk_turn;
  logic       chunk_ready_turn;   // copy of chunk_turn for chunk_wdat_ready

  assign wcmd_open = (!cmd_valid_q || wcmd_ready) && owner_count != 3'd4 && write_credit && !halted;
  assign wcmd_take = wcmd_open && (desc_wreq_valid || ring_wreq_valid || chunk_wreq_valid);
  assign wcmd_valid = cmd_valid_q && !halted;

  always_comb begin
    if (desc_wreq_valid) begin
      wcmd_source = SOURCE_DESC;
      next_id = desc_wreq_id;
      next_addr = desc_wreq_addr;
      next_len = desc_wreq_len;
    end else if (ring_wreq_valid) begin
      wcmd_source = SOURCE_RING;
      next_id = ring_wreq_id;
      next_addr = ring_wreq_addr;
      next_len = ring_wreq_len;
    end else begin
      wcmd_source = SOURCE_CHUNK;
      next_id = chunk_wreq_id;
      next_addr = chunk_wreq_addr;
      next_len = chunk_wreq_len;
    end
  end

  assign desc_wreq_ready = wcmd_open;
  assign ring_wreq_ready = wcmd_open && !desc_wreq_valid;
  assign chunk_wreq_ready = wcmd_open && !desc_wreq_valid && !ring_wreq_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= 1'b0;
    end else if (wcmd_take) begin
      cmd_valid_q <= 1'b1;
    end else if (wcmd_valid && wcmd_ready) begin
      cmd_valid_q <= 1'b0;
    end
  end

  logic cmd_clk;

  cg_cell u_cmd_gate (
    .clk         (clk),
    .enable      (wcmd_take),
    .test_enable (test_enable),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    wcmd_id <= next_id;
    wcmd_addr <= next_addr;
    wcmd_len <= next_len ? 8'd3 : 8'd0;
  end

  // WRITE CREDITS
  // A write holds a credit from its command until the core takes its B response. B is never refused, so
  // the response crossing holds at most WRITE_CREDITS entries only because no more writes are open.
  logic [WRITE_CREDIT_W-1:0] writes_open;
  logic [WRITE_CREDIT_W-1:0] writes_open_next;
  logic                      write_credit;

  assign writes_open_next = writes_open + WRITE_CREDIT_W'(wcmd_take) - WRITE_CREDIT_W'(bresp_valid && bresp_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_open <= '0;
      write_credit <= 1'b1;
    end else begin
      writes_open <= writes_open_next;
      write_credit <= writes_open_next != WRITE_CREDIT_W'(WRITE_CREDITS);
    end
  end

  // BURST OWNERS
  // The source of the oldest burst is kept one-hot in flops, formed from the owner queue after this
  // cycle, so the data readies leave the arbiter through one gate. A command taken into an empty queue
  // is written at the head.
  logic [1:0] head_next;
  logic [2:0] count_next;
  logic [1:0] source_next;
  logic       burst_done;

  assign burst_done = wdat_take && wdat_last;
  assign head_next = owner_head + 2'(burst_done);
  assign count_next = owner_count + {2'b00, wcmd_take} - {2'b00, burst_done};
  assign source_next = (wcmd_take && owner_tail == head_next) ? wcmd_source : owner[head_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_head <= '0;
      owner_tail <= '0;
      owner_count <= '0;
      desc_turn <= 1'b0;
      ring_turn <= 1'b0;
      chunk_turn <= 1'b0;
    end else begin
      if (wcmd_take) begin
        owner_tail <= owner_tail + 2'd1;
      end
      owner_head <= head_next;
      owner_count <= count_next;
      desc_turn <= count_next != 3'd0 && source_next == SOURCE_DESC;
      ring_turn <= count_next != 3'd0 && source_next == SOURCE_RING;
      chunk_turn <= count_next != 3'd0 && source_next == SOURCE_CHUNK;
    end
  end

  // The chunk writer is far from the data selects, so its ready takes a copy of the chunk turn that
  // has no other load. The copy sits in its own block, which keeps synthesis from merging it.
  for (genvar i = 0; i < 1; i++) begin : g_ready_copy
    (* keep *) logic copy_q;

    (* keep *) always_ff @(posedge clk)
      copy_q <= !rst && count_next != 3'd0 && source_next == SOURCE_CHUNK;

    assign chunk_ready_turn = copy_q;
  end

  always_ff @(posedge clk) begin
    if (wcmd_take) begin
      owner[owner_tail] <= wcmd_source;
    end
  end

  // WRITE DATA
  assign data_avail = (desc_wdat_valid && desc_turn) || (ring_wdat_valid && ring_turn)
                      || (chunk_wdat_valid && chunk_turn);
  assign wdat_data = (desc_wdat_data & {(2*BEAT_W){desc_turn}}) | (ring_wdat_data & {(2*BEAT_W){ring_turn}})
                     | (chunk_wdat_data & {(2*BEAT_W){chunk_turn}});
  assign wdat_strb = (desc_wdat_strb & {(2*BEAT_W/8){desc_turn}}) | (ring_wdat_strb & {(2*BEAT_W/8){ring_turn}})
                     | (chunk_wdat_strb & {(2*BEAT_W/8){chunk_turn}});
  assign wdat_two = (desc_wdat_two && desc_turn) || (ring_wdat_two && ring_turn) || (chunk_wdat_two && chunk_turn);
  assign wdat_last = (desc_wdat_last && desc_turn) || (ring_wdat_last && ring_turn)
                     || (chunk_wdat_last && chunk_turn);

  assign wdat_valid = data_avail;
  assign wdat_take = wdat_valid && wdat_ready;
  assign desc_wdat_ready = wdat_ready && desc_turn;
  assign ring_wdat_ready = wdat_ready && ring_turn;
  assign chunk_wdat_ready = wdat_ready && chunk_ready_turn;

  // READ COMMANDS
  logic rcmd_open;

  assign rcmd_open = rcmd_ready && !halted;
  assign rcmd_valid = (desc_rreq_valid || ring_rreq_valid || chunk_rreq_valid) && !halted;
  assign desc_rreq_ready = rcmd_open;
  assign ring_rreq_ready = rcmd_open && !desc_rreq_valid;
  assign chunk_rreq_ready = rcmd_open && !desc_rreq_valid && !ring_rreq_valid;

  always_comb begin
    if (desc_rreq_valid) begin
      rcmd_id = desc_rreq_id;
      rcmd_addr = desc_rreq_addr;
      rcmd_len = desc_rreq_len ? 8'd3 : 8'd0;
    end else if (ring_rreq_valid) begin
      rcmd_id = ring_rreq_id;
      rcmd_addr = ring_rreq_addr;
      rcmd_len = ring_rreq_len ? 8'd3 : 8'd0;
    end else begin
      rcmd_id = chunk_rreq_id;
      rcmd_addr = chunk_rreq_addr;
      rcmd_len = chunk_rreq_len ? 8'd3 : 8'd0;
    end
  end

  // RESPONSES
  // Responses are registered here, at the east end of the paths to the read buffer, the descriptor cache, the
  // allocator and the flush, so that no path runs from the crossing's storage across the block in one cycle.
  logic b_good;
  logic r_good;

  assign bresp_ready = !rst;
  assign rdat_ready = !rst;
  assign b_good = bresp_valid && !bresp_error && !halted;
  assign r_good = rdat_valid && !rdat_error && !halted;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_chunk_valid <= 1'b0;
      b_desc_valid <= 1'b0;
      b_ring_valid <= 1'b0;
      rd_chunk_valid <= 1'b0;
      rd_desc_valid <= 1'b0;
      rd_ring_valid <= 1'b0;
    end else begin
      b_chunk_valid <= b_good && bresp_id == ID_CHUNK;
      b_desc_valid <= b_good && bresp_id == ID_DESC;
      b_ring_valid <= b_good && bresp_id == ID_RING;
      rd_chunk_valid <= r_good && rdat_id == ID_CHUNK;
      rd_desc_valid <= r_good && rdat_id == ID_DESC;
      rd_ring_valid <= r_good && rdat_id == ID_RING;
    end
  end

  // The read data loads through a clock gate, so the crossing's late valid
  // drives one enable and not the select of each of its 512 bits.
  logic rd_clk;

  cg_cell u_rd_gate (
    .clk         (clk),
    .enable      (r_good),
    .test_enable (test_enable),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_chunk_last <= rdat_last;
    rd_data <= rdat_data;
  end

  // CHECKS
  assert property (@(posedge clk) rst | ~(rdat_valid & ~rdat_error & (rdat_id == ID_CHUNK)) | rdat_two);
  assert property (@(posedge clk) rst | ~(rdat_valid & ~rdat_error & (rdat_id != ID_CHUNK)) | rdat_last);

endmodule
