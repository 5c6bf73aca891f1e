// Asynchronous FIFO with Gray pointers, read straight from its storage.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3,
  parameter bit READY_REGISTERED = 0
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
  output logic [WIDTH-1:0] rd_data,
  output logic [DEPTH_LOG2-1:0]        rd_index,
  output logic [(1 << DEPTH_LOG2)-1:0][WIDTH-1:0] rd_entries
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
  logic push;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] full_pattern;

  assign full_pattern = {~read_gray_in_write[PTR_W-1:PTR_W-2], read_gray_in_write[PTR_W-3:0]};
  assign push = wr_valid & wr_ready;
  assign write_bin_next = write_bin + 1'b1;

  // A registered ready compares the write pointer after this cycle's push with the read pointer seen in
  // this cycle. The read pointer only advances, so the flag may show a free entry one cycle late but never
  // shows one that is not there. Only a writer that can wait may use it.
  if (READY_REGISTERED) begin : g_ready_q
    logic [PTR_W-1:0] write_gray_after;
    logic ready_q;

    assign write_gray_after = push ? (write_bin_next >> 1) ^ write_bin_next : write_gray;

    always_ff @(posedge wr_clk)
      if (wr_clear)
        ready_q <= 1'b1;
      else
        ready_q <= write_gray_after != full_pattern;

    assign wr_ready = ready_q;
  end else begin : g_ready
    assign wr_ready = write_gray != full_pattern;
  end

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= (write_bin_next >> 1) ^ write_bin_next;
    end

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
    assign rd_entries[i] = entry_data;
  end

  sync_2ff #(.WIDTH(PTR_W)) u_read_sync (
    .clk   (wr_clk),
    .clear (wr_clear),
    .d     (read_gray),
    .q     (read_gray_in_write)
  );

  // READ SIDE
  // The oldest entry is read in place. Its slot stays out of the writer's
  // reach until the read pointer has passed it and crossed back.
  logic pop;
  logic [PTR_W-1:0] read_bin_next;

  assign rd_valid = read_gray != write_gray_in_read;
  assign pop = rd_valid & rd_ready;
  assign read_bin_next = read_bin + 1'b1;
  assign rd_index = read_bin[DEPTH_LOG2-1:0];

  // The read multiplexer is an AND-OR over the entries with a one-hot
  // select, which maps to fewer cells than a tree of 2:1 selects.
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++)
      rd_data = rd_data | (storage[i] & {WIDTH{read_bin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i)}});
  end

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin <= read_bin_next;
      read_gray <= (read_bin_next >> 1) ^ read_bin_next;
    end

  sync_2ff #(.WIDTH(PTR_W)) u_write_sync (
    .clk   (rd_clk),
    .clear (rd_clear),
    .d     (write_gray),
    .q     (write_gray_in_read)
  );

endmodule
