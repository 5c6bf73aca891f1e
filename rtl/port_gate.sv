// Output enable that closes at once when reset asserts and opens on a clock edge.
module port_gate (
  input  logic clk,
  input  logic rst,
  output logic open
);

  // SETN clears QN as soon as rst rises. QN follows ~D, so it reads 1 from the first edge with rst low.
  DFFASRHQNx1_ASAP7_75t_R u_gate (
    .CLK    (clk),
    .D      (rst),
    .RESETN (1'b1),
    .SETN   (~rst),
    .QN     (open)
  );

endmodule
