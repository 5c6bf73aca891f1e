// Reset synchronizer, asserted asynchronously and released on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_n;
  logic released;

  // STAGES
  // The first stage is reset (QN high) and shifts in a one, which reads as
  // QN low. The second stage is set (QN low) and copies ~QN of the first, so
  // it reads high once the release has passed both stages. Using both
  // asynchronous pins keeps the stages free of inverters.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (released)
  );

  assign rst = ~released;

endmodule
