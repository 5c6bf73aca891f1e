module probe_mem;
  `define MASTER quire_rlm_tb.dut.u_axi_master
  `define CROSS quire_rlm_tb.dut.u_mem_crossing
  `define ARBITER quire_rlm_tb.dut.u_memory_arbiter
  `define ALLOC quire_rlm_tb.dut.u_chunk_allocator
  `define FLUSH quire_rlm_tb.dut.u_flush_sequencer

  // MEM SIDE COUNTERS
  longint core_resets_in_mem, core_resets_in_flight, core_resets_writes_in_flight, core_resets_busy_cycle;
  longint discarded_b, discarded_b_desc, discarded_r;
  longint mem_resets, mem_resets_in_flight;
  longint refill_same_cycle;
  longint resets_burst_open, resets_burst_open_more_beats, dropped_unsent_beats;
  bit     core_rst_last = 0;
  bit     mem_rst_last = 0;
  bit     activity_last = 0;

  always @(posedge `MASTER.clk) begin
    // rows 7, 16, 20 and 24, core reset seen by the mem side
    if (`MASTER.core_rst_in_mem && !core_rst_last && !`MASTER.rst) begin
      core_resets_in_mem++;
      if (`MASTER.write_count != 0 || `MASTER.read_count != 0)
        core_resets_in_flight++;
      if (`MASTER.write_count != 0)
        core_resets_writes_in_flight++;
      if (activity_last)
        core_resets_busy_cycle++;
      if (`MASTER.bursts_open != 0) begin
        resets_burst_open++;
        if (`MASTER.beat_count != 0 || `MASTER.bursts_complete != 0)
          resets_burst_open_more_beats++;
      end
    end
    if (!`MASTER.rst && `MASTER.ring_drop && `MASTER.beat_count != 0)
      dropped_unsent_beats++;
    if (!`MASTER.rst && `MASTER.draining) begin
      if (`MASTER.b_valid_q) begin
        discarded_b++;
        if (`MASTER.b_id_q == 2'd1)
          discarded_b_desc++;
      end
      if (`MASTER.r_valid_q)
        discarded_r++;
    end
    if (`MASTER.rst && !mem_rst_last) begin
      mem_resets++;
      if (`MASTER.write_count != 0 || `MASTER.read_count != 0)
        mem_resets_in_flight++;
    end
    activity_last = `MASTER.aw_load || `MASTER.ar_load || `MASTER.b_valid_q || `MASTER.r_valid_q;
    core_rst_last = `MASTER.core_rst_in_mem;
    mem_rst_last = `MASTER.rst;

    // row 23, beat taken into a full ring in the cycle a slot empties
    if (!`MASTER.stop && `MASTER.beat_take && `MASTER.beat_count == 3'd4 && `MASTER.w_load)
      refill_same_cycle++;
  end

  // AXI4 ERROR CODES BY ID
  longint r_codes [4][4], b_codes [4][4];

  always @(posedge quire_rlm_tb.mem_clk) begin
    if (quire_rlm_tb.rvalid && quire_rlm_tb.rready)
      r_codes[quire_rlm_tb.rid][quire_rlm_tb.rresp]++;
    if (quire_rlm_tb.bvalid && quire_rlm_tb.bready)
      b_codes[quire_rlm_tb.bid][quire_rlm_tb.bresp]++;
  end

  // row 22, eight R beats in eight mem cycles that carry all three IDs, and the longest run of beats
  int     window_ids [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  longint three_ids_in_eight, two_ids_in_eight, run_length, run_max;

  always @(posedge quire_rlm_tb.mem_clk) begin
    int counts [3];
    counts = '{0, 0, 0};
    for (int k = 7; k > 0; k--)
      window_ids[k] = window_ids[k - 1];
    window_ids[0] = (quire_rlm_tb.rvalid && quire_rlm_tb.rready) ? int'(quire_rlm_tb.rid) : -1;
    run_length = window_ids[0] >= 0 ? run_length + 1 : 0;
    if (run_length > run_max)
      run_max = run_length;
    foreach (window_ids[k])
      if (window_ids[k] >= 0 && window_ids[k] < 3)
        counts[window_ids[k]]++;
    if (counts[0] + counts[1] + counts[2] == 8) begin
      if (counts[0] >= 4 && counts[1] > 0 && counts[2] > 0)
        three_ids_in_eight++;
      if (counts[0] >= 4 && counts[1] + counts[2] > 0)
        two_ids_in_eight++;
    end
  end

  // CORE SIDE COUNTERS
  longint read_max, read_five, parks, singles_past_park, singles;
  longint r_errors [4], b_errors [4];
  longint desc_beats, flush_table_beats;
  longint refill_waits_for_b, refills_with_spill_open, refills, spills;
  bit     refill_wait_last = 0;

  // The pointers hold random values until the first reset has acted.
  bit     cross_reset_seen = 0;

  always @(posedge `CROSS.clk) begin
    if (`CROSS.rst)
      cross_reset_seen = 1;
    if (!`CROSS.rst && cross_reset_seen) begin
      // row 22, read crossing occupancy and parked first beats
      if (`CROSS.beats_waiting > read_max)
        read_max = `CROSS.beats_waiting;
      if (`CROSS.beats_waiting >= 5)
        read_five++;
      if (`CROSS.park && `CROSS.read_take)
        parks++;
      if (`CROSS.single && `CROSS.read_take)
        singles++;
      if (`CROSS.single && `CROSS.parked_valid && `CROSS.read_take)
        singles_past_park++;

      // row 11, error responses by ID
      if (`ARBITER.rdat_valid && `ARBITER.rdat_error)
        r_errors[`ARBITER.rdat_id]++;
      if (`ARBITER.bresp_valid && `ARBITER.bresp_error)
        b_errors[`ARBITER.bresp_id]++;

      // row 25, registered table answers taken by the flush
      if (`FLUSH.table_rdat_valid) begin
        desc_beats++;
        if (quire_rlm_tb.dut.flush_busy)
          flush_table_beats++;
      end

      // row 5, a refill that must wait for the B of its spill
      if (!`ALLOC.refill_busy && `ALLOC.refill_count == 0 && `ALLOC.fresh_left == 0
          && `ALLOC.fifo_count < 9'd32 && `ALLOC.ring_acked == `ALLOC.ring_read
          && `ALLOC.ring_write != `ALLOC.ring_read) begin
        if (!refill_wait_last)
          refill_waits_for_b++;
        refill_wait_last = 1;
      end else
        refill_wait_last = 0;
      if (`ALLOC.refill_take)
        refills++;
      if (`ALLOC.spill_done)
        spills++;
      if (`ALLOC.refill_take && `ALLOC.spill_outstanding != 0)
        refills_with_spill_open++;
    end
  end

  final begin
    $display("PROBE row7 core_resets_in_mem=%0d in_flight=%0d discarded_b=%0d discarded_r=%0d mem_resets=%0d mem_resets_in_flight=%0d",
             core_resets_in_mem, core_resets_in_flight, discarded_b, discarded_r, mem_resets, mem_resets_in_flight);
    $display("PROBE row16 core_resets_in_flight=%0d after_busy_mem_cycle=%0d", core_resets_in_flight, core_resets_busy_cycle);
    $display("PROBE row20 core_resets_writes_in_flight=%0d discarded_b_desc=%0d", core_resets_writes_in_flight, discarded_b_desc);
    $display("PROBE row22 read_max=%0d read_five_or_more=%0d parks=%0d singles=%0d singles_past_park=%0d",
             read_max, read_five, parks, singles, singles_past_park);
    $display("PROBE row22 three_ids_in_eight=%0d chunk_and_other_in_eight=%0d longest_beat_run=%0d", three_ids_in_eight,
             two_ids_in_eight, run_max);
    $display("PROBE row23 refill_same_cycle=%0d", refill_same_cycle);
    $display("PROBE row24 resets_burst_open=%0d with_later_beats=%0d dropped_unsent_beats=%0d",
             resets_burst_open, resets_burst_open_more_beats, dropped_unsent_beats);
    $display("PROBE row25 desc_beats=%0d flush_table_beats=%0d", desc_beats, flush_table_beats);
    $display("PROBE row11 r_errors=%0d,%0d,%0d b_errors=%0d,%0d,%0d", r_errors[0], r_errors[1], r_errors[2],
             b_errors[0], b_errors[1], b_errors[2]);
    $display("PROBE row5 refill_waits_for_b=%0d refills_with_spill_open=%0d refills=%0d spills=%0d", refill_waits_for_b,
             refills_with_spill_open, refills, spills);
    for (int id = 0; id < 3; id++)
      $display("PROBE row11 id%0d r_slverr=%0d r_decerr=%0d r_exokay=%0d b_slverr=%0d b_decerr=%0d b_exokay=%0d", id,
               r_codes[id][2], r_codes[id][3], r_codes[id][1], b_codes[id][2], b_codes[id][3], b_codes[id][1]);
  end
endmodule

bind quire_rlm_tb probe_mem u_probe_mem();
