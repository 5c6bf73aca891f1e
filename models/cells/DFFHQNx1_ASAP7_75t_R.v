// Simulation model of the kit flip-flop with inverted output.
module DFFHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  QN
);

  always @(posedge CLK)
    QN <= ~D;

endmodule
