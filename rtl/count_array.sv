// Chunk counts of the cached descriptors with read-modify-write and forwarding.
module count_array
  import quire_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        open_read,
  input  logic [SET_W-1:0]            open_set,
  input  logic                        advance,
  input  logic [1:0]                  a3_way,
  output logic                        a3_valid_next,
  output logic [WAYS-1:0]             a3_max_next,
  input  logic                        inc_valid,
  input  logic                        install_valid,
  input  logic [SET_W-1:0]            install_set,
  input  logic [1:0]                  install_way,
  input  logic [CNT_W-1:0]            install_count,
  input  logic                        cache_read,
  input  logic                        cache_read_other,   // the cache's read when no opening reads
  input  logic [SET_W-1:0]            cache_set,
  output logic [WAYS-1:0][CNT_W-1:0]  cache_counts,
  input  logic                        cnt_dec_valid,
  input  logic [SET_W-1:0]            cnt_dec_set,
  input  logic [1:0]                  cnt_dec_way,
  output logic                        cnt_dec_ready,
  output logic                        cnt_dec_idle,
  input  logic                        sweep_req,
  input  logic [SET_W-1:0]            sweep_set,
  output logic                        sweep_ack,
  output logic                        sweep_valid,
  output logic [SET_W-1:0]            sweep_result_set,
  output logic [WAYS-1:0][CNT_W-1:0]  sweep_count,
  output logic                        cnt_event_valid,
  output logic [SET_W-1:0]            cnt_event_set,
  output logic [1:0]                  cnt_event_way,
  output logic [CNT_W-1:0]            cnt_event_count
);

  typedef logic [WAYS-1:0][CNT_W-1:0] count_word_t;

  // Replace one count of a word when a write to the same set lands.
  function automatic count_word_t forward(input count_word_t word, input logic [SET_W-1:0] set,
                                          input logic write, input logic [SET_W-1:0] write_set,
                                          input logic [1:0] write_way, input logic [CNT_W-1:0] write_count);
    count_word_t result;
    result = word;
    for (int w = 0; w < WAYS; w++) begin
      if (write & (write_set == set) & (write_way == 2'(w))) begin
        result[w] = write_count;
      end
    end
    return result;
  endfunction

  // READ PORT
  logic             dec_wait_q;           // a decrement waits for the read port
  logic [SET_W-1:0] dec_set_q;
  logic [1:0]       dec_way_q;
  logic [1:0]       hold_valid_q;         // decrements with their count, waiting for the write port
  logic [SET_W-1:0] hold_set_q [2];
  logic [1:0]       hold_way_q [2];
  logic [CNT_W-1:0] hold_count_q [2];
  logic             dec_read;
  logic             read_dec_q;
  logic             sweep_read;
  logic [SET_W-1:1] read_row;

  // The opening read comes late from the slot match, so the other readers
  // are arbitrated without it and the opening read picks last. A decrement
  // read starts only while the data stage and the hold queue have room for
  // it between them, because its count is captured in the next cycle.
  logic                        dec_read_other;
  logic                        sweep_read_other;
  logic                        enable_other;
  (* keep *) logic [SET_W-1:0] set_other;   // kept, so the late opening read meets one multiplexer

  assign dec_read_other = dec_wait_q & ~cache_read_other & ~hold_valid_q[1] & ~(read_dec_q & hold_valid_q[0]);
  assign sweep_read_other = sweep_req & ~cache_read_other & ~dec_read_other;
  assign enable_other = cache_read_other | dec_read_other | sweep_read_other;

  always_comb begin
    if (cache_read_other) begin
      set_other = cache_set;
    end else if (dec_read_other) begin
      set_other = dec_set_q;
    end else begin
      set_other = sweep_set;
    end
  end

  assign dec_read = dec_read_other & ~open_read;
  assign sweep_read = sweep_read_other & ~open_read;
  assign sweep_ack = sweep_read;
  assign read_row = open_read ? open_set[SET_W-1:1] : set_other[SET_W-1:1];

  // WRITE PORT
  // The append increment never waits, the fill install runs only while appends are held,
  // and a decrement takes the port when both are idle.
  logic             write_valid;
  logic [SET_W-1:0] write_set;
  logic [1:0]       write_way;
  logic [CNT_W-1:0] write_count;
  logic             dec_write;

  logic             a3_valid_q;
  logic [SET_W-1:0] a3_set_q;
  count_word_t      a3_word_q;

  assign dec_write = hold_valid_q[0] & ~inc_valid & ~install_valid;

  always_comb begin
    write_valid = inc_valid | install_valid | dec_write;
    if (inc_valid) begin
      write_set = a3_set_q;
      write_way = a3_way;
      write_count = a3_word_q[a3_way] + 1'b1;
    end else if (install_valid) begin
      write_set = install_set;
      write_way = install_way;
      write_count = install_count;
    end else begin
      write_set = hold_set_q[0];
      write_way = hold_way_q[0];
      write_count = hold_count_q[0] - 1'b1;
    end
  end

  // MACROS
  logic                      data_bank;       // bank and set of the read whose data is out
  logic [SET_W-1:0]          data_set;
  logic [1:0][WAYS*CNT_W-1:0] bank_data;
  count_word_t               read_raw;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                  bank_write;
    logic [WAYS*CNT_W-1:0] write_mask;

    // Each bank's mask is gated by its own write, so no mask net spans both macros.
    assign bank_write = write_valid & (write_set[0] == 1'(b));

    always_comb begin
      write_mask = '0;
      for (int w = 0; w < WAYS; w++) begin
        write_mask[w*CNT_W +: CNT_W] = {CNT_W{bank_write & (write_way == 2'(w))}};
      end
    end

    regfile_128x64 u_regfile (
      .clk   (clk),
      .ren   (open_read ? open_set[0] == 1'(b) : enable_other & (set_other[0] == 1'(b))),
      .raddr (read_row),
      .rdata (bank_data[b]),
      .wen   (bank_write),
      .waddr (write_set[SET_W-1:1]),
      .wdata ({WAYS{write_count}}),
      .wmask (write_mask)
    );
  end

  assign read_raw = bank_data[data_bank];

  // FORWARDING
  // A read returns the word before a write to its address in the same cycle, so the read data
  // takes the write of the read cycle (the event register) and then the write of this cycle.
  // In an install cycle the only reader is the eviction, which needs the count it replaces, so
  // the install itself is not forwarded.
  count_word_t read_word;

  assign read_word = forward(forward(read_raw, data_set, cnt_event_valid, cnt_event_set,
                                     cnt_event_way, cnt_event_count),
                             data_set, write_valid & ~install_valid, write_set, write_way, write_count);
  assign cache_counts = read_word;

  logic read_open_q;
  logic read_sweep_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_open_q <= 1'b0;
      read_dec_q <= 1'b0;
      read_sweep_q <= 1'b0;
      cnt_event_valid <= 1'b0;
    end else begin
      read_open_q <= open_read;
      read_dec_q <= dec_read;
      read_sweep_q <= sweep_read;
      cnt_event_valid <= write_valid;
    end
  end

  // The read set is registered from both candidates and picked behind the flops, which keeps
  // these registers off the late opening select.
  logic [SET_W-1:0] open_set_q;
  logic [SET_W-1:0] other_set_q;

  always_ff @(posedge clk) begin
    open_set_q <= open_set;
    other_set_q <= set_other;
  end

  assign data_set = read_open_q ? open_set_q : other_set_q;
  assign data_bank = data_set[0];

  always_ff @(posedge clk) begin
    cnt_event_set <= write_set;
    cnt_event_way <= write_way;
    cnt_event_count <= write_count;
  end

  // A2 AND A3 COUNTS
  // The counts of an opening append follow every write until it leaves A3.
  logic             a2_valid_q;
  logic [SET_W-1:0] a2_set_q;
  count_word_t      a2_word_q;
  count_word_t      a2_word;
  count_word_t      a3_held;
  count_word_t      a3_word;
  logic [WAYS-1:0]  a3_max_q;

  assign a2_word = read_open_q ? read_word
                 : forward(a2_word_q, a2_set_q, write_valid, write_set, write_way, write_count);
  assign a3_held = forward(a3_word_q, a3_set_q, write_valid, write_set, write_way, write_count);
  assign a3_word = advance ? a2_word : a3_held;

  // MAXIMUM FLAGS
  // The flags are formed from compares of registered counts and sets, and the write of this
  // cycle only picks among them, so no flag waits for the write multiplexer or the adder. An
  // increment reaches the maximum from one below it, and a decrement wraps to it from zero.
  logic            inc_at_max;
  logic            install_at_max;
  logic            dec_at_max;
  logic            event_at_max;
  logic [WAYS-1:0] read_max;
  logic [WAYS-1:0] a2_held_max;
  logic [WAYS-1:0] a2_max;
  logic [WAYS-1:0] a3_held_max;

  assign inc_at_max = a3_word_q[a3_way] == COUNT_MAX - 1'b1;
  assign install_at_max = install_count == COUNT_MAX;
  assign dec_at_max = hold_count_q[0] == '0;
  assign event_at_max = cnt_event_count == COUNT_MAX;

  // Flag of one way of a word at a set, after a write of this cycle from each source
  function automatic logic max_after(input logic word_max, input logic [SET_W-1:0] set, input logic [1:0] way,
                                     input logic inc, input logic install, input logic dec,
                                     input logic [SET_W-1:0] inc_set, input logic [1:0] inc_way,
                                     input logic [SET_W-1:0] install_set_in, input logic [1:0] install_way_in,
                                     input logic [SET_W-1:0] dec_set, input logic [1:0] dec_way,
                                     input logic inc_max, input logic install_max, input logic dec_max);
    if (inc & (inc_set == set) & (inc_way == way)) begin
      return inc_max;
    end else if (install & (install_set_in == set) & (install_way_in == way)) begin
      return install_max;
    end else if (dec & (dec_set == set) & (dec_way == way)) begin
      return dec_max;
    end
    return word_max;
  endfunction

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic raw_max;

      // the data of a read takes the event register first, and then an increment or a decrement
      raw_max = read_raw[w] == COUNT_MAX;
      if (cnt_event_valid & (cnt_event_set == data_set) & (cnt_event_way == 2'(w))) begin
        raw_max = event_at_max;
      end
      read_max[w] = max_after(raw_max, data_set, 2'(w), inc_valid & ~install_valid, 1'b0, dec_write,
                              a3_set_q, a3_way, install_set, install_way, hold_set_q[0], hold_way_q[0],
                              inc_at_max, install_at_max, dec_at_max);
      a2_held_max[w] = max_after(a2_word_q[w] == COUNT_MAX, a2_set_q, 2'(w), inc_valid, install_valid, dec_write,
                                 a3_set_q, a3_way, install_set, install_way, hold_set_q[0], hold_way_q[0],
                                 inc_at_max, install_at_max, dec_at_max);
      a3_held_max[w] = max_after(a3_word_q[w] == COUNT_MAX, a3_set_q, 2'(w), inc_valid, install_valid, dec_write,
                                 a3_set_q, a3_way, install_set, install_way, hold_set_q[0], hold_way_q[0],
                                 inc_at_max, install_at_max, dec_at_max);
    end
  end

  assign a2_max = read_open_q ? read_max : a2_held_max;

  // The hold copies in the pipeline load the next A3 flags. The hold picks
  // between the flags of both words, so it drives four selects rather than
  // the select of every count bit ahead of the compares.
  always_comb begin
    a3_valid_next = ~rst & (advance ? a2_valid_q : a3_valid_q);
    for (int w = 0; w < WAYS; w++) begin
      a3_max_next[w] = ~rst & (advance ? a2_max[w] : a3_held_max[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid_q <= 1'b0;
    end else if (advance) begin
      a2_valid_q <= open_read;
    end
    a3_valid_q <= a3_valid_next;
    a3_max_q <= a3_max_next;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a2_set_q <= open_set;
      a3_set_q <= a2_set_q;
    end
    a2_word_q <= a2_word;
    a3_word_q <= a3_word;
  end

  logic at_max;

  assign at_max = a3_valid_q & a3_max_q[a3_way];

  // DECREMENTS
  // A decrement is read in the cycle after its handshake at the earliest, takes its count in the data
  // cycle and then waits in the hold queue. Every queued count follows the writes to its set and way.
  logic             dec_accept;
  logic             dec_wait_next;
  logic [CNT_W-1:0] hold_now [2];
  logic [CNT_W-1:0] data_count;
  logic             shift_valid;
  logic             keep_valid;

  assign dec_accept = cnt_dec_valid & cnt_dec_ready;
  assign dec_wait_next = dec_accept | (dec_wait_q & ~dec_read);
  assign data_count = read_word[dec_way_q];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (write_valid & (write_set == hold_set_q[e]) & (write_way == hold_way_q[e])) begin
        hold_now[e] = write_count;
      end else begin
        hold_now[e] = hold_count_q[e];
      end
    end
  end

  // Queue entries after the pop of this cycle
  assign shift_valid = dec_write ? hold_valid_q[1] : hold_valid_q[0];
  assign keep_valid = ~dec_write & hold_valid_q[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_wait_q <= 1'b0;
      hold_valid_q <= '0;
      cnt_dec_ready <= 1'b0;
      cnt_dec_idle <= 1'b0;
    end else begin
      dec_wait_q <= dec_wait_next;
      hold_valid_q[0] <= shift_valid | read_dec_q;
      hold_valid_q[1] <= keep_valid | (shift_valid & read_dec_q);
      cnt_dec_ready <= ~dec_wait_next;
      cnt_dec_idle <= ~dec_wait_next & ~dec_read & ~shift_valid & ~read_dec_q;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_accept) begin
      dec_set_q <= cnt_dec_set;
      dec_way_q <= cnt_dec_way;
    end
    if (dec_write & hold_valid_q[1]) begin
      hold_set_q[0] <= hold_set_q[1];
      hold_way_q[0] <= hold_way_q[1];
      hold_count_q[0] <= hold_now[1];
    end else if (~hold_valid_q[0] | dec_write) begin
      hold_set_q[0] <= dec_set_q;
      hold_way_q[0] <= dec_way_q;
      hold_count_q[0] <= data_count;
    end else begin
      hold_count_q[0] <= hold_now[0];
    end
    if (keep_valid) begin
      hold_count_q[1] <= hold_now[1];
    end else if (read_dec_q) begin
      hold_set_q[1] <= dec_set_q;
      hold_way_q[1] <= dec_way_q;
      hold_count_q[1] <= data_count;
    end
  end

  // SWEEP RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= read_sweep_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_sweep_q) begin
      sweep_result_set <= data_set;
      sweep_count <= read_word;
    end
  end

  // CHECKS
  logic [WAYS-1:0] word_max_next;   // flags compared on the forwarded words

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      word_max_next[w] = ~rst & (advance ? a2_word[w] == COUNT_MAX : a3_held[w] == COUNT_MAX);
    end
  end

  assert property (@(posedge clk) rst | (a3_max_next == word_max_next));
  assert property (@(posedge clk) rst | ~(read_dec_q & hold_valid_q[1] & ~dec_write));
  assert property (@(posedge clk) rst | (!(inc_valid & install_valid)));
  assert property (@(posedge clk) rst | ~(inc_valid) | (~at_max));
  assert property (@(posedge clk) rst | (!(open_read & cache_read)));
  assert property (@(posedge clk) rst | ~(install_valid) | (~read_open_q & ~read_dec_q & ~read_sweep_q));

endmodule
