`timescale 1ns/1ps
module quire_rlm_tb;
  import quire_tb_pkg::*;
  import quire_ref_pkg::*;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h010;
  localparam logic [11:0] REG_DRAIN_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_DESC_BASE_LO    = 12'h018;
  localparam logic [11:0] REG_DESC_BASE_HI    = 12'h01C;
  localparam logic [11:0] REG_POOL_HI         = 12'h020;
  localparam logic [11:0] REG_POOL_BASE       = 12'h024;
  localparam logic [11:0] REG_POOL_CHUNKS     = 12'h028;
  localparam logic [11:0] REG_RING_BASE_LO    = 12'h02C;
  localparam logic [11:0] REG_RING_BASE_HI    = 12'h030;
  localparam logic [11:0] REG_RING_LOG2       = 12'h034;
  localparam logic [11:0] REG_RING_FILL       = 12'h038;
  localparam logic [11:0] REG_FLUSH_NODES     = 12'h03C;
  localparam logic [11:0] REG_APPENDS         = 12'h040;
  localparam logic [11:0] REG_DRAINS          = 12'h044;
  localparam logic [11:0] REG_MISSES          = 12'h048;
  localparam logic [11:0] REG_CHUNK_WRITES    = 12'h04C;
  localparam logic [11:0] REG_CHUNK_READS     = 12'h050;

  localparam int CORE_RESET_CYCLES = 9;
  localparam int MEM_RESET_CYCLES  = 10;

  // CLOCKS
  real  core_period = 1.111;
  real  core_high;
  logic core_clk = 0;
  logic mem_clk = 0;
  logic scan_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    core_high = $floor(core_period * 500.0) / 1000.0;
    #0.2;
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  initial begin
    #0.3717;
    forever begin
      mem_clk = 1;
      #0.5;
      mem_clk = 0;
      #0.5;
    end
  end

  // DUT
  logic         cfg_clk_out;
  logic         core_rst_n = 1;
  logic         mem_rst_n = 1;
  logic [15:0]  scan_out;
  logic         append_valid = 0;
  logic         append_ready;
  logic [15:0]  append_node = 0;
  logic [223:0] append_ray = 0;
  logic         drain_valid;
  logic         drain_ready = 0;
  logic [15:0]  drain_node;
  logic [223:0] drain_ray;
  logic [1:0]   awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic         awvalid;
  logic         awready;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [1:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic         arvalid;
  logic         arready;
  logic [1:0]   rid;
  logic [255:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  quire_rlm dut (
    .core_clk       (core_clk),
    .mem_clk        (mem_clk),
    .scan_clk       (scan_clk),
    .cfg_clk_out    (cfg_clk_out),
    .core_rst_n     (core_rst_n),
    .mem_rst_n      (mem_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .append_valid   (append_valid),
    .append_ready   (append_ready),
    .append_node    (append_node),
    .append_ray     (append_ray),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_node     (drain_node),
    .drain_ray      (drain_ray),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr),
    .m_axi_awlen    (awlen),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (wdata),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_bid      (bid),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready),
    .m_axi_arid     (arid),
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_rid      (rid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  // SAMPLED OUTPUTS
  // Every output of the block is registered, so its value at the falling edge is the one that the next rising
  // edge sees. Sampling there keeps the bench independent of how the simulator orders the block's clock tree.
  logic [1:0]   awid_s;
  logic [39:0]  awaddr_s;
  logic [7:0]   awlen_s;
  logic         awvalid_s;
  logic [255:0] wdata_s;
  logic [31:0]  wstrb_s;
  logic         wlast_s;
  logic         wvalid_s;
  logic         bready_s;
  logic [1:0]   arid_s;
  logic [39:0]  araddr_s;
  logic [7:0]   arlen_s;
  logic         arvalid_s;
  logic         rready_s;
  logic         append_ready_s;
  logic         drain_valid_s;
  logic [15:0]  drain_node_s;
  logic [223:0] drain_ray_s;

  always @(negedge mem_clk) begin
    awid_s = awid;
    awaddr_s = awaddr;
    awlen_s = awlen;
    awvalid_s = awvalid;
    wdata_s = wdata;
    wstrb_s = wstrb;
    wlast_s = wlast;
    wvalid_s = wvalid;
    bready_s = bready;
    arid_s = arid;
    araddr_s = araddr;
    arlen_s = arlen;
    arvalid_s = arvalid;
    rready_s = rready;
  end

  axi_memory memory (
    .clk     (mem_clk),
    .rst_n   (mem_rst_n),
    .awid    (awid_s),
    .awaddr  (awaddr_s),
    .awlen   (awlen_s),
    .awvalid (awvalid_s),
    .awready (awready),
    .wdata   (wdata_s),
    .wstrb   (wstrb_s),
    .wlast   (wlast_s),
    .wvalid  (wvalid_s),
    .wready  (wready),
    .bid     (bid),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready_s),
    .arid    (arid_s),
    .araddr  (araddr_s),
    .arlen   (arlen_s),
    .arvalid (arvalid_s),
    .arready (arready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready_s)
  );

  axi_checker monitor (
    .clk        (mem_clk),
    .mem_rst_n  (mem_rst_n),
    .core_rst_n (core_rst_n),
    .awid       (awid_s),
    .awaddr     (awaddr_s),
    .awlen      (awlen_s),
    .awvalid    (awvalid_s),
    .awready    (awready),
    .wdata      (wdata_s),
    .wstrb      (wstrb_s),
    .wlast      (wlast_s),
    .wvalid     (wvalid_s),
    .wready     (wready),
    .bid        (bid),
    .bresp      (bresp),
    .bvalid     (bvalid),
    .bready     (bready_s),
    .arid       (arid_s),
    .araddr     (araddr_s),
    .arlen      (arlen_s),
    .arvalid    (arvalid_s),
    .arready    (arready),
    .rid        (rid),
    .rresp      (rresp),
    .rlast      (rlast),
    .rvalid     (rvalid),
    .rready     (rready_s)
  );

  axil_master csr (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk_out),
    .core_rst_n (core_rst_n),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // BENCH STATE
  typedef struct {
    logic [15:0] node;
    ray_t        ray;
  } item_t;

  quire_ref     model = new();
  item_t        pending [$];
  int unsigned  serial = 0;
  longint       core_cycle = 0;
  string        test_name;

  bit           append_enable = 1;
  int           append_gap_percent = 0;
  int           drain_ready_percent = 100;
  bit           drain_hold = 0;
  bit           took = 0;

  longint       appends_since_reset = 0;
  longint       drains_since_reset = 0;
  bit           nodes_since_reset [int];
  longint       last_append_cycle = 0;
  longint       last_drain_cycle = 0;
  real          last_append_time = -1.0;

  bit           flush_guard = 0;  // no append may be accepted while set, after flush_guard_time
  real          flush_guard_time;
  bit           flush_over = 0;   // an append was taken after the core ended the flush
  bit           core_reset_seen = 0;  // the ports mean nothing before the first core reset
  bit           reset_settled = 0;  // the initial reset has acted on the outputs

  // Generator: keeps the pending queue topped up from a node list.
  logic [15:0]  stream_nodes [$];
  int           stream_mode = 0;  // 0 rounds in random order, 1 random, 2 random runs of run_length
  int           stream_run_length = 4;
  longint       stream_left = 0;  // rays still to generate
  int           stream_index;
  int           stream_run_left = 0;
  logic [15:0]  stream_run_node;
  logic [15:0]  stream_round [$];

  function automatic int random_below(int limit);
    return limit <= 0 ? 0 : int'($urandom % limit);
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || random_below(100) < percent;
  endfunction

  function automatic void push_ray(logic [15:0] node);
    item_t item;
    serial++;
    item.node = node;
    item.ray = make_ray(node, serial);
    pending.push_back(item);
  endfunction

  function automatic void push_rays(logic [15:0] node, int count);
    for (int i = 0; i < count; i++)
      push_ray(node);
  endfunction

  function automatic logic [15:0] next_stream_node();
    case (stream_mode)
      0: begin
        if (stream_round.size() == 0) begin
          stream_round = stream_nodes;
          stream_round.shuffle();
        end
        return stream_round.pop_front();
      end
      1: return stream_nodes[random_below(stream_nodes.size())];
      default: begin
        if (stream_run_left == 0) begin
          stream_run_node = stream_nodes[random_below(stream_nodes.size())];
          stream_run_left = 1 + random_below(stream_run_length * 2);
        end
        stream_run_left--;
        return stream_run_node;
      end
    endcase
  endfunction

  function automatic void start_stream(logic [15:0] nodes [$], int mode, longint count);
    stream_nodes = nodes;
    stream_mode = mode;
    stream_left = count;
    stream_round.delete();
    stream_run_left = 0;
  endfunction

  // APPEND AND DRAIN MONITOR
  // The ports are sampled half a cycle early, and core_rst_n can fall in between. The block takes nothing at an
  // edge where it is in reset, so a handshake counts only with core_rst_n high.
  logic         drain_held = 0;
  logic [239:0] drain_payload;

  always @(posedge core_clk) begin
    core_cycle++;

    if (core_reset_seen && core_rst_n && append_valid && append_ready_s) begin
      // The core ends the flush a few cycles before irq shows it, so appends may resume first. The first one
      // is fine only when every ray from before the flush has left and every write has its response.
      if (flush_guard && !flush_over && $realtime > flush_guard_time) begin
        if (model.outstanding != 0 || monitor.writes_open() != 0)
          bench_fail($sformatf("append accepted while a flush runs, %0.3f ns after the FLUSH write, %0d rays and %0d writes open",
                               $realtime - csr.write_time, model.outstanding, monitor.writes_open()));
        flush_over = 1;
      end
      if (pending.size() == 0)
        bench_fail("append accepted with nothing offered");
      else begin
        model.append(append_node, append_ray);
        void'(pending.pop_front());
      end
      if (!pool_fixed) begin
        pool_fixed = 1;
        fixed_base = pool_base;
        fixed_chunks = pool_chunks;
        fixed_ring_base = ring_base;
        fixed_ring_log2 = ring_log2;
      end
      took = 1;
      appends_since_reset++;
      nodes_since_reset[int'(append_node)] = 1;
      last_append_cycle = core_cycle;
      last_append_time = $realtime;
    end

    if (core_reset_seen && core_rst_n && drain_valid_s && drain_ready) begin
      string fault;
      fault = model.drain(drain_node_s, drain_ray_s);
      if (fault != "")
        bench_fail(fault);
      drains_since_reset++;
      last_drain_cycle = core_cycle;
    end

    if (reset_settled && core_rst_n && !fatal_seen && drain_held && (!drain_valid_s || {drain_node_s, drain_ray_s} != drain_payload))
      bench_fail($sformatf("drain port changed before drain_ready (node %0d)", drain_payload[239:224]));
    drain_held = core_rst_n && drain_valid_s && !drain_ready;
    drain_payload = {drain_node_s, drain_ray_s};

    if (stream_left != 0)
      while (pending.size() < 8 && stream_left != 0) begin
        push_ray(next_stream_node());
        if (stream_left > 0)
          stream_left--;
      end
  end

  // Inputs change at the falling edge. append_ready must not follow append_valid.
  always @(negedge core_clk) begin
    logic ready_before;
    logic reset_before;
    append_ready_s = append_ready;
    drain_valid_s = drain_valid;
    drain_node_s = drain_node;
    drain_ray_s = drain_ray;
    ready_before = append_ready;
    reset_before = core_rst_n;
    if (!append_valid || took || pending.size() == 0 || !append_enable) begin
      if (pending.size() > 0 && append_enable && chance(100 - append_gap_percent)) begin
        append_valid = 1;
        append_node = pending[0].node;
        append_ray = pending[0].ray;
      end else
        append_valid = 0;
    end else begin
      append_node = pending[0].node;
      append_ray = pending[0].ray;
    end
    took = 0;
    drain_ready = !drain_hold && chance(drain_ready_percent);
    #0.05;
    if (reset_settled && reset_before && core_rst_n && append_ready !== ready_before)
      bench_fail("append_ready changed between clock edges");
  end

  // RESET BEHAVIOUR OF THE OUTPUTS
  function automatic void check_core_reset_outputs(string when);
    if (append_ready !== 1'b0 || drain_valid !== 1'b0 || irq !== 1'b0)
      bench_fail($sformatf("%s: append_ready %b drain_valid %b irq %b, expected 0", when, append_ready, drain_valid, irq));
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
        || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
      bench_fail($sformatf("%s: an AXI4-Lite ready or valid is not 0", when));
    if (cfg_clk_out !== 1'b0)
      bench_fail($sformatf("%s: cfg_clk_out is not held low", when));
  endfunction

  function automatic void check_mem_reset_outputs(string when);
    if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0 || bready !== 1'b0 || rready !== 1'b0)
      bench_fail($sformatf("%s: AXI4 awvalid %b wvalid %b arvalid %b bready %b rready %b, expected 0",
                           when, awvalid, wvalid, arvalid, bready, rready));
  endfunction

  always @(negedge core_rst_n) begin
    core_reset_seen = 1;
    model.discard_all();
    pool_fixed = 0;
    desc_fixed = 0;
    appends_since_reset = 0;
    drains_since_reset = 0;
    nodes_since_reset.delete();
    if (reset_settled) begin
      #0.01;
      check_core_reset_outputs("core reset asserted");
    end
  end

  always @(posedge core_clk)
    if (!core_rst_n && reset_settled)
      check_core_reset_outputs("in core reset");

  always @(negedge mem_rst_n) begin
    if (core_rst_n)
      fatal_seen = 1;
    if (reset_settled) begin
      #0.01;
      check_mem_reset_outputs("mem reset asserted");
    end
  end

  always @(posedge mem_clk)
    if (!mem_rst_n && reset_settled)
      check_mem_reset_outputs("in mem reset");

  // A mem reset that overlaps a core reset is part of a reset of both.
  bit core_reset_seen_in_mem_reset = 0;

  always @(posedge core_rst_n)
    if (mem_rst_n)
      fatal_seen = 0;

  always @(negedge core_rst_n)
    if (!mem_rst_n)
      core_reset_seen_in_mem_reset = 1;

  always @(negedge mem_rst_n)
    core_reset_seen_in_mem_reset = !core_rst_n;

  always @(posedge mem_rst_n)
    if (core_reset_seen_in_mem_reset) begin
      fatal_seen = 0;
      if (core_rst_n)
        check_ready_rise("mem_rst_n", 20);
    end

  always @(posedge mem_clk)
    if (error_time >= 0 && core_rst_n)
      fatal_seen = 1;

  // After core_rst_n rises: cfg_clk_out within 8 cycles, append_ready within 16.
  // When mem_rst_n of the same reset rises later, append_ready is timed from it (with 4 cycles for its synchronizer).
  task automatic check_ready_rise(string edge_name, int limit);
    int cycles = 0;
    while (core_rst_n && mem_rst_n && cycles < limit && !append_ready_s) begin
      @(posedge core_clk);
      cycles++;
    end
    if (core_rst_n && mem_rst_n && !fatal_seen && !append_ready_s && !flush_guard)
      bench_fail($sformatf("append_ready did not rise within %0d core_clk cycles of %s rising", limit, edge_name));
  endtask

  always @(posedge core_rst_n) begin
    int cycles;
    cycles = 0;
    while (core_rst_n && cycles < 8 && !cfg_clk_out) begin
      @(posedge core_clk or posedge cfg_clk_out);
      if (core_clk)
        cycles++;
    end
    if (core_rst_n && !cfg_clk_out && cycles >= 8)
      bench_fail("cfg_clk_out did not restart within 8 core_clk cycles of core_rst_n rising");
  end

  always @(posedge core_rst_n)
    if (mem_rst_n)
      check_ready_rise("core_rst_n", 16);

  // WAITS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_appended(int limit, string what);
    longint start = core_cycle;
    while (pending.size() > 0 || stream_left != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit)
        bench_fail($sformatf("%s: %0d rays still not accepted after %0d cycles", what, pending.size(), limit));
    end
  endtask

  task automatic wait_drained(int limit, string what);
    longint start = core_cycle;
    while (model.outstanding > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit)
        bench_fail($sformatf("%s: %0d rays not drained after %0d cycles:%s", what, model.outstanding, limit,
                             model.leftovers(6)));
    end
  endtask

  // An address waiting on the port is a transfer that the memory has not seen yet.
  task automatic wait_memory_idle(int limit, string what);
    int cycles = 0;
    while (!memory.idle() || awvalid_s || arvalid_s) begin
      @(posedge mem_clk);
      if (++cycles > limit)
        bench_fail($sformatf("%s: memory still busy after %0d mem cycles", what, limit));
    end
  endtask

  // Quiet means no drain for the given number of cycles.
  task automatic wait_quiet(int quiet, int limit, string what);
    longint start = core_cycle;
    while (core_cycle - last_drain_cycle < quiet || core_cycle - last_append_cycle < quiet) begin
      @(posedge core_clk);
      if (core_cycle - start > limit)
        bench_fail($sformatf("%s: drain never went quiet", what));
    end
  endtask

  // RESETS
  task automatic random_phase(real period);
    #(real'(random_below(1000)) / 1000.0 * period);
  endtask

  task automatic core_reset(real hold_ns);
    random_phase(core_period);
    core_rst_n = 0;
    pending.delete();
    stream_left = 0;
    #(hold_ns);
    core_rst_n = 1;
  endtask

  task automatic mem_reset(real hold_ns);
    random_phase(1.0);
    mem_rst_n = 0;
    #(hold_ns);
    mem_rst_n = 1;
  endtask

  // Both resets at their minimum length, overlapping from a random offset.
  task automatic both_resets();
    real core_hold = CORE_RESET_CYCLES * core_period + 0.01;
    real mem_hold = MEM_RESET_CYCLES * 1.0 + 0.01;
    fork
      begin
        #(real'(random_below(4000)) / 1000.0);
        core_reset(core_hold);
      end
      begin
        #(real'(random_below(4000)) / 1000.0);
        mem_reset(mem_hold);
      end
    join
  endtask

  // CONFIGURATION
  function automatic void memory_map_defaults();
    desc_base = 40'h0;
    pool_hi = 5'h0;
    pool_base = 28'h0002000;
    pool_chunks = 28'h0010000;
    ring_base = 40'h00_0100_0000;
    ring_log2 = 16;
  endfunction

  function automatic void memory_map_standard();
    desc_base = 40'h83_4560_0000;
    pool_hi = 5'h13;
    pool_base = 28'h0123400;
    pool_chunks = 28'h0010000;
    ring_base = 40'h5a_0123_4000;
    ring_log2 = 16;
  endfunction

  // Settings back to their start values, for a run that follows another
  function automatic void bench_defaults();
    read_latency = 100;
    write_latency = 20;
    ring_write_extra = 0;
    latency_jitter = 0;
    ready_percent = 100;
    r_gap_percent = 0;
    max_reads = 32;
    max_writes = 32;
    reorder_ids = 1;
    r_interleave = 0;
    r_pause_period = 0;
    r_pause_cycles = 0;
    aw_grants = -1;
    b_hold = 0;
    r_error_id = -1;
    b_error_id = -1;
    error_time = -1.0;
    append_gap_percent = 0;
    drain_ready_percent = 100;
    stream_left = 0;
    ring_moved = 0;
    desc_moved = 0;
  endfunction

  task automatic configure(int flush_nodes, int threshold, logic [3:0] irq_enable);
    csr.write(REG_DESC_BASE_LO, {desc_base[31:20], 20'h0});
    csr.write(REG_DESC_BASE_HI, {24'h0, desc_base[39:32]});
    csr.write(REG_POOL_HI, {27'h0, pool_hi});
    csr.write(REG_POOL_BASE, {4'h0, pool_base});
    csr.write(REG_POOL_CHUNKS, {4'h0, pool_chunks});
    csr.write(REG_RING_BASE_LO, {ring_base[31:12], 12'h0});
    csr.write(REG_RING_BASE_HI, {24'h0, ring_base[39:32]});
    csr.write(REG_RING_LOG2, ring_log2);
    csr.write(REG_FLUSH_NODES, flush_nodes);
    csr.write(REG_DRAIN_THRESHOLD, threshold);
    csr.write(REG_IRQ_ENABLE, {28'h0, irq_enable});
  endtask

  task automatic zero_descriptors();
    memory.clear_range(desc_base, desc_base + 40'h10_0000);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    csr.read(address, value);
    if (value !== expected)
      bench_fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Starts a run: both resets, a clean table, the given map.
  task automatic start_block(int flush_nodes, int threshold);
    both_resets();
    wait_core(4);
    reset_settled = 1;
    configure(flush_nodes, threshold, 4'hf);
    wait_memory_idle(5000, "start");
    zero_descriptors();
    drain_hold = 0;
  endtask

  // FLUSH
  task automatic flush_and_check(int limit, string what, bit repeat_write = 1);
    logic [31:0] value;
    longint start;
    real guard_time;
    // The write takes effect on the cfg edge after its AW and W, and appends may still be taken on the three
    // core edges after that one.
    csr.write(REG_CONTROL, 32'h1);
    guard_time = csr.write_time + 5.0 * core_period + 0.1;
    if (last_append_time > guard_time)
      bench_fail($sformatf("%s: append accepted %0.3f ns after the FLUSH write", what, last_append_time - csr.write_time));
    flush_guard = 1;
    flush_guard_time = guard_time;
    flush_over = 0;
    if (!irq) begin
      csr.read(REG_STATUS, value);
      if (!irq && !value[0])
        bench_fail($sformatf("%s: STATUS.FLUSH_BUSY is 0 while the flush runs", what));
      csr.read(REG_CONTROL, value);
      if (!irq && !value[0])
        bench_fail($sformatf("%s: CONTROL.FLUSH reads 0 while the flush runs", what));
      if (repeat_write && !irq)
        csr.write(REG_CONTROL, 32'h1);
    end
    start = core_cycle;
    while (!irq) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        csr.read(REG_STATUS, value);
        bench_fail($sformatf("%s: flush did not end within %0d cycles (STATUS %h), %0d rays left:%s", what, limit,
                             value, model.outstanding, model.leftovers(6)));
      end
    end
    if (model.outstanding != 0 && !flush_over)
      bench_fail($sformatf("%s: flush ended with %0d rays not drained:%s", what, model.outstanding, model.leftovers(6)));
    if (monitor.writes_open() != 0 && !flush_over)
      bench_fail($sformatf("%s: flush ended with %0d writes not acknowledged", what, monitor.writes_open()));
    flush_guard = 0;
    csr.read(REG_STATUS, value);
    if (value[0])
      bench_fail($sformatf("%s: STATUS.FLUSH_BUSY still 1 after the flush-done interrupt", what));
    expect_register(REG_CONTROL, 32'h0, what);
    csr.read(REG_IRQ_STATUS, value);
    if (!value[0])
      bench_fail($sformatf("%s: IRQ_STATUS bit 0 not set after a flush", what));
    csr.write(REG_IRQ_STATUS, 32'h1);
    wait_core(4);
    if (irq)
      bench_fail($sformatf("%s: irq still 1 after IRQ_STATUS was cleared", what));
    csr.read(REG_STATUS, value);
    if (value[0])
      bench_fail($sformatf("%s: a second flush started from a FLUSH write made during the first", what));
  endtask

  // END OF RUN
  task automatic end_checks(string what);
    logic [31:0] value;
    wait_memory_idle(5000, what);
    if (model.outstanding != 0)
      bench_fail($sformatf("%s: %0d rays never drained:%s", what, model.outstanding, model.leftovers(6)));
    if (monitor.chunks_in_memory() != 0)
      bench_fail($sformatf("%s: %0d chunks written and never read", what, monitor.chunks_in_memory()));
    expect_register(REG_APPENDS, 32'(appends_since_reset), {what, " APPENDS"});
    expect_register(REG_DRAINS, 32'(drains_since_reset), {what, " DRAINS"});
    expect_register(REG_CHUNK_WRITES, 32'(monitor.chunk_writes), {what, " CHUNK_WRITES"});
    expect_register(REG_CHUNK_READS, 32'(monitor.chunk_reads), {what, " CHUNK_READS"});
    csr.read(REG_MISSES, value);
    if (value < nodes_since_reset.num())
      bench_fail($sformatf("%s: MISSES %0d below the %0d lists used since reset", what, value, nodes_since_reset.num()));
    expect_register(REG_STATUS, 32'h0, {what, " STATUS"});
  endtask

  task automatic pass();
    $display("FIGURE cycles %0d", core_cycle);
    $display("appended %0d rays, drained %0d, chunk writes %0d, chunk reads %0d",
             model.appended, model.drained, monitor.chunk_writes, monitor.chunk_reads);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void node_range(ref logic [15:0] nodes [$], input int count, input int step, input int first);
    nodes.delete();
    for (int i = 0; i < count; i++)
      nodes.push_back(16'(first + step * i));
  endfunction

  // RUNS
  function automatic int ceil_chunks(int rays);
    return (rays + 3) / 4;
  endfunction

  task automatic wait_list_drained(logic [15:0] node, int limit, string what);
    longint start = core_cycle;
    while (model.queued(node) > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit)
        bench_fail($sformatf("%s: node %0d still holds %0d rays after %0d cycles", what, node, model.queued(node), limit));
    end
  endtask

  // smoke: a zeroed table and many first appends
  task automatic run_smoke();
    logic [15:0] order [$];
    logic [15:0] hot [$];
    read_latency = 24;
    write_latency = 16;
    latency_jitter = 8;
    ready_percent = 80;
    memory_map_standard();
    start_block(1024, 4);
    drain_ready_percent = 90;

    push_rays(16'd1000, 16);
    push_rays(16'd1001, 16);
    for (int i = 0; i < 128; i++) begin
      int count = 1 + random_below(6);
      repeat (count) order.push_back(16'(7 * i + 3));
    end
    order.shuffle();
    foreach (order[i])
      push_ray(order[i]);
    wait_appended(40000, "smoke appends");
    wait_list_drained(16'd1000, 4000, "smoke full list");
    wait_list_drained(16'd1001, 4000, "smoke full list");

    // Each round starts with a descriptor miss of a new list, and six lists
    // behind it open chunks while their own streams drain them. A decrement
    // read during the miss waits in the count array while those openings
    // write counts, and must take the count of its own list from them. The
    // sets of the six lists take both values of bits 0 to 6.
    node_range(hot, 6, 16'h0011, 16'h0203);
    for (int round = 0; round < 40; round++) begin
      push_ray(16'(900 + round));
      repeat (4)
        foreach (hot[i])
          push_ray(hot[i]);
    end
    wait_appended(40000, "smoke lists drained behind misses");
    flush_and_check(40000, "smoke flush");
    end_checks("smoke");
  endtask

  // workload: 40 hot lists at one ray per cycle, drain held ready
  task automatic run_workload();
    logic [15:0] nodes [$];
    longint appends_start;
    longint drains_start;
    longint cycle_start;
    longint window = 20000;
    real append_rate;
    real drain_rate;
    read_latency = 100;
    write_latency = 100;
    memory_map_standard();
    start_block(1024, 4);
    drain_ready_percent = 100;

    node_range(nodes, 40, 23, 7);
    start_stream(nodes, 0, -1);
    while (nodes_since_reset.num() < 40 || model.drained == 0) begin
      @(posedge core_clk);
      if (core_cycle > 60000)
        bench_fail("workload: lists never started to drain");
    end
    wait_core(3000);

    appends_start = appends_since_reset;
    drains_start = drains_since_reset;
    cycle_start = core_cycle;
    wait_core(int'(window));
    append_rate = real'(appends_since_reset - appends_start) / real'(core_cycle - cycle_start);
    drain_rate = real'(drains_since_reset - drains_start) / real'(core_cycle - cycle_start);
    $display("FIGURE append_rays_per_cycle %0.4f", append_rate);
    $display("FIGURE drain_rays_per_cycle %0.4f", drain_rate);
    $display("workload window: %0d cycles from cycle %0d", core_cycle - cycle_start, cycle_start);
    if (append_rate < 0.99)
      bench_fail($sformatf("workload: %0.4f appends per cycle with every descriptor cached, expected one per cycle", append_rate));

    stream_left = 0;
    wait_appended(1000, "workload tail");
    flush_and_check(40000, "workload flush");
    end_checks("workload");
  endtask

  // slot_thrash: far more active lists than open slots
  task automatic run_slot_thrash();
    logic [15:0] nodes [$];
    read_latency = 24;
    write_latency = 16;
    latency_jitter = 16;
    ready_percent = 85;
    memory_map_standard();
    start_block(1024, 4);
    drain_ready_percent = 70;
    append_gap_percent = 10;

    node_range(nodes, 100, 10, 1);
    start_stream(nodes, 1, 3200);
    wait_appended(60000, "slot_thrash appends");
    flush_and_check(40000, "slot_thrash flush");
    end_checks("slot_thrash");

    // Evicting openings timed from a fresh start
    victim_rotation();
  endtask

  // victim_rotation: openings that evict open slots of one ray, with the chunk write of each parked victim timed
  // An opening that evicts an open slot starts its rays in the bank after the victim's last ray, so the chunk
  // writer reads a one-ray victim while the first three rays of the new list go to other banks. A four-ray
  // opening must therefore get its victim written as soon as a one-ray opening does. Openings are far enough
  // apart that every write finds the writer and the memory idle.
  localparam int VICTIM_LISTS = 40;
  localparam int VICTIM_GAP = 24;
  localparam real VICTIM_DELAY_LIMIT = 0.5;  // core cycles, mean over the victims of four-ray openings

  longint chunk_aw_cycle [$];

  always @(posedge mem_clk)
    if (mem_rst_n && awvalid_s && awready && awid_s == 2'd0)
      chunk_aw_cycle.push_back(core_cycle);

  // Opens each list with the given rays and returns the mean cycles from the first ray to the AW of the
  // victim's chunk, over the openings that wrote exactly the expected chunks.
  task automatic timed_openings(logic [15:0] nodes [$], int rays, output real mean, output int victims);
    longint open_cycle [$];
    longint total = 0;
    int first = chunk_aw_cycle.size();
    int expected = rays == 4 ? 2 : 1;
    victims = 0;
    foreach (nodes[i]) begin
      push_rays(nodes[i], rays);
      wait_appended(1000, "victim_rotation opening");
      open_cycle.push_back(last_append_cycle - rays + 1);
      wait_core(VICTIM_GAP);
    end
    wait_memory_idle(5000, "victim_rotation parked lines");
    open_cycle.push_back(core_cycle);
    for (int i = 0; i < nodes.size(); i++) begin
      longint found [$];
      for (int k = first; k < chunk_aw_cycle.size(); k++)
        if (chunk_aw_cycle[k] >= open_cycle[i] && chunk_aw_cycle[k] < open_cycle[i + 1])
          found.push_back(chunk_aw_cycle[k] - open_cycle[i]);
      if (found.size() == expected) begin
        total += found[0];
        victims++;
      end
    end
    mean = victims == 0 ? 0.0 : real'(total) / real'(victims);
  endtask

  task automatic victim_rotation();
    logic [15:0] cached [$];
    logic [15:0] held [$];
    logic [15:0] single [$];
    logic [15:0] full [$];
    real single_mean;
    real full_mean;
    int single_victims;
    int full_victims;
    read_latency = 24;
    write_latency = 16;
    latency_jitter = 0;
    ready_percent = 100;
    memory_map_standard();
    start_block(1024, 1000);
    drain_ready_percent = 100;
    append_gap_percent = 0;

    // Cached lists whose slots close, then lists of one ray each that take every slot
    node_range(cached, VICTIM_LISTS, 2, 1);
    node_range(held, VICTIM_LISTS, 2, 2);
    foreach (cached[i])
      push_rays(cached[i], 4);
    wait_appended(20000, "victim_rotation closed slots");
    foreach (held[i])
      push_rays(held[i], 1);
    wait_appended(20000, "victim_rotation open slots");
    wait_memory_idle(5000, "victim_rotation open slots");
    wait_core(100);

    // The cached lists open again, most of them evicting a one-ray slot
    single = cached[0:VICTIM_LISTS/2-1];
    full = cached[VICTIM_LISTS/2:$];
    timed_openings(single, 1, single_mean, single_victims);
    timed_openings(full, 4, full_mean, full_victims);
    $display("victim_rotation: victim written %0.2f cycles after a one-ray opening (%0d), %0.2f after a four-ray one (%0d)",
             single_mean, single_victims, full_mean, full_victims);
    if (single_victims < 5 || full_victims < 5)
      bench_fail($sformatf("victim_rotation: only %0d and %0d openings evicted an open slot", single_victims, full_victims));
    if (full_mean > single_mean + VICTIM_DELAY_LIMIT)
      bench_fail($sformatf("victim_rotation: a four-ray opening delays its victim's chunk write by %0.2f cycles",
                           full_mean - single_mean));

    flush_and_check(40000, "victim_rotation flush");
    end_checks("victim_rotation");
  endtask

  // tracker_drop: a cache eviction takes only the evicted way's list out of the drain tracker
  // Every opening enters its list into the first free tracker entry. Twenty-five lists of one ray take the
  // first entries, the last of them in a set that the test then fills, and the list under test takes the next
  // entry with nine chunks. Three more lists fill the set, and a fifth evicts the way installed first, which
  // the replacement counter picks after four installs in a row. The list under test must then still be
  // tracked, so it drains as soon as the threshold falls to 4, well before a sweep pass would find it again.
  localparam int TRACKED_LISTS = 24;
  localparam int TRACKED_DRAIN_LIMIT = 150;   // core cycles from the threshold write to the first ray
  localparam int TRACKED_FILL_CYCLES = 200;   // a miss with its fill and install, at 24 mem cycles a read

  logic [39:0] writeback_address [$];
  longint      first_drain_cycle [int];

  always @(posedge mem_clk)
    if (mem_rst_n && awvalid_s && awready && awid_s == 2'd1)
      writeback_address.push_back(awaddr_s);

  always @(posedge core_clk)
    if (core_reset_seen && core_rst_n && drain_valid_s && drain_ready && !first_drain_cycle.exists(int'(drain_node_s)))
      first_drain_cycle[int'(drain_node_s)] = core_cycle;

  function automatic logic [39:0] descriptor_address(logic [15:0] node);
    return current_map().desc_base + 40'(32 * (node / 2));
  endfunction

  task automatic tracker_drop();
    logic [15:0] tracked [$];
    logic [15:0] first = 16'h0040;
    logic [15:0] fullest = 16'h0140;
    int          seen;
    longint      lowered;
    longint      waited;
    read_latency = 24;
    write_latency = 16;
    latency_jitter = 0;
    ready_percent = 100;
    memory_map_standard();
    start_block(1024, 1000);
    drain_ready_percent = 100;
    append_gap_percent = 0;

    // Tracker entries in the order of first openings
    node_range(tracked, TRACKED_LISTS, 3, 101);
    tracked.push_back(first);
    // Each list waits for its fill, so the installs keep their order.
    foreach (tracked[i]) begin
      push_ray(tracked[i]);
      wait_appended(2000, "tracker_drop tracked lists");
      wait_core(TRACKED_FILL_CYCLES);
    end
    push_rays(fullest, 33);
    wait_appended(2000, "tracker_drop fullest list");
    wait_core(TRACKED_FILL_CYCLES);
    for (int k = 2; k < 4; k++) begin
      push_ray(first + 16'(256 * k));
      wait_appended(2000, "tracker_drop set filled");
      wait_core(TRACKED_FILL_CYCLES);
    end
    wait_memory_idle(5000, "tracker_drop set filled");

    // Eviction of the first way of the set
    seen = writeback_address.size();
    push_ray(first + 16'(256 * 4));
    wait_appended(2000, "tracker_drop evicting list");
    wait_core(TRACKED_FILL_CYCLES);
    wait_memory_idle(5000, "tracker_drop evicting list");
    if (writeback_address.size() != seen + 1 || writeback_address[seen] != descriptor_address(first))
      bench_fail($sformatf("tracker_drop: the fifth list of set %0d wrote back %0d descriptors, not only that of node %0d",
                           first[7:0], writeback_address.size() - seen, first));
    first_drain_cycle.delete();
    wait_core(50);

    csr.write(REG_DRAIN_THRESHOLD, 4);
    lowered = core_cycle;
    while (!first_drain_cycle.exists(int'(fullest))) begin
      @(posedge core_clk);
      if (core_cycle - lowered > 2000)
        bench_fail($sformatf("tracker_drop: node %0d not drained 2000 cycles after the threshold fell", fullest));
    end
    waited = first_drain_cycle[int'(fullest)] - lowered;
    $display("tracker_drop: node %0d drained %0d cycles after the threshold fell", fullest, waited);
    if (waited > TRACKED_DRAIN_LIMIT)
      bench_fail($sformatf("tracker_drop: node %0d drained %0d cycles after the threshold fell, as if it had left the tracker",
                           fullest, waited));

    flush_and_check(40000, "tracker_drop flush");
    end_checks("tracker_drop");
  endtask

  // desc_thrash: six lists per cache set, write responses slower than reads
  task automatic run_desc_thrash();
    logic [15:0] nodes [$];
    int sets [4] = '{3, 77, 141, 200};
    read_latency = 16;
    write_latency = 160;
    latency_jitter = 24;
    ready_percent = 90;
    memory_map_standard();
    start_block(1536, 4);
    drain_ready_percent = 100;

    foreach (sets[s])
      for (int k = 0; k < 6; k++)
        nodes.push_back(16'(sets[s] + 256 * k));
    stream_run_length = 4;
    start_stream(nodes, 2, 2000);
    wait_core(600);
    hold_write_addresses("desc_thrash");
    wait_appended(60000, "desc_thrash appends");

    // One hot list keeps opening slots while its streams end.
    nodes.delete();
    nodes.push_back(16'(3 + 256 * 5));
    nodes.push_back(16'(77 + 256 * 4));
    start_stream(nodes, 1, 600);
    wait_appended(20000, "desc_thrash hot appends");
    pinned_set();
    flush_and_check(60000, "desc_thrash flush");
    end_checks("desc_thrash");

    // An eviction beside a tracked list, from a fresh start
    tracker_drop();
  endtask

  // AWREADY is held low until appends stop, and then lets one AW through at a time. Chunk writes and descriptor
  // write-backs back up into the write command crossing, which stays full while its read pointer takes four
  // positions in turn.
  task automatic hold_write_addresses(string what);
    longint start;
    longint held_since = core_cycle;
    aw_grants = 0;
    for (int step = 0; step < 4; step++) begin
      start = core_cycle;
      while (core_cycle - start < 200 || core_cycle - last_append_cycle < 200) begin
        @(posedge core_clk);
        if (core_cycle - start > 20000)
          bench_fail($sformatf("%s: appends never stopped with AWREADY held low", what));
      end
      aw_grants = 1;
      start = core_cycle;
      while (aw_grants != 0) begin
        @(posedge core_clk);
        if (core_cycle - start > 2000)
          bench_fail($sformatf("%s: no AW presented while appends wait for writes", what));
      end
    end
    aw_grants = -1;
    $display("%s: AWREADY held for %0d cycles, appends stopped four times", what, core_cycle - held_since);
  endtask

  // Streams stall on four lists of set 0x10 with the drain held, and a fifth list of that set must still be
  // appended, because streams pin at most three ways of a set. The flush that follows drains them all.
  task automatic pinned_set();
    logic [15:0] owned [4] = '{16'h0110, 16'h0210, 16'h0310, 16'h0410};
    longint reads;
    longint reads_before = monitor.chunk_reads;
    longint start;
    drain_hold = 1;
    for (int i = 0; i < 80; i++)
      foreach (owned[k])
        push_ray(owned[k]);
    wait_appended(20000, "desc_thrash four lists of one set");

    // Streams stop once the read buffer is full
    start = core_cycle;
    do begin
      reads = monitor.chunk_reads;
      wait_core(1500);
      if (core_cycle - start > 40000)
        bench_fail("desc_thrash: chunk reads never stopped with the drain held");
    end while (monitor.chunk_reads != reads);

    push_rays(16'h0510, 8);
    start = core_cycle;
    wait_appended(4000, "desc_thrash fifth list of a set held by streams");
    $display("desc_thrash: fifth list of set 0x10 taken in %0d cycles, %0d chunks read since the drain was held",
             core_cycle - start, monitor.chunk_reads - reads_before);
    drain_hold = 0;
  endtask

  // free_ring: a pool of 512 chunks and a ring of 512 entries
  task automatic starve(string what, bit keep_held = 0);
    logic [31:0] value;
    longint start = core_cycle;
    drain_hold = 1;
    while (last_append_cycle < start || core_cycle - last_append_cycle < 600) begin
      @(posedge core_clk);
      if (core_cycle - start > 40000)
        bench_fail($sformatf("%s: %s with the drain held", what,
                             last_append_cycle < start ? "no append was taken" : "appends never stopped"));
    end
    csr.read(REG_STATUS, value);
    if (!value[4])
      bench_fail($sformatf("%s: appends stopped with the pool used up but STATUS.STARVED is 0 (STATUS %h)", what, value));
    drain_hold = keep_held;
  endtask

  // The pool is taken into lists and then freed while the B of every ring spill is held back. Appends then use
  // the pool up again with the drain held, and the refill must wait for those responses before it reads the
  // spilled beats. Once refills run, first appends to fresh lists add fills, and R beats of chunk reads,
  // fills and refills interleave and arrive back to back after pauses.
  task automatic ring_behind_spill(logic [15:0] nodes [$]);
    logic [15:0] mixed [$] = nodes;
    logic [31:0] value;
    longint start;
    longint reads_before;
    for (int i = 0; i < 40; i++)
      mixed.push_back(16'(600 + 7 * i));

    start_stream(nodes, 1, -1);
    starve("free_ring ring behind spill");
    ring_write_extra = 4000;
    stream_left = 0;
    wait_appended(20000, "free_ring appends before the held spills");
    wait_quiet(300, 20000, "free_ring spill with held B");

    // Refill behind held spills
    reads_before = monitor.ring_reads;
    drain_hold = 1;
    start_stream(nodes, 1, -1);
    start = core_cycle;
    while (monitor.ring_reads == reads_before) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000)
        bench_fail("free_ring: no ring beat read back after the held spills");
    end
    $display("free_ring: first refill %0d cycles after appends restarted behind held spills", core_cycle - start);

    // Mixed read responses
    drain_hold = 0;
    drain_ready_percent = 20;
    ring_write_extra = 0;
    r_interleave = 1;
    r_pause_period = 64;
    r_pause_cycles = 40;
    start_stream(mixed, 1, -1);
    reads_before = monitor.ring_reads;
    start = core_cycle;
    while (monitor.ring_reads < reads_before + 8) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000)
        bench_fail($sformatf("free_ring: %0d ring beats read back with interleaved responses", monitor.ring_reads - reads_before));
    end

    stream_left = 0;
    r_interleave = 0;
    r_pause_period = 0;
    drain_ready_percent = 100;
    wait_appended(20000, "free_ring appends with interleaved responses");
    flush_and_check(40000, "free_ring flush after held spills");
    wait_memory_idle(5000, "free_ring after held spills");
    csr.read(REG_RING_FILL, value);
    if (value != 8 * (monitor.ring_writes - monitor.ring_reads))
      bench_fail($sformatf("free_ring: RING_FILL %0d after held spills, but %0d beats were spilled and %0d read back",
                           value, monitor.ring_writes, monitor.ring_reads));
  endtask

  task automatic run_free_ring();
    logic [15:0] nodes [$];
    logic [31:0] value;
    read_latency = 24;
    write_latency = 24;
    latency_jitter = 8;
    memory_map_standard();
    // The pool straddles pointer 0x8000000, so every upper pointer bit of a spilled entry is seen at 0 and at 1.
    pool_base = 28'h7ffff00;
    pool_chunks = 28'd512;
    ring_log2 = 9;
    start_block(1024, 4);

    node_range(nodes, 24, 41, 5);
    start_stream(nodes, 0, -1);
    starve("free_ring first");
    wait_core(3000);
    starve("free_ring second");
    wait_core(2000);
    stream_left = 0;
    wait_appended(20000, "free_ring tail");
    flush_and_check(40000, "free_ring flush");
    wait_memory_idle(5000, "free_ring spill");
    if (monitor.ring_writes == 0)
      bench_fail("free_ring: no ring beat spilled with the whole pool freed");

    // Refill
    // The flush frees the whole pool and spills what the FIFO cannot hold. The pool is used up, so the next
    // appends with the drain held must read that back from the ring before the allocator starves.
    start_stream(nodes, 0, -1);
    starve("free_ring refill");
    if (monitor.ring_reads == 0)
      bench_fail($sformatf("free_ring: allocator starved with %0d ring beats spilled and none read back", monitor.ring_writes));
    wait_core(2000);
    stream_left = 0;
    wait_appended(20000, "free_ring refill tail");
    flush_and_check(40000, "free_ring refill flush");
    wait_memory_idle(5000, "free_ring");
    if (monitor.ring_writes == 0 || monitor.ring_reads == 0)
      bench_fail($sformatf("free_ring: ring not exercised (%0d beats written, %0d read)", monitor.ring_writes, monitor.ring_reads));
    csr.read(REG_RING_FILL, value);
    if (value != 8 * (monitor.ring_writes - monitor.ring_reads))
      bench_fail($sformatf("free_ring: RING_FILL %0d, but %0d beats were spilled and %0d read back",
                           value, monitor.ring_writes, monitor.ring_reads));
    $display("free_ring: %0d ring beats spilled, %0d read back, RING_FILL %0d", monitor.ring_writes, monitor.ring_reads, value);
    ring_behind_spill(nodes);
    end_checks("free_ring");
  endtask

  // ring_move: the free ring moves while it holds spilled pointers
  localparam int MOVE_LISTS = 40;
  localparam int MOVE_RAYS = 1600;

  function automatic void move_settings();
    bench_defaults();
    read_latency = 30;
    write_latency = 30;
    latency_jitter = 100;
    desc_base = 40'h40_0000_0000;
    pool_hi = 5'h03;
    pool_base = 28'h100;
    pool_chunks = 28'd500;
    ring_base = 40'h40_0020_0000;
    ring_log2 = 9;
  endfunction

  task automatic move_batch(string what);
    for (int i = 0; i < MOVE_RAYS; i++)
      push_ray(16'(i % MOVE_LISTS));
    wait_appended(40000, what);
  endtask

  task automatic run_ring_move();
    logic [15:0] nodes [$];
    logic [31:0] value;
    move_settings();
    start_block(512, 40);

    // First batch
    move_batch("ring_move first batch");
    flush_and_check(60000, "ring_move first flush");
    csr.read(REG_RING_FILL, value);
    $display("ring_move: RING_FILL %0d after the first flush, %0d ring beats spilled", value, monitor.ring_writes);
    if (value == 0)
      bench_fail("ring_move: RING_FILL is 0 after the first flush, so the ring holds nothing when it moves");

    // Ring moved
    ring_base_before = ring_base;
    ring_log2_before = ring_log2;
    ring_moved = 1;
    ring_base = 40'h40_0030_0000;
    csr.write(REG_RING_BASE_LO, {ring_base[31:12], 12'h0});

    // Second batch
    move_batch("ring_move second batch");
    flush_and_check(60000, "ring_move second flush");

    // Pool used up with the drain held
    // The allocator may starve only once nothing is left in the ring, so by then every spilled beat must
    // have been read back. A spilled pointer that the block lost shows here.
    csr.write(REG_DRAIN_THRESHOLD, 4);
    node_range(nodes, MOVE_LISTS, 1, 0);
    start_stream(nodes, 0, -1);
    starve("ring_move pool used up", 1);
    csr.read(REG_RING_FILL, value);
    $display("ring_move: starved with RING_FILL %0d, %0d ring beats spilled and %0d read back",
             value, monitor.ring_writes, monitor.ring_reads);
    if (value != 0 || monitor.ring_reads != monitor.ring_writes)
      bench_fail($sformatf("ring_move: starved with RING_FILL %0d, %0d ring beats spilled and %0d read back",
                           value, monitor.ring_writes, monitor.ring_reads));
    drain_hold = 0;
    stream_left = 0;
    wait_appended(20000, "ring_move tail");
    flush_and_check(60000, "ring_move last flush");
    wait_memory_idle(5000, "ring_move");
    csr.read(REG_RING_FILL, value);
    if (value != 8 * (monitor.ring_writes - monitor.ring_reads))
      bench_fail($sformatf("ring_move: RING_FILL %0d, but %0d beats were spilled and %0d read back",
                           value, monitor.ring_writes, monitor.ring_reads));
    end_checks("ring_move");
  endtask

  // desc_move: the descriptor table moves to a second zeroed table between two batches
  int old_table_reads = 0;
  int old_table_writes = 0;
  int new_table_reads = 0;
  int new_table_writes = 0;

  always @(posedge mem_clk)
    if (mem_rst_n && desc_moved) begin
      if (arvalid_s && arready && arid_s == 2'd1) begin
        old_table_reads += araddr_s[39:20] == desc_base_before[39:20];
        new_table_reads += araddr_s[39:20] == desc_base[39:20];
      end
      if (awvalid_s && awready && awid_s == 2'd1) begin
        old_table_writes += awaddr_s[39:20] == desc_base_before[39:20];
        new_table_writes += awaddr_s[39:20] == desc_base[39:20];
      end
    end

  task automatic run_desc_move();
    move_settings();
    start_block(512, 40);
    move_batch("desc_move first batch");
    flush_and_check(60000, "desc_move first flush");

    desc_base_before = desc_base;
    desc_base = 40'h40_0010_0000;
    old_table_reads = 0;
    old_table_writes = 0;
    new_table_reads = 0;
    new_table_writes = 0;
    desc_moved = 1;
    zero_descriptors();
    csr.write(REG_DESC_BASE_LO, {desc_base[31:20], 20'h0});

    move_batch("desc_move second batch");
    flush_and_check(60000, "desc_move second flush");
    $display("desc_move: after the move %0d descriptor reads and %0d write-backs went to the first table, %0d and %0d to the second",
             old_table_reads, old_table_writes, new_table_reads, new_table_writes);
    end_checks("desc_move");
  endtask

  // drain_stall: one list held at its maximum count, then drain_ready low and released on 40 lists
  localparam longint COUNT_MAX = 65535;
  localparam longint HELD_RAYS = 6;        // port register, skid buffer and A0 to A3
  localparam longint PLANTED_CHUNKS = 'hfbff;

  // +from_empty fills the list through the append port from a zeroed table, as software leaves it after a core
  // reset. That takes 262,140 appends and as many mem cycles of chunk writes, so it runs outside the sign-off
  // bench (make bench-long).
  bit     from_empty = 0;
  longint planted_chunks = PLANTED_CHUNKS;

  // Rays taken beyond those that fill the list to its maximum count. Valid while one list is in use and its chunks
  // close on four rays, and a chunk leaves the count only after its last beat has arrived. The hold stops the next
  // opening in A3, and the port takes rays until the stages behind it are full.
  function automatic longint rays_past_max();
    return appends_since_reset - 4 * (COUNT_MAX - planted_chunks + monitor.chunk_reads_done);
  endfunction

  // Filling a list from a zero count takes 262,140 appends, and the chunk writes alone need as many mem cycles.
  // The list is therefore placed in memory as a descriptor write-back would have left it, with full chunks in the
  // upper half of the fresh pool, which the allocator never reaches in this run. The odd stride spreads the
  // successor pointers over every low bit.
  function automatic logic [27:0] planted_pointer(longint index);
    return pool_base + 28'h10000 + 28'((index * 40503) % 65536);
  endfunction

  function automatic void plant_list(logic [15:0] node);
    logic [27:0]  pointer;
    logic [255:0] beat;
    logic [127:0] descriptor;
    ray_t         ray;
    for (longint c = 0; c < PLANTED_CHUNKS; c++) begin
      pointer = planted_pointer(c);
      for (int k = 0; k < 4; k++) begin
        serial++;
        ray = make_ray(node, serial);
        model.append(node, ray);
        beat = {32'h0, ray};
        if (k == 0)
          beat[255:224] = {4'b1111, planted_pointer(c + 1)};
        if (k == 1)
          beat[239:224] = node;
        memory.plant(chunk_address(pointer) + 40'(32 * k), beat, '1);
      end
      monitor.plant_chunk(pointer);
    end

    descriptor = '0;
    descriptor[27:0] = planted_pointer(0);
    descriptor[59:32] = planted_pointer(PLANTED_CHUNKS);
    descriptor[79:64] = 16'(PLANTED_CHUNKS);
    descriptor[96] = 1'b1;
    memory.plant(desc_base + 40'(32 * (node / 2)), {2{descriptor}}, node[0] ? 32'hffff_0000 : 32'h0000_ffff);
  endfunction

  task automatic count_hold(logic [15:0] node);
    logic [15:0] nodes [$];
    logic [31:0] value;
    longint start;
    longint reads_before;
    longint appends_before;
    longint released;
    nodes.push_back(node);
    memory_map_standard();
    pool_chunks = 28'h0020000;
    start_block(1024, 64);
    from_empty = $test$plusargs("from_empty");
    planted_chunks = from_empty ? 0 : PLANTED_CHUNKS;
    if (!from_empty)
      plant_list(node);

    // Fill
    // The threshold of 64 makes every stream on the list take 63 chunks. With the drain stopped it reads at most
    // the 32 that the read buffer holds, so it is still walking the list when the drain restarts. On the way to
    // the maximum the count crosses from 0xfbff to 0xfc00.
    drain_hold = 1;
    start_stream(nodes, 0, -1);
    start = core_cycle;
    while (appends_since_reset == 0 || core_cycle - last_append_cycle < 2000) begin
      @(posedge core_clk);
      if (rays_past_max() > HELD_RAYS)
        bench_fail($sformatf("count hold: node %0d took %0d rays past its maximum count of %0d chunks",
                             node, rays_past_max(), COUNT_MAX));
      if (core_cycle - start > (from_empty ? 400000 : 40000))
        bench_fail($sformatf("count hold: appends never stopped (%0d rays past the maximum)", rays_past_max()));
    end
    if (rays_past_max() < 1)
      bench_fail($sformatf("count hold: appends stopped %0d rays short of the maximum count of node %0d with the drain held",
                           1 - rays_past_max(), node));
    csr.read(REG_STATUS, value);
    if (value != 0)
      bench_fail($sformatf("count hold: STATUS %h at the count hold", value));
    $display("count hold: appends stopped after %0d rays in %0d cycles, %0d past the maximum, %0d chunk writes, %0d chunks read with the drain held",
             appends_since_reset, last_append_cycle - start, rays_past_max(), monitor.chunk_writes, monitor.chunk_reads_done);

    // Release
    // Each chunk read lowers the count as its beats arrive, so the first read after the restart must let the
    // held opening through, long before the stream reaches its 63rd chunk.
    reads_before = monitor.chunk_reads_done;
    appends_before = appends_since_reset;
    drain_hold = 0;
    start = core_cycle;
    while (appends_since_reset == appends_before) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000)
        bench_fail($sformatf("count hold: no append taken %0d cycles after the drain restarted, %0d chunks read since",
                             core_cycle - start, monitor.chunk_reads_done - reads_before));
    end
    released = monitor.chunk_reads_done - reads_before;
    $display("count hold: released %0d cycles after the drain restarted, after %0d chunk reads",
             core_cycle - start, released);
    if (released > 4)
      bench_fail($sformatf("count hold: released only after %0d further chunk reads, not by the first decrement", released));
    repeat (3000) begin
      @(posedge core_clk);
      if (rays_past_max() > HELD_RAYS)
        bench_fail($sformatf("count hold: node %0d took %0d rays past its maximum count after the release", node, rays_past_max()));
    end
    if (model.drained < 200)
      bench_fail($sformatf("count hold: only %0d rays drained after the release", model.drained));

    // Discard
    // One stream drains one list a chunk per read round trip, so the rest of the list is dropped by a core reset.
    stream_left = 0;
    core_reset(CORE_RESET_CYCLES * core_period + 0.01);
    wait_memory_idle(5000, "count hold reset");
    wait_core(20);
    memory.clear_range(chunk_address(pool_base), chunk_address(pool_base + pool_chunks));
    memory_map_standard();
    configure(1024, 4, 4'hf);
    zero_descriptors();
    end_checks("count hold");
  endtask

  task automatic run_drain_stall();
    logic [15:0] nodes [$];
    read_latency = 60;
    write_latency = 40;
    count_hold(16'h2345);

    node_range(nodes, 40, 19, 11);
    start_stream(nodes, 0, -1);
    drain_hold = 1;
    wait_core(3000);
    drain_hold = 0;
    drain_ready_percent = 40;
    wait_core(2500);
    drain_ready_percent = 100;
    wait_core(1500);
    stream_left = 0;
    wait_appended(2000, "drain_stall tail");
    flush_and_check(40000, "drain_stall flush");
    end_checks("drain_stall");
  endtask

  // flush: during traffic, then lists that must drain without one
  task automatic threshold_drain(int threshold, int first_node);
    logic [15:0] order [$];
    int counts [24];
    longint drained_before = model.drained;
    for (int i = 0; i < 24; i++) begin
      counts[i] = 12 + random_below(30);
      repeat (counts[i]) order.push_back(16'(first_node + 37 * i));
    end
    order.shuffle();
    foreach (order[i])
      push_ray(order[i]);
    wait_appended(20000, "threshold appends");
    wait_quiet(3000, 40000, "threshold drain");
    for (int i = 0; i < 24; i++) begin
      logic [15:0] node = 16'(first_node + 37 * i);
      if (ceil_chunks(model.queued(node)) >= threshold)
        bench_fail($sformatf("threshold %0d: node %0d holds %0d rays (%0d chunks) and was not drained without a flush",
                             threshold, node, model.queued(node), ceil_chunks(model.queued(node))));
    end
    if (model.drained == drained_before)
      bench_fail($sformatf("threshold %0d: no list drained", threshold));
  endtask

  task automatic run_flush();
    logic [15:0] nodes [$];
    read_latency = 32;
    write_latency = 24;
    latency_jitter = 8;
    memory_map_standard();
    start_block(1024, 4);
    drain_ready_percent = 80;

    node_range(nodes, 60, 13, 2);
    start_stream(nodes, 1, -1);
    wait_core(1500);
    flush_and_check(40000, "flush in traffic");
    wait_core(1000);
    if (core_cycle - last_append_cycle > 100)
      bench_fail("flush: appends did not resume after the flush");
    stream_left = 0;
    wait_appended(1000, "flush tail");
    flush_and_check(40000, "flush after traffic", 0);

    drain_ready_percent = 100;
    threshold_drain(4, 800);
    flush_and_check(40000, "flush after threshold 4", 0);
    csr.write(REG_DRAIN_THRESHOLD, 6);
    threshold_drain(6, 801);
    flush_and_check(40000, "flush after threshold 6", 0);
    end_checks("flush");
  endtask

  // flush_starved: every pointer of a 24-chunk pool held by open slots, then a flush
  task automatic run_flush_starved();
    bench_defaults();
    read_latency = 24;
    write_latency = 16;
    desc_base = 40'h40_0000_0000;
    pool_hi = 5'h03;
    pool_base = 28'h100;
    pool_chunks = 28'd24;
    ring_base = 40'h40_0020_0000;
    ring_log2 = 8;
    start_block(64, 4);

    for (int node = 0; node < 16; node++)
      push_ray(16'(node));
    wait_appended(1000, "flush_starved appends");
    wait_core(4000);
    expect_register(REG_STATUS, 32'h10, "flush_starved before the flush");
    flush_and_check(50000, "flush_starved flush");
    end_checks("flush_starved");
  endtask

  // flush_held: a flush from a starved allocator with appends held behind the opening that waits for pointers
  // Each case starts from both resets. The lead rays are taken first, and the burst then goes on consecutive
  // core cycles, so its later rays wait in the append pipeline behind the starved opening. Rays that the block
  // has not taken when the flush starts are taken after it ends and drained by a second flush.
  // In cases 5 to 8 the only reserved tails left when the flush has drained every closed chunk belong to the
  // lists held in A1 to A3, so no cached list is free to give up its tail.
  // +held_case=N runs case N alone.
  task automatic run_flush_held();
    logic [15:0] lead [$];
    logic [15:0] burst [$];
    string label;
    int cases = 9;
    int flush_nodes;
    bit lead_flush;
    int only = -1;
    longint start;
    void'($value$plusargs("held_case=%d", only));
    if (only >= cases)
      bench_fail($sformatf("flush_held: no case %0d, the cases are 0 to %0d", only, cases - 1));

    for (int index = 0; index < cases; index++) begin
      if (only >= 0 && index != only)
        continue;
      bench_defaults();
      read_latency = 30;
      write_latency = 30;
      latency_jitter = 100;
      desc_base = 40'h40_0000_0000;
      pool_hi = 5'h03;
      pool_base = 28'h100;
      pool_chunks = 28'd5;
      ring_base = 40'h40_0020_0000;
      ring_log2 = 8;
      flush_nodes = 64;
      lead_flush = 0;
      lead.delete();
      burst.delete();
      case (index)
        // pool 5, nodes 1 2 3 1 2
        0: burst = '{16'd1, 16'd2, 16'd3, 16'd1, 16'd2};

        // pool 5, nodes 1 1 1 2 3 1, the held ray is the fourth of list 1
        1: burst = '{16'd1, 16'd1, 16'd1, 16'd2, 16'd3, 16'd1};

        // pool 5, nodes 1 2 3 1 2 1, one more at the ingress
        2: burst = '{16'd1, 16'd2, 16'd3, 16'd1, 16'd2, 16'd1};

        // pool 129, 64 lists of one ray, then nodes 64 0 63, flush nodes 128
        // With two pointers held by each list, node 64 finds one pointer and every slot taken at 40 and at
        // 64 slots, so its opening must evict while it waits.
        3: begin
          node_range(lead, 64, 1, 0);
          burst = '{16'd64, 16'd0, 16'd63};
          pool_chunks = 28'd129;
          flush_nodes = 128;
        end

        // pool 5, nodes 1 2 3, nothing held behind the opening
        4: burst = '{16'd1, 16'd2, 16'd3};

        // pool 4, nodes 1 2 3 1 2
        // List 1 opens and list 2's opening starves. List 1's chunk lets list 2 open, and list 2's chunk then
        // lets list 3's install go on. List 3's opening waits with one pointer on hand, behind list 1 in A2 and
        // list 2 in A1, which hold the other two tails.
        5: begin
          burst = '{16'd1, 16'd2, 16'd3, 16'd1, 16'd2};
          pool_chunks = 28'd4;
        end

        // pool 3, nodes 1 2 3 1 2
        // List 1 opens and list 2's install waits. List 1's chunk lets the install go on, and list 2's opening
        // then waits with one pointer on hand. A2 holds never-used list 3, so the only tail that can be given up
        // is that of list 1 in A1.
        6: begin
          burst = '{16'd1, 16'd2, 16'd3, 16'd1, 16'd2};
          pool_chunks = 28'd3;
        end

        // pool 3, node 1 flushed before, then nodes 2 1 3
        // List 2's install leaves one pointer, and its opening waits with no slot open. List 1 reopens in A2
        // and never-used list 3 waits in A1, so the only tail that can be given up is that of list 1 in A2.
        7: begin
          lead = '{16'd1};
          lead_flush = 1;
          burst = '{16'd2, 16'd1, 16'd3};
          pool_chunks = 28'd3;
        end

        // pool 3, nodes 1 2 1 1
        // List 1 opens and list 2's install waits. The flush writes list 1's second ray from A2 and closes its
        // slot, which lets the install go on, and list 2's opening waits with one pointer on hand. List 1 holds
        // the other tail and is held in both A1 and A2.
        default: begin
          burst = '{16'd1, 16'd2, 16'd1, 16'd1};
          pool_chunks = 28'd3;
        end
      endcase
      label = $sformatf("flush_held case %0d", index);
      start_block(flush_nodes, 4);

      foreach (lead[i])
        push_ray(lead[i]);
      wait_appended(30000, {label, " lead"});
      if (lead_flush) begin
        wait_core(1000);
        flush_and_check(20000, {label, " lead flush"});
        wait_core(500);
        expect_register(REG_STATUS, 32'h0, {label, " after the lead flush"});
      end
      foreach (burst[i])
        push_ray(burst[i]);
      wait_core(4000);
      $display("%s: %0d of %0d rays taken before the flush", label, appends_since_reset, lead.size() + burst.size());
      expect_register(REG_STATUS, 32'h10, {label, " before the flush"});

      start = core_cycle;
      do begin
        flush_and_check(20000, label);
        wait_appended(2000, {label, " after the flush"});
      end while (model.outstanding != 0);
      $display("%s: drained in %0d cycles", label, core_cycle - start);
      end_checks(label);
    end
  endtask

  // flush_sweep_starved: a flush from a starved allocator whose only chunks belong to a list out of the cache
  // Installs C, S, D, E and A fill set 5 at ways 0, 2, 3 and 1 (S takes set 40), so the replacement counter is
  // at way 1 when G, a fifth list of set 5, misses. G takes one of the two pointers left, evicts A and waits in
  // A3 for a second one. C, S, D and E are drained by the threshold and keep only their tails, and A keeps its
  // three written chunks below the threshold. A pool of 10 leaves exactly two pointers before G.
  // Only the sweep can bring A back into the cache. Note that STATUS.STARVED does not show the wait, because
  // with a pool of 11 G opens and leaves one pointer, which sets it as well.
  // +flush_limit=N sets the cycles allowed for the flush and +sweep_pool=N the pool size.
  task automatic run_flush_sweep_starved();
    logic [15:0] drained [4] = '{16'd261, 16'd40, 16'd517, 16'd773};
    logic [15:0] held = 16'd5;
    logic [15:0] opening = 16'd1029;
    logic [255:0] beat;
    logic [127:0] descriptor;
    logic [27:0] pointer;
    logic [31:0] value;
    string what = "flush_sweep_starved";
    int limit = 30000;
    longint start;

    void'($value$plusargs("flush_limit=%d", limit));
    bench_defaults();
    read_latency = 24;
    write_latency = 16;
    desc_base = 40'h40_0000_0000;
    pool_hi = 5'h03;
    pool_base = 28'h100;
    pool_chunks = 28'd10;
    void'($value$plusargs("sweep_pool=%d", pool_chunks));
    ring_base = 40'h40_0020_0000;
    ring_log2 = 8;
    start_block(2048, 4);

    // TAIL-ONLY LISTS
    foreach (drained[i]) begin
      push_rays(drained[i], 16);
      wait_appended(2000, {what, " threshold appends"});
      wait_list_drained(drained[i], 5000, {what, " threshold drain"});
    end
    wait_core(500);
    expect_register(REG_STATUS, 32'h0, {what, " after the threshold drains"});

    // LIST A, THREE CHUNKS BELOW THE THRESHOLD
    push_rays(held, 12);
    wait_appended(2000, {what, " list A appends"});
    wait_core(2000);
    if (model.queued(held) != 12)
      bench_fail($sformatf("%s: list A holds %0d rays, expected all 12", what, model.queued(held)));
    expect_register(REG_STATUS, 32'h0, {what, " with two pointers left"});
    beat = memory.peek(desc_base + 40'h40);
    if (beat[224])
      bench_fail($sformatf("%s: list A's descriptor is in memory before G's miss", what));

    // LIST G, THE STARVED OPENING
    push_ray(opening);
    wait_appended(2000, {what, " list G append"});
    wait_core(4000);
    wait_memory_idle(5000, what);
    expect_register(REG_STATUS, 32'h10, {what, " before the flush"});
    csr.read(REG_MISSES, value);
    $display("%s: STATUS 0x10, %0d misses, %0d chunks written and not read, rays held A %0d G %0d", what, value,
             monitor.chunks_in_memory(), model.queued(held), model.queued(opening));
    if (value != 32'd6)
      bench_fail($sformatf("%s: %0d misses before the flush, expected 6", what, value));

    // A's descriptor reaches memory only when its way is evicted, and no read of it follows without an append.
    beat = memory.peek(desc_base + 40'h40);
    descriptor = beat[255:128];
    $display("%s: list A's descriptor in memory: valid %0d head %h tail %h count %0d", what, descriptor[96],
             descriptor[27:0], descriptor[59:32], descriptor[79:64]);
    if (!descriptor[96] || descriptor[79:64] != 16'd3)
      bench_fail($sformatf("%s: list A's descriptor was not written back with 3 chunks, so it was not evicted", what));
    pointer = descriptor[27:0];
    for (int i = 0; i < 3; i++) begin
      logic [255:0] first;
      first = memory.peek(chunk_address(pointer));
      beat = memory.peek(chunk_address(pointer) + 40'h20);
      $display("%s: list A's chunk %0d at pointer %h holds node %0d, mask %b", what, i, pointer, beat[239:224],
               first[255:252]);
      if (beat[239:224] != held)
        bench_fail($sformatf("%s: chunk %h on list A's chain carries node %0d", what, pointer, beat[239:224]));
      pointer = first[251:224];
    end
    if (pointer != descriptor[59:32])
      bench_fail($sformatf("%s: list A's chain ends at %h, its tail is %h", what, pointer, descriptor[59:32]));
    if (monitor.chunks_in_memory() != 3)
      bench_fail($sformatf("%s: %0d chunks in memory, expected list A's 3", what, monitor.chunks_in_memory()));

    // FLUSH
    // The report of a flush that does not end is printed before flush_and_check fails on it.
    start = core_cycle;
    fork
      begin
        wait_core(limit);
        if (flush_guard) begin
          csr.read(REG_STATUS, value);
          $display("%s: after %0d cycles STATUS %h, rays held A %0d G %0d, %0d chunks written and not read, %0d drained",
                   what, core_cycle - start, value, model.queued(held), model.queued(opening),
                   monitor.chunks_in_memory(), model.drained);
        end
      end
    join_none
    flush_and_check(limit + 200, {what, " flush"});
    $display("%s: flush ended in %0d cycles", what, core_cycle - start);
    end_checks(what);
  endtask

  // flush_residual: a flush from a starved allocator with list A out of the cache and X and Y held behind G
  // Lists A, W, X and Y fill set 5 at ways 0 to 3 in that order, and G, a fifth list of set 5, is meant to evict A.
  // Two earlier flushes leave A, W, X and Y with only their tails, and A then takes three written chunks below
  // the threshold. X and Y are appended on the cycles after G, so their openings wait in A2 and A1 behind it, and
  // W is then the only tail that may be given up. A pool of 9 leaves two pointers before G and 8 leaves one.
  // The fill of a never-used list waits for two pointers, so with a pool of 8 G is not installed before the
  // flush and A is still cached. The run then goes on with the flush for its record and fails at the end,
  // because the case was not built.
  // +flush_limit=N sets the cycles allowed for the last flush and +residual_pool=N the pool size.
  task automatic run_flush_residual();
    logic [15:0] held = 16'd5;
    logic [15:0] spare = 16'd261;
    logic [15:0] behind [2] = '{16'd517, 16'd773};
    logic [15:0] opening = 16'd1029;
    logic [255:0] beat;
    logic [127:0] descriptor;
    logic [27:0] pointer;
    logic [31:0] value;
    string what = "flush_residual";
    int limit = 30000;
    longint writebacks;
    longint start;
    bit evicted;

    void'($value$plusargs("flush_limit=%d", limit));
    bench_defaults();
    read_latency = 24;
    write_latency = 16;
    desc_base = 40'h40_0000_0000;
    pool_hi = 5'h03;
    pool_base = 28'h100;
    pool_chunks = 28'd9;
    void'($value$plusargs("residual_pool=%d", pool_chunks));
    ring_base = 40'h40_0020_0000;
    ring_log2 = 8;
    start_block(64, 4);

    // TAIL-ONLY LISTS
    // Each list is opened by one ray and drained by a flush. Two rounds keep every opening clear of the
    // pointer hold with a pool of 8.
    push_ray(held);
    push_ray(spare);
    push_ray(behind[0]);
    wait_appended(2000, {what, " first lists"});
    flush_and_check(20000, {what, " first tail flush"});
    push_ray(behind[1]);
    wait_appended(2000, {what, " fourth list"});
    flush_and_check(20000, {what, " second tail flush"});
    wait_core(500);
    expect_register(REG_STATUS, 32'h0, {what, " after the tail flushes"});

    // LIST A, THREE CHUNKS BELOW THE THRESHOLD
    push_rays(held, 12);
    wait_appended(2000, {what, " list A appends"});
    wait_core(2000);
    if (model.queued(held) != 12)
      bench_fail($sformatf("%s: list A holds %0d rays, expected all 12", what, model.queued(held)));
    csr.read(REG_STATUS, value);
    $display("%s: pool %0d, STATUS %h with list A's three chunks written", what, pool_chunks, value);

    // LIST G WITH X AND Y BEHIND IT
    push_ray(opening);
    push_ray(behind[0]);
    push_ray(behind[1]);
    wait_appended(2000, {what, " G, X and Y appends"});
    wait_core(4000);
    wait_memory_idle(5000, what);
    expect_register(REG_STATUS, 32'h10, {what, " before the flush"});
    csr.read(REG_MISSES, value);
    $display("%s: STATUS 0x10, %0d misses, %0d chunks written and not read, rays held A %0d W %0d X %0d Y %0d G %0d",
             what, value, monitor.chunks_in_memory(), model.queued(held), model.queued(spare),
             model.queued(behind[0]), model.queued(behind[1]), model.queued(opening));
    if (value != 32'd5)
      bench_fail($sformatf("%s: %0d misses before the flush, expected 5", what, value));

    // A's descriptor reaches memory only when G's install evicts its way.
    beat = memory.peek(desc_base + 40'h40);
    descriptor = beat[255:128];
    evicted = descriptor[96];
    if (evicted) begin
      if (descriptor[79:64] != 16'd3)
        bench_fail($sformatf("%s: list A's descriptor was written back with %0d chunks, expected 3", what,
                             descriptor[79:64]));
      pointer = descriptor[27:0];
      for (int i = 0; i < 3; i++) begin
        logic [255:0] first;
        first = memory.peek(chunk_address(pointer));
        beat = memory.peek(chunk_address(pointer) + 40'h20);
        if (beat[239:224] != held)
          bench_fail($sformatf("%s: chunk %h on list A's chain carries node %0d", what, pointer, beat[239:224]));
        pointer = first[251:224];
      end
      if (pointer != descriptor[59:32])
        bench_fail($sformatf("%s: list A's chain ends at %h, its tail is %h", what, pointer, descriptor[59:32]));
      $display("%s: list A evicted with head %h tail %h count 3, pool %0d, %0d lists used", what, descriptor[27:0],
               descriptor[59:32], pool_chunks, nodes_since_reset.num());
    end else
      $display("%s: list A is still cached, so G's fill has not been installed, pool %0d, %0d lists used", what,
               pool_chunks, nodes_since_reset.num());
    if (monitor.chunks_in_memory() != 3)
      bench_fail($sformatf("%s: %0d chunks in memory, expected list A's 3", what, monitor.chunks_in_memory()));

    // FLUSH
    // Each tail release writes a zero descriptor back, so the write-backs counted in the flush include every
    // release.
    writebacks = monitor.descriptor_writes;
    start = core_cycle;
    fork
      begin
        wait_core(limit);
        if (flush_guard) begin
          csr.read(REG_STATUS, value);
          $display("%s: after %0d cycles STATUS %h, rays held A %0d W %0d X %0d Y %0d G %0d, %0d drained", what,
                   core_cycle - start, value, model.queued(held), model.queued(spare), model.queued(behind[0]),
                   model.queued(behind[1]), model.queued(opening), model.drained);
          $display("%s: pool %0d, %0d lists used, %0d chunks written and not read, %0d chunk writes, %0d chunk reads, %0d descriptor write-backs in the flush",
                   what, pool_chunks, nodes_since_reset.num(), monitor.chunks_in_memory(), monitor.chunk_writes,
                   monitor.chunk_reads, monitor.descriptor_writes - writebacks);
        end
      end
    join_none
    flush_and_check(limit + 200, {what, " flush"});
    $display("%s: flush ended in %0d cycles, %0d descriptor write-backs in it", what, core_cycle - start,
             monitor.descriptor_writes - writebacks);
    beat = memory.peek(desc_base + 40'h40);
    descriptor = beat[255:128];
    $display("%s: list A's descriptor in memory after the flush: valid %0d head %h tail %h count %0d", what,
             descriptor[96], descriptor[27:0], descriptor[59:32], descriptor[79:64]);
    end_checks(what);
    if (!evicted)
      bench_fail($sformatf("%s: case not built, list A was still in the cache when the flush started", what));
  endtask

  function automatic string node_text(logic [15:0] nodes [$]);
    string text = "";
    foreach (nodes[i])
      text = {text, $sformatf(" %0d", nodes[i])};
    return text;
  endfunction

  // flush_release: a flush from a starved allocator whose pointers can come only from reserved tails
  // Each case starts from both resets, opens its tail lists with one ray each in groups that the pool can take
  // and empties each group by a flush. A burst on consecutive core cycles then starves the allocator and is
  // flushed until every ray has drained. In case 0 never-used node 1 installs and its opening waits. Case 1
  // is meant to leave one pointer, so that the install itself waits, but the fourth tail list's own opening
  // starves and its flush gives up a tail, so the case is not built. It runs only with +release_case=1, where
  // it fails as not built. Case 2 makes the install wait behind the openings of lists 2 and 3. Cases 3 to 12 draw pools of 5 to 12, 3 to 6 tail lists below node 64 and
  // bursts of 3 to 10 rays over them and one or two fresh nodes. Cases 13 to 15 draw pools of 3 and 4,
  // which leave room for one or two tail lists, so that the lists held in A1 to A3 often hold every tail.
  // A case is not built when a tail was given up before its burst, or when case 0, 1 or 2 does not read
  // STATUS 0x10 before its flush. The run then fails after the last case.
  // +release_case=N runs case N alone.
  task automatic run_flush_release();
    logic [15:0] tails [$];
    logic [15:0] burst [$];
    logic [15:0] fresh [$];
    logic [15:0] unused [$];
    int groups [$];
    logic [31:0] value;
    string label;
    string not_built = "";
    int cases = 16;
    int only = -1;
    int seed = 1;
    int opened;
    int room;
    int flushes;
    int random_rounds = 0;
    int starved_rounds = 0;
    int small_rounds = 0;
    int small_starved = 0;
    longint writebacks;
    longint start;

    void'($value$plusargs("release_case=%d", only));
    void'($value$plusargs("seed=%d", seed));
    if (only >= cases)
      bench_fail($sformatf("flush_release: no case %0d, the cases are 0 to %0d", only, cases - 1));
    for (int index = 0; index < cases; index++) begin
      if ((only >= 0 && index != only) || (only < 0 && index == 1))
        continue;
      bench_defaults();
      read_latency = 30;
      write_latency = 30;
      latency_jitter = 100;
      desc_base = 40'h40_0000_0000;
      pool_hi = 5'h03;
      pool_base = 28'h100;
      pool_chunks = 28'd5;
      ring_base = 40'h40_0020_0000;
      ring_log2 = 8;
      groups.delete();
      case (index)
        0: begin
          tails = '{16'd2, 16'd3, 16'd5};
          burst = '{16'd1};
        end
        1: begin
          tails = '{16'd2, 16'd3, 16'd5, 16'd6};
          burst = '{16'd1};
        end
        2: begin
          tails = '{16'd2, 16'd3};
          burst = '{16'd2, 16'd3, 16'd1};
        end
        default: begin
          // The random draws come first and from a seed of their own, so +release_case=N builds the same pool,
          // lists and burst as case N of a full run.
          void'($urandom(seed * 1000 + index));
          pool_chunks = 28'(index < 13 ? 5 + random_below(8) : 3 + random_below(2));
          unused.delete();
          for (int node = 0; node < 64; node++)
            unused.push_back(16'(node));
          unused.shuffle();
          tails.delete();
          repeat (3 + random_below(4))
            if (tails.size() + 2 < pool_chunks)
              tails.push_back(unused.pop_front());
          fresh.delete();
          repeat (1 + random_below(2))
            fresh.push_back(unused.pop_front());
          burst.delete();
          repeat (3 + random_below(8))
            burst.push_back(chance(70) ? tails[random_below(tails.size())] : fresh[random_below(fresh.size())]);
          opened = 0;
          while (opened < tails.size()) begin
            room = (pool_chunks - opened - 1) / 2;
            if (room > tails.size() - opened)
              room = tails.size() - opened;
            groups.push_back(1 + random_below(room));
            opened += groups[$];
          end
        end
      endcase
      if (groups.size() == 0)
        foreach (tails[i])
          groups.push_back(1);
      label = $sformatf("flush_release case %0d", index);
      start_block(64, 4);

      // TAIL LISTS
      // An opening needs two pointers on hand after the install has taken one, so a group of g new lists
      // needs 2g + 1 free pointers.
      writebacks = monitor.descriptor_writes;
      opened = 0;
      foreach (groups[g]) begin
        repeat (groups[g])
          push_ray(tails[opened++]);
        wait_appended(2000, {label, " tail lists"});
        wait_core(1000);
        flush_and_check(20000, {label, " tail flush"});
      end
      wait_core(500);
      expect_register(REG_STATUS, 32'h0, {label, " after the tail flushes"});

      // Every list here has a cache set of its own and is never evicted, so a descriptor write-back can only
      // be a tail given up by a flush from a starved allocator.
      writebacks = monitor.descriptor_writes - writebacks;

      // STARVING BURST
      foreach (burst[i])
        push_ray(burst[i]);
      wait_core(2000);
      csr.read(REG_STATUS, value);
      $display("%s: pool %0d, tail lists%s, burst%s, %0d descriptor write-backs before the burst", label, pool_chunks,
               node_text(tails), node_text(burst), writebacks);
      $display("%s: %0d of %0d rays taken, STATUS %h before the flush", label, appends_since_reset - tails.size(),
               burst.size(), value);
      if (writebacks != 0 || (index < 3 && value != 32'h10))
        not_built = {not_built, $sformatf(" %0d", index)};
      if (index >= 3) begin
        random_rounds++;
        starved_rounds += value == 32'h10;
      end
      if (index >= 13) begin
        small_rounds++;
        small_starved += value == 32'h10;
      end

      // FLUSH
      // Rays still offered when a flush ends are taken after it and may starve the pool again.
      start = core_cycle;
      flushes = 0;
      do begin
        if (++flushes > burst.size() + 1)
          bench_fail($sformatf("%s: %0d rays offered and %0d not drained after %0d flushes", label, pending.size(),
                               model.outstanding, flushes - 1));
        flush_and_check(30000, label);
        wait_core(2000);
      end while (model.outstanding != 0 || pending.size() != 0);
      $display("%s: drained in %0d cycles with %0d flushes", label, core_cycle - start, flushes);
      end_checks(label);
    end

    if (random_rounds > 0) begin
      $display("flush_release: %0d of %0d random rounds reached STARVED", starved_rounds, random_rounds);
      if (only < 0 && starved_rounds == 0)
        bench_fail("flush_release: no random round reached STARVED");
    end
    if (small_rounds > 0) begin
      $display("flush_release: %0d of %0d rounds with pools of 3 and 4 reached STARVED", small_starved, small_rounds);
      if (only < 0 && small_starved == 0)
        bench_fail("flush_release: no round with a pool of 3 or 4 reached STARVED");
    end
    if (not_built != "")
      bench_fail({"flush_release: case not built:", not_built});
  endtask

  // axi_error: error responses on R and B
  task automatic run_axi_error();
    logic [15:0] nodes [$];
    logic [31:0] value;
    longint start;
    bit  on_read [5]    = '{1, 1, 0, 0, 0};
    int  error_id [5]   = '{0, 1, 0, 1, 0};
    logic [1:0] code [5] = '{2'b10, 2'b11, 2'b11, 2'b10, 2'b01};
    int  after [5]      = '{6, 12, 6, 2, 4};
    read_latency = 24;
    write_latency = 24;
    latency_jitter = 8;
    memory_map_standard();
    start_block(1600, 4);
    foreach (code[c])
      for (int k = 0; k < 6; k++)
        nodes.push_back(16'(40 + 60 * c + 256 * k));

    for (int c = 0; c < 5; c++) begin
      string what = $sformatf("axi_error %s %s on ID %0d", on_read[c] ? "R" : "B",
                              code[c] == 2'b10 ? "SLVERR" : code[c] == 2'b11 ? "DECERR" : "EXOKAY", error_id[c]);
      int status_bit = on_read[c] ? 2 : 3;
      real fired;
      error_time = -1.0;
      stream_run_length = 3;
      start_stream(nodes, 2, -1);
      wait_core(300);
      if (on_read[c]) begin
        r_error_resp = code[c];
        r_error_after = after[c];
        r_error_id = error_id[c];
      end else begin
        b_error_resp = code[c];
        b_error_after = after[c];
        b_error_id = error_id[c];
      end
      start = core_cycle;
      while (error_time < 0) begin
        @(posedge core_clk);
        if (core_cycle - start > 30000)
          bench_fail({what, ": no response of that ID to inject the error on"});
      end
      fired = error_time;
      wait_core(200);
      repeat (1000) begin
        @(posedge core_clk);
        if (append_ready || drain_valid)
          bench_fail($sformatf("%s: block did not stop (append_ready %b drain_valid %b)", what, append_ready, drain_valid));
      end
      csr.read(REG_STATUS, value);
      if (!value[status_bit] || value[1])
        bench_fail($sformatf("%s: STATUS %h", what, value));
      csr.read(REG_IRQ_STATUS, value);
      if (value[3:1] != (4'b1 << status_bit) >> 1)
        bench_fail($sformatf("%s: IRQ_STATUS %h", what, value));
      if (!irq)
        bench_fail({what, ": irq not raised"});
      csr.write(REG_IRQ_STATUS, 32'(1) << status_bit);
      wait_core(4);
      if (irq)
        bench_fail({what, ": irq still 1 after the W1C"});
      csr.read(REG_STATUS, value);
      if (!value[status_bit])
        bench_fail({what, ": error status bit not sticky"});

      stream_left = 0;
      r_error_id = -1;
      b_error_id = -1;
      error_time = -1.0;
      core_reset(CORE_RESET_CYCLES * core_period + 0.01);
      wait_memory_idle(10000, what);
      wait_core(20);
      expect_register(REG_STATUS, 32'h0, {what, " after core reset"});
      configure(1600, 4, 4'hf);
      zero_descriptors();
    end

    start_stream(nodes, 2, 1200);
    wait_appended(30000, "axi_error recovery");
    flush_and_check(40000, "axi_error flush");
    end_checks("axi_error");
  endtask

  // bresp_burst: write responses held back, then returned on consecutive mem cycles
  // The memory answers at once but holds every B until B_HOLD wait, and writes that the block issues while
  // they go back join the same run, so runs grow past B_HOLD.
  localparam int B_HOLD = 32;
  localparam int B_RAYS = 4000;

  int b_run = 0;
  int b_run_longest = 0;

  always @(posedge mem_clk)
    if (mem_rst_n && bvalid && bready_s) begin
      b_run++;
      if (b_run > b_run_longest) begin
        b_run_longest = b_run;
        if (b_hold > 0 && b_run > B_HOLD)
          $display("[%0t] bresp_burst: %0d B responses on consecutive mem cycles", $realtime, b_run);
      end
    end else
      b_run = 0;

  task automatic run_bresp_burst();
    logic [15:0] nodes [$];
    bench_defaults();
    read_latency = 0;
    write_latency = 0;
    memory_map_standard();
    start_block(512, 4);
    b_hold = B_HOLD;
    b_run_longest = 0;

    node_range(nodes, 64, 7, 0);
    start_stream(nodes, 1, B_RAYS);
    wait_appended(60000, "bresp_burst appends");
    flush_and_check(40000, "bresp_burst flush");
    end_checks("bresp_burst");
    b_hold = 0;
    $display("bresp_burst: longest run of B responses on consecutive mem cycles %0d", b_run_longest);
    if (b_run_longest <= B_HOLD)
      bench_fail($sformatf("bresp_burst: longest run of B responses on consecutive mem cycles is %0d, not above %0d",
                           b_run_longest, B_HOLD));
  endtask

  // Software may zero the table only once every transfer from before a core reset has completed. It waits the
  // memory system's worst case for 32 reads and 32 writes, which for this model is its latencies and jitter
  // plus one mem cycle per beat and per response, with a margin for the addresses still presented.
  function automatic real memory_bound_ns();
    return 1.0 * (read_latency + write_latency + 2 * latency_jitter + 4 * max_reads + max_writes + 16);
  endfunction

  task automatic zero_after_bound(real asserted, string what);
    while ($realtime < asserted + memory_bound_ns())
      @(posedge mem_clk);
    if (monitor.earlier_open() != 0)
      bench_fail($sformatf("%s: %0d transfers from before the reset still open %0.1f ns after it, the bound software waits",
                           what, monitor.earlier_open(), memory_bound_ns()));
    zero_descriptors();
  endtask

  // Six lists in each of four sets make misses evict dirty ways. The reset falls on the handshake of a
  // descriptor write-back, whose B then returns to a block in reset. Four of those lists are then filled
  // from the zeroed table and drained.
  task automatic writeback_reset();
    logic [15:0] shared [$];
    int sets [4] = '{3, 77, 141, 200};
    longint start;
    real asserted;
    int open_writebacks;
    foreach (sets[s])
      for (int k = 0; k < 6; k++)
        shared.push_back(16'(sets[s] + 256 * k));
    stream_run_length = 3;
    start_stream(shared, 2, -1);
    wait_core(600);
    start = core_cycle;
    do begin
      @(posedge mem_clk);
      if (core_cycle - start > 20000)
        bench_fail("core_reset: no descriptor write-back to reset behind");
    end while (!(awvalid_s && awready && awid_s == 2'd1));

    core_rst_n = 0;
    asserted = $realtime;
    stream_left = 0;
    pending.delete();
    #(CORE_RESET_CYCLES * core_period + 0.01);
    open_writebacks = monitor.earlier_writes_open(1);
    if (open_writebacks == 0)
      bench_fail("core_reset: the descriptor write-back completed inside the minimum reset");
    if (monitor.last_new_request > asserted + 4.0)
      bench_fail($sformatf("core_reset: new AXI4 request %0.1f ns into the core reset", monitor.last_new_request - asserted));
    zero_after_bound(asserted, "core_reset behind a write-back");
    $display("core_reset: reset with %0d descriptor write-backs open, table zeroed %0.1f ns after it",
             open_writebacks, $realtime - asserted);
    random_phase(core_period);
    core_rst_n = 1;
    wait_core(20);
    configure(1024, 4, 4'hf);
    for (int k = 0; k < 4; k++)
      push_rays(shared[k], 16);
    wait_appended(20000, "core_reset lists behind the write-back");
    wait_drained(5000, "core_reset lists behind the write-back");
    end_checks("core_reset after the write-back reset");
  endtask

  // core_reset: alone in mid-traffic, then an append and a CSR read at once
  task automatic run_core_reset();
    logic [15:0] nodes [$];
    logic [31:0] value;
    int edges;
    real asserted;
    read_latency = 40;
    write_latency = 30;
    latency_jitter = 8;
    memory_map_standard();
    start_block(1024, 4);
    node_range(nodes, 40, 23, 9);

    for (int round = 0; round < 2; round++) begin
      drain_ready_percent = 90;
      start_stream(nodes, 1, -1);
      wait_core(1500 + random_below(1000));

      random_phase(core_period);
      core_rst_n = 0;
      asserted = $realtime;
      stream_left = 0;
      pending.delete();
      #(CORE_RESET_CYCLES * core_period + 0.01);
      wait_memory_idle(5000, "core_reset in reset");
      if (monitor.last_new_request > asserted + 4.0)
        bench_fail($sformatf("core_reset: new AXI4 request %0.1f ns into the core reset",
                             monitor.last_new_request - asserted));
      memory_map_defaults();
      zero_descriptors();
      push_rays(16'd5, 16);
      push_rays(16'd9, 16);
      fork
        csr.read_at_restart(REG_POOL_BASE, value, edges);
        begin
          random_phase(core_period);
          core_rst_n = 1;
        end
      join
      if (value != 32'h0002000)
        bench_fail($sformatf("core_reset: first read after reset gave POOL_BASE %h, expected the reset value 2000", value));
      $display("core_reset: first CSR read accepted on cfg edge %0d after release", edges);
      wait_drained(5000, "core_reset first lists");
      end_checks("core_reset after reset");
      memory_map_standard();
      configure(1024, 4, 4'hf);
      zero_descriptors();
    end

    writeback_reset();

    start_stream(nodes, 1, 1500);
    wait_appended(20000, "core_reset final appends");
    flush_and_check(40000, "core_reset flush");
    end_checks("core_reset");
  endtask

  // mem_reset: alone in mid-traffic
  task automatic run_mem_reset();
    logic [15:0] nodes [$];
    logic [31:0] value;
    read_latency = 40;
    write_latency = 30;
    memory_map_standard();
    start_block(1024, 4);
    node_range(nodes, 40, 23, 9);
    drain_ready_percent = 90;
    start_stream(nodes, 1, -1);
    wait_core(2000 + random_below(500));

    mem_reset(MEM_RESET_CYCLES * 1.0 + 0.01);
    csr.read(REG_STATUS, value);
    if (!value[1])
      bench_fail($sformatf("mem_reset: STATUS.MEM_RESET not set in the first read after the reset (STATUS %h)", value));
    repeat (2000) begin
      @(posedge core_clk);
      if (append_ready || drain_valid)
        bench_fail($sformatf("mem_reset: core side did not stop (append_ready %b drain_valid %b)", append_ready, drain_valid));
      if (awvalid || arvalid || wvalid)
        bench_fail("mem_reset: AXI4 request after the mem reset");
    end
    csr.read(REG_IRQ_STATUS, value);
    if (value[3:0] != 4'b0010)
      bench_fail($sformatf("mem_reset: IRQ_STATUS %h, expected 2", value));
    if (!irq)
      bench_fail("mem_reset: irq not raised");
    csr.write(REG_IRQ_STATUS, 32'h2);
    wait_core(4);
    if (irq)
      bench_fail("mem_reset: irq still 1 after the W1C");
    expect_register(REG_STATUS, 32'h2, "mem_reset sticky");

    stream_left = 0;
    core_reset(CORE_RESET_CYCLES * core_period + 0.01);
    wait_core(20);
    expect_register(REG_STATUS, 32'h0, "mem_reset after core reset");
    configure(1024, 4, 4'hf);
    wait_memory_idle(5000, "mem_reset recovery");
    zero_descriptors();
    start_stream(nodes, 1, 1500);
    wait_appended(20000, "mem_reset recovery appends");
    flush_and_check(40000, "mem_reset flush");
    end_checks("mem_reset");
  endtask

  // resets: minimum lengths, at each cycle offset after a transfer
  task automatic run_resets();
    logic [15:0] nodes [$];
    localparam int OFFSETS = 5;
    read_latency = 20;
    write_latency = 12;
    memory_map_defaults();
    start_block(32'h10000, 4);
    node_range(nodes, 4, 3, 20);

    for (int kind = 0; kind < 3; kind++)
      for (int event_kind = 0; event_kind < 2; event_kind++)
        for (int offset = 0; offset < OFFSETS; offset++) begin
          string what = $sformatf("resets %s reset, %0d %s cycles after %s", kind == 0 ? "core" : kind == 1 ? "mem" : "both",
                                  offset, kind == 1 ? "mem" : "core", event_kind == 0 ? "an R beat" : "an AW");
          int waited = 0;
          start_stream(nodes, 0, -1);
          wait_core(60 + random_below(120));
          do begin
            @(posedge mem_clk);
            if (++waited > 20000)
              bench_fail({what, ": no transfer seen"});
          end while (!(event_kind == 0 ? rvalid && rready : awvalid && awready));
          if (kind == 1)
            repeat (offset) @(posedge mem_clk);
          else
            repeat (offset) @(posedge core_clk);
          case (kind)
            0: core_reset(CORE_RESET_CYCLES * core_period + 0.01);
            1: begin
              mem_reset(MEM_RESET_CYCLES * 1.0 + 0.01);
              wait_core(40);
              if (append_ready || drain_valid)
                bench_fail({what, ": core side still running after the mem reset"});
              core_reset(CORE_RESET_CYCLES * core_period + 0.01);
            end
            default: both_resets();
          endcase
          wait_memory_idle(5000, what);
          zero_descriptors();
          push_rays(nodes[offset % 4], 16);
          push_rays(16'(100 + offset), 16);
          wait_appended(3000, what);
          wait_drained(5000, what);
          end_checks(what);
        end
  endtask

  // csr: reset values, read and write, W1C and irq
  task automatic check_reset_values(string what);
    expect_register(REG_ID, 32'h524C4D01, what);
    expect_register(REG_CONTROL, 32'h0, what);
    expect_register(REG_STATUS, 32'h0, what);
    expect_register(REG_IRQ_ENABLE, 32'h0, what);
    expect_register(REG_IRQ_STATUS, 32'h0, what);
    expect_register(REG_DRAIN_THRESHOLD, 32'h4, what);
    expect_register(REG_DESC_BASE_LO, 32'h0, what);
    expect_register(REG_DESC_BASE_HI, 32'h0, what);
    expect_register(REG_POOL_HI, 32'h0, what);
    expect_register(REG_POOL_BASE, 32'h0002000, what);
    expect_register(REG_POOL_CHUNKS, 32'h0010000, what);
    expect_register(REG_RING_BASE_LO, 32'h01000000, what);
    expect_register(REG_RING_BASE_HI, 32'h0, what);
    expect_register(REG_RING_LOG2, 32'd16, what);
    expect_register(REG_RING_FILL, 32'h0, what);
    expect_register(REG_FLUSH_NODES, 32'h10000, what);
    expect_register(REG_APPENDS, 32'h0, what);
    expect_register(REG_DRAINS, 32'h0, what);
    expect_register(REG_MISSES, 32'h0, what);
    expect_register(REG_CHUNK_WRITES, 32'h0, what);
    expect_register(REG_CHUNK_READS, 32'h0, what);
  endtask

  task automatic run_csr();
    logic [31:0] value;
    int edges;
    logic [11:0] rw_address [10] = '{REG_IRQ_ENABLE, REG_DRAIN_THRESHOLD, REG_DESC_BASE_LO, REG_DESC_BASE_HI, REG_POOL_HI,
                                      REG_POOL_BASE, REG_POOL_CHUNKS, REG_RING_BASE_LO, REG_RING_BASE_HI, REG_FLUSH_NODES};
    logic [31:0] rw_mask [10]    = '{32'hf, 32'hffff, 32'hfff0_0000, 32'hff, 32'h1f,
                                      32'h0fff_ffff, 32'h0fff_ffff, 32'hffff_f000, 32'hff, 32'h1_ffff};
    logic [31:0] rw_reset [10]   = '{32'h0, 32'h4, 32'h0, 32'h0, 32'h0,
                                      32'h0002000, 32'h0010000, 32'h0100_0000, 32'h0, 32'h10000};
    logic [11:0] ro_address [8]  = '{REG_ID, REG_STATUS, REG_RING_FILL, REG_APPENDS, REG_DRAINS, REG_MISSES,
                                      REG_CHUNK_WRITES, REG_CHUNK_READS};
    logic [11:0] unmapped [5]    = '{12'h054, 12'h058, 12'h100, 12'h7fc, 12'hffc};
    memory_map_defaults();

    // first cfg edge after reset
    fork
      both_resets();
      begin
        #0.1;
        csr.read_at_restart(REG_ID, value, edges);
      end
    join
    reset_settled = 1;
    if (value != 32'h524C4D01)
      bench_fail($sformatf("csr: first read after reset gave ID %h", value));
    $display("csr: first read accepted on cfg edge %0d after release", edges);
    check_reset_values("csr reset value");

    // read and write
    foreach (rw_address[i]) begin
      logic [31:0] pattern = $urandom;
      csr.write(rw_address[i], 32'hffff_ffff);
      expect_register(rw_address[i], rw_mask[i], "csr all ones");
      csr.write(rw_address[i], pattern, 4'(random_below(16)));
      expect_register(rw_address[i], pattern & rw_mask[i], "csr pattern, any strobes");
      csr.write(rw_address[i], 32'h0);
      expect_register(rw_address[i], 32'h0, "csr zero");
      csr.write(rw_address[i], rw_reset[i]);
    end
    for (int log2 = 8; log2 <= 24; log2 += 8) begin
      csr.write(REG_RING_LOG2, log2);
      expect_register(REG_RING_LOG2, log2, "csr RING_LOG2");
    end
    csr.write(REG_RING_LOG2, 16);
    csr.write(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0, "csr CONTROL after 0");
    foreach (ro_address[i])
      csr.write(ro_address[i], 32'hffff_ffff);
    foreach (unmapped[i]) begin
      csr.write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 32'h0, "csr unmapped");
    end
    check_reset_values("csr after read-only and unmapped writes");

    // flush done, W1C and irq
    csr.write(REG_FLUSH_NODES, 32'd8);
    csr.write(REG_CONTROL, 32'h1);
    do
      csr.read(REG_STATUS, value);
    while (value[0] && core_cycle < 100000);
    expect_register(REG_IRQ_STATUS, 32'h1, "csr flush done");
    if (irq)
      bench_fail("csr: irq raised with IRQ_ENABLE 0");
    csr.write(REG_IRQ_ENABLE, 32'he);
    wait_core(4);
    if (irq)
      bench_fail("csr: irq raised with its bit not enabled");
    csr.write(REG_IRQ_ENABLE, 32'h1);
    wait_core(4);
    if (!irq)
      bench_fail("csr: irq not raised with bit 0 enabled and set");
    csr.write(REG_IRQ_STATUS, 32'he);
    wait_core(4);
    if (!irq)
      bench_fail("csr: W1C of other bits cleared bit 0");
    expect_register(REG_IRQ_STATUS, 32'h1, "csr W1C of other bits");
    csr.write(REG_IRQ_STATUS, 32'h1);
    wait_core(4);
    if (irq)
      bench_fail("csr: irq still 1 after W1C");
    expect_register(REG_IRQ_STATUS, 32'h0, "csr after W1C");

    // counters
    memory_map_standard();
    read_latency = 24;
    write_latency = 16;
    configure(1024, 4, 4'hf);
    wait_memory_idle(5000, "csr");
    zero_descriptors();
    push_rays(16'd12, 16);
    push_rays(16'd13, 5);
    wait_list_drained(16'd12, 5000, "csr counters");
    wait_core(200);
    expect_register(REG_APPENDS, 32'd21, "csr APPENDS");
    expect_register(REG_CHUNK_WRITES, 32'(monitor.chunk_writes), "csr CHUNK_WRITES");
    flush_and_check(20000, "csr flush");
    end_checks("csr");
  endtask

  // WATCHDOG
  initial begin
    longint limit = 600000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (core_cycle >= limit);
    bench_fail($sformatf("watchdog: run %s exceeded %0d core cycles", test_name, limit));
  end

  initial begin
    int seed = 1;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    memory_map_defaults();
    case (test_name)
      "smoke":       run_smoke();
      "workload":    run_workload();
      "slot_thrash": run_slot_thrash();
      "victim_rotation": victim_rotation();
      "tracker_drop": tracker_drop();
      "desc_thrash": run_desc_thrash();
      "free_ring":   run_free_ring();
      "drain_stall": run_drain_stall();
      "flush":       run_flush();
      "axi_error":   run_axi_error();
      "core_reset":  run_core_reset();
      "mem_reset":   run_mem_reset();
      "resets":      run_resets();
      "csr":         run_csr();
      "bresp_burst", "ring_move", "desc_move", "flush_starved", "flush_held", "flush_sweep_starved",
      "flush_residual", "flush_release": ;
      default:       bench_fail({"unknown run ", test_name});
    endcase

    // Runs that follow another from a fresh start
    // Each is called from this one place, because every call site gets its own copy of the task in the
    // generated model.
    if (test_name == "axi_error" || test_name == "bresp_burst")
      run_bresp_burst();
    if (test_name == "free_ring" || test_name == "ring_move")
      run_ring_move();
    if (test_name == "free_ring" || test_name == "desc_move")
      run_desc_move();
    if (test_name == "flush" || test_name == "flush_starved")
      run_flush_starved();
    if (test_name == "flush" || test_name == "flush_held")
      run_flush_held();
    if (test_name == "flush" || test_name == "flush_sweep_starved")
      run_flush_sweep_starved();
    if (test_name == "flush" || test_name == "flush_residual")
      run_flush_residual();
    if (test_name == "flush" || test_name == "flush_release")
      run_flush_release();
    pass();
  end

endmodule
