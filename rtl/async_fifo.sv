// Asynchronous FIFO with Gray pointers and a registered head entry.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             test_enable,

  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_in_write;
  logic [PTR_W-1:0] write_gray_in_read;

  // WRITE SIDE
  logic full;
  logic push;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] write_gray_next;
  logic [PTR_W-1:0] full_pattern;

  assign push = wr_valid & ~full;
  assign write_bin_next = write_bin + PTR_W'(push);
  assign write_gray_next = (write_bin_next >> 1) ^ write_bin_next;
  assign full_pattern = {~read_gray_in_write[PTR_W-1:PTR_W-2], read_gray_in_write[PTR_W-3:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_bin <= '0;
      write_gray <= '0;
      full <= 1'b0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_gray_next;
      full <= write_gray_next == full_pattern;
    end
  end

  assign wr_ready = ~full;

  // STORAGE
  // Each entry has its own clock gate, opened for the cycle that writes it,
  // so the storage needs no hold multiplexers.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    cg_cell u_gate (
      .clk         (wr_clk),
      .enable      (push & (write_bin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_data <= wr_data;

    assign storage[i] = entry_data;
  end

  sync_2ff #(.WIDTH(PTR_W)) u_read_sync (
    .clk   (wr_clk),
    .clear (wr_clear),
    .d     (read_gray),
    .q     (read_gray_in_write)
  );

  // READ SIDE
  // An entry leaves the storage when it is copied into the head register,
  // so its slot is free while the head waits for rd_ready.
  logic available;
  logic load;
  logic [PTR_W-1:0] read_bin_next;

  assign available = read_gray != write_gray_in_read;
  assign load = available & (~rd_valid | rd_ready);
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_bin <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (load) begin
        read_bin <= read_bin_next;
        read_gray <= (read_bin_next >> 1) ^ read_bin_next;
      end
      if (load)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;
    end
  end

  logic head_clk;

  cg_cell u_head_gate (
    .clk         (rd_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    rd_data <= storage[read_bin[DEPTH_LOG2-1:0]];

  sync_2ff #(.WIDTH(PTR_W)) u_write_sync (
    .clk   (rd_clk),
    .clear (rd_clear),
    .d     (write_gray),
    .q     (write_gray_in_read)
  );

endmodule
