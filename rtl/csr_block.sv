// Control and status registers on the AXI4-Lite port.
module csr_block (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         cfg_phase,
  input  logic         rst,
  input  logic         rst_early,

  // AXI4-LITE
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // CONFIGURATION
  output logic [39:20] cfg_desc_base,
  output logic [4:0]   cfg_pool_hi,
  output logic [27:0]  cfg_pool_base,
  output logic [27:0]  cfg_pool_chunks,
  output logic [39:12] cfg_ring_base,
  output logic [4:0]   cfg_ring_log2,
  output logic [15:0]  cfg_drain_threshold,
  output logic [16:0]  cfg_flush_nodes,
  output logic         flush_start,

  // CORE STATUS AND EVENTS
  input  logic         flush_busy,
  input  logic         flush_done,
  input  logic [24:0]  ring_fill,
  input  logic         starved,
  input  logic         ev_append,
  input  logic         ev_drain,
  input  logic         ev_miss,
  input  logic         ev_chunk_write,
  input  logic         ev_chunk_read,
  input  logic         rd_error,
  input  logic         wr_error,
  input  logic         mem_reset_seen,
  output logic         fatal_stop
);

  localparam logic [31:0] BLOCK_ID = 32'h524C_4D01;

  // REGISTER OFFSETS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_DRAIN_THRESHOLD = 12'h014;
  localparam logic [11:0] ADDR_DESC_BASE_LO = 12'h018;
  localparam logic [11:0] ADDR_DESC_BASE_HI = 12'h01C;
  localparam logic [11:0] ADDR_POOL_HI = 12'h020;
  localparam logic [11:0] ADDR_POOL_BASE = 12'h024;
  localparam logic [11:0] ADDR_POOL_CHUNKS = 12'h028;
  localparam logic [11:0] ADDR_RING_BASE_LO = 12'h02C;
  localparam logic [11:0] ADDR_RING_BASE_HI = 12'h030;
  localparam logic [11:0] ADDR_RING_LOG2 = 12'h034;
  localparam logic [11:0] ADDR_RING_FILL = 12'h038;
  localparam logic [11:0] ADDR_FLUSH_NODES = 12'h03C;
  localparam logic [11:0] ADDR_APPENDS = 12'h040;
  localparam logic [11:0] ADDR_DRAINS = 12'h044;
  localparam logic [11:0] ADDR_MISSES = 12'h048;
  localparam logic [11:0] ADDR_CHUNK_WRITES = 12'h04C;
  localparam logic [11:0] ADDR_CHUNK_READS = 12'h050;

  // WRITE CHANNELS (CFG)
  logic aw_have;
  logic [11:0] aw_addr_q;
  logic w_have;
  logic [31:0] w_data_q;
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic aw_fire;
  logic w_fire;
  logic write_now;
  logic aw_have_next;
  logic w_have_next;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign write_now = aw_have & w_have & ~bvalid_q;
  assign aw_have_next = (aw_have & ~write_now) | aw_fire;
  assign w_have_next = (w_have & ~write_now) | w_fire;

  always_ff @(posedge cfg_clk)
    if (rst) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      awready_q <= ~aw_have_next;
      wready_q <= ~w_have_next;
      bvalid_q <= write_now | (bvalid_q & ~s_axil_bready);
    end

  always_ff @(posedge cfg_clk) begin
    if (aw_fire)
      aw_addr_q <= s_axil_awaddr;
    if (w_fire)
      w_data_q <= s_axil_wdata;
  end

  // CONFIGURATION REGISTERS (CFG)
  logic [3:0] irq_enable;
  logic [15:0] drain_threshold;
  logic [31:20] desc_base_lo;
  logic [7:0] desc_base_hi;
  logic [4:0] pool_hi;
  logic [27:0] pool_base;
  logic [27:0] pool_chunks;
  logic [31:12] ring_base_lo;
  logic [7:0] ring_base_hi;
  logic [4:0] ring_log2;
  logic [16:0] flush_nodes;
  logic [3:0] irq_clear;
  logic flush_toggle;
  logic flush_active;
  logic flush_active_view;    // core copy, loaded on falling cfg edges

  always_ff @(posedge cfg_clk)
    if (rst) begin
      irq_enable <= 4'd0;
      drain_threshold <= 16'd4;
      desc_base_lo <= 12'd0;
      desc_base_hi <= 8'd0;
      pool_hi <= 5'd0;
      pool_base <= 28'h000_2000;
      pool_chunks <= 28'h001_0000;
      ring_base_lo <= 20'h0_1000;
      ring_base_hi <= 8'd0;
      ring_log2 <= 5'd16;
      flush_nodes <= 17'h1_0000;
      irq_clear <= 4'd0;
      flush_toggle <= 1'b0;
    end else begin
      irq_clear <= 4'd0;
      if (write_now) begin
        case (aw_addr_q)
          ADDR_CONTROL:
            if (w_data_q[0] & ~flush_active_view)
              flush_toggle <= ~flush_toggle;
          ADDR_IRQ_ENABLE: irq_enable <= w_data_q[3:0];
          ADDR_IRQ_STATUS: irq_clear <= w_data_q[3:0];
          ADDR_DRAIN_THRESHOLD: drain_threshold <= w_data_q[15:0];
          ADDR_DESC_BASE_LO: desc_base_lo <= w_data_q[31:20];
          ADDR_DESC_BASE_HI: desc_base_hi <= w_data_q[7:0];
          ADDR_POOL_HI: pool_hi <= w_data_q[4:0];
          ADDR_POOL_BASE: pool_base <= w_data_q[27:0];
          ADDR_POOL_CHUNKS: pool_chunks <= w_data_q[27:0];
          ADDR_RING_BASE_LO: ring_base_lo <= w_data_q[31:12];
          ADDR_RING_BASE_HI: ring_base_hi <= w_data_q[7:0];
          ADDR_RING_LOG2: ring_log2 <= w_data_q[4:0];
          ADDR_FLUSH_NODES: flush_nodes <= w_data_q[16:0];
          default: ;
        endcase
      end
    end

  assign cfg_desc_base = {desc_base_hi, desc_base_lo};
  assign cfg_pool_hi = pool_hi;
  assign cfg_pool_base = pool_base;
  assign cfg_pool_chunks = pool_chunks;
  assign cfg_ring_base = {ring_base_hi, ring_base_lo};
  assign cfg_ring_log2 = ring_log2;
  assign cfg_flush_nodes = flush_nodes;

  // values below four act as four
  assign cfg_drain_threshold = (drain_threshold[15:2] == 14'd0) ? 16'd4 : drain_threshold;

  // FLUSH START (CORE)
  // The cfg write flips a toggle, and the core turns each flip into one
  // pulse. Until the flush sequencer raises flush_busy, the flip in flight
  // counts as a running flush, so a second write is ignored.
  logic flush_seen;

  always_ff @(posedge clk)
    if (rst) begin
      flush_seen <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      flush_seen <= flush_toggle;
      flush_start <= flush_toggle ^ flush_seen;
    end

  assign flush_active = flush_busy | flush_start | (flush_toggle ^ flush_seen);

  // STATUS AND INTERRUPTS (CORE)
  // Events are single core cycles, so they are caught on the core clock. A
  // clear from the cfg side lasts two core cycles, and an event wins over it.
  logic mem_reset_sticky;
  logic rd_error_sticky;
  logic wr_error_sticky;
  logic [3:0] irq_status;
  logic irq_view;             // core copy, loaded on falling cfg edges
  logic [3:0] irq_events;

  assign irq_events = {wr_error, rd_error, mem_reset_seen, flush_done};

  always_ff @(posedge clk)
    if (rst) begin
      mem_reset_sticky <= 1'b0;
      rd_error_sticky <= 1'b0;
      wr_error_sticky <= 1'b0;
      fatal_stop <= 1'b0;
      irq_status <= 4'd0;
    end else begin
      mem_reset_sticky <= mem_reset_sticky | mem_reset_seen;
      rd_error_sticky <= rd_error_sticky | rd_error;
      wr_error_sticky <= wr_error_sticky | wr_error;
      fatal_stop <= fatal_stop | mem_reset_seen | rd_error | wr_error;
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end

  // EVENT COUNTERS (CORE)
  logic [31:0] append_count;
  logic [31:0] drain_count;
  logic [31:0] miss_count;
  logic [31:0] chunk_write_count;
  logic [31:0] chunk_read_count;

  always_ff @(posedge clk)
    if (rst) begin
      append_count <= 32'd0;
      drain_count <= 32'd0;
      miss_count <= 32'd0;
      chunk_write_count <= 32'd0;
      chunk_read_count <= 32'd0;
    end else begin
      append_count <= append_count + 32'(ev_append);
      drain_count <= drain_count + 32'(ev_drain);
      miss_count <= miss_count + 32'(ev_miss);
      chunk_write_count <= chunk_write_count + 32'(ev_chunk_write);
      chunk_read_count <= chunk_read_count + 32'(ev_chunk_read);
    end

  // READ CHANNELS (CFG)
  logic ar_have;
  logic [11:0] ar_addr_q;
  logic arready_q;
  logic rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_word;
  logic [31:0] read_word_view;
  logic ar_fire;
  logic read_now;

  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign read_now = ar_have & ~rvalid_q;

  always_comb begin
    case (ar_addr_q)
      ADDR_ID: read_word = BLOCK_ID;
      ADDR_CONTROL: read_word = {31'd0, flush_active};
      ADDR_STATUS: read_word = {27'd0, starved, wr_error_sticky, rd_error_sticky, mem_reset_sticky, flush_active};
      ADDR_IRQ_ENABLE: read_word = {28'd0, irq_enable};
      ADDR_IRQ_STATUS: read_word = {28'd0, irq_status};
      ADDR_DRAIN_THRESHOLD: read_word = {16'd0, drain_threshold};
      ADDR_DESC_BASE_LO: read_word = {desc_base_lo, 20'd0};
      ADDR_DESC_BASE_HI: read_word = {24'd0, desc_base_hi};
      ADDR_POOL_HI: read_word = {27'd0, pool_hi};
      ADDR_POOL_BASE: read_word = {4'd0, pool_base};
      ADDR_POOL_CHUNKS: read_word = {4'd0, pool_chunks};
      ADDR_RING_BASE_LO: read_word = {ring_base_lo, 12'd0};
      ADDR_RING_BASE_HI: read_word = {24'd0, ring_base_hi};
      ADDR_RING_LOG2: read_word = {27'd0, ring_log2};
      ADDR_RING_FILL: read_word = {7'd0, ring_fill};
      ADDR_FLUSH_NODES: read_word = {15'd0, flush_nodes};
      ADDR_APPENDS: read_word = append_count;
      ADDR_DRAINS: read_word = drain_count;
      ADDR_MISSES: read_word = miss_count;
      ADDR_CHUNK_WRITES: read_word = chunk_write_count;
      ADDR_CHUNK_READS: read_word = chunk_read_count;
      default: read_word = 32'd0;
    endcase
  end

  // CORE VALUES SEEN BY CFG FLOPS (CORE)
  // Loaded on falling cfg edges only. A core flop that changed on a rising cfg
  // edge would race the cfg flops in zero-delay simulation.
  always_ff @(posedge clk)
    if (rst) begin
      irq_view <= 1'b0;
      flush_active_view <= 1'b0;
    end else if (cfg_phase) begin
      irq_view <= |(irq_status & irq_enable);
      flush_active_view <= flush_active;
    end

  always_ff @(posedge clk)
    if (cfg_phase)
      read_word_view <= read_word;

  always_ff @(posedge cfg_clk)
    if (rst) begin
      ar_have <= 1'b0;
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
    end else begin
      ar_have <= (ar_have & ~read_now) | ar_fire;
      arready_q <= (arready_q & ~ar_fire) | (rvalid_q & s_axil_rready);
      rvalid_q <= read_now | (rvalid_q & ~s_axil_rready);
    end

  always_ff @(posedge cfg_clk) begin
    if (ar_fire)
      ar_addr_q <= s_axil_araddr;
    if (read_now)
      rdata_q <= read_word_view;
  end

  // IRQ (CFG)
  logic irq_q;

  always_ff @(posedge cfg_clk)
    if (rst)
      irq_q <= 1'b0;
    else
      irq_q <= irq_view;

  // PORT GATE (CFG)
  // Gating with the core-clocked reset would put the reset tree in front of the 1.1 ns output budget.
  logic port_open;

  port_gate u_port_close (
    .clk       (cfg_clk),
    .rst       (rst),
    .rst_early (rst_early),
    .open      (port_open)
  );

  // PORTS
  assign s_axil_awready = awready_q & port_open;
  assign s_axil_wready = wready_q & port_open;
  assign s_axil_bvalid = bvalid_q & port_open;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = arready_q & port_open;
  assign s_axil_rvalid = rvalid_q & port_open;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;
  assign irq = irq_q & port_open;

endmodule
