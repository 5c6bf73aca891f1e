// Simulation model of the fakeregfile_128x64 two-port macro.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // READ PORT
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  // WRITE PORT
  // A read of the address written on the same edge returns the old word.
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
