// Output enable that closes at once when reset asserts and opens on a clock edge.
module port_gate (
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  output logic open
);

  // SETN takes the reset before its copy flops, so QN clears as soon as the
  // pin falls. D takes the unit's copy, so QN reads 1 from the first edge at
  // which the unit's flops see the release.
  DFFASRHQNx1_ASAP7_75t_R u_gate (
    .CLK    (clk),
    .D      (rst),
    .RESETN (1'b1),
    .SETN   (~rst_early),
    .QN     (open)
  );

endmodule
