module probe_drain;
  `define TRACKER quire_rlm_tb.dut.u_drain_tracker
  `define STREAMS quire_rlm_tb.dut.u_drain_streams
  `define BUFFER quire_rlm_tb.dut.u_read_buffer
  `define CACHE quire_rlm_tb.dut.u_append_pipeline.u_descriptor_cache

  // COUNTERS
  longint refused_events, sweep_inserts, sweep_refills, sweep_refills_before_flush;
  bit     refused [1024];
  longint arrival_meets_read, staged_then_arrival, bypasses;
  longint decrements;
  longint pin_wait_cycles, pin_result_on_busy_bus, pin_result_on_beat0;
  longint round_names_taken, round_names_owned, round_end_names_taken;
  longint long_pins, normal_ends;
  longint ring_max;
  longint push_three_full, push_fifo_three_beats, push_two_full;
  longint three_busy_cycles, three_busy_nonempty_offered;
  longint resets_seen, resets_with_beats, resets_with_beats_after_stop;
  longint threshold_clamped;
  bit     rst_last = 1;

  always @(posedge `STREAMS.clk) begin
    if (!`STREAMS.rst) begin
      // row 6, a count write refused by a full tracker, later refilled by the sweep
      if (`TRACKER.event_valid && `TRACKER.event_hit == '0 && `TRACKER.event_count >= `TRACKER.drain_min
          && !`TRACKER.event_insert) begin
        refused_events++;
        refused[{`TRACKER.event_set, `TRACKER.event_way}] = 1;
      end
      if (`TRACKER.candidate_insert) begin
        sweep_inserts++;
        if (refused[{`TRACKER.candidate_set, `TRACKER.candidate_way}]) begin
          sweep_refills++;
          if (!`TRACKER.flush_active)
            sweep_refills_before_flush++;
          refused[{`TRACKER.candidate_set, `TRACKER.candidate_way}] = 0;
        end
      end

      // row 9, a pair arrives while the egress wants a ring read
      if (`BUFFER.rd_chunk_valid && `BUFFER.read_wanted)
        arrival_meets_read++;
      if (`BUFFER.staged_valid && `BUFFER.rd_chunk_valid)
        staged_then_arrival++;
      if (`BUFFER.bypass)
        bypasses++;

      // row 18, per-chunk decrements
      if (`STREAMS.cnt_dec_valid && `STREAMS.cnt_dec_ready)
        decrements++;

      // row 31, pin result waits for the pointer bus
      if (`STREAMS.pin_result_valid && !`STREAMS.pin_write)
        pin_wait_cycles++;
      if (`STREAMS.pin_req && `STREAMS.pin_done && (`STREAMS.first_pair || `STREAMS.answer_valid || `STREAMS.parked_issue))
        pin_result_on_busy_bus++;
      if (`STREAMS.pin_req && `STREAMS.pin_done && `STREAMS.first_pair)
        pin_result_on_beat0++;

      // row 32, round result naming the entry just taken or an owned entry
      if (`TRACKER.take_last && `TRACKER.level3_eligible && `TRACKER.level3_index == `TRACKER.take_last_index)
        round_names_taken++;
      if (`TRACKER.take_last && `TRACKER.group_last && `TRACKER.best_high[16]
          && `TRACKER.best_high_index == `TRACKER.take_last_index)
        round_end_names_taken++;
      if (`TRACKER.level3_eligible && `TRACKER.entry_owned[`TRACKER.level3_index])
        round_names_owned++;

      // row 33, lists longer than one stream reads
      if (`STREAMS.pin_req && `STREAMS.pin_done && `STREAMS.pin_ok && `STREAMS.pin_count > 16'd63)
        long_pins++;
      if (`STREAMS.release_valid && !`STREAMS.release_drop)
        normal_ends++;

      // row 34, chunk ring
      if (`STREAMS.order_count + `STREAMS.done_count > ring_max)
        ring_max = `STREAMS.order_count + `STREAMS.done_count;

      // row 35, push with three entries holding beats
      if (`BUFFER.pair_push && `BUFFER.fifo_mask[0] != 0 && `BUFFER.fifo_mask[1] != 0 && `BUFFER.fifo_mask[2] != 0)
        push_three_full++;
      if (`BUFFER.pair_push && (`BUFFER.fifo_mask[0] != 0) + (`BUFFER.fifo_mask[1] != 0) + (`BUFFER.fifo_mask[2] != 0) == 2)
        push_two_full++;
      if (`BUFFER.pair_push && `BUFFER.fifo_count == 3)
        push_fifo_three_beats++;
      if (`BUFFER.fifo_mask[0] != 0 && `BUFFER.fifo_mask[1] != 0 && `BUFFER.fifo_mask[2] != 0) begin
        three_busy_cycles++;
        if (`BUFFER.push_valid && `BUFFER.push_mask != 0)
          three_busy_nonempty_offered++;
      end

      // row 12, threshold below 4 clamped
      if (quire_rlm_tb.dut.u_csr_block.drain_threshold < 16'd4 && `TRACKER.cfg_drain_threshold == 16'd4)
        threshold_clamped++;
    end

    // row 37, core reset with beats left in the egress FIFO
    if (`STREAMS.rst && !rst_last) begin
      resets_seen++;
      if (`BUFFER.fifo_mask[0] != 0 || `BUFFER.fifo_mask[1] != 0 || `BUFFER.fifo_mask[2] != 0) begin
        resets_with_beats++;
        if (quire_rlm_tb.dut.fatal_stop)
          resets_with_beats_after_stop++;
      end
    end
    rst_last = `STREAMS.rst;
  end

  final begin
    $display("PROBE row6 refused_events=%0d sweep_inserts=%0d sweep_refills=%0d sweep_refills_before_flush=%0d",
             refused_events, sweep_inserts, sweep_refills, sweep_refills_before_flush);
    $display("PROBE row9 arrival_meets_read=%0d staged_then_arrival=%0d bypasses=%0d",
             arrival_meets_read, staged_then_arrival, bypasses);
    $display("PROBE row18 decrements=%0d", decrements);
    $display("PROBE row31 pin_wait_cycles=%0d pin_result_on_busy_bus=%0d pin_result_on_beat0=%0d", pin_wait_cycles,
             pin_result_on_busy_bus, pin_result_on_beat0);
    $display("PROBE row32 round_names_taken=%0d round_end_names_taken=%0d round_names_owned=%0d", round_names_taken,
             round_end_names_taken, round_names_owned);
    $display("PROBE row33 long_pins=%0d normal_ends=%0d", long_pins, normal_ends);
    $display("PROBE row34 ring_max=%0d", ring_max);
    $display("PROBE row35 push_three_full=%0d push_two_full=%0d push_fifo_three_beats=%0d", push_three_full, push_two_full,
             push_fifo_three_beats);
    $display("PROBE row35 three_busy_cycles=%0d three_busy_nonempty_pair=%0d", three_busy_cycles, three_busy_nonempty_offered);
    $display("PROBE row37 resets_seen=%0d resets_with_beats=%0d resets_with_beats_after_stop=%0d",
             resets_seen, resets_with_beats, resets_with_beats_after_stop);
    $display("PROBE row12 threshold_clamped_cycles=%0d", threshold_clamped);
  end
endmodule

bind quire_rlm_tb probe_drain u_probe_drain();
