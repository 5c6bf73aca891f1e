// Port register and skid buffer of the append port.
module append_ingress
  import quire_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              append_valid,
  output logic              append_ready,
  input  logic [NODE_W-1:0] append_node,
  input  logic [RAY_W-1:0]  append_ray,
  input  logic              append_hold,
  input  logic              fatal_stop,
  output logic              out_valid,
  output logic [NODE_W-1:0] out_node,
  output logic [RAY_W-1:0]  out_ray,
  input  logic              out_take,
  output logic              ev_append
);

  logic              ready_q;
  logic              port_valid_q;
  logic [NODE_W-1:0] port_node_q;
  logic [RAY_W-1:0]  port_ray_q;
  logic              skid_valid_q;
  logic [NODE_W-1:0] skid_node_q;
  logic [RAY_W-1:0]  skid_ray_q;
  logic              accept;
  logic              port_valid_next;
  logic              skid_valid_next;
  logic              skid_load;
  logic              skid_write;

  assign accept = append_valid & append_ready;

  // OUTPUT SELECT
  // The skid entry is always older than the port register.
  assign out_valid = port_valid_q | skid_valid_q;
  assign out_node = skid_valid_q ? skid_node_q : port_node_q;
  assign out_ray = skid_valid_q ? skid_ray_q : port_ray_q;

  // OCCUPANCY
  // The skid data loads whether or not the port entry is taken, and only the
  // valid flag waits for the take, which arrives late from the hold.
  assign skid_load = port_valid_q & ~skid_valid_q & ~out_take & accept;
  assign skid_write = port_valid_q & ~skid_valid_q & accept;

  always_comb begin
    port_valid_next = port_valid_q;
    skid_valid_next = skid_valid_q;
    if (skid_valid_q) begin
      if (out_take) begin
        skid_valid_next = 1'b0;
      end
    end else if (out_take) begin
      port_valid_next = 1'b0;
    end
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end
    if (accept) begin
      port_valid_next = 1'b1;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ev_append <= 1'b0;
    end else begin
      ready_q <= ~append_hold & ~fatal_stop & ~(port_valid_next & skid_valid_next);
      port_valid_q <= port_valid_next;
      skid_valid_q <= skid_valid_next;
      ev_append <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_node_q <= append_node;
      port_ray_q <= append_ray;
    end
    if (skid_write) begin
      skid_node_q <= port_node_q;
      skid_ray_q <= port_ray_q;
    end
  end

  // Ready falls at once when the reset asserts.
  // The port closes at once with the reset, from a flop of its own rather than through the reset tree.
  logic port_open;

  port_gate u_port_close (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .open      (port_open)
  );

  assign append_ready = ready_q & port_open;

endmodule
