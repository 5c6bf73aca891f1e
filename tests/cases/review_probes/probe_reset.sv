module probe_reset;
  `define TOP quire_rlm_tb.dut
  `define CSR quire_rlm_tb.dut.u_csr_block

  // COUNTERS
  longint cfg_edges_in_reset, resets_with_cfg_edge, offers_in_reset;
  longint gate_opens_cfg, gate_opens_append, gate_opens_drain;
  longint closed_ready_cfg;
  bit     edge_this_reset = 0;
  bit     rst_last = 0;
  bit     cfg_open_last = 0, append_open_last = 0, drain_open_last = 0;

  // rows 8 and 17, cfg edges during a core reset
  always @(posedge `TOP.cfg_root_clk) begin
    if (`TOP.core_rst[0]) begin
      cfg_edges_in_reset++;
      edge_this_reset = 1;
      if ((`CSR.awready_q || `CSR.wready_q || `CSR.arready_q) && !`CSR.port_open)
        closed_ready_cfg++;
      if ((`CSR.s_axil_awvalid || `CSR.s_axil_wvalid || `CSR.s_axil_arvalid) && !`CSR.port_open)
        offers_in_reset++;
    end
    if (`CSR.port_open && !cfg_open_last)
      gate_opens_cfg++;
    cfg_open_last = `CSR.port_open;
  end

  // row 36, port gates opening after a reset
  always @(posedge `TOP.clk) begin
    if (`TOP.core_rst[0] && !rst_last)
      edge_this_reset = 0;
    if (!`TOP.core_rst[0] && rst_last && edge_this_reset)
      resets_with_cfg_edge++;
    rst_last = `TOP.core_rst[0];
    if (`TOP.u_append_pipeline.u_ingress.port_open && !append_open_last)
      gate_opens_append++;
    append_open_last = `TOP.u_append_pipeline.u_ingress.port_open;
    if (`TOP.u_drain_egress.port_open && !drain_open_last)
      gate_opens_drain++;
    drain_open_last = `TOP.u_drain_egress.port_open;
  end

  final begin
    $display("PROBE row8 cfg_edges_in_reset=%0d resets_with_cfg_edge=%0d", cfg_edges_in_reset, resets_with_cfg_edge);
    $display("PROBE row17 ready_reg_high_while_closed=%0d offers_while_closed=%0d", closed_ready_cfg, offers_in_reset);
    $display("PROBE row36 gate_opens cfg=%0d append=%0d drain=%0d", gate_opens_cfg, gate_opens_append, gate_opens_drain);
  end
endmodule

bind quire_rlm_tb probe_reset u_probe_reset();
