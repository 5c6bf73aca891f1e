// Four-way descriptor cache with field-merging write buffer, victim table and pins.
module descriptor_cache
  import quire_pkg::*;
#(
  parameter int BUFFER_DEPTH = 8,
  parameter int VICTIM_DEPTH = 4,
  parameter int PIN_DEPTH = STREAMS
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [ADDR_W-1:20]          cfg_desc_base,
  input  logic                        a1_read,
  input  logic                        a1_touch_read,
  input  logic                        a1_touch,
  input  logic [WAYS-1:0]             a1_mask,
  input  logic [NODE_W-1:0]           a1_node,
  input  logic                        advance,
  output logic                        miss_wait_next,
  output logic [1:0]                  a3_way,
  output logic [WAYS-1:0]             a3_way_select_next,
  output logic [PTR_W-1:0]            a3_tail,
  input  logic                        a3_commit,
  input  logic [PTR_W-1:0]            a3_new_tail,
  output logic                        buffer_room_next,
  input  logic                        alloc_ready_ge2,
  input  logic [PTR_W-1:0]            alloc_ptr,
  output logic                        fill_pop,
  output logic                        count_install_valid,
  output logic [SET_W-1:0]            count_install_set,
  output logic [1:0]                  count_install_way,
  output logic [CNT_W-1:0]            count_install_count,
  output logic                        count_read,
  output logic                        count_read_other,
  output logic [SET_W-1:0]            count_read_set,
  input  logic [WAYS-1:0][CNT_W-1:0]  count_read_counts,
  input  logic                        count_dec_idle,
  output logic                        way_evict_valid,
  output logic [SET_W-1:0]            way_evict_set,
  output logic [1:0]                  way_evict_way,
  input  logic                        sweep_ack,
  input  logic [SET_W-1:0]            sweep_set,
  output logic [WAYS-1:0]             sweep_way_valid,
  input  logic                        sweep_result_valid,
  input  logic [SET_W-1:0]            sweep_result_set,
  input  logic [WAYS-1:0][CNT_W-1:0]  sweep_result_count,
  input  logic                        release_enable,     // flush with an opening starved in A3
  output logic                        tail_free_valid,
  output logic [PTR_W-1:0]            tail_free_ptr,
  input  logic                        tail_free_ready,
  input  logic                        pin_req,
  input  logic [SET_W-1:0]            pin_set,
  input  logic [1:0]                  pin_way,
  output logic                        pin_done,
  output logic                        pin_ok,
  output logic [NODE_W-1:0]           pin_node,
  output logic [PTR_W-1:0]            pin_head,
  output logic [CNT_W-1:0]            pin_count,
  input  logic                        end_valid,
  input  logic [SET_W-1:0]            end_set,
  input  logic [1:0]                  end_way,
  input  logic [PTR_W-1:0]            end_head,
  output logic                        end_ready,
  input  logic [1:0]                  end_copy_valid,   // copies of the end for the pin table and the buffer
  input  logic [1:0][SET_W-1:0]       end_copy_set,
  input  logic [1:0][1:0]             end_copy_way,
  output logic                        wreq_valid,
  input  logic                        wreq_ready,
  output logic [1:0]                  wreq_id,
  output logic [ADDR_W-1:0]           wreq_addr,
  output logic                        wreq_len,
  output logic                        wdat_valid,
  input  logic                        wdat_ready,
  output logic [2*BEAT_W-1:0]         wdat_data,
  output logic [2*BEAT_W/8-1:0]       wdat_strb,
  output logic                        wdat_two,
  output logic                        wdat_last,
  input  logic                        bresp_valid,
  output logic                        rreq_valid,
  input  logic                        rreq_ready,
  output logic [1:0]                  rreq_id,
  output logic [ADDR_W-1:0]           rreq_addr,
  output logic                        rreq_len,
  input  logic                        rdat_valid,
  input  logic [BEAT_W-1:0]           rdat_data,
  output logic                        cache_idle,
  output logic                        ev_miss
);

  localparam int SETS = 1 << SET_W;
  localparam int VICTIM_W = $clog2(VICTIM_DEPTH);

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [PTR_W-1:0] head;
    logic [PTR_W-1:0] tail;
  } way_word_t;

  // Two descriptors share one 32-byte beat.
  function automatic logic [ADDR_W-1:0] descriptor_address(input logic [ADDR_W-1:20] base,
                                                           input logic [NODE_W-1:1] node_pair);
    return {base, node_pair, 5'b0};
  endfunction

  // STATE FLOPS
  logic [WAYS-1:0] valid_q [SETS];
  logic [PIN_DEPTH-1:0] pin_valid_q;   // one pin per stream at most
  logic [SET_W-1:0]     pin_entry_set_q [PIN_DEPTH];
  logic [1:0]           pin_entry_way_q [PIN_DEPTH];
  logic [SET_W-1:0]     pin_set_q;       // set and way of the last grant
  logic [1:0]           pin_way_q;
  logic [1:0]      replace_q;      // next way to replace, shared by all sets

  // WAY MACROS
  // Each way has its own address, so a way that an opening does not read can drain the buffer.
  logic [WAYS-1:0]                  way_ce;
  logic [WAYS-1:0]                  way_we;
  logic [WAYS-1:0][SET_W-1:0]       way_addr;
  way_word_t [WAYS-1:0]             way_wdata;
  way_word_t [WAYS-1:0]             way_rdata;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (way_ce[w]),
      .we    (way_we[w]),
      .addr  (way_addr[w]),
      .wdata (way_wdata[w]),
      .rdata (way_rdata[w])
    );
  end

  // WRITE BUFFER STATE
  logic [BUFFER_DEPTH-1:0] buffer_valid_q;
  logic [SET_W-1:0]        buffer_set_q [BUFFER_DEPTH];
  logic [1:0]              buffer_way_q [BUFFER_DEPTH];
  logic [TAG_W-1:0]        buffer_tag_q [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_head_valid_q;
  logic [PTR_W-1:0]        buffer_head_q [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_tail_valid_q;
  logic [PTR_W-1:0]        buffer_tail_q [BUFFER_DEPTH];

  // Entry of the buffer that holds a set and way, if any.
  function automatic logic [BUFFER_DEPTH-1:0] buffer_match(
      input logic [BUFFER_DEPTH-1:0] entry_valid, input logic [SET_W-1:0] entry_set [BUFFER_DEPTH],
      input logic [1:0] entry_way [BUFFER_DEPTH], input logic [SET_W-1:0] set, input logic [1:0] way);
    logic [BUFFER_DEPTH-1:0] result;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      result[e] = entry_valid[e] & (entry_set[e] == set) & (entry_way[e] == way);
    end
    return result;
  endfunction

  // Newest copy of a way word read from the macro. A set and way has one
  // buffer entry at most, so the select is one-hot and the fields are picked
  // by AND-OR rather than by a chain over the entries.
  function automatic way_word_t buffer_overlay(
      input way_word_t word, input logic [BUFFER_DEPTH-1:0] select,
      input logic [BUFFER_DEPTH-1:0] head_valid, input logic [PTR_W-1:0] head [BUFFER_DEPTH],
      input logic [BUFFER_DEPTH-1:0] tail_valid, input logic [PTR_W-1:0] tail [BUFFER_DEPTH]);
    way_word_t result;
    logic [BUFFER_DEPTH-1:0] head_take;
    logic [BUFFER_DEPTH-1:0] tail_take;
    logic [PTR_W-1:0] head_found;
    logic [PTR_W-1:0] tail_found;
    head_take = select & head_valid;
    tail_take = select & tail_valid;
    head_found = '0;
    tail_found = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      head_found |= head[e] & {PTR_W{head_take[e]}};
      tail_found |= tail[e] & {PTR_W{tail_take[e]}};
    end
    result = word;
    if (|head_take) begin
      result.head = head_found;
    end
    if (|tail_take) begin
      result.tail = tail_found;
    end
    return result;
  endfunction

  // MISS STATE
  typedef enum logic [2:0] {MISS_IDLE, MISS_LOOKUP, MISS_READ, MISS_WAIT, MISS_VICTIM,
                            MISS_INSTALL} miss_state_t;

  miss_state_t      miss_state_q;
  logic [PTR_W-1:0] fill_head_q;
  logic [PTR_W-1:0] fill_tail_q;
  logic [CNT_W-1:0] fill_count_q;
  logic             fill_empty_q;   // fill count is zero
  logic             fill_known_q;   // descriptor was valid
  logic [1:0]       victim_way_q;
  logic             victim_evict_q;

  // TAIL RELEASE REGISTERS
  typedef enum logic [2:0] {RELEASE_IDLE, RELEASE_READ, RELEASE_CHECK, RELEASE_PUSH, RELEASE_GAP} release_state_t;

  release_state_t    release_state_q;
  logic              candidate_valid_q;
  logic [SET_W-1:0]  candidate_set_q;
  logic [1:0]        candidate_way_q;
  logic              release_armed_q;     // sweep has passed the last way tried
  logic [SET_W-1:0]  tried_set_q;
  logic [1:0]        tried_way_q;
  logic              install_wait;
  logic              pick_found;
  logic [1:0]        pick_way;
  logic [4:0]        release_gap_q;
  logic              release_start;
  logic              release_read;
  logic              release_push;
  logic              release_pinned;
  way_word_t         release_word;
  logic [NODE_W-1:0] release_node;
  logic              release_ok_q;     // checks of the read word passed
  logic [NODE_W-1:0] release_node_q;
  logic [PTR_W-1:0]  release_tail_q;

  // A2 AND A3 REGISTERS
  logic                          a2_valid_q;
  logic                          a2_touch_q;
  logic [NODE_W-1:0]             a2_node_q;
  logic                          a2_fresh_q;
  logic [WAYS-1:0]               a2_mask_q;   // ways read at A1
  logic [WAYS-1:0]               a2_mask;
  logic [WAYS-1:0][TAG_W-1:0]    a2_tag_q;
  logic [WAYS-1:0][PTR_W-1:0]    a2_head_q;
  logic [WAYS-1:0][PTR_W-1:0]    a2_tail_q;
  logic [PTR_W-1:0]              a3_head_q;
  logic                          a3_valid_q;
  logic                          a3_touch_q;
  logic [NODE_W-1:0]             a3_node_q;
  logic [SET_W-1:0]              a3_set;
  logic [WAYS-1:0]               a3_same_set;

  assign a3_set = a3_node_q[SET_W-1:0];

  // A3 NODE COPIES
  // The A3 node reaches the 256-set valid flags twice, the pin table and the fill select. Each of
  // these has a kept copy of its own, loaded with the A3 node.
  localparam int A3_FLAG_WRITE = 0;
  localparam int A3_FLAG_READ = 1;
  localparam int A3_PINS = 2;
  localparam int A3_FILL = 3;
  localparam int A3_COPIES = 4;

  logic [NODE_W-1:0] a3_copy [A3_COPIES];

  for (genvar k = 0; k < A3_COPIES; k++) begin : g_a3_copy
    logic [NODE_W-1:0] copy_q;

    (* keep *) always_ff @(posedge clk)
      if (advance) begin
        copy_q <= a2_node_q;
      end

    assign a3_copy[k] = copy_q;
  end

  // INSTALL
  // The install cycle has a flag of its own, loaded with the choice of the victim, and one flag per
  // way for an install into the A2 set. Both hold exactly while the state is MISS_INSTALL, which keeps
  // the state decode out of the way corrections. Appends are held from the victim choice to the end
  // of the install, so the same-set flags do not move in between.
  logic            install;
  logic [WAYS-1:0] install_way;
  logic [WAYS-1:0] install_write [3];   // install into each way, for the tag, head and tail data
  way_word_t       install_word;
  logic            victim_go;
  logic [1:0]      choose_way;

  for (genvar k = 0; k < 3; k++) begin : g_install_write
    logic [WAYS-1:0] write_q;

    (* keep *) always_ff @(posedge clk)
      for (int w = 0; w < WAYS; w++) begin
        write_q[w] <= ~rst & victim_go & (choose_way == 2'(w));
      end

    assign install_write[k] = write_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      install <= 1'b0;
      install_way <= '0;
    end else begin
      install <= victim_go;
      for (int w = 0; w < WAYS; w++) begin
        install_way[w] <= victim_go & a3_same_set[w] & (choose_way == 2'(w));
      end
    end
  end

  assign install_word = '{tag: a3_node_q[NODE_W-1:SET_W], head: fill_head_q, tail: fill_tail_q};

  // A2 TAG COMPARE
  // Way outputs are corrected by the buffer, by stream ends, by the commit of the append in A3
  // and by an install, and kept in the A2 registers so a held append keeps the newest copy.
  logic                       end_accept;
  localparam int END_PINS = 0;     // copies of the end from the streams
  localparam int END_BUFFER = 1;
  logic [WAYS-1:0][TAG_W-1:0] a2_tag;
  logic [WAYS-1:0][PTR_W-1:0] a2_head;
  logic [WAYS-1:0][PTR_W-1:0] a2_tail;
  logic [WAYS-1:0][TAG_W-1:0] a2_tag_kept;
  logic [WAYS-1:0][PTR_W-1:0] a2_head_kept;
  logic [WAYS-1:0][PTR_W-1:0] a2_tail_kept;
  logic [WAYS-1:0]            a2_hit;
  (* keep *) logic [WAYS-1:0] a2_tag_match;
  logic [1:0]                 a2_hit_way;

  // A2 SET COPIES
  // Each way compares with its own kept copy of the A2 set, which otherwise
  // fans out to every buffer entry of all four ways. The A2 and A3 sets
  // move together, so whether they are equal is registered with each copy.
  logic [SET_W-1:0] a2_way_set [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_a2_set
    logic [SET_W-1:0] set_q;
    logic             same_q;

    (* keep *) always_ff @(posedge clk)
      if (advance) begin
        set_q <= a1_node[SET_W-1:0];
        same_q <= a2_node_q[SET_W-1:0] == a1_node[SET_W-1:0];
      end

    assign a2_way_set[w] = set_q;
    assign a3_same_set[w] = same_q;
  end

  // A2 VALID FLAGS
  // The valid flags of the A2 set are read at A1 and then follow every
  // install on that set, so the compare does not wait for the 256-entry
  // lookup. A tail release in the A2 set clears the kept flag of its way,
  // so a held append whose list gave up its tail misses at A3.
  logic [WAYS-1:0] a2_way_valid_q;
  logic [WAYS-1:0] release_a2_way;

  (* keep *) always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (rst) begin
        a2_way_valid_q[w] <= 1'b0;
      end else if (advance) begin
        a2_way_valid_q[w] <= valid_q[a1_node[SET_W-1:0]][w]
                           | (install & (a3_set == a1_node[SET_W-1:0]) & (victim_way_q == 2'(w)));
      end else begin
        a2_way_valid_q[w] <= (a2_way_valid_q[w] | install_way[w]) & ~release_a2_way[w];
      end
    end
  end

  always_comb begin
    a2_mask = a2_mask_q;
    for (int w = 0; w < WAYS; w++) begin
      logic [BUFFER_DEPTH-1:0] select;
      way_word_t               held;
      way_word_t               newest;

      select = buffer_match(buffer_valid_q, buffer_set_q, buffer_way_q, a2_way_set[w], 2'(w));
      held = '{tag: a2_tag_q[w], head: a2_head_q[w], tail: a2_tail_q[w]};
      newest = buffer_overlay(a2_fresh_q ? way_rdata[w] : held, select, buffer_head_valid_q,
                              buffer_head_q, buffer_tail_valid_q, buffer_tail_q);
      a2_tag[w] = newest.tag;
      a2_head[w] = newest.head;
      a2_tail[w] = newest.tail;
      if (end_accept & (end_set == a2_way_set[w]) & (end_way == 2'(w))) begin
        a2_head[w] = end_head;
      end
      if (a3_commit & a3_same_set[w] & (a3_way == 2'(w))) begin
        a2_tail[w] = a3_new_tail;
      end
      a2_tag_match[w] = a2_tag[w] == a2_node_q[NODE_W-1:SET_W];
      a2_hit[w] = a2_mask_q[w] & a2_way_valid_q[w] & a2_tag_match[w];

      // An install holds the appends, so the compare above never sees it and only the kept
      // copy takes the installed word.
      a2_tag_kept[w] = a2_tag[w];
      a2_head_kept[w] = a2_head[w];
      a2_tail_kept[w] = a2_tail[w];
      if (install_way[w]) begin
        a2_tag_kept[w] = install_word.tag;
        a2_head_kept[w] = install_word.head;
        a2_tail_kept[w] = install_word.tail;
        a2_mask[w] = 1'b1;
      end
    end
  end

  // CONTROL HITS
  // The count flag and the miss start take the hit through a gate of their own, built on a kept
  // copy of the valid flags, so the way compare does not wait for the tree that drives the head
  // and tail selects.
  logic [WAYS-1:0] control_valid_q;
  logic [WAYS-1:0] control_hit;

  (* keep *) always_ff @(posedge clk)
    for (int w = 0; w < WAYS; w++) begin
      if (rst) begin
        control_valid_q[w] <= 1'b0;
      end else if (advance) begin
        control_valid_q[w] <= valid_q[a1_node[SET_W-1:0]][w]
                            | (install & (a3_set == a1_node[SET_W-1:0]) & (victim_way_q == 2'(w)));
      end else begin
        control_valid_q[w] <= (control_valid_q[w] | install_way[w]) & ~release_a2_way[w];
      end
    end

  assign control_hit = a2_tag_match & a2_mask_q & control_valid_q & {WAYS{a2_valid_q}};

  // Tags of a set are distinct, so at most one way hits and the A3 head
  // and tail are picked by AND-OR on the hit flags.
  logic [PTR_W-1:0] a2_hit_head;
  logic [PTR_W-1:0] a2_hit_tail;

  always_comb begin
    a2_hit_way = 2'd0;
    a2_hit_head = '0;
    a2_hit_tail = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (a2_hit[w]) begin
        a2_hit_way = 2'(w);
      end
      a2_hit_head |= a2_head[w] & {PTR_W{a2_hit[w]}};
      a2_hit_tail |= a2_tail[w] & {PTR_W{a2_hit[w]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid_q <= 1'b0;
      a2_fresh_q <= 1'b0;
      a3_valid_q <= 1'b0;
    end else begin
      a2_fresh_q <= 1'b0;
      if (advance) begin
        a2_valid_q <= a1_read;
        a2_fresh_q <= a1_read;
        a3_valid_q <= a2_valid_q;
      end
    end
  end

  // NEXT A3 WAY
  logic [1:0] a3_way_next;

  always_comb begin
    if (advance) begin
      a3_way_next = a2_hit_way;
    end else if (install) begin
      a3_way_next = victim_way_q;
    end else begin
      a3_way_next = a3_way;
    end
  end

  // The hold copies pick the count flag with the hit flags themselves rather than the encoded way,
  // so the way compare meets a four-input AND-OR at the end of the flag logic. A miss leaves no way
  // picked, which only matters while the miss itself holds the pipeline.
  always_comb begin
    if (advance) begin
      a3_way_select_next = control_hit;
    end else if (install) begin
      a3_way_select_next = WAYS'(1) << victim_way_q;
    end else begin
      a3_way_select_next = WAYS'(1) << a3_way;
    end
  end

  always_ff @(posedge clk) begin
    a2_tag_q <= a2_tag_kept;
    a2_head_q <= a2_head_kept;
    a2_tail_q <= a2_tail_kept;
    a2_mask_q <= a2_mask;
    a3_way <= a3_way_next;
    if (advance) begin
      a2_mask_q <= a1_mask;
      a2_touch_q <= a1_touch;
      a2_node_q <= a1_node;
      a3_touch_q <= a2_touch_q;
      a3_node_q <= a2_node_q;
      a3_head_q <= a2_hit_head;
      a3_tail <= a2_hit_tail;
    end else if (install) begin
      a3_head_q <= install_word.head;
      a3_tail <= install_word.tail;
    end else if (end_accept & (end_set == a3_set) & (end_way == a3_way)) begin
      a3_head_q <= end_head;
    end
  end

  // VICTIM TABLE
  logic [VICTIM_DEPTH-1:0] victim_valid_q;
  logic [VICTIM_DEPTH-1:0] victim_live_q;   // may still serve a miss
  logic [NODE_W-1:0]       victim_node_q [VICTIM_DEPTH];
  logic [PTR_W-1:0]        victim_head_q [VICTIM_DEPTH];
  logic [PTR_W-1:0]        victim_tail_q [VICTIM_DEPTH];
  logic [CNT_W-1:0]        victim_count_q [VICTIM_DEPTH];
  logic [VICTIM_DEPTH-1:0] victim_unused_q;  // released tail, written back as never used
  logic [VICTIM_W-1:0]     victim_push_q;
  logic [VICTIM_W-1:0]     victim_send_q;
  logic [VICTIM_W-1:0]     victim_retire_q;
  logic [VICTIM_W:0]       victim_used_q;
  logic [VICTIM_W:0]       victim_unsent_q;
  logic                    victim_room_q;
  logic                    victim_data_q;   // command sent, data next
  logic [VICTIM_DEPTH-1:0] victim_lookup;
  logic                    victim_found;
  logic [PTR_W-1:0]        found_head;
  logic [PTR_W-1:0]        found_tail;
  logic [CNT_W-1:0]        found_count;
  logic                    found_unused;
  logic                    victim_push;
  logic                    victim_retire;
  logic                    victim_sent;

  always_comb begin
    found_head = '0;
    found_tail = '0;
    found_count = '0;
    for (int v = 0; v < VICTIM_DEPTH; v++) begin
      victim_lookup[v] = victim_valid_q[v] & victim_live_q[v] & (victim_node_q[v] == a3_copy[A3_FILL]);
      found_head |= victim_head_q[v] & {PTR_W{victim_lookup[v]}};
      found_tail |= victim_tail_q[v] & {PTR_W{victim_lookup[v]}};
      found_count |= victim_count_q[v] & {CNT_W{victim_lookup[v]}};
    end
  end

  assign victim_found = |victim_lookup;
  assign found_unused = |(victim_lookup & victim_unused_q);

  // MISS VICTIM WAY
  // Ways are searched from a counter that moves on every install, invalid ways first and then
  // any way that no stream holds. Lists that fill empty sets then spread over the four ways,
  // which the per-way buffer drain relies on.
  logic [WAYS-1:0] set_valid;
  logic [WAYS-1:0] set_pinned;
  logic            choose_dirty;

  // The valid flags of the A3 set are registered. They are used only in
  // MISS_VICTIM, at least one cycle after the A3 set last changed, and only
  // the install that follows can set one of them.
  always_ff @(posedge clk) begin
    set_valid <= valid_q[a3_copy[A3_FLAG_READ][SET_W-1:0]];
  end

  // The pinned ways of the A3 set are registered on the same terms, and a
  // pin added to that set in the cycle before is taken from the grant
  // registers. A pin cleared in the cycle before still counts for one cycle,
  // which only narrows the choice. No pin is granted between the choice and
  // the install.
  logic [WAYS-1:0] pinned_now;
  logic [WAYS-1:0] set_pinned_q;
  logic            pin_added_q;

  always_comb begin
    pinned_now = '0;
    for (int e = 0; e < PIN_DEPTH; e++) begin
      if (pin_valid_q[e] & (pin_entry_set_q[e] == a3_copy[A3_PINS][SET_W-1:0])) begin
        pinned_now[pin_entry_way_q[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    set_pinned_q <= pinned_now;
  end

  always_comb begin
    set_pinned = set_pinned_q;
    if (pin_added_q) begin
      set_pinned[pin_way_q] = 1'b1;
    end
  end

  always_comb begin
    choose_way = replace_q;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (~set_pinned[2'(replace_q + 2'(k))]) begin
        choose_way = replace_q + 2'(k);
      end
    end
    if (~&set_valid) begin
      for (int k = WAYS - 1; k >= 0; k--) begin
        if (~set_valid[2'(replace_q + 2'(k))]) begin
          choose_way = replace_q + 2'(k);
        end
      end
    end
  end

  // Every valid way is written back. A way stays clean only when a flush touch installs an
  // empty list, so such a touch installs nothing.
  logic touch_skip;

  assign touch_skip = a3_touch_q & (~fill_known_q | fill_empty_q);
  assign choose_dirty = set_valid[choose_way];
  assign victim_go = (miss_state_q == MISS_VICTIM) & ~touch_skip & (release_state_q == RELEASE_IDLE)
                   & (~choose_dirty | victim_room_q) & (fill_known_q | alloc_ready_ge2);
  assign fill_pop = victim_go & ~fill_known_q;

  // EVICTED WORD
  logic [BUFFER_DEPTH-1:0] evict_select;
  way_word_t               evict_word;

  assign evict_select = buffer_match(buffer_valid_q, buffer_set_q, buffer_way_q, a3_set, victim_way_q);
  assign evict_word = buffer_overlay(way_rdata[victim_way_q], evict_select, buffer_head_valid_q,
                                     buffer_head_q, buffer_tail_valid_q, buffer_tail_q);
  assign victim_push = (install & victim_evict_q) | release_push;

  // MISS SEQUENCE
  // Only the head, tail, count and valid fields of the fill are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BEAT_W/2-1:0] fill_half;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fill_half = a3_copy[A3_FILL][0] ? rdat_data[BEAT_W-1:BEAT_W/2] : rdat_data[BEAT_W/2-1:0];

  // The hold copies in the pipeline load the next miss wait.
  logic miss_start;
  logic miss_wait;
  logic miss_wait_own;   // without the release hold
  logic release_hold;

  assign miss_start = advance & a2_valid_q & (control_hit == '0);

  always_comb begin
    if (rst) begin
      miss_wait_own = 1'b0;
    end else begin
      case (miss_state_q)
        MISS_IDLE: miss_wait_own = miss_wait | miss_start;
        MISS_LOOKUP, MISS_READ, MISS_WAIT: miss_wait_own = miss_wait;
        MISS_VICTIM: miss_wait_own = miss_wait & ~touch_skip;
        default: miss_wait_own = 1'b0;
      endcase
    end
  end

  // The release hold comes from flops and is low in reset.
  assign miss_wait_next = miss_wait_own | release_hold;

  always_ff @(posedge clk) begin
    miss_wait <= miss_wait_own;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_state_q <= MISS_IDLE;
      ev_miss <= 1'b0;
    end else begin
      ev_miss <= 1'b0;
      case (miss_state_q)
        MISS_IDLE: begin
          if (miss_start) begin
            miss_state_q <= MISS_LOOKUP;
            ev_miss <= 1'b1;
          end
        end
        MISS_LOOKUP: begin
          miss_state_q <= victim_found ? MISS_VICTIM : MISS_READ;
        end
        MISS_READ: begin
          if (rreq_ready) begin
            miss_state_q <= MISS_WAIT;
          end
        end
        MISS_WAIT: begin
          if (rdat_valid) begin
            miss_state_q <= MISS_VICTIM;
          end
        end
        MISS_VICTIM: begin
          if (touch_skip) begin
            miss_state_q <= MISS_IDLE;
          end else if (victim_go) begin
            miss_state_q <= MISS_INSTALL;
          end
        end
        default: begin
          miss_state_q <= MISS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((miss_state_q == MISS_LOOKUP) & victim_found) begin
      fill_head_q <= found_head;
      fill_tail_q <= found_tail;
      fill_count_q <= found_count;
      fill_empty_q <= found_count == '0;
      fill_known_q <= ~found_unused;
    end else if ((miss_state_q == MISS_WAIT) & rdat_valid) begin
      fill_head_q <= fill_half[PTR_W-1:0];
      fill_tail_q <= fill_half[32 +: PTR_W];
      fill_count_q <= fill_half[64 +: CNT_W];
      fill_empty_q <= fill_half[64 +: CNT_W] == '0;
      fill_known_q <= fill_half[96];
    end else if (fill_pop) begin
      // Never-used list: head and tail take one fresh chunk.
      fill_head_q <= alloc_ptr;
      fill_tail_q <= alloc_ptr;
      fill_count_q <= '0;
      fill_empty_q <= 1'b1;
    end
    if (victim_go) begin
      victim_way_q <= choose_way;
      victim_evict_q <= choose_dirty;
    end
  end

  assign rreq_valid = miss_state_q == MISS_READ;
  assign rreq_id = ID_DESC;
  assign rreq_addr = descriptor_address(cfg_desc_base, a3_copy[A3_FILL][NODE_W-1:1]);
  assign rreq_len = 1'b0;

  assign count_install_valid = install;
  assign count_install_set = a3_set;
  assign count_install_way = victim_way_q;
  assign count_install_count = fill_count_q;

  // TAIL RELEASE
  // The flush touches that would bring back lists out of the cache queue behind an opening starved in
  // A3, so in a flush that wait ends only on pointers from the cache. A cached list with no chunk then
  // gives up its reserved tail and reads as never used again. The A3 list and pinned ways are kept. A list
  // whose append waits in A1 or A2 may give up its tail, and that append then misses and installs it as never
  // used, because the A3 opening holds until it has pointers and those tails may be the only ones left.
  // The fill of a never-used list that waits for its two pointers is held in the same way.

  // candidate from the tracker's sweep
  // After each try the choice waits until the sweep passes the way tried, so the ways are tried in
  // turn and a list that is rejected does not shut out the others.
  always_comb begin
    pick_found = 1'b0;
    pick_way = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (sweep_way_valid[k] & (sweep_result_count[k] == '0)
          & (release_armed_q | ((sweep_result_set == tried_set_q) & (2'(k) > tried_way_q)))) begin
        pick_found = 1'b1;
        pick_way = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_armed_q <= 1'b1;
      tried_set_q <= '0;
      tried_way_q <= '0;
    end else if (release_state_q == RELEASE_PUSH) begin
      release_armed_q <= 1'b0;
      tried_set_q <= candidate_set_q;
      tried_way_q <= candidate_way_q;
    end else if (sweep_result_valid & (sweep_result_set == tried_set_q)) begin
      release_armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~release_enable | (release_state_q == RELEASE_PUSH)) begin
      candidate_valid_q <= 1'b0;
    end else if (~candidate_valid_q & sweep_result_valid & pick_found) begin
      candidate_valid_q <= 1'b1;
    end
    if (~candidate_valid_q) begin
      candidate_set_q <= sweep_result_set;
      candidate_way_q <= pick_way;
    end
  end

  // The pointer wait holds the pipeline in the start cycle, and the miss hold flag then covers the
  // read, the check and the push.
  assign install_wait = (miss_state_q == MISS_VICTIM) & ~touch_skip & ~fill_known_q & ~alloc_ready_ge2;
  assign release_start = (release_state_q == RELEASE_IDLE) & release_enable & candidate_valid_q
                       & ((miss_state_q == MISS_IDLE) | install_wait) & victim_room_q & ~tail_free_valid;
  assign release_read = release_state_q == RELEASE_READ;
  assign release_hold = release_start | release_read | (release_state_q == RELEASE_CHECK);

  always_comb begin
    release_pinned = 1'b0;
    for (int e = 0; e < PIN_DEPTH; e++) begin
      release_pinned |= pin_valid_q[e] & (pin_entry_set_q[e] == candidate_set_q)
                      & (pin_entry_way_q[e] == candidate_way_q);
    end
  end

  assign release_word = buffer_overlay(way_rdata[candidate_way_q],
                                       buffer_match(buffer_valid_q, buffer_set_q, buffer_way_q, candidate_set_q,
                                                    candidate_way_q),
                                       buffer_head_valid_q, buffer_head_q, buffer_tail_valid_q, buffer_tail_q);
  assign release_node = {release_word.tag, candidate_set_q};

  // A list with no chunk has its head at its tail. The checks of the read word are registered, as the way
  // flag clear and the victim entry missed setup when they hung on the way read.
  logic [WAYS-1:0] release_a2_q;   // candidate is this way of the A2 set

  always_ff @(posedge clk) begin
    release_ok_q <= valid_q[candidate_set_q][candidate_way_q] & (release_word.head == release_word.tail)
                  & (release_node != a3_node_q);
    release_node_q <= release_node;
    release_tail_q <= release_word.tail;
    for (int w = 0; w < WAYS; w++) begin
      release_a2_q[w] <= (candidate_set_q == a2_node_q[SET_W-1:0]) & (candidate_way_q == 2'(w));
    end
  end

  assign release_push = (release_state_q == RELEASE_PUSH) & release_enable & release_ok_q & ~release_pinned;
  assign release_a2_way = {WAYS{release_push}} & release_a2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_state_q <= RELEASE_IDLE;
      release_gap_q <= '0;
    end else begin
      case (release_state_q)
        RELEASE_IDLE: begin
          if (release_start) begin
            release_state_q <= RELEASE_READ;
          end
        end
        RELEASE_READ: begin
          release_state_q <= RELEASE_CHECK;
        end
        RELEASE_CHECK: begin
          release_state_q <= RELEASE_PUSH;
        end
        RELEASE_PUSH: begin
          release_state_q <= RELEASE_GAP;
          release_gap_q <= '1;
        end
        default: begin
          // Gives the freed tail time to reach the allocator's count before the next release.
          release_gap_q <= release_gap_q - 5'd1;
          if (release_gap_q == '0) begin
            release_state_q <= RELEASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_free_valid <= 1'b0;
    end else if (release_push) begin
      tail_free_valid <= 1'b1;
    end else if (tail_free_ready) begin
      tail_free_valid <= 1'b0;
    end
    if (release_push) begin
      tail_free_ptr <= release_tail_q;
    end
  end

  // PINS
  typedef enum logic [1:0] {PIN_IDLE, PIN_DATA, PIN_DONE} pin_state_t;

  pin_state_t       pin_state_q;
  logic             pin_grant;
  logic             pin_allowed;
  logic [WAYS-1:0]  pin_set_ways;
  logic [PIN_DEPTH-1:0] pin_free;
  logic [PIN_DEPTH-1:0] pin_clear;

  logic [PIN_DEPTH-1:0] pin_kept;
  logic                 pin_req_q;
  logic                 pin_allowed_next;

  // The pin decision is registered from the next table, valid flags and request, so a request
  // waits one cycle and the grant sees a register. A pin added in that cycle cannot matter, since
  // a grant leaves the next cycle in PIN_DATA.
  assign pin_kept = pin_valid_q & ~pin_clear;

  always_comb begin
    pin_set_ways = '0;
    for (int e = 0; e < PIN_DEPTH; e++) begin
      if (pin_kept[e] & (pin_entry_set_q[e] == pin_set)) begin
        pin_set_ways[pin_entry_way_q[e]] = 1'b1;
      end
    end
  end

  // First free entry, from a parallel prefix rather than a chain over the 32 entries
  always_comb begin
    logic [PIN_DEPTH-1:0] below;
    below = ~pin_valid_q;
    for (int step = 1; step < PIN_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    pin_free = ~pin_valid_q & ~(below << 1);
  end

  // Streams hold at most three ways of a set, so a miss always finds a way to evict.
  assign pin_allowed_next = (valid_q[pin_set][pin_way]
                             | (install & (a3_set == pin_set) & (victim_way_q == pin_way)))
                          & ~pin_set_ways[pin_way] & ~&(pin_set_ways | (WAYS'(1) << pin_way))
                          & (pin_kept != '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_req_q <= 1'b0;
    end else begin
      pin_req_q <= pin_req;
    end
    pin_allowed <= pin_allowed_next;
  end

  // WAY PORTS
  // The A1 read of an opening append always wins its ways. The miss sequence runs only while
  // appends are held. Pins and the merging drain's read wait for a cycle with no A1 read, and
  // its write for a cycle in which the A1 read leaves its way. A whole word drains into its own
  // way in any cycle in which nothing else uses that way.
  logic                          miss_read;
  logic                          drain_read;
  logic                          drain_write;
  logic                          port_quiet;
  logic                          pin_request;
  logic                          drain_read_request;
  logic                          drain_write_request;
  way_word_t                     drain_word;
  logic [SET_W-1:0]              drain_set;      // entry of the merging drain once it has read
  logic [1:0]                    drain_way;
  logic [SET_W-1:0]              partial_set;    // first partial entry, for the merge read
  logic [1:0]                    partial_way;
  logic [WAYS-1:0]               whole_ready;
  logic [WAYS-1:0]               drain_write_way;
  logic [WAYS-1:0]               whole_other;   // whole-word drains without an A1 read
  logic [WAYS-1:0]               whole_a1;      // and with one
  logic [WAYS-1:0]               drain_a1;      // merging drain writes beside an A1 read
  logic [SET_W-1:0]              whole_set [WAYS];
  way_word_t                     whole_word [WAYS];

  // The A1 read arrives late, from the slot match and the hold, so every
  // port choice is formed both with and without it and the read picks one
  // at the end. Without an A1 read the requests below are the grants.
  assign miss_read = victim_go;
  assign port_quiet = ~miss_read & ~install & ~release_read;
  assign pin_request = (pin_state_q == PIN_IDLE) & pin_req & pin_req_q & port_quiet;
  assign pin_grant = pin_request & ~a1_read;

  // Both port choices are kept nets, so the A1 read meets one multiplexer in front of each macro pin.
  (* keep *) logic [WAYS-1:0]            ce_other;
  (* keep *) logic [WAYS-1:0]            we_other;
  (* keep *) logic [WAYS-1:0][SET_W-1:0] addr_other;
  (* keep *) logic [WAYS-1:0]            ce_a1;
  (* keep *) logic [WAYS-1:0]            we_a1;
  (* keep *) logic [WAYS-1:0][SET_W-1:0] addr_a1;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic taken_other;
      logic other_write;

      // without an A1 read
      ce_other[w] = 1'b0;
      we_other[w] = 1'b0;
      addr_other[w] = a1_node[SET_W-1:0];
      if (miss_read) begin
        ce_other[w] = choose_way == 2'(w);
        addr_other[w] = a3_set;
        taken_other = choose_way == 2'(w);
      end else if (install) begin
        ce_other[w] = victim_way_q == 2'(w);
        we_other[w] = victim_way_q == 2'(w);
        addr_other[w] = a3_set;
        taken_other = victim_way_q == 2'(w);
      end else if (release_read) begin
        ce_other[w] = candidate_way_q == 2'(w);
        addr_other[w] = candidate_set_q;
        taken_other = candidate_way_q == 2'(w);
      end else if (pin_request) begin
        ce_other[w] = pin_way == 2'(w);
        addr_other[w] = pin_set;
        taken_other = pin_way == 2'(w);
      end else begin
        ce_other[w] = (drain_read_request & (partial_way == 2'(w))) | drain_write_way[w];
        we_other[w] = drain_write_way[w];
        addr_other[w] = drain_read_request ? partial_set : drain_set;
        taken_other = ce_other[w];
      end
      other_write = we_other[w];
      whole_other[w] = whole_ready[w] & ~taken_other;
      if (whole_other[w]) begin
        ce_other[w] = 1'b1;
        we_other[w] = 1'b1;
        addr_other[w] = whole_set[w];
      end

      // with an A1 read, which takes the ways of its mask. The merging drain
      // writes outside the mask as it would without the read, and a whole
      // word gives way to it in both cases, so the write data below is
      // chosen without the read.
      whole_a1[w] = whole_ready[w] & ~a1_mask[w] & ~other_write;
      drain_a1[w] = drain_write_way[w] & ~a1_mask[w];
      ce_a1[w] = a1_mask[w] | whole_a1[w] | drain_a1[w];
      we_a1[w] = whole_a1[w] | drain_a1[w];
      if (whole_a1[w]) begin
        addr_a1[w] = whole_set[w];
      end else if (drain_a1[w]) begin
        addr_a1[w] = drain_set;
      end else begin
        addr_a1[w] = a1_node[SET_W-1:0];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_ce[w] = a1_read ? ce_a1[w] : ce_other[w];
      way_we[w] = a1_read ? we_a1[w] : we_other[w];
      way_addr[w] = a1_read ? addr_a1[w] : addr_other[w];

      // A whole word writes only where neither the install nor the merging
      // drain does, so the data is chosen from those two alone.
      way_wdata[w] = drain_write_way[w] ? drain_word : whole_word[w];
      if (install_write[0][w]) begin
        way_wdata[w].tag = install_word.tag;
      end
      if (install_write[1][w]) begin
        way_wdata[w].head = install_word.head;
      end
      if (install_write[2][w]) begin
        way_wdata[w].tail = install_word.tail;
      end
    end
  end

  // Without an opening read at A1, the A1 read is a touch read, which comes
  // from the hold alone.
  assign count_read = miss_read | pin_grant;
  assign count_read_other = miss_read | (pin_request & ~a1_touch_read);
  assign count_read_set = miss_read ? a3_set : pin_set;

  logic [BUFFER_DEPTH-1:0] pin_select;
  logic [PTR_W-1:0]        pin_newest_head;

  assign pin_select = buffer_match(buffer_valid_q, buffer_set_q, buffer_way_q, pin_set_q, pin_way_q);

  way_word_t pin_newest;

  assign pin_newest = buffer_overlay(way_rdata[pin_way_q], pin_select, buffer_head_valid_q, buffer_head_q,
                                     buffer_tail_valid_q, buffer_tail_q);
  assign pin_newest_head = pin_newest.head;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_state_q <= PIN_IDLE;
      pin_done <= 1'b0;
    end else begin
      pin_done <= 1'b0;
      case (pin_state_q)
        PIN_IDLE: begin
          if (pin_grant) begin
            pin_state_q <= PIN_DATA;
          end
        end
        PIN_DATA: begin
          pin_state_q <= PIN_DONE;
          pin_done <= 1'b1;
        end
        default: begin
          pin_state_q <= PIN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    pin_added_q <= pin_grant & pin_allowed & (pin_set == a3_copy[A3_PINS][SET_W-1:0]);
    if (pin_grant) begin
      pin_set_q <= pin_set;
      pin_way_q <= pin_way;
      pin_ok <= pin_allowed;
    end
    if (pin_state_q == PIN_DATA) begin
      pin_node <= {way_rdata[pin_way_q].tag, pin_set_q};
      pin_head <= pin_newest_head;
      pin_count <= count_read_counts[pin_way_q];
    end
  end

  // BUFFER DRAIN
  // An entry with one field is read first and written back merged, and the fields of the entry
  // win over the word read. Only a commit knows the tag, so a head-only entry keeps the tag read.
  // A whole word needs no read and drains through its own way.
  typedef enum logic [1:0] {DRAIN_IDLE, DRAIN_DATA, DRAIN_WORD} drain_state_t;

  drain_state_t            drain_state_q;
  drain_state_t            drain_state_other;   // next state without an A1 read
  drain_state_t            drain_state_a1;      // and with one
  way_word_t               drain_read_q;
  logic                    drain_valid;         // entry of the merging drain still valid
  logic                    partial_any_q;

  // DRAIN CHOICES
  // The first whole entry of each way and the first partial entry are found from the next entry
  // flags and registered one-hot, so the way ports take a registered select rather than a search
  // and an encoded index. Each choice has kept copies by field group, so no copy drives more than
  // about 20 loads. The copies equal a search of the current flags in every cycle.
  localparam int PICK_COPIES = 5;        // control with set and tag, head low and high, tail low and high
  localparam int PTR_LOW = PTR_W / 2;

  logic [BUFFER_DEPTH-1:0] whole_pick [WAYS][PICK_COPIES];
  logic [BUFFER_DEPTH-1:0] drain_pick [PICK_COPIES];
  logic [BUFFER_DEPTH-1:0] partial_pick;
  logic [BUFFER_DEPTH-1:0] whole_pick_next [WAYS];
  logic [BUFFER_DEPTH-1:0] partial_pick_next;
  logic [BUFFER_DEPTH-1:0] drain_pick_next;
  logic [WAYS-1:0]         whole_ready_next;

  function automatic logic [BUFFER_DEPTH-1:0] first_entry(input logic [BUFFER_DEPTH-1:0] entries);
    logic [BUFFER_DEPTH-1:0] below;
    below = entries;
    for (int step = 1; step < BUFFER_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return entries & ~(below << 1);
  endfunction

  function automatic logic [SET_W-1:0] pick_byte(input logic [BUFFER_DEPTH-1:0] pick,
                                                 input logic [SET_W-1:0] field [BUFFER_DEPTH]);
    logic [SET_W-1:0] result;
    result = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      result |= field[e] & {SET_W{pick[e]}};
    end
    return result;
  endfunction

  function automatic logic [PTR_W-1:0] pick_pointer(input logic [BUFFER_DEPTH-1:0] low_pick,
                                                    input logic [BUFFER_DEPTH-1:0] high_pick,
                                                    input logic [PTR_W-1:0] field [BUFFER_DEPTH]);
    logic [PTR_W-1:0] result;
    result = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      result[PTR_LOW-1:0] |= field[e][PTR_LOW-1:0] & {PTR_LOW{low_pick[e]}};
      result[PTR_W-1:PTR_LOW] |= field[e][PTR_W-1:PTR_LOW] & {(PTR_W - PTR_LOW){high_pick[e]}};
    end
    return result;
  endfunction

  for (genvar w = 0; w < WAYS; w++) begin : g_whole
    logic ready_q;

    always_ff @(posedge clk) begin
      ready_q <= whole_ready_next[w];
    end

    for (genvar k = 0; k < PICK_COPIES; k++) begin : g_copy
      logic [BUFFER_DEPTH-1:0] pick_q;

      (* keep *) always_ff @(posedge clk)
        pick_q <= whole_pick_next[w];

      assign whole_pick[w][k] = pick_q;
    end

    assign whole_ready[w] = ready_q;
    assign whole_set[w] = pick_byte(whole_pick[w][0], buffer_set_q);
    assign whole_word[w] = '{tag: pick_byte(whole_pick[w][0], buffer_tag_q),
                             head: pick_pointer(whole_pick[w][1], whole_pick[w][2], buffer_head_q),
                             tail: pick_pointer(whole_pick[w][3], whole_pick[w][4], buffer_tail_q)};
  end

  for (genvar k = 0; k < PICK_COPIES; k++) begin : g_drain_copy
    logic [BUFFER_DEPTH-1:0] pick_q;

    (* keep *) always_ff @(posedge clk)
      pick_q <= drain_pick_next;

    assign drain_pick[k] = pick_q;
  end

  always_ff @(posedge clk) begin
    partial_pick <= partial_pick_next;
    partial_any_q <= partial_pick_next != '0;
  end

  always_comb begin
    partial_way = '0;
    drain_way = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      partial_way |= buffer_way_q[e] & {2{partial_pick[e]}};
      drain_way |= buffer_way_q[e] & {2{drain_pick[0][e]}};
    end
  end

  assign partial_set = pick_byte(partial_pick, buffer_set_q);
  assign drain_set = pick_byte(drain_pick[0], buffer_set_q);
  assign drain_valid = (drain_pick[0] & buffer_valid_q) != '0;

  assign drain_read_request = (drain_state_q == DRAIN_IDLE) & partial_any_q & port_quiet & ~pin_request;
  assign drain_write_request = (drain_state_q == DRAIN_WORD) & drain_valid & port_quiet & ~pin_request;
  assign drain_read = drain_read_request & ~a1_read;
  assign drain_write = drain_write_request & ~(a1_read & a1_mask[drain_way]);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      drain_write_way[w] = drain_write_request & (drain_way == 2'(w));
    end
  end

  // Only the write of a merge uses this word, so it is formed from the word read.
  always_comb begin
    drain_word = drain_read_q;
    if ((drain_pick[0] & buffer_head_valid_q) != '0) begin
      drain_word.head = pick_pointer(drain_pick[1], drain_pick[2], buffer_head_q);
    end
    if ((drain_pick[0] & buffer_tail_valid_q) != '0) begin
      drain_word.tag = pick_byte(drain_pick[0], buffer_tag_q);
      drain_word.tail = pick_pointer(drain_pick[3], drain_pick[4], buffer_tail_q);
    end
  end

  always_comb begin
    case (drain_state_q)
      DRAIN_IDLE: begin
        drain_state_other = drain_read_request ? DRAIN_DATA : DRAIN_IDLE;
        drain_state_a1 = DRAIN_IDLE;
      end
      DRAIN_DATA: begin
        drain_state_other = drain_valid ? DRAIN_WORD : DRAIN_IDLE;
        drain_state_a1 = drain_state_other;
      end
      default: begin
        drain_state_other = (drain_write_request | ~drain_valid) ? DRAIN_IDLE : DRAIN_WORD;
        drain_state_a1 = ((drain_a1 != '0) | ~drain_valid) ? DRAIN_IDLE : DRAIN_WORD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_state_q <= DRAIN_IDLE;
    end else begin
      drain_state_q <= a1_read ? drain_state_a1 : drain_state_other;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_state_q == DRAIN_DATA) begin
      drain_read_q <= way_rdata[drain_way];
    end
  end

  // BUFFER UPDATE
  logic [BUFFER_DEPTH-1:0] commit_select;
  logic [BUFFER_DEPTH-1:0] end_select;
  logic [BUFFER_DEPTH-1:0] free_first;
  logic [BUFFER_DEPTH-1:0] free_second;
  logic [BUFFER_DEPTH-1:0] buffer_valid_next;
  logic [BUFFER_DEPTH-1:0] commit_entry;
  logic [BUFFER_DEPTH-1:0] end_entry;
  logic                    same_key;
  logic                    buffer_end_accept;
  logic [SET_W-1:0]        buffer_end_set;
  logic [1:0]              buffer_end_way;

  assign end_accept = end_valid & end_ready;
  assign commit_select = buffer_match(buffer_valid_q, buffer_set_q, buffer_way_q, a3_set, a3_way);

  // The buffer takes the end from a copy of its own.
  assign buffer_end_accept = end_copy_valid[END_BUFFER] & end_ready;
  assign buffer_end_set = end_copy_set[END_BUFFER];
  assign buffer_end_way = end_copy_way[END_BUFFER];
  assign end_select = buffer_match(buffer_valid_q, buffer_set_q, buffer_way_q, buffer_end_set, buffer_end_way);
  assign same_key = (a3_set == buffer_end_set) & (a3_way == buffer_end_way);

  always_comb begin
    free_first = '0;
    free_second = '0;
    for (int e = BUFFER_DEPTH - 1; e >= 0; e--) begin
      if (~buffer_valid_q[e]) begin
        free_second = free_first;
        free_first = '0;
        free_first[e] = 1'b1;
      end
    end
  end

  // A commit or an end that finds no entry takes a free one. Both find the same new entry
  // when they name one set and way.
  always_comb begin
    commit_entry = '0;
    end_entry = '0;
    if (a3_commit) begin
      commit_entry = (|commit_select) ? commit_select : free_first;
    end
    if (buffer_end_accept) begin
      if (|end_select) begin
        end_entry = end_select;
      end else if (a3_commit & same_key) begin
        end_entry = commit_entry;
      end else if (a3_commit & ~|commit_select) begin
        end_entry = free_second;
      end else begin
        end_entry = free_first;
      end
    end
  end

  // The entries left after the drains are formed with and without an A1
  // read, and so are the flags counted from them, so the late A1 read only
  // picks a result.
  logic [BUFFER_DEPTH-1:0] kept_other;
  logic [BUFFER_DEPTH-1:0] kept_a1;
  logic [BUFFER_DEPTH-1:0] valid_other;
  logic [BUFFER_DEPTH-1:0] valid_a1;
  logic                    room_other;
  logic                    room_a1;
  logic                    buffer_room_any;

  // Entries written by each drain, without and with an A1 read
  logic [BUFFER_DEPTH-1:0] drained_other;
  logic [BUFFER_DEPTH-1:0] drained_a1;

  always_comb begin
    drained_other = drain_write_request ? drain_pick[0] : '0;
    drained_a1 = (drain_a1 != '0) ? drain_pick[0] : '0;
    for (int w = 0; w < WAYS; w++) begin
      drained_other |= whole_other[w] ? whole_pick[w][0] : '0;
      drained_a1 |= whole_a1[w] ? whole_pick[w][0] : '0;
    end
  end

  always_comb begin
    kept_other = buffer_valid_q & ~drained_other;
    kept_a1 = buffer_valid_q & ~drained_a1;
    if (install) begin
      kept_other &= ~evict_select;
      kept_a1 &= ~evict_select;
    end
  end

  assign valid_other = kept_other | commit_entry | end_entry;
  assign valid_a1 = kept_a1 | commit_entry | end_entry;
  assign buffer_valid_next = a1_read ? valid_a1 : valid_other;
  assign room_other = $countones(~valid_other) >= 2;
  assign room_a1 = $countones(~valid_a1) >= 2;
  assign buffer_room_any = a1_read ? room_a1 : room_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid_q <= '0;
    end else begin
      buffer_valid_q <= buffer_valid_next;
    end
  end

  assign buffer_room_next = rst | buffer_room_any;

  // NEXT ENTRY FLAGS
  // A free entry taken by a commit or an end starts with no fields. A drained entry loses its
  // fields, and one merged in the cycle of the write stays for the next drain.
  logic [BUFFER_DEPTH-1:0] entry_new;
  logic [1:0]              way_next [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] head_valid_other;
  logic [BUFFER_DEPTH-1:0] head_valid_a1;
  logic [BUFFER_DEPTH-1:0] tail_valid_other;
  logic [BUFFER_DEPTH-1:0] tail_valid_a1;

  assign entry_new = (commit_entry | end_entry) & ~buffer_valid_q;

  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      way_next[e] = buffer_way_q[e];
      if (entry_new[e]) begin
        way_next[e] = commit_entry[e] ? a3_way : buffer_end_way;
      end
    end
  end

  assign head_valid_other = commit_entry | end_entry | (buffer_head_valid_q & ~entry_new & ~drained_other);
  assign head_valid_a1 = commit_entry | end_entry | (buffer_head_valid_q & ~entry_new & ~drained_a1);
  assign tail_valid_other = commit_entry | (buffer_tail_valid_q & ~entry_new & ~drained_other);
  assign tail_valid_a1 = commit_entry | (buffer_tail_valid_q & ~entry_new & ~drained_a1);

  // NEXT DRAIN CHOICES
  // Formed without and with the A1 read, which picks one at the end. An entry that the merging
  // drain holds is not whole for the whole-word drain.
  always_comb begin
    logic [BUFFER_DEPTH-1:0] busy_other;
    logic [BUFFER_DEPTH-1:0] busy_a1;
    logic [BUFFER_DEPTH-1:0] whole_other_next;
    logic [BUFFER_DEPTH-1:0] whole_a1_next;
    logic [BUFFER_DEPTH-1:0] way_match;
    logic [BUFFER_DEPTH-1:0] partial_other;
    logic [BUFFER_DEPTH-1:0] partial_a1;

    drain_pick_next = drain_read ? partial_pick : drain_pick[0];
    busy_other = (drain_state_other != DRAIN_IDLE) ? (drain_read_request ? partial_pick : drain_pick[0]) : '0;
    busy_a1 = (drain_state_a1 != DRAIN_IDLE) ? drain_pick[0] : '0;
    whole_other_next = valid_other & head_valid_other & tail_valid_other & ~busy_other;
    whole_a1_next = valid_a1 & head_valid_a1 & tail_valid_a1 & ~busy_a1;
    partial_other = valid_other & ~(head_valid_other & tail_valid_other);
    partial_a1 = valid_a1 & ~(head_valid_a1 & tail_valid_a1);

    for (int w = 0; w < WAYS; w++) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        way_match[e] = way_next[e] == 2'(w);
      end
      whole_pick_next[w] = first_entry((a1_read ? whole_a1_next : whole_other_next) & way_match);
      if (rst) begin
        whole_pick_next[w] = '0;
      end
      whole_ready_next[w] = whole_pick_next[w] != '0;
    end
    partial_pick_next = rst ? '0 : first_entry(a1_read ? partial_a1 : partial_other);
  end

  always_ff @(posedge clk) begin
    buffer_head_valid_q <= a1_read ? head_valid_a1 : head_valid_other;
    buffer_tail_valid_q <= a1_read ? tail_valid_a1 : tail_valid_other;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (entry_new[e]) begin
        buffer_set_q[e] <= commit_entry[e] ? a3_set : buffer_end_set;
        buffer_way_q[e] <= way_next[e];
      end
      // The A3 copy of the head follows every stream end, so a commit writes a whole word and
      // the drain needs no read. An end in the same cycle still wins.
      if (commit_entry[e]) begin
        buffer_tag_q[e] <= a3_node_q[NODE_W-1:SET_W];
        buffer_head_q[e] <= a3_head_q;
        buffer_tail_q[e] <= a3_new_tail;
      end
      if (end_entry[e]) begin
        buffer_head_q[e] <= end_head;
      end
    end
  end

  // WAY FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SETS; s++) begin
        valid_q[s] <= '0;
      end
      replace_q <= '0;
    end else begin
      if (install) begin
        valid_q[a3_copy[A3_FLAG_WRITE][SET_W-1:0]][victim_way_q] <= 1'b1;
        replace_q <= replace_q + 2'd1;
      end
      if (release_push) begin
        valid_q[candidate_set_q][candidate_way_q] <= 1'b0;
      end
    end
  end

  // PIN TABLE
  always_comb begin
    for (int e = 0; e < PIN_DEPTH; e++) begin
      pin_clear[e] = end_copy_valid[END_PINS] & end_ready & (pin_entry_set_q[e] == end_copy_set[END_PINS])
                   & (pin_entry_way_q[e] == end_copy_way[END_PINS]);
    end
  end

  // The late A1 read picks between the table with and without the new pin.
  logic [PIN_DEPTH-1:0] pin_added;

  assign pin_added = pin_kept | (pin_free & {PIN_DEPTH{pin_request & pin_allowed}});

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= '0;
    end else begin
      pin_valid_q <= a1_read ? pin_kept : pin_added;
    end
  end

  // The first free entry takes the set and way of every request, so the
  // grant stays out of these enables. The entry becomes valid only with a
  // grant, and a refused request leaves an invalid entry behind.
  always_ff @(posedge clk) begin
    for (int e = 0; e < PIN_DEPTH; e++) begin
      if (pin_free[e] & pin_req) begin
        pin_entry_set_q[e] <= pin_set;
        pin_entry_way_q[e] <= pin_way;
      end
    end
  end

  // EVENTS TO THE TRACKER
  logic [SET_W-1:0] sweep_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      way_evict_valid <= 1'b0;
    end else begin
      way_evict_valid <= install | release_push;
    end
  end

  always_ff @(posedge clk) begin
    way_evict_set <= release_push ? candidate_set_q : a3_set;
    way_evict_way <= release_push ? candidate_way_q : victim_way_q;
    if (sweep_ack) begin
      sweep_set_q <= sweep_set;
    end
    sweep_way_valid <= valid_q[sweep_set_q];
  end

  // STREAM ENDS
  // An end waits for the decrement in flight, so no decrement follows the unpin.
  logic end_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_ready_q <= 1'b0;
    end else begin
      end_ready_q <= buffer_room_any;
    end
  end

  assign end_ready = end_ready_q & count_dec_idle;

  // VICTIM TABLE UPDATE
  assign victim_retire = bresp_valid;
  assign victim_sent = victim_data_q & wdat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_valid_q <= '0;
      victim_live_q <= '0;
      victim_push_q <= '0;
      victim_send_q <= '0;
      victim_retire_q <= '0;
      victim_used_q <= '0;
      victim_unsent_q <= '0;
      victim_room_q <= 1'b1;
      victim_data_q <= 1'b0;
    end else begin
      if (victim_push) begin
        victim_valid_q[victim_push_q] <= 1'b1;
        victim_live_q[victim_push_q] <= 1'b1;
        victim_push_q <= victim_push_q + 1'b1;
      end
      if ((miss_state_q == MISS_LOOKUP) & victim_found) begin
        victim_live_q <= victim_live_q & ~victim_lookup;
      end
      if (victim_retire) begin
        victim_valid_q[victim_retire_q] <= 1'b0;
        victim_retire_q <= victim_retire_q + 1'b1;
      end
      if (wreq_valid & wreq_ready) begin
        victim_data_q <= 1'b1;
      end else if (victim_sent) begin
        victim_data_q <= 1'b0;
        victim_send_q <= victim_send_q + 1'b1;
      end
      victim_used_q <= victim_used_q + (VICTIM_W + 1)'(victim_push) - (VICTIM_W + 1)'(victim_retire);
      victim_unsent_q <= victim_unsent_q + (VICTIM_W + 1)'(victim_push) - (VICTIM_W + 1)'(victim_sent);
      victim_room_q <= (victim_used_q + (VICTIM_W + 1)'(victim_push)) < (VICTIM_W + 1)'(VICTIM_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (victim_push) begin
      victim_node_q[victim_push_q] <= release_push ? release_node_q : {evict_word.tag, a3_set};
      victim_unused_q[victim_push_q] <= release_push;
      victim_head_q[victim_push_q] <= evict_word.head;
      victim_tail_q[victim_push_q] <= evict_word.tail;
      victim_count_q[victim_push_q] <= release_push ? '0 : count_read_counts[victim_way_q];
    end
  end

  // WRITE-BACK REQUEST
  logic [NODE_W-1:0]   send_node;
  logic [BEAT_W/2-1:0] send_descriptor;

  assign send_node = victim_node_q[victim_send_q];
  assign send_descriptor = victim_unused_q[victim_send_q] ? '0
                         : {31'b0, 1'b1, 16'b0, victim_count_q[victim_send_q], 4'b0,
                            victim_tail_q[victim_send_q], 4'b0, victim_head_q[victim_send_q]};

  assign wreq_valid = (victim_unsent_q != '0) & ~victim_data_q;
  assign wreq_id = ID_DESC;
  assign wreq_addr = descriptor_address(cfg_desc_base, send_node[NODE_W-1:1]);
  assign wreq_len = 1'b0;
  assign wdat_valid = victim_data_q;
  assign wdat_data = {{BEAT_W{1'b0}}, send_node[0] ? {send_descriptor, {(BEAT_W/2){1'b0}}}
                                                    : {{(BEAT_W/2){1'b0}}, send_descriptor}};
  assign wdat_strb = {{(BEAT_W/8){1'b0}}, send_node[0] ? {{(BEAT_W/16){1'b1}}, {(BEAT_W/16){1'b0}}}
                                                       : {{(BEAT_W/16){1'b0}}, {(BEAT_W/16){1'b1}}}};
  assign wdat_two = 1'b0;
  assign wdat_last = 1'b1;

  // IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      cache_idle <= 1'b1;
    end else begin
      cache_idle <= (a1_read ? valid_a1 == '0 : valid_other == '0) & (victim_used_q == '0) & ~victim_push;
    end
  end

  // CHECKS
  assert property (@(posedge clk) rst | ~(a1_read) | (~miss_wait));
  assert property (@(posedge clk) rst | ~(a3_commit) | (a3_valid_q & ~miss_wait));
  assert property (@(posedge clk) rst | ~(install) | (~pinned_now[victim_way_q]));
  assert property (@(posedge clk) rst | (install == (miss_state_q == MISS_INSTALL)));
  assert property (@(posedge clk) rst | (install_way == ({WAYS{install}} & a3_same_set & (WAYS'(1) << victim_way_q))));
  assert property (@(posedge clk) rst | ~(install | (miss_state_q == MISS_VICTIM)) | ~advance);
  assert property (@(posedge clk) rst | (release_state_q == RELEASE_IDLE) | (release_state_q == RELEASE_GAP)
                   | ~advance);
  assert property (@(posedge clk) rst | (release_state_q == RELEASE_IDLE) | (release_state_q == RELEASE_GAP)
                   | (miss_state_q == MISS_IDLE) | ((miss_state_q == MISS_VICTIM) & ~victim_go));

  // The one-hot buffer reads rely on one entry per set and way.
  logic buffer_keys_distinct;

  always_comb begin
    buffer_keys_distinct = 1'b1;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      for (int f = e + 1; f < BUFFER_DEPTH; f++) begin
        if (buffer_valid_q[e] & buffer_valid_q[f] & (buffer_set_q[e] == buffer_set_q[f])
            & (buffer_way_q[e] == buffer_way_q[f])) begin
          buffer_keys_distinct = 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) rst | buffer_keys_distinct);

  // The registered drain choices equal a search of the current entry flags.
  logic [BUFFER_DEPTH-1:0] entry_whole;
  logic [BUFFER_DEPTH-1:0] entry_partial;
  logic                    picks_match;

  always_comb begin
    entry_whole = buffer_valid_q & buffer_head_valid_q & buffer_tail_valid_q
                & ~((drain_state_q != DRAIN_IDLE) ? drain_pick[0] : '0);
    entry_partial = buffer_valid_q & ~(buffer_head_valid_q & buffer_tail_valid_q);
    picks_match = (partial_pick == first_entry(entry_partial)) & (partial_any_q == (entry_partial != '0));
    for (int w = 0; w < WAYS; w++) begin
      logic [BUFFER_DEPTH-1:0] in_way;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        in_way[e] = buffer_way_q[e] == 2'(w);
      end
      picks_match &= whole_ready[w] == ((entry_whole & in_way) != '0);
      for (int k = 0; k < PICK_COPIES; k++) begin
        picks_match &= whole_pick[w][k] == first_entry(entry_whole & in_way);
      end
    end
    for (int k = 1; k < PICK_COPIES; k++) begin
      picks_match &= drain_pick[k] == drain_pick[0];
    end
  end

  assert property (@(posedge clk) rst | picks_match);

  // The registered pin decision equals one from the current table.
  logic [WAYS-1:0] pin_ways_now;

  always_comb begin
    pin_ways_now = '0;
    for (int e = 0; e < PIN_DEPTH; e++) begin
      if (pin_valid_q[e] & (pin_entry_set_q[e] == pin_set)) begin
        pin_ways_now[pin_entry_way_q[e]] = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) rst | ~(pin_request) | (pin_allowed == (valid_q[pin_set][pin_way]
                   & ~pin_ways_now[pin_way] & ~&(pin_ways_now | (WAYS'(1) << pin_way)) & (|pin_free))));
  assert property (@(posedge clk) rst | (install_write[1] == ({WAYS{install}} & (WAYS'(1) << victim_way_q))));
  assert property (@(posedge clk) rst | ~(install | a3_commit) | (a3_same_set[0] == (a3_set == a2_way_set[0])));
  assert property (@(posedge clk) rst | ~(install | a3_commit) | (a3_same_set[3] == (a3_set == a2_way_set[3])));
  assert property (@(posedge clk) rst | ~(a2_valid_q) | ($countones(a2_hit) < 2));
  assert property (@(posedge clk) rst | (control_valid_q == a2_way_valid_q));
  assert property (@(posedge clk) rst | (control_hit == (a2_hit & {WAYS{a2_valid_q}})));
  assert property (@(posedge clk) rst | (a3_way_select_next == '0) | (a3_way_select_next == (WAYS'(1) << a3_way_next)));
  assert property (@(posedge clk) rst | (miss_state_q != MISS_VICTIM) | (fill_empty_q == (fill_count_q == '0)));
  assert property (@(posedge clk) rst | ~((a3_commit | end_accept)) | ($countones(buffer_valid_q) < BUFFER_DEPTH));

endmodule
