// Four slot banks holding the rays of open and parked lines.
module slot_banks
  import quire_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                          clk,
  input  logic                          write_valid,
  input  logic [1:0]                    write_bank,
  input  logic [LINE_W-1:0]             write_line,
  input  logic [RAY_W-1:0]              write_ray,
  input  logic [PTR_W-1:0]              write_successor,
  input  logic [BANKS-1:0]               read_valid,
  input  logic [LINE_W-1:0]             read_line,
  output logic [BANKS-1:0][BEAT_W-1:0]   read_data
);

  // The chunk writer reads only banks that the append does not write in the same cycle. The
  // successor pointer rides above the ray, where the writer takes it from the first ray.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write_here;

    assign write_here = write_valid & (write_bank == 2'(b));

    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (write_here | read_valid[b]),
      .we    (write_here),
      .addr  (write_here ? write_line : read_line),
      .wdata ({{(BEAT_W - RAY_W - PTR_W){1'b0}}, write_successor, write_ray}),
      .rdata (read_data[b])
    );
  end

  assert property (@(posedge clk) !(write_valid & read_valid[write_bank]));

endmodule
