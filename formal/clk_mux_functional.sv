// Clock multiplexer of a root with test_mode low, as in functional mode.
module clk_mux_functional (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  clk_mux u_mux (
    .clk0    (clk0),
    .clk1    (clk1),
    .select  (1'b0),
    .clk_out (clk_out)
  );

endmodule
