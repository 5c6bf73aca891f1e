// Drain stream contexts that pin a list, read its chunks and update its descriptor.
module drain_streams
  import quire_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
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
  output logic [PTR_W-1:0]  ptr_query,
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

  // FREED CHUNKS
  output logic              free_valid,
  output logic [PTR_W-1:0]  free_ptr,
  input  logic              free_ready,

  // STATUS
  output logic              streams_idle,
  output logic              ev_chunk_read
);

  localparam int N = STREAMS;

  typedef enum logic [2:0] {
    IDLE,
    PIN,
    QUERY,
    ASKED,
    ISSUE,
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

  // Round-robin pick: the lowest request at or above the mask, else the lowest request.
  function automatic logic [N-1:0] round_robin(input logic [N-1:0] request, input logic [N-1:0] mask);
    logic [N-1:0] upper;
    logic [N-1:0] source;
    upper = request & mask;
    source = upper != '0 ? upper : request;
    return lowest(source);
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
  logic [CNT_W-1:0] stream_left [N];     // chunks it may still read
  logic [N-1:0]     pending;             // a chunk read whose count decrement is not yet taken

  // SHARED REGISTERS
  logic [4:0]       pin_stream;
  logic             drop_pending;
  logic             answer_valid;
  logic [4:0]       query_stream;
  logic [4:0]       answer_stream;
  logic [6:0]       credits;             // free chunk slots in the read buffer
  logic [N-1:0]     query_mask;
  logic [N-1:0]     issue_mask;
  logic [N-1:0]     finish_mask;
  logic [4:0]       order [N];           // stream of each chunk read in flight, oldest first
  logic [4:0]       order_head;
  logic [4:0]       order_tail;
  logic [5:0]       order_count;
  logic [4:0]       current_stream;
  logic [PTR_W-1:0] current_ptr;
  logic [4:0]       done_stream [N];     // chunks whose four beats are in
  logic [PTR_W-1:0] done_ptr [N];
  logic [4:0]       done_head;
  logic [4:0]       done_tail;
  logic [5:0]       done_count;
  logic [4:0]       dec_stream;
  logic [4:0]       finish_stream;

  // REQUEST VECTORS
  logic [N-1:0] idle_vector;
  logic [N-1:0] cam_vector;
  logic [N-1:0] query_request;
  logic [N-1:0] issue_request;
  logic [N-1:0] finish_request;
  logic [N-1:0] idle_pick;
  logic [N-1:0] query_grant;
  logic [N-1:0] issue_grant;
  logic [N-1:0] finish_grant;
  logic         idle_any;
  logic [N-1:0] idle_first;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      idle_vector[i] = state[i] == IDLE;
      cam_vector[i] = state[i] != IDLE && stream_set[i] == offer_set && stream_way[i] == offer_way;
      query_request[i] = state[i] == QUERY;
      issue_request[i] = state[i] == ISSUE && !pending[i];
      finish_request[i] = state[i] == FINISH && !pending[i];
    end
  end

  // START
  // A list already held by a stream is still taken from the tracker, which marks it owned, but starts nothing.
  logic start;
  logic cam_hit;

  assign cam_hit = cam_vector != '0;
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
  assign start = offer_valid && !cam_hit && !pin_req && !drop_pending && idle_any && !fatal_stop;
  assign offer_take = offer_valid && (cam_hit || start);

  // GRANTS
  // A grant is registered and its pointer is picked in the next cycle, to keep the arbiter and the
  // 32-way multiplexer in separate cycles.
  logic         query_go;
  logic         issue_go;
  logic         finish_go;
  logic         query_chosen_valid;
  logic         issue_chosen_valid;
  logic         finish_chosen_valid;
  logic [N-1:0] query_chosen;
  logic [N-1:0] issue_chosen;
  logic [N-1:0] finish_chosen;

  assign query_go = !fatal_stop && query_request != '0;
  assign issue_go = !fatal_stop && !rreq_valid && !issue_chosen_valid && credits != '0 && issue_request != '0;
  assign finish_go = !end_valid && !finish_chosen_valid && finish_request != '0;
  assign query_grant = query_go ? round_robin(query_request, query_mask) : '0;
  assign issue_grant = issue_go ? round_robin(issue_request, issue_mask) : '0;
  assign finish_grant = finish_go ? round_robin(finish_request, finish_mask) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      query_chosen_valid <= 1'b0;
      issue_chosen_valid <= 1'b0;
      finish_chosen_valid <= 1'b0;
    end else begin
      query_chosen_valid <= query_go;
      issue_chosen_valid <= issue_go;
      finish_chosen_valid <= finish_go;
    end
  end

  always_ff @(posedge clk) begin
    query_chosen <= query_grant;
    issue_chosen <= issue_grant;
    finish_chosen <= finish_grant;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_mask <= '1;
      issue_mask <= '1;
      finish_mask <= '1;
    end else begin
      if (query_go) begin
        query_mask <= above(query_grant);
      end
      if (issue_go) begin
        issue_mask <= above(issue_grant);
      end
      if (finish_go) begin
        finish_mask <= above(finish_grant);
      end
    end
  end

  // READ DATA
  logic       first_pair;
  logic       last_pair;
  logic [4:0] head_stream;

  assign first_pair = rd_chunk_valid && !rd_chunk_last;
  assign last_pair = rd_chunk_valid && rd_chunk_last;
  assign head_stream = order[order_head];

  // END AND DROP
  logic end_fire;
  logic drop_go;

  assign end_fire = end_valid && end_ready;
  assign drop_go = drop_pending && !end_fire;

  // STREAM STATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (rst) begin
        state[i] <= IDLE;
      end else begin
        case (state[i])
          IDLE: begin
            if (start && idle_pick[i]) begin
              state[i] <= PIN;
            end
          end
          PIN: begin
            if (pin_req && pin_done) begin
              if (!pin_ok) begin
                state[i] <= DROP;
              end else if (pin_count < drain_min) begin
                state[i] <= FINISH;
              end else begin
                state[i] <= QUERY;
              end
            end
          end
          QUERY: begin
            if (query_grant[i]) begin
              state[i] <= ASKED;
            end
          end
          ASKED: begin
            if (answer_valid && answer_stream == 5'(i)) begin
              case (ptr_state)
                PTR_WRITTEN: state[i] <= ISSUE;
                PTR_OPEN: state[i] <= FINISH;
                default: state[i] <= QUERY;
              endcase
            end
          end
          ISSUE: begin
            if (issue_grant[i]) begin
              state[i] <= WAIT;
            end
          end
          WAIT: begin
            if (first_pair && head_stream == 5'(i)) begin
              state[i] <= stream_left[i] == 16'd1 ? FINISH : QUERY;
            end
          end
          FINISH: begin
            if (end_fire && finish_stream == 5'(i)) begin
              state[i] <= IDLE;
            end
          end
          default: begin
            if (drop_go) begin
              state[i] <= IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (start && idle_pick[i]) begin
        stream_set[i] <= offer_set;
        stream_way[i] <= offer_way;
      end
      if (state[i] == PIN && pin_req && pin_done) begin
        stream_ptr[i] <= pin_head;
        stream_left[i] <= pin_count;
      end else if (state[i] == WAIT && first_pair && head_stream == 5'(i)) begin
        stream_ptr[i] <= rd_chunk_successor;
        stream_left[i] <= stream_left[i] - 16'd1;
      end
    end
  end

  // PIN
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_req <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      if (start) begin
        pin_req <= 1'b1;
      end else if (pin_done) begin
        pin_req <= 1'b0;
      end
      if (pin_req && pin_done && !pin_ok) begin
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
  end

  // POINTER QUERY
  // The state of a pointer comes back one cycle after the query is seen, so the stream number is kept two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      ptr_query_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      ptr_query_valid <= query_chosen_valid;
      answer_valid <= ptr_query_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [PTR_W-1:0] pick;
    pick = '0;
    for (int i = 0; i < N; i++) begin
      pick = pick | (query_chosen[i] ? stream_ptr[i] : '0);
    end
    if (query_chosen_valid) begin
      ptr_query <= pick;
      query_stream <= encode(query_chosen);
    end
    answer_stream <= query_stream;
  end

  // READ ISSUE
  always_ff @(posedge clk) begin
    if (rst) begin
      rreq_valid <= 1'b0;
      ev_chunk_read <= 1'b0;
    end else begin
      if (issue_chosen_valid) begin
        rreq_valid <= 1'b1;
      end else if (rreq_ready) begin
        rreq_valid <= 1'b0;
      end
      ev_chunk_read <= rreq_valid && rreq_ready;
    end
  end

  always_ff @(posedge clk) begin
    logic [PTR_W-1:0] pick;
    pick = '0;
    for (int i = 0; i < N; i++) begin
      pick = pick | (issue_chosen[i] ? stream_ptr[i] : '0);
    end
    if (issue_chosen_valid) begin
      rreq_addr <= {cfg_pool_hi, pick, 7'd0};
    end
  end

  assign rreq_id = ID_CHUNK;
  assign rreq_len = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 7'd32;
      pending <= '0;
    end else begin
      credits <= credits - {6'd0, issue_go} + {6'd0, slot_release};
      pending <= (pending | issue_grant) & ~((cnt_dec_valid && cnt_dec_ready) ? (N'(1) << dec_stream) : '0);
    end
  end

  // READ ORDER
  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (issue_go) begin
        order_tail <= order_tail + 5'd1;
      end
      if (last_pair) begin
        order_head <= order_head + 5'd1;
      end
      order_count <= order_count + {5'd0, issue_go} - {5'd0, last_pair};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      order[order_tail] <= encode(issue_grant);
    end
    if (first_pair) begin
      current_stream <= head_stream;
      current_ptr <= stream_ptr[head_stream];
    end
  end

  // DONE CHUNKS
  logic done_pop;
  logic dec_free;
  logic free_free;

  assign dec_free = !cnt_dec_valid || cnt_dec_ready;
  assign free_free = !free_valid || free_ready;
  assign done_pop = done_count != '0 && dec_free && free_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
    end else begin
      if (last_pair) begin
        done_tail <= done_tail + 5'd1;
      end
      if (done_pop) begin
        done_head <= done_head + 5'd1;
      end
      done_count <= done_count + {5'd0, last_pair} - {5'd0, done_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (last_pair) begin
      done_stream[done_tail] <= current_stream;
      done_ptr[done_tail] <= current_ptr;
    end
  end

  // A chunk's count decrement and its free leave together, and each may then wait for its own ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_dec_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (done_pop) begin
        cnt_dec_valid <= 1'b1;
        free_valid <= 1'b1;
      end else begin
        if (cnt_dec_ready) begin
          cnt_dec_valid <= 1'b0;
        end
        if (free_ready) begin
          free_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      dec_stream <= done_stream[done_head];
      cnt_dec_set <= stream_set[done_stream[done_head]];
      cnt_dec_way <= stream_way[done_stream[done_head]];
      free_ptr <= done_ptr[done_head];
    end
  end

  // END
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      if (finish_chosen_valid) begin
        end_valid <= 1'b1;
      end else if (end_ready) begin
        end_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [SET_W-1:0] pick_set;
    logic [1:0]       pick_way;
    logic [PTR_W-1:0] pick_head;
    pick_set = '0;
    pick_way = '0;
    pick_head = '0;
    for (int i = 0; i < N; i++) begin
      pick_set = pick_set | (finish_chosen[i] ? stream_set[i] : '0);
      pick_way = pick_way | (finish_chosen[i] ? stream_way[i] : '0);
      pick_head = pick_head | (finish_chosen[i] ? stream_ptr[i] : '0);
    end
    if (finish_chosen_valid) begin
      end_set <= pick_set;
      end_way <= pick_way;
      end_head <= pick_head;
      finish_stream <= encode(finish_chosen);
    end
  end

  // RELEASE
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
      release_set <= stream_set[pin_stream];
      release_way <= stream_way[pin_stream];
      release_drop <= 1'b1;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      streams_idle <= 1'b1;
    end else begin
      streams_idle <= idle_vector == '1 && order_count == '0 && done_count == '0 && !cnt_dec_valid
                      && !free_valid && !rreq_valid && !end_valid && !release_valid
                      && !issue_chosen_valid && !finish_chosen_valid;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !first_pair || order_count != '0);
  assert property (@(posedge clk) disable iff (rst) !last_pair || done_count != 6'd32);
  assert property (@(posedge clk) disable iff (rst) credits <= 7'd32);

endmodule
