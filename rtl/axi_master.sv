// AXI4 master on the mem clock.
module axi_master (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_in_mem,
  input  logic         test_enable,

  // CROSSING
  input  logic         wcmd_valid,
  output logic         wcmd_ready,
  input  logic [1:0]   wcmd_id,
  input  logic [39:0]  wcmd_addr,
  input  logic [7:0]   wcmd_len,

  input  logic         wbeat_valid,
  output logic         wbeat_ready,
  input  logic [255:0] wbeat_data,
  input  logic [31:0]  wbeat_strb,
  input  logic         wbeat_last,

  output logic         bresp_valid,
  output logic [1:0]   bresp_id,
  output logic         bresp_error,

  input  logic         rcmd_valid,
  output logic         rcmd_ready,
  input  logic [1:0]   rcmd_id,
  input  logic [39:0]  rcmd_addr,
  input  logic [7:0]   rcmd_len,

  output logic         rbeat_valid,
  output logic [1:0]   rbeat_id,
  output logic [255:0] rbeat_data,
  output logic         rbeat_last,
  output logic         rbeat_error,

  // AXI4
  output logic [1:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [1:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [1:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // OUTPUT REGISTERS
  logic aw_valid_q;
  logic [1:0] aw_id_q;
  logic [39:0] aw_addr_q;
  logic [7:0] aw_len_q;
  logic w_valid_q;
  logic [255:0] w_data_q;
  logic [31:0] w_strb_q;
  logic w_last_q;
  logic ar_valid_q;
  logic [1:0] ar_id_q;
  logic [39:0] ar_addr_q;
  logic [7:0] ar_len_q;
  logic ready_q;
  logic aw_valid_next;
  logic w_valid_next;
  logic ar_valid_next;

  // IN-FLIGHT LIMIT
  // At most 32 reads and 32 writes are outstanding, the number the AXI4
  // slave must accept.
  localparam logic [5:0] MAX_OUTSTANDING = 6'd32;

  // DRAIN AFTER A CORE RESET
  // Transfers issued before a core reset complete on AXI4 and their responses
  // are dropped. Nothing new is issued until every count is back to zero.
  logic draining;
  logic stop;
  logic counts_zero;
  logic [5:0] write_count;
  logic [5:0] read_count;
  logic write_room;    // write_count != MAX_OUTSTANDING
  logic read_room;     // read_count != MAX_OUTSTANDING

  assign stop = rst | core_rst_in_mem | draining;

  assign counts_zero = (write_count == 6'd0) & (read_count == 6'd0);

  always_ff @(posedge clk)
    if (rst)
      draining <= 1'b0;
    else if (core_rst_in_mem)
      draining <= 1'b1;
    else if (counts_zero)
      draining <= 1'b0;

  // BEAT RING
  // Four beat slots, filled from the crossing and emptied into the W
  // register. A burst's AW is loaded only once its last beat is in the ring,
  // so a reset on the core side can never leave a burst cut short on AXI4.
  logic [1:0] fill_index;
  logic [1:0] send_index;
  logic [2:0] beat_count;
  logic [2:0] bursts_complete;   // last beat in, AW not loaded
  logic [2:0] bursts_open;       // AW loaded, last beat not yet in W
  logic [255:0] slot_data [4];
  logic [31:0] slot_strb [4];
  logic [3:0] slot_last;

  logic beat_take;
  logic aw_take;
  logic aw_free;
  logic aw_load;
  logic aw_skid_load;
  logic aw_straight;
  logic aw_reload;
  logic aw_reload_q;
  logic w_send;
  logic w_send_last;
  logic w_free;
  logic w_load;
  logic w_skid_load;
  logic w_skid_valid_q;
  logic ring_drop;

  // A command taken while the address register waits for its ready goes to
  // a skid register, so wcmd_ready and the burst count come from flops. A
  // command still in the skid at a core reset has not been issued, and its
  // beats are dropped with the ring.
  logic aw_skid_valid_q;
  logic [1:0] aw_skid_id_q;
  logic [39:0] aw_skid_addr_q;
  logic [7:0] aw_skid_len_q;

  assign wcmd_ready = ~stop & ~aw_skid_valid_q & (bursts_complete != 3'd0)
                    & write_room;
  assign aw_take = wcmd_valid & wcmd_ready;
  assign aw_free = ~aw_valid_q | m_axi_awready;
  assign aw_load = aw_free & ~stop & (aw_skid_valid_q | aw_take);
  assign aw_skid_load = aw_take & ~aw_free;
  assign aw_straight = aw_take & ~aw_valid_q;
  assign aw_reload = aw_valid_q & m_axi_awready & ~stop & (aw_skid_valid_q | aw_take);

  // A beat leaves the ring for the W register, or for the W skid register
  // while the W register waits for m_axi_wready, so the ring, the burst
  // counts and the crossing depend on flops only. The first beat may leave
  // with its AW when the address register was empty, so bursts follow each
  // other without a gap. An AW that waited for m_axi_awready lets its first
  // beat follow a cycle later.
  assign w_send = (beat_count != 3'd0) & ((bursts_open != 3'd0) | aw_reload_q | aw_straight) & ~w_skid_valid_q;
  assign w_send_last = slot_last[send_index];
  assign w_free = ~w_valid_q | m_axi_wready;
  assign w_load = w_free & (w_skid_valid_q | w_send);
  assign w_skid_load = w_send & ~w_free;

  // A slot is refilled in the cycle it empties. Without that, a full ring
  // would leave a gap on W after every four-beat burst.
  assign wbeat_ready = ~stop & ((beat_count != 3'd4) | w_send);
  assign beat_take = wbeat_valid & wbeat_ready;

  // After a core reset, bursts whose AW has gone finish on W, and the beats
  // behind them are dropped.
  assign ring_drop = stop & (bursts_open == 3'd0) & ~aw_reload_q;

  // The beat take and both loads depend on the ready inputs, so each count
  // is formed for every outcome and those terms only pick one.
  logic last_take;
  logic last_send;

  assign last_take = beat_take & wbeat_last;
  assign last_send = w_send & w_send_last;

  always_ff @(posedge clk) begin
    if (rst | ring_drop) begin
      fill_index <= send_index;
      beat_count <= 3'd0;
      bursts_complete <= 3'd0;
    end else begin
      if (beat_take)
        fill_index <= fill_index + 2'd1;
      if (beat_take)
        beat_count <= w_send ? beat_count : beat_count + 3'd1;
      else
        beat_count <= w_send ? beat_count - 3'd1 : beat_count;
      if (last_take)
        bursts_complete <= aw_take ? bursts_complete : bursts_complete + 3'd1;
      else
        bursts_complete <= aw_take ? bursts_complete - 3'd1 : bursts_complete;
    end
  end

  // An AW that enters the full address register behind m_axi_awready is added to the open bursts one
  // cycle later, through aw_reload_q, so the ready input reaches one flop and not the count. Its beats
  // may leave in the same cycle as before, because w_send also takes aw_reload_q.
  logic [2:0] bursts_added;

  assign bursts_added = bursts_open + 3'(aw_straight | aw_reload_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_index <= 2'd0;
      bursts_open <= 3'd0;
      aw_reload_q <= 1'b0;
    end else begin
      if (w_send)
        send_index <= send_index + 2'd1;
      bursts_open <= bursts_added - 3'(last_send);
      aw_reload_q <= aw_reload;
    end
  end

  // one clock gate for each beat slot
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic slot_clk;
    logic [255:0] data_q;
    logic [31:0] strb_q;
    logic last_q;

    cg_cell u_gate (
      .clk         (clk),
      .enable      (beat_take & (fill_index == 2'(k))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= wbeat_data;
      strb_q <= wbeat_strb;
      last_q <= wbeat_last;
    end

    assign slot_data[k] = data_q;
    assign slot_strb[k] = strb_q;
    assign slot_last[k] = last_q;
  end

  // AW AND W
  assign aw_valid_next = ~rst & (aw_load | (aw_valid_q & ~m_axi_awready));
  assign w_valid_next = ~rst & (w_load | (w_valid_q & ~m_axi_wready));

  // The address and data registers load through clock gates, so the ready
  // inputs drive a gate enable and not the hold multiplexers of every bit.
  logic aw_clk;
  logic w_clk;

  cg_cell u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (test_enable),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_id_q <= aw_skid_valid_q ? aw_skid_id_q : wcmd_id;
    aw_addr_q <= aw_skid_valid_q ? aw_skid_addr_q : wcmd_addr;
    aw_len_q <= aw_skid_valid_q ? aw_skid_len_q : wcmd_len;
  end

  always_ff @(posedge clk)
    if (rst | stop)
      aw_skid_valid_q <= 1'b0;
    else if (aw_skid_load)
      aw_skid_valid_q <= 1'b1;
    else if (aw_free)
      aw_skid_valid_q <= 1'b0;

  always_ff @(posedge clk)
    if (aw_skid_load) begin
      aw_skid_id_q <= wcmd_id;
      aw_skid_addr_q <= wcmd_addr;
      aw_skid_len_q <= wcmd_len;
    end

  cg_cell u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  // AND-OR over a one-hot slot select, which maps to fewer cells than 2:1
  // selects
  logic [255:0] send_data;
  logic [31:0] send_strb;

  always_comb begin
    send_data = '0;
    send_strb = '0;
    for (int k = 0; k < 4; k++) begin
      send_data = send_data | (slot_data[k] & {256{send_index == 2'(k)}});
      send_strb = send_strb | (slot_strb[k] & {32{send_index == 2'(k)}});
    end
  end

  logic w_skid_clk;
  logic [255:0] w_skid_data_q;
  logic [31:0] w_skid_strb_q;
  logic w_skid_last_q;

  cg_cell u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (test_enable),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    w_skid_data_q <= send_data;
    w_skid_strb_q <= send_strb;
    w_skid_last_q <= w_send_last;
  end

  always_ff @(posedge clk)
    if (rst)
      w_skid_valid_q <= 1'b0;
    else if (w_skid_load)
      w_skid_valid_q <= 1'b1;
    else if (w_free)
      w_skid_valid_q <= 1'b0;

  always_ff @(posedge w_clk) begin
    w_data_q <= w_skid_valid_q ? w_skid_data_q : send_data;
    w_strb_q <= w_skid_valid_q ? w_skid_strb_q : send_strb;
    w_last_q <= w_skid_valid_q ? w_skid_last_q : w_send_last;
  end

  // AR
  // A command taken while the address register waits for its ready goes to a
  // skid register, so rcmd_ready comes from flops and m_axi_arready stays out
  // of the crossing's read pointer. The skid is emptied into the address
  // register first, so commands keep their order. A command still in the
  // skid at a core reset has not been issued and is dropped.
  logic ar_skid_valid_q;
  logic [1:0] ar_skid_id_q;
  logic [39:0] ar_skid_addr_q;
  logic [7:0] ar_skid_len_q;
  logic ar_take;
  logic ar_free;
  logic ar_load;
  logic ar_skid_load;

  assign rcmd_ready = ~stop & ~ar_skid_valid_q & read_room;
  assign ar_take = rcmd_valid & rcmd_ready;
  assign ar_free = ~ar_valid_q | m_axi_arready;
  assign ar_load = ar_free & ~stop & (ar_skid_valid_q | ar_take);
  assign ar_skid_load = ar_take & ~ar_free;

  assign ar_valid_next = ~rst & (ar_load | (ar_valid_q & ~m_axi_arready));

  always_ff @(posedge clk)
    if (rst | stop)
      ar_skid_valid_q <= 1'b0;
    else if (ar_skid_load)
      ar_skid_valid_q <= 1'b1;
    else if (ar_free)
      ar_skid_valid_q <= 1'b0;

  always_ff @(posedge clk)
    if (ar_skid_load) begin
      ar_skid_id_q <= rcmd_id;
      ar_skid_addr_q <= rcmd_addr;
      ar_skid_len_q <= rcmd_len;
    end

  logic ar_clk;

  cg_cell u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (test_enable),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_id_q <= ar_skid_valid_q ? ar_skid_id_q : rcmd_id;
    ar_addr_q <= ar_skid_valid_q ? ar_skid_addr_q : rcmd_addr;
    ar_len_q <= ar_skid_valid_q ? ar_skid_len_q : rcmd_len;
  end

  // RESPONSE REGISTERS
  logic b_valid_q;
  logic [1:0] b_id_q;
  logic b_error_q;
  logic r_valid_q;
  logic [1:0] r_id_q;
  logic [255:0] r_data_q;
  logic r_last_q;
  logic r_error_q;

  always_ff @(posedge clk)
    if (rst) begin
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid & m_axi_bready;
      r_valid_q <= m_axi_rvalid & m_axi_rready;
    end

  // EXOKAY cannot answer a normal access, so any response but OKAY counts as
  // an error along with SLVERR and DECERR
  always_ff @(posedge clk) begin
    b_id_q <= m_axi_bid;
    b_error_q <= |m_axi_bresp;
    r_id_q <= m_axi_rid;
    r_data_q <= m_axi_rdata;
    r_last_q <= m_axi_rlast;
    r_error_q <= |m_axi_rresp;
  end

  assign bresp_valid = b_valid_q & ~stop;
  assign bresp_id = b_id_q;
  assign bresp_error = b_error_q;
  assign rbeat_valid = r_valid_q & ~stop;
  assign rbeat_id = r_id_q;
  assign rbeat_data = r_data_q;
  assign rbeat_last = r_last_q;
  assign rbeat_error = r_error_q;

  // IN-FLIGHT COUNTS
  // A transfer counts from the cycle it is taken from the crossing until its
  // response, so the drain also covers an address still waiting for its
  // ready. A command dropped from a skid register at a core reset leaves the
  // count again. Neither count depends on the AXI4 ready inputs.
  logic write_issue;
  logic write_retire;
  logic read_issue;
  logic read_retire;

  assign write_issue = aw_take;
  assign write_retire = b_valid_q;
  assign read_issue = ar_take;
  assign read_retire = r_valid_q & r_last_q;

  logic [5:0] write_count_kept;
  logic [5:0] read_count_kept;

  assign write_count_kept = write_count - 6'(write_retire) - 6'(stop & aw_skid_valid_q);
  assign read_count_kept = read_count - 6'(read_retire) - 6'(stop & ar_skid_valid_q);

  always_ff @(posedge clk)
    if (rst) begin
      write_count <= 6'd0;
      read_count <= 6'd0;
      write_room <= 1'b1;
      read_room <= 1'b1;
    end else begin
      write_count <= write_issue ? write_count_kept + 6'd1 : write_count_kept;
      read_count <= read_issue ? read_count_kept + 6'd1 : read_count_kept;
      write_room <= write_issue ? write_count_kept != MAX_OUTSTANDING - 6'd1 : write_count_kept != MAX_OUTSTANDING;
      read_room <= read_issue ? read_count_kept != MAX_OUTSTANDING - 6'd1 : read_count_kept != MAX_OUTSTANDING;
    end

  // VALID AND READY FLOPS
  // The valid and ready outputs come straight from kit flops with an
  // asynchronous set, which the mem reset drives, so they fall as soon as
  // mem_rst_n does. Each flop holds its signal inverted and drives the port
  // from QN. The ready flop serves both B and R.
  logic [3:0] port_next;
  logic [3:0] port_q;

  assign port_next = {aw_valid_next, w_valid_next, ar_valid_next, ~rst};

  for (genvar i = 0; i < 4; i++) begin : g_port
    DFFASRHQNx1_ASAP7_75t_R u_flop (
      .CLK    (clk),
      .D      (~port_next[i]),
      .RESETN (1'b1),
      .SETN   (~rst),
      .QN     (port_q[i])
    );
  end

  assign aw_valid_q = port_q[3];
  assign w_valid_q = port_q[2];
  assign ar_valid_q = port_q[1];
  assign ready_q = port_q[0];

  // PORTS
  assign m_axi_awid = aw_id_q;
  assign m_axi_awaddr = aw_addr_q;
  assign m_axi_awlen = aw_len_q;
  assign m_axi_awvalid = aw_valid_q;
  assign m_axi_wdata = w_data_q;
  assign m_axi_wstrb = w_strb_q;
  assign m_axi_wlast = w_last_q;
  assign m_axi_wvalid = w_valid_q;
  assign m_axi_bready = ready_q;
  assign m_axi_arid = ar_id_q;
  assign m_axi_araddr = ar_addr_q;
  assign m_axi_arlen = ar_len_q;
  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_rready = ready_q;

  // CHECKS
  assert property (@(posedge clk) rst | ~write_retire | (write_count != 6'd0));
  assert property (@(posedge clk) rst | ~read_retire | (read_count != 6'd0));
  assert property (@(posedge clk) rst | (write_room == (write_count != MAX_OUTSTANDING)));
  assert property (@(posedge clk) rst | (read_room == (read_count != MAX_OUTSTANDING)));
  assert property (@(posedge clk) rst | ~b_valid_q | (b_id_q != 2'd3));
  assert property (@(posedge clk) rst | ~r_valid_q | (r_id_q != 2'd3));

endmodule
