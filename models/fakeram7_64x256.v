// Simulation model of the fakeram7_64x256 single-port macro.
module fakeram7_64x256 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [5:0]     addr_in,
  input  wire [255:0]   wd_in,
  output reg  [255:0]   rd_out
);

  reg [255:0] memory [0:63];

  // one operation per enabled edge, read data held until the next read
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
