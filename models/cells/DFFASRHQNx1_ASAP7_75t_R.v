// Simulation model of the kit flip-flop with asynchronous set and reset.
module DFFASRHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output reg  QN
);

  // SETN low gives QN low and wins over RESETN, as in the Liberty view
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

endmodule
