// Clock crossing between the core and the AXI4 side.
module mem_crossing #(
  parameter int COMMAND_DEPTH_LOG2 = 3,
  parameter int WRITE_DEPTH_LOG2 = 2,
  parameter int RESPONSE_DEPTH_LOG2 = 4,
  parameter int READ_DEPTH_LOG2 = 3
) (
  input  logic         test_enable,

  // CORE SIDE
  input  logic         clk,
  input  logic         rst,
  input  logic         mem_rst_in_core,

  input  logic         wcmd_valid,
  output logic         wcmd_ready,
  input  logic [1:0]   wcmd_id,
  input  logic [39:0]  wcmd_addr,
  input  logic [7:0]   wcmd_len,

  input  logic         wdat_valid,
  output logic         wdat_ready,
  input  logic [511:0] wdat_data,
  input  logic [63:0]  wdat_strb,
  input  logic         wdat_two,
  input  logic         wdat_last,

  output logic         bresp_valid,
  input  logic         bresp_ready,
  output logic [1:0]   bresp_id,
  output logic         bresp_error,

  input  logic         rcmd_valid,
  output logic         rcmd_ready,
  input  logic [1:0]   rcmd_id,
  input  logic [39:0]  rcmd_addr,
  input  logic [7:0]   rcmd_len,

  output logic         rdat_valid,
  input  logic         rdat_ready,
  output logic [1:0]   rdat_id,
  output logic [511:0] rdat_data,
  output logic         rdat_two,
  output logic         rdat_last,
  output logic         rdat_error,

  output logic         rd_error,
  output logic         wr_error,
  output logic         mem_reset_seen,

  // MEM SIDE
  input  logic         mem_clk,
  input  logic         mem_rst,
  input  logic         core_rst_in_mem,

  output logic         mem_wcmd_valid,
  input  logic         mem_wcmd_ready,
  output logic [1:0]   mem_wcmd_id,
  output logic [39:0]  mem_wcmd_addr,
  output logic [7:0]   mem_wcmd_len,

  output logic         mem_wbeat_valid,
  input  logic         mem_wbeat_ready,
  output logic [255:0] mem_wbeat_data,
  output logic [31:0]  mem_wbeat_strb,
  output logic         mem_wbeat_last,

  input  logic         mem_bresp_valid,
  input  logic [1:0]   mem_bresp_id,
  input  logic         mem_bresp_error,

  output logic         mem_rcmd_valid,
  input  logic         mem_rcmd_ready,
  output logic [1:0]   mem_rcmd_id,
  output logic [39:0]  mem_rcmd_addr,
  output logic [7:0]   mem_rcmd_len,

  input  logic         mem_rbeat_valid,
  input  logic [1:0]   mem_rbeat_id,
  input  logic [255:0] mem_rbeat_data,
  input  logic         mem_rbeat_last,
  input  logic         mem_rbeat_error
);

  localparam int COMMAND_W = 50;
  localparam int WRITE_W = 578;
  localparam int RESPONSE_W = 3;
  localparam int READ_W = 517;

  // RESET CONTROL
  // Each half stops at once when either reset is seen. The half whose own
  // reset starts clears its pointers only four cycles later, after the other
  // half has seen that reset through its synchronizer and stopped too, so no
  // live side ever samples a pointer that jumps by more than one Gray step.
  logic core_stop;
  logic core_clear;
  logic [3:0] core_reset_age;
  logic mem_stop;
  logic mem_clear;
  logic [3:0] mem_reset_age;

  always_ff @(posedge clk)
    core_reset_age <= {core_reset_age[2:0], rst};

  always_ff @(posedge mem_clk)
    mem_reset_age <= {mem_reset_age[2:0], mem_rst};

  assign core_stop = rst | mem_rst_in_core;
  assign core_clear = (rst & core_reset_age[3]) | mem_rst_in_core;
  assign mem_stop = mem_rst | core_rst_in_mem;
  assign mem_clear = (mem_rst & mem_reset_age[3]) | core_rst_in_mem;

  // WRITE COMMANDS
  logic wcmd_space;
  logic mem_wcmd_present;

  async_fifo #(.WIDTH(COMMAND_W), .DEPTH_LOG2(COMMAND_DEPTH_LOG2)) u_wcmd_fifo (
    .test_enable (test_enable),
    .wr_clk      (clk),
    .wr_clear    (core_clear),
    .wr_valid    (wcmd_valid & ~core_stop),
    .wr_ready    (wcmd_space),
    .wr_data     ({wcmd_id, wcmd_addr, wcmd_len}),
    .rd_clk      (mem_clk),
    .rd_clear    (mem_clear),
    .rd_valid    (mem_wcmd_present),
    .rd_ready    (mem_wcmd_ready & ~mem_stop),
    .rd_data     ({mem_wcmd_id, mem_wcmd_addr, mem_wcmd_len})
  );

  assign wcmd_ready = wcmd_space & ~core_stop;
  assign mem_wcmd_valid = mem_wcmd_present & ~mem_stop;

  // WRITE DATA
  // Pairs cross whole and leave as single beats: beat 0 first, then beat 1
  // when the pair holds two.
  logic wdat_space;
  logic mem_pair_present;
  logic [511:0] mem_pair_data;
  logic [63:0] mem_pair_strb;
  logic mem_pair_two;
  logic mem_pair_last;
  logic mem_second_beat;
  logic mem_beat_taken;
  logic mem_pair_done;

  async_fifo #(.WIDTH(WRITE_W), .DEPTH_LOG2(WRITE_DEPTH_LOG2)) u_wdat_fifo (
    .test_enable (test_enable),
    .wr_clk      (clk),
    .wr_clear    (core_clear),
    .wr_valid    (wdat_valid & ~core_stop),
    .wr_ready    (wdat_space),
    .wr_data     ({wdat_last, wdat_two, wdat_strb, wdat_data}),
    .rd_clk      (mem_clk),
    .rd_clear    (mem_clear),
    .rd_valid    (mem_pair_present),
    .rd_ready    (mem_pair_done),
    .rd_data     ({mem_pair_last, mem_pair_two, mem_pair_strb, mem_pair_data})
  );

  assign wdat_ready = wdat_space & ~core_stop;

  assign mem_wbeat_valid = mem_pair_present & ~mem_stop;
  assign mem_beat_taken = mem_wbeat_valid & mem_wbeat_ready;
  assign mem_pair_done = mem_beat_taken & (mem_second_beat | ~mem_pair_two);
  assign mem_wbeat_data = mem_second_beat ? mem_pair_data[511:256] : mem_pair_data[255:0];
  assign mem_wbeat_strb = mem_second_beat ? mem_pair_strb[63:32] : mem_pair_strb[31:0];
  assign mem_wbeat_last = mem_pair_last & (mem_second_beat | ~mem_pair_two);

  always_ff @(posedge mem_clk)
    if (mem_clear)
      mem_second_beat <= 1'b0;
    else if (mem_beat_taken)
      mem_second_beat <= mem_pair_two & ~mem_second_beat;

  // WRITE RESPONSES
  logic bresp_space;
  logic bresp_present;

  async_fifo #(.WIDTH(RESPONSE_W), .DEPTH_LOG2(RESPONSE_DEPTH_LOG2)) u_bresp_fifo (
    .test_enable (test_enable),
    .wr_clk      (mem_clk),
    .wr_clear    (mem_clear),
    .wr_valid    (mem_bresp_valid & ~mem_stop),
    .wr_ready    (bresp_space),
    .wr_data     ({mem_bresp_id, mem_bresp_error}),
    .rd_clk      (clk),
    .rd_clear    (core_clear),
    .rd_valid    (bresp_present),
    .rd_ready    (bresp_ready & ~core_stop),
    .rd_data     ({bresp_id, bresp_error})
  );

  assign bresp_valid = bresp_present & ~core_stop;

  // READ COMMANDS
  logic rcmd_space;
  logic mem_rcmd_present;

  async_fifo #(.WIDTH(COMMAND_W), .DEPTH_LOG2(COMMAND_DEPTH_LOG2)) u_rcmd_fifo (
    .test_enable (test_enable),
    .wr_clk      (clk),
    .wr_clear    (core_clear),
    .wr_valid    (rcmd_valid & ~core_stop),
    .wr_ready    (rcmd_space),
    .wr_data     ({rcmd_id, rcmd_addr, rcmd_len}),
    .rd_clk      (mem_clk),
    .rd_clear    (mem_clear),
    .rd_valid    (mem_rcmd_present),
    .rd_ready    (mem_rcmd_ready & ~mem_stop),
    .rd_data     ({mem_rcmd_id, mem_rcmd_addr, mem_rcmd_len})
  );

  assign rcmd_ready = rcmd_space & ~core_stop;
  assign mem_rcmd_valid = mem_rcmd_present & ~mem_stop;

  // READ DATA PAIRS
  // A beat that is not the last of its burst waits in the held register for
  // its partner. Only ID 0 has bursts longer than one beat, so a beat of
  // another ID that arrives meanwhile is a last beat and crosses alone.
  logic held_valid;
  logic [1:0] held_id;
  logic [255:0] held_data;
  logic held_error;
  logic rbeat_in;
  logic rbeat_pairs;
  logic rbeat_alone;
  logic rdat_space;
  logic rdat_push;
  logic [READ_W-1:0] rdat_entry;
  logic rdat_present;

  assign rbeat_in = mem_rbeat_valid & ~mem_stop;
  assign rbeat_pairs = rbeat_in & held_valid & (mem_rbeat_id == held_id);
  assign rbeat_alone = rbeat_in & mem_rbeat_last & ~rbeat_pairs;
  assign rdat_push = rbeat_pairs | rbeat_alone;

  always_ff @(posedge mem_clk)
    if (mem_clear)
      held_valid <= 1'b0;
    else if (rbeat_pairs)
      held_valid <= 1'b0;
    else if (rbeat_in & ~mem_rbeat_last)
      held_valid <= 1'b1;

  always_ff @(posedge mem_clk)
    if (rbeat_in & ~mem_rbeat_last & ~rbeat_pairs) begin
      held_id <= mem_rbeat_id;
      held_data <= mem_rbeat_data;
      held_error <= mem_rbeat_error;
    end

  always_comb begin
    if (rbeat_pairs)
      rdat_entry = {mem_rbeat_id, mem_rbeat_last, 1'b1, held_error | mem_rbeat_error, mem_rbeat_data, held_data};
    else
      rdat_entry = {mem_rbeat_id, 1'b1, 1'b0, mem_rbeat_error, 256'd0, mem_rbeat_data};
  end

  async_fifo #(.WIDTH(READ_W), .DEPTH_LOG2(READ_DEPTH_LOG2)) u_rdat_fifo (
    .test_enable (test_enable),
    .wr_clk      (mem_clk),
    .wr_clear    (mem_clear),
    .wr_valid    (rdat_push),
    .wr_ready    (rdat_space),
    .wr_data     (rdat_entry),
    .rd_clk      (clk),
    .rd_clear    (core_clear),
    .rd_valid    (rdat_present),
    .rd_ready    (rdat_ready & ~core_stop),
    .rd_data     ({rdat_id, rdat_last, rdat_two, rdat_error, rdat_data})
  );

  assign rdat_valid = rdat_present & ~core_stop;

  // CORE STATUS PULSES
  // A mem reset that is already on when the core leaves reset is part of a
  // joint reset and does not count as seen.
  logic mem_reset_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_error <= 1'b0;
      wr_error <= 1'b0;
      mem_reset_seen <= 1'b0;
      mem_reset_before <= 1'b1;
    end else begin
      rd_error <= rdat_valid & rdat_ready & rdat_error;
      wr_error <= bresp_valid & bresp_ready & bresp_error;
      mem_reset_seen <= mem_rst_in_core & ~mem_reset_before;
      mem_reset_before <= mem_rst_in_core;
    end
  end

  // CHECKS
  // The AXI4 side accepts every response, so the response FIFOs must never
  // be full when one arrives.
  assert property (@(posedge mem_clk) mem_stop | ~mem_bresp_valid | bresp_space);
  assert property (@(posedge mem_clk) mem_stop | ~rdat_push | rdat_space);
  assert property (@(posedge mem_clk) mem_stop | ~rbeat_in | ~held_valid | (mem_rbeat_id == held_id) | mem_rbeat_last);

endmodule
