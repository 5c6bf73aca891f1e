// Clock buffer cell that carries a generated clock.
module clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_buf (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
