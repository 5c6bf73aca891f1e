// Drain port register with a skid buffer behind it.
module drain_egress
  import quire_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              test_enable,
  input  logic              fatal_stop,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [NODE_W-1:0] in_node,
  input  logic [RAY_W-1:0]  in_ray,
  output logic              drain_valid,
  input  logic              drain_ready,
  output logic [NODE_W-1:0] drain_node,
  output logic [RAY_W-1:0]  drain_ray,
  output logic              egress_empty,
  output logic              ev_drain
);

  logic              port_valid;
  logic [NODE_W-1:0] port_node;
  logic [RAY_W-1:0]  port_ray;
  logic              skid_valid;
  logic [NODE_W-1:0] skid_node;
  logic [RAY_W-1:0]  skid_ray;
  logic              accept;
  logic              taken;

  // HANDSHAKES
  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;
  // The port closes at once with the reset, from a flop of its own rather than through the reset tree.
  logic port_open;

  port_gate u_port_close (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .open      (port_open)
  );

  assign drain_valid = port_valid && port_open && !fatal_stop;
  assign taken = drain_valid && drain_ready;

  // PORT AND SKID REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!port_valid || taken) begin
      if (skid_valid) begin
        port_valid <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        port_valid <= accept;
      end
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  logic port_clk;
  logic skid_clk;

  cg_cell u_port_gate (
    .clk         (clk),
    .enable      ((!port_valid || taken) && (skid_valid || accept)),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  cg_cell u_skid_gate (
    .clk         (clk),
    .enable      (accept && port_valid && !taken),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_node <= skid_valid ? skid_node : in_node;
    port_ray <= skid_valid ? skid_ray : in_ray;
  end

  always_ff @(posedge skid_clk) begin
    skid_node <= in_node;
    skid_ray <= in_ray;
  end

  assign drain_node = port_node;
  assign drain_ray = port_ray;

  // STATUS
  assign egress_empty = !port_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drain <= 1'b0;
    end else begin
      ev_drain <= taken;
    end
  end

endmodule
