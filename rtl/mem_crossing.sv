// Clock crossing between the core and the AXI4 side.
module mem_crossing #(
  parameter int COMMAND_DEPTH_LOG2 = 2,
  parameter int WRITE_DEPTH_LOG2 = 2,
  parameter int RESPONSE_DEPTH_LOG2 = 5,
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
  localparam int READ_W = 260;
  localparam int READ_SLOTS = 1 << READ_DEPTH_LOG2;
  localparam int READ_PTR_W = READ_DEPTH_LOG2 + 1;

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

  async_fifo #(.WIDTH(COMMAND_W), .DEPTH_LOG2(COMMAND_DEPTH_LOG2), .READY_REGISTERED(1)) u_wcmd_fifo (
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
    .rd_data     ({mem_wcmd_id, mem_wcmd_addr, mem_wcmd_len}),
    .rd_index    (),
    .rd_entries  ()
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
  logic [WRITE_DEPTH_LOG2-1:0] mem_pair_index;
  logic [(1 << WRITE_DEPTH_LOG2)-1:0][WRITE_W-1:0] mem_pair_entries;

  async_fifo #(.WIDTH(WRITE_W), .DEPTH_LOG2(WRITE_DEPTH_LOG2), .READY_REGISTERED(1)) u_wdat_fifo (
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
    .rd_data     ({mem_pair_last, mem_pair_two, mem_pair_strb, mem_pair_data}),
    .rd_index    (mem_pair_index),
    .rd_entries  (mem_pair_entries)
  );

  assign wdat_ready = wdat_space & ~core_stop;

  assign mem_wbeat_valid = mem_pair_present & ~mem_stop;
  assign mem_beat_taken = mem_wbeat_valid & mem_wbeat_ready;
  assign mem_pair_done = mem_beat_taken & (mem_second_beat | ~mem_pair_two);
  // The beat is chosen from all eight halves in one AND-OR, which saves the
  // 2:1 select behind the pair multiplexer.
  always_comb begin
    mem_wbeat_data = '0;
    mem_wbeat_strb = '0;
    for (int i = 0; i < (1 << WRITE_DEPTH_LOG2); i++) begin
      mem_wbeat_data = mem_wbeat_data
                     | (mem_pair_entries[i][255:0] & {256{mem_pair_index == WRITE_DEPTH_LOG2'(i) & ~mem_second_beat}})
                     | (mem_pair_entries[i][511:256] & {256{mem_pair_index == WRITE_DEPTH_LOG2'(i) & mem_second_beat}});
      mem_wbeat_strb = mem_wbeat_strb
                     | (mem_pair_entries[i][543:512] & {32{mem_pair_index == WRITE_DEPTH_LOG2'(i) & ~mem_second_beat}})
                     | (mem_pair_entries[i][575:544] & {32{mem_pair_index == WRITE_DEPTH_LOG2'(i) & mem_second_beat}});
    end
  end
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
    .rd_data     ({bresp_id, bresp_error}),
    .rd_index    (),
    .rd_entries  ()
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
    .rd_data     ({mem_rcmd_id, mem_rcmd_addr, mem_rcmd_len}),
    .rd_index    (),
    .rd_entries  ()
  );

  assign rcmd_ready = rcmd_space & ~core_stop;
  assign mem_rcmd_valid = mem_rcmd_present & ~mem_stop;

  // READ DATA
  // Beats cross one per slot, as they come from AXI4. The core side reads
  // two neighbouring slots at once and forms the pairs.
  logic [READ_PTR_W-1:0] beat_write_bin;
  logic [READ_PTR_W-1:0] beat_write_gray;
  logic [READ_PTR_W-1:0] beat_write_gray_in_core;
  logic [READ_PTR_W-1:0] beat_write_bin_in_core;
  logic [READ_PTR_W-1:0] beat_read_bin;
  logic [READ_SLOTS-1:0] beat_read_onehot;   // slot of beat_read_bin
  logic [READ_PTR_W-1:0] beat_write_next;
  logic rbeat_in;

  assign rbeat_in = mem_rbeat_valid & ~mem_stop;
  assign beat_write_next = beat_write_bin + 1'b1;

  always_ff @(posedge mem_clk)
    if (mem_clear) begin
      beat_write_bin <= '0;
      beat_write_gray <= '0;
    end else if (rbeat_in) begin
      beat_write_bin <= beat_write_next;
      beat_write_gray <= (beat_write_next >> 1) ^ beat_write_next;
    end

  logic [READ_W-1:0] beat_slot [READ_SLOTS];

  for (genvar i = 0; i < READ_SLOTS; i++) begin : g_beat_slot
    logic slot_clk;
    logic [READ_W-1:0] slot_q;

    cg_cell u_gate (
      .clk         (mem_clk),
      .enable      (rbeat_in & (beat_write_bin[READ_DEPTH_LOG2-1:0] == READ_DEPTH_LOG2'(i))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot_q <= {mem_rbeat_id, mem_rbeat_last, mem_rbeat_error, mem_rbeat_data};

    assign beat_slot[i] = slot_q;
  end

  sync_2ff #(.WIDTH(READ_PTR_W)) u_beat_sync (
    .clk   (clk),
    .clear (core_clear),
    .d     (beat_write_gray),
    .q     (beat_write_gray_in_core)
  );

  for (genvar i = 0; i < READ_PTR_W; i++) begin : g_gray_to_bin
    assign beat_write_bin_in_core[i] = ^beat_write_gray_in_core[READ_PTR_W-1:i];
  end

  // PAIRS ON THE CORE SIDE
  // Only ID 0 has bursts longer than one beat, and its beats come in order,
  // so an ID 0 beat seen with no beat parked is the first of a pair. A first
  // beat whose partner is not yet in the next slot is parked, which frees
  // its slot and lets single beats of other IDs pass it.
  logic [READ_PTR_W-1:0] beats_waiting;
  logic have_one;
  logic have_two;
  logic [READ_SLOTS-1:0] first_select;
  logic [READ_SLOTS-1:0] second_select;
  logic [3:0] first_flags;
  logic [3:0] second_flags;
  logic first_chunk;
  logic second_chunk;
  logic parked_valid;
  logic [255:0] parked_data;
  logic parked_error;
  logic pair_parked;
  logic pair_direct;
  logic single;
  logic park;
  logic read_take;

  assign beats_waiting = beat_write_bin_in_core - beat_read_bin;
  assign have_one = beats_waiting != '0;
  assign have_two = beats_waiting[READ_PTR_W-1:1] != '0;

  // The flag selects come from a one-hot copy of the read pointer, so no
  // decoder sits ahead of the valid and ID the arbiter registers.
  for (genvar i = 0; i < READ_SLOTS; i++) begin : g_select
    assign first_select[i] = beat_read_onehot[i];
    assign second_select[i] = beat_read_onehot[(i + READ_SLOTS - 1) % READ_SLOTS];
  end

  // The slot multiplexers are AND-OR trees over one-hot selects, which map
  // to fewer cells than trees of 2:1 selects.
  always_comb begin
    first_flags = '0;
    second_flags = '0;
    for (int i = 0; i < READ_SLOTS; i++) begin
      first_flags = first_flags | (beat_slot[i][READ_W-1:256] & {4{first_select[i]}});
      second_flags = second_flags | (beat_slot[i][READ_W-1:256] & {4{second_select[i]}});
    end
  end

  assign first_chunk = first_flags[3:2] == 2'd0;
  assign second_chunk = second_flags[3:2] == 2'd0;

  assign pair_parked = parked_valid & have_one & first_chunk;
  assign pair_direct = ~parked_valid & have_two & first_chunk & second_chunk;
  assign single = have_one & ~first_chunk;
  assign park = ~parked_valid & have_one & first_chunk & ~(have_two & second_chunk);
  assign read_take = rdat_ready & ~core_stop;

  // Neighbouring slots lie in different banks (even and odd slot numbers),
  // so each half of the pair picks from two bank outputs.
  logic [READ_DEPTH_LOG2-2:0] even_row;
  logic [READ_DEPTH_LOG2-2:0] odd_row;
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic first_odd;

  assign first_odd = beat_read_bin[0];
  assign odd_row = beat_read_bin[READ_DEPTH_LOG2-1:1];
  assign even_row = odd_row + (READ_DEPTH_LOG2-1)'(first_odd);

  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int j = 0; j < READ_SLOTS / 2; j++) begin
      even_data = even_data | (beat_slot[2 * j][255:0] & {256{even_row == (READ_DEPTH_LOG2-1)'(j)}});
      odd_data = odd_data | (beat_slot[2 * j + 1][255:0] & {256{odd_row == (READ_DEPTH_LOG2-1)'(j)}});
    end
  end

  // The data selects leave out have_one, which comes late from the pointer
  // synchronizer. Without a beat, rdat_valid is 0 and the data is not used.
  logic parked_first;

  assign parked_first = parked_valid & first_chunk;

  assign rdat_data[255:0] = (parked_data & {256{parked_first}})
                          | (even_data & {256{~parked_first & ~first_odd}})
                          | (odd_data & {256{~parked_first & first_odd}});
  assign rdat_data[511:256] = (even_data & {256{parked_first ^ first_odd}})
                            | (odd_data & {256{~(parked_first ^ first_odd)}});

  always_ff @(posedge clk)
    if (core_clear) begin
      beat_read_bin <= '0;
      beat_read_onehot <= READ_SLOTS'(1);
      parked_valid <= 1'b0;
    end else if (read_take) begin
      beat_read_bin <= beat_read_bin + READ_PTR_W'(have_one) + READ_PTR_W'(pair_direct);
      if (pair_direct)
        beat_read_onehot <= {beat_read_onehot[READ_SLOTS-3:0], beat_read_onehot[READ_SLOTS-1:READ_SLOTS-2]};
      else if (have_one)
        beat_read_onehot <= {beat_read_onehot[READ_SLOTS-2:0], beat_read_onehot[READ_SLOTS-1]};
      if (park)
        parked_valid <= 1'b1;
      else if (pair_parked)
        parked_valid <= 1'b0;
    end

  // a parked beat is taken from the lower half, which shows the first beat
  // whenever a park is possible
  logic parked_clk;

  cg_cell u_parked_gate (
    .clk         (clk),
    .enable      (read_take & park),
    .test_enable (test_enable),
    .gated_clk   (parked_clk)
  );

  always_ff @(posedge parked_clk) begin
    parked_data <= rdat_data[255:0];
    parked_error <= first_flags[0];
  end

  assign rdat_valid = (pair_parked | pair_direct | single) & ~core_stop;
  assign rdat_id = first_flags[3:2];
  assign rdat_two = pair_parked | pair_direct;
  assign rdat_last = pair_direct ? second_flags[1] : first_flags[1];
  assign rdat_error = first_flags[0] | (pair_parked & parked_error) | (pair_direct & second_flags[0]);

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
  // The AXI4 side accepts every response, so the response FIFO must never
  // be full when one arrives, and no read beat may land on a slot that the
  // core side has not yet read. The second check compares pointers of both
  // clocks and serves simulation alone.
  assert property (@(posedge mem_clk) mem_stop | ~mem_bresp_valid | bresp_space);
  assert property (@(posedge mem_clk) mem_stop | core_stop | ~rbeat_in
                   | (READ_PTR_W'(beat_write_bin - beat_read_bin) < READ_PTR_W'(READ_SLOTS)));

endmodule
