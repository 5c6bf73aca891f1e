`timescale 1ns/1ps
module axil_master (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import quire_tb_pkg::*;

  localparam int TIMEOUT = 2000;   // cfg cycles for one transfer

  typedef struct {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        bready;
    logic        rready;
  } slave_t;

  int     ready_delay_max = 2;     // random cfg cycles before BREADY or RREADY
  real    write_time;              // ns of the cfg edge at which the last write's AW and W were both in
  slave_t seen;                    // slave outputs sampled just before the last cfg edge

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
  end

  // cfg_clk_out comes from a register on core_clk, so its edge is found from the core_clk edge that makes it.
  // The slave outputs are sampled half a core cycle before that edge, and new inputs are driven just after it.
  task automatic cfg_edge(output slave_t sample);
    forever begin
      @(negedge core_clk);
      sample.awready = awready;
      sample.wready = wready;
      sample.bvalid = bvalid;
      sample.bresp = bresp;
      sample.arready = arready;
      sample.rvalid = rvalid;
      sample.rdata = rdata;
      sample.rresp = rresp;
      sample.bready = bready;
      sample.rready = rready;
      @(posedge core_clk);
      #0.02;
      if (cfg_clk)
        break;
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    bit aw_done = 0;
    bit w_done = 0;
    int order = int'($urandom % 3);
    int wait_cycles = 0;
    cfg_edge(seen);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = order != 2;
    wvalid = order != 1;
    while (!(aw_done && w_done)) begin
      logic aw_taken = awvalid && 1'b1;
      logic w_taken = wvalid && 1'b1;
      cfg_edge(seen);
      if (aw_taken && seen.awready) begin
        aw_done = 1;
        awvalid = 0;
      end else if (!aw_done)
        awvalid = 1;
      if (w_taken && seen.wready) begin
        w_done = 1;
        wvalid = 0;
      end else if (!w_done)
        wvalid = 1;
      if (++wait_cycles > TIMEOUT)
        bench_fail($sformatf("AXI4-Lite write to %h not accepted", address));
    end
    write_time = $realtime;
    repeat ($urandom % (ready_delay_max + 1)) cfg_edge(seen);
    bready = 1;
    do begin
      cfg_edge(seen);
      if (++wait_cycles > TIMEOUT)
        bench_fail($sformatf("AXI4-Lite write to %h got no response", address));
    end while (!seen.bvalid);
    bready = 0;
    if (seen.bresp != 2'b00)
      bench_fail($sformatf("AXI4-Lite write to %h answered %b", address, seen.bresp));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int wait_cycles = 0;
    cfg_edge(seen);
    araddr = address;
    arvalid = 1;
    do begin
      cfg_edge(seen);
      if (++wait_cycles > TIMEOUT)
        bench_fail($sformatf("AXI4-Lite read of %h not accepted", address));
    end while (!seen.arready);
    arvalid = 0;
    repeat ($urandom % (ready_delay_max + 1)) cfg_edge(seen);
    rready = 1;
    do begin
      cfg_edge(seen);
      if (++wait_cycles > TIMEOUT)
        bench_fail($sformatf("AXI4-Lite read of %h got no data", address));
    end while (!seen.rvalid);
    rready = 0;
    data = seen.rdata;
    if (seen.rresp != 2'b00)
      bench_fail($sformatf("AXI4-Lite read of %h answered %b", address, seen.rresp));
  endtask

  // A read whose ARVALID is already up when the clock starts, to take the first edge after a core reset.
  task automatic read_at_restart(logic [11:0] address, output logic [31:0] data, output int edges);
    int wait_cycles = 0;
    araddr = address;
    arvalid = 1;
    edges = 0;
    do begin
      cfg_edge(seen);
      edges++;
      if (++wait_cycles > TIMEOUT)
        bench_fail($sformatf("AXI4-Lite read of %h not accepted after reset", address));
    end while (!seen.arready);
    arvalid = 0;
    rready = 1;
    do begin
      cfg_edge(seen);
      if (++wait_cycles > TIMEOUT)
        bench_fail($sformatf("AXI4-Lite read of %h got no data after reset", address));
    end while (!seen.rvalid);
    rready = 0;
    data = seen.rdata;
    if (seen.rresp != 2'b00)
      bench_fail($sformatf("AXI4-Lite read of %h answered %b", address, seen.rresp));
  endtask

  // SLAVE OUTPUT CHECKS
  initial begin
    slave_t now;
    logic b_held = 0;
    logic r_held = 0;
    bit reset_seen = 0;
    slave_t held;
    forever begin
      cfg_edge(now);
      if (!core_rst_n || !reset_seen) begin
        reset_seen = reset_seen || !core_rst_n;
        b_held = 0;
        r_held = 0;
        continue;
      end
      if (b_held && (!now.bvalid || now.bresp != held.bresp))
        bench_fail("AXI4-Lite B changed before BREADY");
      if (r_held && (!now.rvalid || now.rdata != held.rdata || now.rresp != held.rresp))
        bench_fail("AXI4-Lite R changed before RREADY");
      b_held = now.bvalid && !now.bready;
      r_held = now.rvalid && !now.rready;
      held = now;
    end
  end

endmodule
