// Drain stream contexts that pin a list, read its chunks and update its descriptor.
module drain_streams
  import quire_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              fatal_stop,
  input  logic [4:0]        cfg_pool_hi,

  // TRACKER
  input  logic              offer_valid,
  input  logic [SET_W-1:0]  offer_set,
  input  logic [1:0]        offer_way,
  output logic              offer_take,
  input  logic [CNT_W-1:0]  drain_min,
  output logic              release_valid,
  output logic [SET_W-1:0]  release_set,
  output logic [1:0]        release_way,
  output logic              release_drop,

  // PIN
  output logic              pin_req,
  output logic [SET_W-1:0]  pin_set,
  output logic [1:0]        pin_way,
  input  logic              pin_done,
  input  logic              pin_ok,
  input  logic [PTR_W-1:0]  pin_head,
  input  logic [CNT_W-1:0]  pin_count,

  // POINTER STATE
  output logic              ptr_query_valid,
  output logic [PTR_W-1:0]  ptr_query_next,
  input  logic [1:0]        ptr_state,

  // CHUNK READS
  output logic              rreq_valid,
  input  logic              rreq_ready,
  output logic [1:0]        rreq_id,
  output logic [ADDR_W-1:0] rreq_addr,
  output logic              rreq_len,
  input  logic              rd_chunk_valid,
  input  logic              rd_chunk_last,
  input  logic [PTR_W-1:0]  rd_chunk_successor,
  input  logic              slot_release,

  // DESCRIPTOR UPDATES
  output logic              cnt_dec_valid,
  output logic [SET_W-1:0]  cnt_dec_set,
  output logic [1:0]        cnt_dec_way,
  input  logic              cnt_dec_ready,
  output logic              end_valid,
  output logic [SET_W-1:0]  end_set,
  output logic [1:0]        end_way,
  output logic [PTR_W-1:0]  end_head,
  input  logic              end_ready,
  output logic [1:0]        end_copy_valid,   // kept copies for the cache's pin table and write buffer
  output logic [1:0][SET_W-1:0] end_copy_set,
  output logic [1:0][1:0]   end_copy_way,

  // FREED CHUNKS
  output logic              free_valid,
  output logic [PTR_W-1:0]  free_ptr,
  input  logic              free_ready,

  // STATUS
  output logic              streams_idle,
  output logic              ev_chunk_read
);

  localparam int N = STREAMS;
  localparam int LEFT_W = 6;
  localparam logic [LEFT_W-1:0] LEFT_MAX = '1;

  typedef enum logic [2:0] {
    IDLE,
    PIN,
    QUERY,
    ASKED,
    WAIT,
    FINISH,
    DROP
  } stream_t;

  // Lowest set bit, from a parallel prefix OR rather than an adder chain
  function automatic logic [N-1:0] lowest(input logic [N-1:0] vector);
    logic [N-1:0] below;
    below = vector;
    for (int step = 1; step < N; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~(below << 1);
  endfunction

  // Bits above a one-hot grant, where the next round-robin search starts
  function automatic logic [N-1:0] above(input logic [N-1:0] onehot);
    logic [N-1:0] from;
    from = onehot;
    for (int step = 1; step < N; step = step * 2) begin
      from = from | (from << step);
    end
    return from << 1;
  endfunction

  function automatic logic [4:0] encode(input logic [N-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // CONTEXTS
  stream_t          state [N];
  logic [SET_W-1:0] stream_set [N];
  logic [1:0]       stream_way [N];
  logic [PTR_W-1:0] stream_ptr [N];      // next chunk to read, or the new head
  logic [LEFT_W-1:0] stream_left [N];    // chunks it may still issue
  logic [N-1:0]     owed_one;            // chunks read whose decrement is not yet taken, at least one
  logic [N-1:0]     owed_two;            // and two
  logic [N-1:0]     due_one;             // chunks with all beats in and no decrement sent, at least one
  logic [N-1:0]     due_two;             // and two

  // SHARED REGISTERS
  logic             drop_pending;
  logic             answer_valid;
  logic [4:0]       query_stream;
  logic [4:0]       answer_stream;
  logic [PTR_W-1:0] answer_ptr;
  logic [LEFT_W-1:0] answer_left;
  logic             answer_owed;
  logic             issue;
  logic [N-1:0]     issue_hit;
  logic             issue_answer;
  logic             parked_issue;
  logic             park;
  logic             parked_valid;
  logic [4:0]       parked_stream;
  logic [PTR_W-1:0] parked_ptr;
  logic [LEFT_W-1:0] parked_left;
  logic [6:0]       credits;             // free chunk slots in the read buffer
  logic [5:0]       ring_used;
  logic             stop;                // fatal_stop, one cycle late
  logic             credit_left;         // credits != 0
  logic             ring_left;           // ring_used != N
  logic [N-1:0]     grant_mask;
  // Stream numbers loaded from a one-hot encoder are kept out of FSM extraction, which would
  // otherwise enumerate every pattern of the 32 select bits.
  (* fsm_encoding = "none" *) logic [4:0] finish_stream;
  (* fsm_encoding = "none" *) logic [4:0] dec_stream;

  // REQUEST VECTORS
  logic [N-1:0] idle_vector;
  logic [N-1:0] cam_vector;
  logic [N-1:0] query_request;
  logic [N-1:0] finish_request;
  logic [N-1:0] answer_hit;
  logic [N-1:0] state_asked;
  logic [N-1:0] idle_pick;
  logic         idle_any;
  logic [N-1:0] idle_first;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      idle_vector[i] = state[i] == IDLE;
      cam_vector[i] = state[i] != IDLE && stream_set[i] == offer_set && stream_way[i] == offer_way;
      query_request[i] = state[i] == QUERY && !owed_two[i];
      finish_request[i] = state[i] == FINISH && !owed_one[i];
      answer_hit[i] = answer_valid && answer_stream == 5'(i);
      state_asked[i] = state[i] == ASKED;
    end
  end

  // STOP
  // The fatal stop comes from the CSR block across the die and is registered here first. Every use below
  // only withholds new work, and the arbiter halts on the same edge, so a stream that acts one cycle late
  // sends nothing to memory.
  always_ff @(posedge clk) begin
    if (rst) begin
      stop <= 1'b0;
    end else begin
      stop <= fatal_stop;
    end
  end

  // START
  // A list already held by a stream is still taken from the tracker, which marks it owned, but starts nothing.
  // The compare against every stream is registered, so an offer is acted on only when it equals the offer of
  // the last cycle. A stream that ended in the last cycle may still be in that compare, so no offer is taken
  // while its release is out.
  logic start;
  logic cam_hit;
  logic offer_seen;
  logic pin_result_valid;
  logic [SET_W-1:0] seen_set;
  logic [1:0]       seen_way;

  always_ff @(posedge clk) begin
    cam_hit <= cam_vector != '0;
    seen_set <= offer_set;
    seen_way <= offer_way;
  end

  assign offer_seen = offer_valid && offer_set == seen_set && offer_way == seen_way && !release_valid;

  // The idle choice is a cycle old. It stays valid, because the start that could take that stream raises
  // pin_req and so blocks the next start.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_any <= 1'b0;
    end else begin
      idle_any <= idle_vector != '0;
    end
  end

  always_ff @(posedge clk) begin
    idle_first <= lowest(idle_vector);
  end

  assign idle_pick = idle_first;
  assign start = offer_seen && !cam_hit && !pin_req && !pin_result_valid && !drop_pending && idle_any && !stop;
  assign offer_take = offer_seen && (cam_hit || start);

  // SCHEDULER
  // One round-robin grant a cycle serves the pointer queries that are not made on arrival and the stream
  // ends. The grant is registered and the context is read in the next cycle through one shared multiplexer.
  // Queries wait while no read could follow them.
  logic         query_open;
  logic         finish_open;
  logic [N-1:0] request;
  logic [N-1:0] upper;
  logic [N-1:0] grant;
  logic         grant_valid;
  logic         grant_query;
  logic         grant_finish;
  logic         chosen_query;
  logic         chosen_finish;
  logic [N-1:0] chosen;

  assign query_open = !stop && credit_left && ring_left;
  assign finish_open = !end_valid && !chosen_finish;
  assign request = (query_open ? query_request : '0)
                   | (finish_open ? finish_request : '0);
  assign upper = request & grant_mask;
  assign grant = lowest(upper != '0 ? upper : request);
  assign grant_valid = request != '0;
  assign grant_query = (grant & query_request) != '0;
  assign grant_finish = (grant & finish_request) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_query <= 1'b0;
      chosen_finish <= 1'b0;
      grant_mask <= '1;
    end else begin
      chosen_query <= grant_query;
      chosen_finish <= grant_finish;
      if (grant_valid) begin
        grant_mask <= above(grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    chosen <= grant;
  end

  // CONTEXT READ
  logic [PTR_W-1:0] chosen_ptr;
  logic [SET_W-1:0] chosen_set;
  logic [1:0]       chosen_way;
  logic [4:0]       chosen_stream;

  always_comb begin
    chosen_ptr = '0;
    chosen_set = '0;
    chosen_way = '0;
    for (int i = 0; i < N; i++) begin
      chosen_ptr = chosen_ptr | (chosen[i] ? stream_ptr[i] : '0);
      chosen_set = chosen_set | (chosen[i] ? stream_set[i] : '0);
      chosen_way = chosen_way | (chosen[i] ? stream_way[i] : '0);
    end
  end

  assign chosen_stream = encode(chosen);

  // READ DATA
  logic [N-1:0] order_head;              // one-hot ring positions
  logic [4:0]   head_stream;
  logic         head_final;
  logic         first_pair;
  logic         last_pair;
  logic         arrival_query;

  assign first_pair = rd_chunk_valid && !rd_chunk_last;
  assign last_pair = rd_chunk_valid && rd_chunk_last;

  // The successor in beat 0 is queried at once unless the scheduler's query of the last cycle holds
  // the port, in which case the stream asks again through the scheduler.
  assign arrival_query = first_pair && !head_final && !chosen_query && !stop;

  // END AND DROP
  logic end_fire;
  logic drop_go;

  assign end_fire = end_valid && end_ready;
  assign drop_go = drop_pending && !end_fire;

  // PIN RESULT
  // A stream reads at most LEFT_MAX chunks and then ends with its head written. The rest of the list stays
  // in the tracker and is offered again, which keeps the per-stream count narrow.
  // The pin result waits in a register until the pointer and count write buses are free, because the
  // successor of an arriving chunk and the count of an issue use them too.
  (* fsm_encoding = "none" *) logic [4:0] pin_stream;
  logic             pin_result_ok;
  logic [PTR_W-1:0] pin_result_head;
  logic [LEFT_W-1:0] pin_result_count;
  logic              pin_result_short;
  logic             pin_write;

  assign pin_write = pin_result_valid && !first_pair && !answer_valid && !parked_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_req <= 1'b0;
      pin_result_valid <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      if (start) begin
        pin_req <= 1'b1;
      end else if (pin_done) begin
        pin_req <= 1'b0;
      end
      if (pin_req && pin_done) begin
        pin_result_valid <= 1'b1;
      end else if (pin_write) begin
        pin_result_valid <= 1'b0;
      end
      if (pin_write && !pin_result_ok) begin
        drop_pending <= 1'b1;
      end else if (drop_go) begin
        drop_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pin_set <= offer_set;
      pin_way <= offer_way;
      pin_stream <= encode(idle_pick);
    end
    if (pin_req && pin_done) begin
      pin_result_ok <= pin_ok;
      pin_result_head <= pin_head;
      pin_result_count <= pin_count > CNT_W'(LEFT_MAX) ? LEFT_MAX : pin_count[LEFT_W-1:0];
      pin_result_short <= pin_count < drain_min;
    end
  end

  // STREAM STATE
  for (genvar i = 0; i < N; i++) begin : g_state
    (* fsm_encoding = "none" *) stream_t row_state;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_state <= IDLE;
      end else begin
        case (row_state)
          IDLE: begin
            if (start && idle_pick[i]) begin
              row_state <= PIN;
            end
          end
          PIN: begin
            if (pin_write) begin
              if (!pin_result_ok) begin
                row_state <= DROP;
              end else if (pin_result_short) begin
                row_state <= FINISH;
              end else begin
                row_state <= QUERY;
              end
            end
          end
          QUERY: begin
            if (grant[i]) begin
              row_state <= ASKED;
            end
          end
          ASKED: begin
            if (issue_hit[i]) begin
              row_state <= WAIT;
            end else if (answer_hit[i] && !park) begin
              if (ptr_state == PTR_OPEN) begin
                row_state <= FINISH;
              end else begin
                row_state <= QUERY;
              end
            end
          end
          WAIT: begin
            if (first_pair && head_stream == 5'(i)) begin
              if (head_final) begin
                row_state <= FINISH;
              end else if (arrival_query) begin
                row_state <= ASKED;
              end else begin
                row_state <= QUERY;
              end
            end
          end
          FINISH: begin
            if (end_fire && finish_stream == 5'(i)) begin
              row_state <= IDLE;
            end
          end
          default: begin
            if (drop_go) begin
              row_state <= IDLE;
            end
          end
        endcase
      end
    end

    assign state[i] = row_state;
  end

  // CONTEXT WRITES
  // Each field group has its own clock gate per stream and one shared write bus, so the rows need no
  // hold or select multiplexers.
  logic [PTR_W-1:0] ptr_bus;
  logic [LEFT_W-1:0] left_bus;

  assign ptr_bus = first_pair ? rd_chunk_successor : pin_result_head;
  assign left_bus = parked_issue ? parked_left - LEFT_W'(1)
                    : answer_valid ? answer_left - LEFT_W'(1) : pin_result_count;

  for (genvar i = 0; i < N; i++) begin : g_context
    logic list_clk;
    logic ptr_clk;
    logic left_clk;
    logic pin_here;

    assign pin_here = pin_write && pin_stream == 5'(i);

    cg_cell u_list_gate (
      .clk         (clk),
      .enable      (start && idle_pick[i]),
      .test_enable (test_enable),
      .gated_clk   (list_clk)
    );

    cg_cell u_ptr_gate (
      .clk         (clk),
      .enable      (pin_here || (first_pair && head_stream == 5'(i))),
      .test_enable (test_enable),
      .gated_clk   (ptr_clk)
    );

    cg_cell u_left_gate (
      .clk         (clk),
      .enable      (pin_here || issue_hit[i]),
      .test_enable (test_enable),
      .gated_clk   (left_clk)
    );

    logic [SET_W-1:0] row_set;
    logic [1:0]       row_way;
    logic [PTR_W-1:0] row_ptr;
    logic [LEFT_W-1:0] row_left;

    always_ff @(posedge list_clk) begin
      row_set <= offer_set;
      row_way <= offer_way;
    end

    always_ff @(posedge ptr_clk) begin
      row_ptr <= ptr_bus;
    end

    always_ff @(posedge left_clk) begin
      row_left <= left_bus;
    end

    assign stream_set[i] = row_set;
    assign stream_way[i] = row_way;
    assign stream_ptr[i] = row_ptr;
    assign stream_left[i] = row_left;
  end

  // POINTER QUERY
  // The state of a pointer comes back one cycle after the query is seen, so the stream number and the
  // pointer are kept two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_query_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      ptr_query_valid <= chosen_query || arrival_query;
      answer_valid <= ptr_query_valid;
    end
  end

  logic [PTR_W-1:0] query_ptr;
  logic [PTR_W-1:0] query_next;

  assign query_next = chosen_query ? chosen_ptr : rd_chunk_successor;

  always_ff @(posedge clk) begin
    if (chosen_query || first_pair) begin
      query_ptr <= query_next;
      query_stream <= chosen_query ? chosen_stream : head_stream;
    end
    answer_stream <= query_stream;
    answer_ptr <= query_ptr;
  end

  // The pointer leaves before its register, and every reader keeps its own copies next to its
  // compares. One shared register here drove 96 compares in two units across the die.
  assign ptr_query_next = query_next;

  // The chunks left and the owed flag of the asking stream are read a cycle ahead of the answer, which
  // keeps the 32-row multiplexer out of the issue decision. Neither changes while the stream waits for
  // its answer, except that a decrement can clear the owed flag, and a stale flag only drops the answer.
  logic [LEFT_W-1:0] query_left;
  logic              query_owed;

  always_comb begin
    query_left = '0;
    query_owed = 1'b0;
    for (int i = 0; i < N; i++) begin
      query_left = query_left | (query_stream == 5'(i) ? stream_left[i] : '0);
      query_owed = query_owed | (query_stream == 5'(i) && owed_two[i]);
    end
  end

  always_ff @(posedge clk) begin
    answer_left <= query_left;
    answer_owed <= query_owed;
  end

  // READ ISSUE
  // A written pointer is read as soon as its state returns. Without a credit, a free ring entry or a free
  // request register it is parked, and the parked read leaves in the first cycle these are free, ahead of
  // any answer. While the parking register is full, such a stream asks again through the scheduler.
  logic             issue_room;
  logic             answer_written;
  logic [4:0]       issue_stream;
  logic [PTR_W-1:0] issue_ptr;
  logic [LEFT_W-1:0] issue_left;

  assign issue_room = !stop && !rreq_valid && credit_left && ring_left;
  assign answer_written = answer_valid && ptr_state == PTR_WRITTEN && !answer_owed;
  assign parked_issue = parked_valid && issue_room;
  assign issue_answer = answer_written && issue_room && !parked_valid;
  assign park = answer_written && !issue_answer && (!parked_valid || parked_issue);
  assign issue = parked_issue || issue_answer;
  assign issue_stream = parked_issue ? parked_stream : answer_stream;
  assign issue_ptr = parked_issue ? parked_ptr : answer_ptr;
  assign issue_left = parked_issue ? parked_left : answer_left;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      issue_hit[i] = (parked_issue && parked_stream == 5'(i)) || (issue_answer && answer_hit[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_valid <= 1'b0;
    end else if (park) begin
      parked_valid <= 1'b1;
    end else if (parked_issue) begin
      parked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      parked_stream <= answer_stream;
      parked_ptr <= answer_ptr;
      parked_left <= answer_left;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_valid <= 1'b0;
      ev_chunk_read <= 1'b0;
    end else begin
      if (issue) begin
        rreq_valid <= 1'b1;
      end else if (rreq_ready) begin
        rreq_valid <= 1'b0;
      end
      ev_chunk_read <= rreq_valid && rreq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rreq_addr <= {cfg_pool_hi, issue_ptr, 7'd0};
    end
  end

  assign rreq_id = ID_CHUNK;
  assign rreq_len = 1'b1;

  // A stream may issue its next read while the decrement of its previous chunk still waits, so it owes at
  // most two decrements.
  logic dec_fire;

  assign dec_fire = cnt_dec_valid && cnt_dec_ready;

  // The two room flags are formed for each outcome of the issue, which then only picks one.
  logic credit_last;
  logic ring_last;

  assign credit_last = credits == 7'd1;
  assign ring_last = ring_used == 6'(N - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_left <= 1'b1;
      ring_left <= 1'b1;
    end else begin
      if (slot_release) begin
        credit_left <= issue ? credit_left : 1'b1;
      end else begin
        credit_left <= issue ? !credit_last : credit_left;
      end
      if (done_pop) begin
        ring_left <= issue ? ring_left : 1'b1;
      end else begin
        ring_left <= issue ? !ring_last : ring_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 7'd32;
      owed_one <= '0;
      owed_two <= '0;
    end else begin
      credits <= credits - {6'd0, issue} + {6'd0, slot_release};
      for (int i = 0; i < N; i++) begin
        if (issue_hit[i] && !(dec_fire && dec_stream == 5'(i))) begin
          owed_two[i] <= owed_one[i];
          owed_one[i] <= 1'b1;
        end else if (!issue_hit[i] && dec_fire && dec_stream == 5'(i)) begin
          owed_two[i] <= 1'b0;
          owed_one[i] <= owed_two[i];
        end
      end
    end
  end

  // CHUNK RING
  // One ring holds every chunk from its issue until its address is freed. Entries from the tail back to
  // the read head are in flight, and entries from there back to the done head have all four beats in.
  // A read is issued only while an entry is free.
  logic [4:0]       ring_stream [N];
  logic [PTR_W-1:0] ring_ptr [N];
  logic [N-1:0]     ring_final;
  logic [N-1:0]     order_tail;
  logic [5:0]       order_count;
  logic [N-1:0]     done_head;
  logic [5:0]       done_count;
  logic [PTR_W-1:0] done_ptr;
  logic             done_pop;
  logic             spare_valid;
  logic [PTR_W-1:0] spare_ptr;

  always_comb begin
    head_stream = '0;
    head_final = 1'b0;
    done_ptr = '0;
    for (int e = 0; e < N; e++) begin
      head_stream = head_stream | (order_head[e] ? ring_stream[e] : '0);
      head_final = head_final | (order_head[e] && ring_final[e]);
      done_ptr = done_ptr | (done_head[e] ? ring_ptr[e] : '0);
    end
  end

  assign done_pop = done_count != '0 && !spare_valid;

  for (genvar e = 0; e < N; e++) begin : g_ring
    logic entry_clk;
    logic [4:0] entry_stream;
    logic [PTR_W-1:0] entry_ptr;
    logic entry_final;

    cg_cell u_gate (
      .clk         (clk),
      .enable      (issue && order_tail[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_stream <= issue_stream;
      entry_ptr <= issue_ptr;
      entry_final <= issue_left == LEFT_W'(1);
    end

    assign ring_stream[e] = entry_stream;
    assign ring_ptr[e] = entry_ptr;
    assign ring_final[e] = entry_final;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_tail <= N'(1);
      order_head <= N'(1);
      order_count <= '0;
      done_head <= N'(1);
      done_count <= '0;
      ring_used <= '0;
    end else begin
      if (issue) begin
        order_tail <= {order_tail[N-2:0], order_tail[N-1]};
      end
      if (last_pair) begin
        order_head <= {order_head[N-2:0], order_head[N-1]};
      end
      if (done_pop) begin
        done_head <= {done_head[N-2:0], done_head[N-1]};
      end
      order_count <= order_count + {5'd0, issue} - {5'd0, last_pair};
      done_count <= done_count + {5'd0, last_pair} - {5'd0, done_pop};
      ring_used <= ring_used + {5'd0, issue} - {5'd0, done_pop};
    end
  end

  // FREED ADDRESSES
  // The allocator's free_ready is formed late from its FIFO state, so the ring pops into a two-entry
  // queue whose spare register alone decides the pop. The ready input then only moves the queue.
  logic free_open;

  assign free_open = !free_valid || free_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (free_open) begin
        free_valid <= spare_valid || done_pop;
        spare_valid <= 1'b0;
      end else if (done_pop) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_open) begin
      free_ptr <= spare_valid ? spare_ptr : done_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      spare_ptr <= done_ptr;
    end
  end

  // DECREMENTS
  // Each stream counts its chunks whose beats are in, and one of them is picked round-robin for each
  // decrement, so the order of decrements across streams is free. The pick is registered one-hot and
  // its set and way are read in the next cycle, as the decrement is handed over. No decrement is handed
  // over while an end waits, because the end is taken only once the count array has written every
  // decrement it holds.
  logic [N-1:0] dec_upper;
  logic [N-1:0] dec_grant;
  logic [N-1:0] dec_mask;
  logic         dec_send;
  logic         dec_load;
  logic         pick_valid;
  logic [N-1:0] pick;
  logic [SET_W-1:0] dec_set;
  logic [1:0]   dec_way;

  assign dec_load = pick_valid && (!cnt_dec_valid || cnt_dec_ready) && !end_valid;
  assign dec_upper = due_one & dec_mask;
  assign dec_grant = lowest(dec_upper != '0 ? dec_upper : due_one);
  assign dec_send = due_one != '0 && (!pick_valid || dec_load);

  always_comb begin
    dec_set = '0;
    dec_way = '0;
    for (int i = 0; i < N; i++) begin
      dec_set = dec_set | (pick[i] ? stream_set[i] : '0);
      dec_way = dec_way | (pick[i] ? stream_way[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      cnt_dec_valid <= 1'b0;
      dec_mask <= '1;
      due_one <= '0;
      due_two <= '0;
    end else begin
      if (dec_send) begin
        pick_valid <= 1'b1;
        dec_mask <= above(dec_grant);
      end else if (dec_load) begin
        pick_valid <= 1'b0;
      end
      if (dec_load) begin
        cnt_dec_valid <= 1'b1;
      end else if (cnt_dec_ready) begin
        cnt_dec_valid <= 1'b0;
      end
      for (int i = 0; i < N; i++) begin
        if (last_pair && head_stream == 5'(i) && !(dec_send && dec_grant[i])) begin
          due_two[i] <= due_one[i];
          due_one[i] <= 1'b1;
        end else if (!(last_pair && head_stream == 5'(i)) && dec_send && dec_grant[i]) begin
          due_two[i] <= 1'b0;
          due_one[i] <= due_two[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_send) begin
      pick <= dec_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_load) begin
      dec_stream <= encode(pick);
      cnt_dec_set <= dec_set;
      cnt_dec_way <= dec_way;
    end
  end

  // END
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      if (chosen_finish) begin
        end_valid <= 1'b1;
      end else if (end_ready) begin
        end_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_finish) begin
      end_set <= chosen_set;
      end_way <= chosen_way;
      end_head <= chosen_ptr;
      finish_stream <= chosen_stream;
    end
  end

  // END COPIES
  // The cache matches the end against all 32 pin entries and all 8 buffer entries. Each of these
  // groups takes its own kept copy of the end register, so the A2 and A3 head corrections see a
  // lightly loaded end_set and end_way.
  for (genvar k = 0; k < 2; k++) begin : g_end_copy
    logic             valid_q;
    logic [SET_W-1:0] set_q;
    logic [1:0]       way_q;

    (* keep *) always_ff @(posedge clk)
      if (rst) begin
        valid_q <= 1'b0;
      end else if (chosen_finish) begin
        valid_q <= 1'b1;
      end else if (end_ready) begin
        valid_q <= 1'b0;
      end

    (* keep *) always_ff @(posedge clk)
      if (chosen_finish) begin
        set_q <= chosen_set;
        way_q <= chosen_way;
      end

    assign end_copy_valid[k] = valid_q;
    assign end_copy_set[k] = set_q;
    assign end_copy_way[k] = way_q;
  end

  // RELEASE
  // A drop always belongs to the last pinned list, whose set and way are still on the pin outputs.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= end_fire || drop_go;
    end
  end

  always_ff @(posedge clk) begin
    if (end_fire) begin
      release_set <= end_set;
      release_way <= end_way;
      release_drop <= 1'b0;
    end else begin
      release_set <= pin_set;
      release_way <= pin_way;
      release_drop <= 1'b1;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      streams_idle <= 1'b1;
    end else begin
      streams_idle <= idle_vector == '1 && order_count == '0 && done_count == '0 && due_one == '0 && !pick_valid && !cnt_dec_valid
                      && !free_valid && !spare_valid && !rreq_valid && !end_valid && !release_valid
                      && !chosen_finish && !pin_result_valid && !parked_valid;
    end
  end

  // CHECKS
  assert property (@(posedge clk) rst | (end_copy_valid == {2{end_valid}}));
  assert property (@(posedge clk) rst | !end_valid | (end_copy_set == {2{end_set}} && end_copy_way == {2{end_way}}));
  assert property (@(posedge clk) rst | (!first_pair || order_count != '0));
  assert property (@(posedge clk) rst | (ring_used == order_count + done_count));
  assert property (@(posedge clk) rst | (!issue || ring_used != 6'd32));
  assert property (@(posedge clk) rst | (!answer_valid || (answer_hit & state_asked) != '0));
  assert property (@(posedge clk) rst | (credits <= 7'd32));
  assert property (@(posedge clk) rst | ((due_one & ~owed_one) == '0 && (due_two & ~owed_two) == '0));
  assert property (@(posedge clk) rst | ((issue_hit & owed_two) == '0));
  assert property (@(posedge clk) rst | ((issue_hit & ~state_asked) == '0));
  assert property (@(posedge clk) rst | (!(pin_req && pin_done) || !pin_result_valid));

endmodule
