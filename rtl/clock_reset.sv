// Clock roots, cfg clock divider and reset synchronizers.
module clock_reset #(
  parameter int CORE_COPIES = 1
) (
  input  logic core_clk,
  input  logic mem_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic mem_rst_n,

  output logic core_root_clk,
  output logic mem_root_clk,
  output logic cfg_root_clk,
  output logic cfg_clk_out,
  output logic cfg_phase,

  output logic [CORE_COPIES-1:0] core_rst,
  output logic core_rst_early,
  output logic mem_rst,
  output logic core_rst_in_mem,
  output logic mem_rst_in_core
);

  // CLOCK ROOTS
  clk_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  clk_mux u_mem_mux (
    .clk0    (mem_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (mem_root_clk)
  );

  // CORE RESET
  logic core_sync_rst;

  reset_sync u_core_sync (
    .clk   (core_root_clk),
    .rst_n (core_rst_n),
    .rst   (core_sync_rst)
  );

  // CFG DIVIDER
  // The divider stops low while the synchronizer holds reset and restarts
  // with it. The core_rst copies fall three core cycles later, on a core edge
  // at which cfg_clk falls, so the core and cfg flops both see the release
  // first on the next rising cfg edge, four core cycles after the restart.
  logic cfg_divide;
  logic [1:0] release_count;
  logic release_hold;

  // The divide flop clears asynchronously with the synchronizer, so
  // cfg_clk_out falls as soon as core_rst_n does. QN feeds D, so it toggles.
  DFFASRHQNx1_ASAP7_75t_R u_cfg_divide (
    .CLK    (core_root_clk),
    .D      (cfg_divide),
    .RESETN (1'b1),
    .SETN   (~core_sync_rst),
    .QN     (cfg_divide)
  );

  // The hold ends one cycle early, because the copies below add a cycle.
  always_ff @(posedge core_root_clk)
    if (core_sync_rst) begin
      release_count <= 2'd0;
      release_hold <= 1'b1;
    end else begin
      if (release_count != 2'd2)
        release_count <= release_count + 2'd1;
      release_hold <= release_count != 2'd2;
    end

  // assertion passes straight from the synchronizer, release waits for the hold
  assign core_rst_early = core_sync_rst | release_hold;

  // CORE RESET COPIES
  // One registered copy per unit keeps the synchronizer and the hold off the
  // long reset nets. The copies are kept apart, so synthesis does not merge
  // them back into one flop. They assert one core edge after the pin.
  for (genvar i = 0; i < CORE_COPIES; i++) begin : g_core_copy
    (* keep *) logic copy_q;

    (* keep *) always_ff @(posedge core_root_clk)
      copy_q <= core_rst_early;

    assign core_rst[i] = copy_q;
  end

  // Core flops that feed cfg flops load only while this is high, so they
  // change on falling cfg edges and are stable at every rising one.
  assign cfg_phase = cfg_divide;

  clk_buf u_cfg_buf (
    .clk_in  (cfg_divide),
    .clk_out (cfg_clk_out)
  );

  clk_mux u_cfg_mux (
    .clk0    (cfg_clk_out),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_root_clk)
  );

  // MEM RESET
  reset_sync u_mem_sync (
    .clk   (mem_root_clk),
    .rst_n (mem_rst_n),
    .rst   (mem_rst)
  );

  // RESETS IN THE OTHER DOMAIN
  // The pins pass through plain synchronizers, so both edges are synchronous
  // in the other domain.
  logic core_rst_n_in_mem;
  logic mem_rst_n_in_core;

  sync_2ff u_core_to_mem (
    .clk   (mem_root_clk),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_rst_n_in_mem)
  );

  sync_2ff u_mem_to_core (
    .clk   (core_root_clk),
    .clear (1'b0),
    .d     (mem_rst_n),
    .q     (mem_rst_n_in_core)
  );

  assign core_rst_in_mem = ~core_rst_n_in_mem;
  assign mem_rst_in_core = ~mem_rst_n_in_core;

endmodule
