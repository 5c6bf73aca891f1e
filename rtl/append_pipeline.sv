// Append pipeline A0 to A4 with its holds, joining the append-side units.
module append_pipeline
  import quire_pkg::*;
#(
  parameter int NUM_SLOTS = 48,
  parameter int BUFFER_DEPTH = 8,
  localparam int SLOT_W = $clog2(NUM_SLOTS)
) (
  input  logic                        clk,
  input  logic [5:0]                  unit_rst,   // pipeline, ingress, slot table, cache, counts, writer
  input  logic                        rst_early,
  input  logic                        test_enable,
  input  logic                        append_valid,
  output logic                        append_ready,
  input  logic [NODE_W-1:0]           append_node,
  input  logic [RAY_W-1:0]            append_ray,
  input  logic [ADDR_W-1:20]          cfg_desc_base,
  input  logic [ADDR_W-1:35]          cfg_pool_hi,
  input  logic                        alloc_ready_ge2,
  input  logic                        alloc_ready_ge2_next,
  input  logic [PTR_W-1:0]            alloc_ptr,
  output logic                        alloc_pop,
  input  logic                        alloc_starved,
  output logic                        tail_free_valid,
  output logic [PTR_W-1:0]            tail_free_ptr,
  input  logic                        tail_free_ready,
  output logic                        cnt_event_valid,
  output logic [SET_W-1:0]            cnt_event_set,
  output logic [1:0]                  cnt_event_way,
  output logic [CNT_W-1:0]            cnt_event_count,
  output logic                        way_evict_valid,
  output logic [SET_W-1:0]            way_evict_set,
  output logic [1:0]                  way_evict_way,
  input  logic                        sweep_req,
  input  logic [SET_W-1:0]            sweep_set,
  output logic                        sweep_ack,
  output logic                        sweep_valid,
  output logic [SET_W-1:0]            sweep_result_set,
  output logic [WAYS-1:0]             sweep_way_valid,
  output logic [WAYS-1:0][CNT_W-1:0]  sweep_count,
  input  logic                        pin_req,
  input  logic [SET_W-1:0]            pin_set,
  input  logic [1:0]                  pin_way,
  output logic                        pin_done,
  output logic                        pin_ok,
  output logic [NODE_W-1:0]           pin_node,
  output logic [PTR_W-1:0]            pin_head,
  output logic [CNT_W-1:0]            pin_count,
  input  logic                        cnt_dec_valid,
  input  logic [SET_W-1:0]            cnt_dec_set,
  input  logic [1:0]                  cnt_dec_way,
  output logic                        cnt_dec_ready,
  input  logic                        end_valid,
  input  logic [SET_W-1:0]            end_set,
  input  logic [1:0]                  end_way,
  input  logic [PTR_W-1:0]            end_head,
  output logic                        end_ready,
  input  logic [1:0]                  end_copy_valid,
  input  logic [1:0][SET_W-1:0]       end_copy_set,
  input  logic [1:0][1:0]             end_copy_way,
  input  logic                        ptr_query_valid,
  input  logic [PTR_W-1:0]            ptr_query_next,
  output logic [1:0]                  ptr_state,
  input  logic                        append_hold,
  input  logic                        close_all_req,
  output logic                        close_all_done,
  input  logic                        touch_valid,
  input  logic [NODE_W-1:0]           touch_node,
  output logic                        touch_ready,
  output logic                        write_idle,
  input  logic                        fatal_stop,
  output logic                        chunk_wreq_valid,
  input  logic                        chunk_wreq_ready,
  output logic [1:0]                  chunk_wreq_id,
  output logic [ADDR_W-1:0]           chunk_wreq_addr,
  output logic                        chunk_wreq_len,
  output logic                        chunk_wdat_valid,
  input  logic                        chunk_wdat_ready,
  output logic [2*BEAT_W-1:0]         chunk_wdat_data,
  output logic [2*BEAT_W/8-1:0]       chunk_wdat_strb,
  output logic                        chunk_wdat_two,
  output logic                        chunk_wdat_last,
  input  logic                        chunk_bresp_valid,
  output logic                        desc_wreq_valid,
  input  logic                        desc_wreq_ready,
  output logic [1:0]                  desc_wreq_id,
  output logic [ADDR_W-1:0]           desc_wreq_addr,
  output logic                        desc_wreq_len,
  output logic                        desc_wdat_valid,
  input  logic                        desc_wdat_ready,
  output logic [2*BEAT_W-1:0]         desc_wdat_data,
  output logic [2*BEAT_W/8-1:0]       desc_wdat_strb,
  output logic                        desc_wdat_two,
  output logic                        desc_wdat_last,
  input  logic                        desc_bresp_valid,
  output logic                        desc_rreq_valid,
  input  logic                        desc_rreq_ready,
  output logic [1:0]                  desc_rreq_id,
  output logic [ADDR_W-1:0]           desc_rreq_addr,
  output logic                        desc_rreq_len,
  input  logic                        desc_rdat_valid,
  input  logic [BEAT_W-1:0]           desc_rdat_data,
  output logic                        ev_append,
  output logic                        ev_miss,
  output logic                        ev_chunk_write
);

  // RESET COPIES
  logic rst;

  assign rst = unit_rst[0];

  // HOLDS
  // Both holds are small functions of registered flags. Each group of
  // registers that loads on advance forms its own advance from its own copy
  // of the flags, so no single net reaches every stage register. The copies
  // load the next values from the units that own the flags.
  // An empty line pool holds only A0 and A1 (at 64 slots only an opening in
  // A1), and A2 takes a bubble. A line riding to the chunk queue in A2 to A4
  // must still park, because the pool refills only from the queue.
  localparam int HOLD_FRONT = 0;     // ingress, A1, touches
  localparam int HOLD_STAGES = 1;    // A2 to A4
  localparam int HOLD_SLOTS = 2;     // slot table update
  localparam int HOLD_CACHE = 3;     // descriptor cache
  localparam int HOLD_COUNTS = 4;    // count array
  localparam int HOLD_COMMIT = 5;    // allocator pop, line table, way learning
  localparam int HOLD_TOUCH = 6;     // touch handshake to the flush sequencer
  localparam int HOLD_COPIES = 7;

  typedef struct packed {
    logic miss_wait;
    logic opening;         // opening append in A3
    logic alloc_ready_ge2;
    logic count_at_max;    // count of the A3 way at its maximum
    logic buffer_room;
    logic pool_empty;
  } hold_flags_t;

  hold_flags_t            hold_next;
  logic [HOLD_COPIES-1:0] advance;      // A2 to A4, cache, counts, commit
  logic [HOLD_COPIES-1:0] a1_advance;   // A0 and A1
  logic [HOLD_COPIES-1:0] commit;
  logic                   line_needed;

  logic              a1_valid_q;
  logic              a1_touch_q;
  logic [NODE_W-1:0] a1_node_q;
  logic [RAY_W-1:0]  a1_ray_q;

  typedef struct packed {
    logic              touch;
    logic              open;
    logic [SLOT_W-1:0] slot;
    logic              lost;       // the slot took another list before the commit
    logic [NODE_W-1:0] node;
    logic [LINE_W-1:0] line;
    logic [1:0]        bank;
    logic [LINE_W-1:0] park_line;
    logic [1:0]        park_fill;
    logic [1:0]        park_rotation;
  } stage_t;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [1:0]        bank;
    logic [LINE_W-1:0] park_line;
    logic [1:0]        park_fill;
    logic [1:0]        park_rotation;
  } bank_stage_t;

  logic             a2_valid_q;
  logic             a3_valid_q;
  logic             a4_valid_q;
  logic             a2_park_valid_q;
  logic             a3_park_valid_q;
  logic             a4_park_valid_q;
  logic             a2_written_q;      // ray written early during a flush's pointer wait
  logic             a3_written_q;
  logic             a2_parked_q;       // park sent early during a flush's pointer wait
  logic             a3_parked_q;
  logic             a2_early_write;
  logic             a2_early_park;
  logic             a3_early_park;
  stage_t           a2_q;
  stage_t           a3_q;
  bank_stage_t      a4_q;
  logic [RAY_W-1:0] a2_ray_q;
  logic [RAY_W-1:0] a3_ray_q;
  logic [RAY_W-1:0] a4_ray_q;
  logic [PTR_W-1:0] a4_successor_q;

  for (genvar k = 0; k < HOLD_COPIES; k++) begin : g_hold
    hold_flags_t flags_q;
    logic        hold_front;

    (* keep *) always_ff @(posedge clk)
      flags_q <= hold_next;

    assign hold_front = flags_q.miss_wait
                      | (flags_q.opening & (~flags_q.alloc_ready_ge2 | flags_q.count_at_max | ~flags_q.buffer_room));
    assign advance[k] = ~hold_front;
    assign a1_advance[k] = ~hold_front & ~(flags_q.pool_empty & line_needed);
    assign commit[k] = advance[k] & flags_q.opening;
  end

  // The count flag is picked by the next A3 way before it is registered, so
  // no copy selects it behind its own edge. The way comes one-hot from the
  // way compare, which is the late input, and the kept nets stop synthesis
  // from folding the pick into the count compares.
  logic                      count_valid_next;
  (* keep *) logic [WAYS-1:0] count_max_next;
  (* keep *) logic [WAYS-1:0] way_select_next;

  assign hold_next.alloc_ready_ge2 = alloc_ready_ge2_next;
  assign hold_next.count_at_max = count_valid_next & ((count_max_next & way_select_next) != '0);
  assign hold_next.opening = ~rst & (advance[HOLD_STAGES] ? a2_valid_q & a2_q.open : a3_valid_q & a3_q.open);

  // A0
  logic              ingress_valid;
  logic [NODE_W-1:0] ingress_node;
  logic [RAY_W-1:0]  ingress_ray;
  logic              ingress_take;
  logic              touch_take;

  append_ingress u_ingress (
    .clk          (clk),
    .rst          (unit_rst[1]),
    .rst_early    (rst_early),
    .append_valid (append_valid),
    .append_ready (append_ready),
    .append_node  (append_node),
    .append_ray   (append_ray),
    .append_hold  (append_hold),
    .fatal_stop   (fatal_stop),
    .out_valid    (ingress_valid),
    .out_node     (ingress_node),
    .out_ray      (ingress_ray),
    .out_take     (ingress_take),
    .ev_append    (ev_append)
  );

  // A touch enters only when no accepted append waits ahead of it.
  assign ingress_take = a1_advance[HOLD_FRONT] & ingress_valid;
  assign touch_ready = a1_advance[HOLD_TOUCH] & ~ingress_valid;
  assign touch_take = touch_ready & touch_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid_q <= 1'b0;
      a1_touch_q <= 1'b0;
    end else if (a1_advance[HOLD_FRONT]) begin
      a1_valid_q <= ingress_valid | touch_valid;
      a1_touch_q <= ~ingress_valid;
    end
  end


  // STAGE PAYLOAD
  // The rays and the other stage fields load through clock gates, so the
  // hold drives four gate enables rather than the select of every bit.
  logic a1_clk;
  logic a2_clk;
  logic a3_clk;
  logic a4_clk;

  cg_cell u_a1_gate (
    .clk         (clk),
    .enable      (ingress_take | touch_take),
    .test_enable (test_enable),
    .gated_clk   (a1_clk)
  );

  cg_cell u_a2_gate (
    .clk         (clk),
    .enable      (advance[HOLD_STAGES]),
    .test_enable (test_enable),
    .gated_clk   (a2_clk)
  );

  cg_cell u_a3_gate (
    .clk         (clk),
    .enable      (advance[HOLD_STAGES]),
    .test_enable (test_enable),
    .gated_clk   (a3_clk)
  );

  cg_cell u_a4_gate (
    .clk         (clk),
    .enable      (advance[HOLD_STAGES]),
    .test_enable (test_enable),
    .gated_clk   (a4_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_node_q <= ingress_valid ? ingress_node : touch_node;
    a1_ray_q <= ingress_ray;
  end

  // A1
  logic              slot_open_hit;
  logic              line_wait;
  logic              slot_update;
  logic              slot_open;
  logic              slot_new;
  logic              slot_known;
  logic [1:0]        slot_known_way;
  logic [SLOT_W-1:0] slot_index;
  logic [WAYS-1:0]   a1_mask;
  logic              a2_lost;
  logic [1:0]        slot_position;
  logic [1:0]        slot_rotation;
  logic [LINE_W-1:0] slot_line;
  logic              slot_park_valid;
  logic [LINE_W-1:0] slot_park_line;
  logic [1:0]        slot_park_fill;
  logic [1:0]        slot_park_rotation;
  logic              close_enable;
  logic [NUM_SLOTS-1:0] close_keep;
  logic              close_park_valid;
  logic [LINE_W-1:0] close_park_line;
  logic [1:0]        close_park_fill;
  logic [1:0]        close_park_rotation;
  logic              slots_empty;
  logic              a1_read;
  logic              a1_touch_read;
  logic [PTR_W-1:0]  a3_tail;
  logic [1:0]        a3_way;
  logic [LINE_W-1:0] lookup_line;
  logic [PTR_W-1:0]  lookup_chunk;
  logic [NODE_W-1:0] lookup_node;
  logic              fetch_valid;
  logic [LINE_W-1:0] fetch_line;
  logic [PTR_W-1:0]  fetch_chunk;
  logic [NODE_W-1:0] fetch_node;
  logic              release_valid;
  logic [LINE_W-1:0] release_line;
  logic              ptr_pending;
  logic              pipeline_empty;

  // An opening on a list whose way is recorded reads that way only.
  assign slot_update = a1_valid_q & ~a1_touch_q & a1_advance[HOLD_SLOTS];
  assign a1_touch_read = a1_valid_q & a1_touch_q & a1_advance[HOLD_CACHE];
  assign a1_read = slot_open | a1_touch_read;
  assign a1_mask = (slot_known & ~a1_touch_q) ? WAYS'(1) << slot_known_way : '1;
  assign a2_lost = slot_new & a2_valid_q & a2_q.open & (a2_q.slot == slot_index);

  // When every line can be open in a slot, the pool holds only an opening, so
  // that fills and closes still return lines. This puts the A1 hit flag into
  // the advance, which is why smaller tables keep the plain hold. That flag
  // then reaches every A1 advance copy, a path not timed at 64 slots.
  if (NUM_SLOTS >= LINES) begin : g_line_opening
    assign line_needed = a1_valid_q & ~a1_touch_q & ~slot_open_hit;
  end else begin : g_line_any
    assign line_needed = 1'b1;
  end

  assign line_wait = a1_valid_q & ~a1_touch_q & advance[HOLD_SLOTS] & ~a1_advance[HOLD_SLOTS];

  slot_table #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_slot_table (
    .clk                  (clk),
    .rst                  (unit_rst[2]),
    .a1_clk               (a1_clk),
    .a1_load_node         (ingress_valid ? ingress_node : touch_node),
    .a0_node              (ingress_node),
    .update               (slot_update),
    .line_wait            (line_wait),
    .a1_open_hit          (slot_open_hit),
    .a1_open              (slot_open),
    .a1_new               (slot_new),
    .a1_known             (slot_known),
    .a1_known_way         (slot_known_way),
    .a1_slot              (slot_index),
    .learn_valid          (commit[HOLD_COMMIT] & ~a3_q.lost),
    .learn_slot           (a3_q.slot),
    .learn_way            (a3_way),
    .a1_position          (slot_position),
    .a1_rotation          (slot_rotation),
    .a1_line              (slot_line),
    .a1_park_valid        (slot_park_valid),
    .a1_park_line         (slot_park_line),
    .a1_park_fill         (slot_park_fill),
    .a1_park_rotation     (slot_park_rotation),
    .close_enable         (close_enable),
    .close_keep           (close_keep),
    .a1_held              (a1_valid_q),
    .a1_load              (ingress_take | touch_take),
    .close_park_valid     (close_park_valid),
    .close_park_line      (close_park_line),
    .close_park_fill      (close_park_fill),
    .close_park_rotation  (close_park_rotation),
    .slots_empty          (slots_empty),
    .line_write           (commit[HOLD_COMMIT]),
    .line_load            (a3_valid_q & a3_q.open),
    .line_write_line      (a3_q.line),
    .line_write_chunk     (a3_tail),
    .line_write_node      (a3_q.node),
    .lookup_line          (lookup_line),
    .lookup_chunk         (lookup_chunk),
    .lookup_node          (lookup_node),
    .fetch_valid          (fetch_valid),
    .fetch_line           (fetch_line),
    .fetch_chunk          (fetch_chunk),
    .fetch_node           (fetch_node),
    .release_valid        (release_valid),
    .release_line         (release_line),
    .pool_empty_next      (hold_next.pool_empty),
    .ptr_query_valid      (ptr_query_valid),
    .ptr_query_next       (ptr_query_next),
    .ptr_pending          (ptr_pending),
    .ptr_state            (ptr_state)
  );

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid_q <= 1'b0;
      a2_park_valid_q <= 1'b0;
      a3_valid_q <= 1'b0;
      a3_park_valid_q <= 1'b0;
      a4_valid_q <= 1'b0;
      a4_park_valid_q <= 1'b0;
      a2_written_q <= 1'b0;
      a3_written_q <= 1'b0;
      a2_parked_q <= 1'b0;
      a3_parked_q <= 1'b0;
    end else begin
      if (advance[HOLD_STAGES]) begin
        a2_valid_q <= a1_valid_q & a1_advance[HOLD_STAGES];
        a2_park_valid_q <= slot_park_valid;
        a3_valid_q <= a2_valid_q;
        a3_park_valid_q <= a2_park_valid_q;
        a2_written_q <= 1'b0;
        a3_written_q <= a2_written_q;
        a2_parked_q <= 1'b0;
        a3_parked_q <= a2_parked_q;
      end else begin
        a2_written_q <= a2_written_q | a2_early_write;
        a2_parked_q <= a2_parked_q | a2_early_park;
        a3_parked_q <= a3_parked_q | a3_early_park;
      end
      a4_valid_q <= advance[HOLD_STAGES] & a3_valid_q & ~a3_q.touch & ~a3_written_q;
      a4_park_valid_q <= advance[HOLD_STAGES] & a3_park_valid_q & ~a3_parked_q;
    end
  end

  always_ff @(posedge a2_clk) begin
    a2_q.touch <= a1_touch_q;
    a2_q.open <= slot_open;
    a2_q.slot <= slot_index;
    a2_q.lost <= 1'b0;
    a2_q.node <= a1_node_q;
    a2_q.line <= slot_line;
    a2_q.bank <= slot_position + slot_rotation;
    a2_q.park_line <= slot_park_line;
    a2_q.park_fill <= slot_park_fill;
    a2_q.park_rotation <= slot_park_rotation;
    a2_ray_q <= a1_ray_q;
  end

  always_ff @(posedge a3_clk) begin
    a3_q.touch <= a2_q.touch;
    a3_q.open <= a2_q.open;
    a3_q.slot <= a2_q.slot;
    a3_q.lost <= a2_q.lost | a2_lost;
    a3_q.node <= a2_q.node;
    a3_q.line <= a2_q.line;
    a3_q.bank <= a2_q.bank;
    a3_q.park_line <= a2_q.park_line;
    a3_q.park_fill <= a2_q.park_fill;
    a3_q.park_rotation <= a2_q.park_rotation;
    a3_ray_q <= a2_ray_q;
  end

  always_ff @(posedge a4_clk) begin
    a4_q.line <= a3_q.line;
    a4_q.bank <= a3_q.bank;
    a4_q.park_line <= a3_q.park_line;
    a4_q.park_fill <= a3_q.park_fill;
    a4_q.park_rotation <= a3_q.park_rotation;
    a4_ray_q <= a3_ray_q;
    a4_successor_q <= alloc_ptr;
  end

  // A2 AND A3 DESCRIPTORS
  // An opening append takes C = tail and S = the allocator head, and the tail becomes S.
  logic             fill_pop;
  logic             count_install_valid;
  logic [SET_W-1:0] count_install_set;
  logic [1:0]       count_install_way;
  logic [CNT_W-1:0] count_install_count;
  logic             count_read;
  logic             count_read_other;
  logic [SET_W-1:0] count_read_set;
  logic [WAYS-1:0][CNT_W-1:0] count_read_counts;
  logic                       count_dec_idle;
  logic             cache_idle;
  logic             release_enable;

  assign alloc_pop = commit[HOLD_COMMIT] | fill_pop;

  descriptor_cache #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_descriptor_cache (
    .clk                 (clk),
    .rst                 (unit_rst[3]),
    .cfg_desc_base       (cfg_desc_base),
    .a1_read             (a1_read),
    .a1_touch_read       (a1_touch_read),
    .a1_touch            (a1_touch_q),
    .a1_mask             (a1_mask),
    .a1_node             (a1_node_q),
    .advance             (advance[HOLD_CACHE]),
    .miss_wait_next      (hold_next.miss_wait),
    .a3_way              (a3_way),
    .a3_way_select_next  (way_select_next),
    .a3_tail             (a3_tail),
    .a3_commit           (commit[HOLD_CACHE]),
    .a3_new_tail         (alloc_ptr),
    .buffer_room_next    (hold_next.buffer_room),
    .alloc_ready_ge2     (alloc_ready_ge2),
    .alloc_ptr           (alloc_ptr),
    .fill_pop            (fill_pop),
    .count_install_valid (count_install_valid),
    .count_install_set   (count_install_set),
    .count_install_way   (count_install_way),
    .count_install_count (count_install_count),
    .count_read          (count_read),
    .count_read_other    (count_read_other),
    .count_read_set      (count_read_set),
    .count_read_counts   (count_read_counts),
    .count_dec_idle      (count_dec_idle),
    .way_evict_valid     (way_evict_valid),
    .way_evict_set       (way_evict_set),
    .way_evict_way       (way_evict_way),
    .sweep_ack           (sweep_ack),
    .sweep_set           (sweep_set),
    .sweep_way_valid     (sweep_way_valid),
    .sweep_result_valid  (sweep_valid),
    .sweep_result_set    (sweep_result_set),
    .sweep_result_count  (sweep_count),
    .release_enable      (release_enable),
    .tail_free_valid     (tail_free_valid),
    .tail_free_ptr       (tail_free_ptr),
    .tail_free_ready     (tail_free_ready),
    .pin_req             (pin_req),
    .pin_set             (pin_set),
    .pin_way             (pin_way),
    .pin_done            (pin_done),
    .pin_ok              (pin_ok),
    .pin_node            (pin_node),
    .pin_head            (pin_head),
    .pin_count           (pin_count),
    .end_valid           (end_valid),
    .end_set             (end_set),
    .end_way             (end_way),
    .end_head            (end_head),
    .end_ready           (end_ready),
    .end_copy_valid      (end_copy_valid),
    .end_copy_set        (end_copy_set),
    .end_copy_way        (end_copy_way),
    .wreq_valid          (desc_wreq_valid),
    .wreq_ready          (desc_wreq_ready),
    .wreq_id             (desc_wreq_id),
    .wreq_addr           (desc_wreq_addr),
    .wreq_len            (desc_wreq_len),
    .wdat_valid          (desc_wdat_valid),
    .wdat_ready          (desc_wdat_ready),
    .wdat_data           (desc_wdat_data),
    .wdat_strb           (desc_wdat_strb),
    .wdat_two            (desc_wdat_two),
    .wdat_last           (desc_wdat_last),
    .bresp_valid         (desc_bresp_valid),
    .rreq_valid          (desc_rreq_valid),
    .rreq_ready          (desc_rreq_ready),
    .rreq_id             (desc_rreq_id),
    .rreq_addr           (desc_rreq_addr),
    .rreq_len            (desc_rreq_len),
    .rdat_valid          (desc_rdat_valid),
    .rdat_data           (desc_rdat_data),
    .cache_idle          (cache_idle),
    .ev_miss             (ev_miss)
  );

  count_array u_count_array (
    .clk              (clk),
    .rst              (unit_rst[4]),
    .open_read        (slot_open),
    .open_set         (a1_node_q[SET_W-1:0]),
    .advance          (advance[HOLD_COUNTS]),
    .a3_way           (a3_way),
    .a3_valid_next    (count_valid_next),
    .a3_max_next      (count_max_next),
    .inc_valid        (commit[HOLD_COUNTS]),
    .install_valid    (count_install_valid),
    .install_set      (count_install_set),
    .install_way      (count_install_way),
    .install_count    (count_install_count),
    .cache_read       (count_read),
    .cache_read_other (count_read_other),
    .cache_set        (count_read_set),
    .cache_counts     (count_read_counts),
    .cnt_dec_valid    (cnt_dec_valid),
    .cnt_dec_set      (cnt_dec_set),
    .cnt_dec_way      (cnt_dec_way),
    .cnt_dec_ready    (cnt_dec_ready),
    .cnt_dec_idle     (count_dec_idle),
    .sweep_req        (sweep_req),
    .sweep_set        (sweep_set),
    .sweep_ack        (sweep_ack),
    .sweep_valid      (sweep_valid),
    .sweep_result_set (sweep_result_set),
    .sweep_count      (sweep_count),
    .cnt_event_valid  (cnt_event_valid),
    .cnt_event_set    (cnt_event_set),
    .cnt_event_way    (cnt_event_way),
    .cnt_event_count  (cnt_event_count)
  );

  // A4
  logic                         bank_write;
  logic [3:0]                   bank_busy;
  logic [3:0]                   bank_read;
  logic [LINE_W-1:0]            bank_line;
  logic [3:0][BEAT_W-1:0]       bank_data;
  logic                         park_valid;
  logic [LINE_W-1:0]            park_line;
  logic [1:0]                   park_fill;
  logic [1:0]                   park_rotation;
  logic                         writer_idle;

  // A4 is empty while an opening waits for pointers, so the early write of A2 has the port to itself.
  logic [1:0]        write_bank;
  logic [LINE_W-1:0] write_line;
  logic [RAY_W-1:0]  write_ray;

  assign bank_write = a4_valid_q | a2_early_write;
  assign write_bank = a2_early_write ? a2_q.bank : a4_q.bank;
  assign write_line = a2_early_write ? a2_q.line : a4_q.line;
  assign write_ray = a2_early_write ? a2_ray_q : a4_ray_q;

  always_comb begin
    bank_busy = '0;
    bank_busy[write_bank] = bank_write;
  end

  slot_banks u_slot_banks (
    .clk             (clk),
    .write_valid     (bank_write),
    .write_bank      (write_bank),
    .write_line      (write_line),
    .write_ray       (write_ray),
    .write_successor (a4_successor_q),
    .read_valid      (bank_read),
    .read_line       (bank_line),
    .read_data       (bank_data)
  );

  // A closing or evicted line parks after the last ray of its slot is written. The four sources never meet in
  // one cycle.
  always_comb begin
    park_valid = 1'b1;
    if (close_park_valid) begin
      park_line = close_park_line;
      park_fill = close_park_fill;
      park_rotation = close_park_rotation;
    end else if (a3_early_park) begin
      park_line = a3_q.park_line;
      park_fill = a3_q.park_fill;
      park_rotation = a3_q.park_rotation;
    end else if (a2_early_park) begin
      park_line = a2_q.park_line;
      park_fill = a2_q.park_fill;
      park_rotation = a2_q.park_rotation;
    end else begin
      park_valid = a4_park_valid_q;
      park_line = a4_q.park_line;
      park_fill = a4_q.park_fill;
      park_rotation = a4_q.park_rotation;
    end
  end

  chunk_writer u_chunk_writer (
    .clk             (clk),
    .rst             (unit_rst[5]),
    .test_enable     (test_enable),
    .cfg_pool_hi     (cfg_pool_hi),
    .park_valid      (park_valid),
    .park_line       (park_line),
    .park_fill       (park_fill),
    .park_rotation   (park_rotation),
    .lookup_line     (lookup_line),
    .lookup_chunk    (lookup_chunk),
    .lookup_node     (lookup_node),
    .fetch_valid     (fetch_valid),
    .fetch_line      (fetch_line),
    .fetch_chunk     (fetch_chunk),
    .fetch_node      (fetch_node),
    .release_valid   (release_valid),
    .release_line    (release_line),
    .bank_busy       (bank_busy),
    .bank_read       (bank_read),
    .bank_line       (bank_line),
    .bank_data       (bank_data),
    .wreq_valid      (chunk_wreq_valid),
    .wreq_ready      (chunk_wreq_ready),
    .wreq_id         (chunk_wreq_id),
    .wreq_addr       (chunk_wreq_addr),
    .wreq_len        (chunk_wreq_len),
    .wdat_valid      (chunk_wdat_valid),
    .wdat_ready      (chunk_wdat_ready),
    .wdat_data       (chunk_wdat_data),
    .wdat_strb       (chunk_wdat_strb),
    .wdat_two        (chunk_wdat_two),
    .wdat_last       (chunk_wdat_last),
    .bresp_valid     (chunk_bresp_valid),
    .ptr_query_valid (ptr_query_valid),
    .ptr_query_next  (ptr_query_next),
    .ptr_pending     (ptr_pending),
    .writer_idle     (writer_idle),
    .ev_chunk_write  (ev_chunk_write)
  );

  // FLUSH
  // Open slots are parked one a cycle once no append is left in the pipeline, or while an opening waits
  // in A3 for pointers. The pointers can then come only from the chunks that the flush parks and drains,
  // so neither the scan nor those chunks may wait for the appends held in A1 and A2. During the wait an
  // append to an open slot in A2 writes its ray at once, the parks held in A2 and A3 go out one a cycle,
  // and the scan pauses for them. It then passes over only the entries of the openings in A2 and A3.
  logic pointer_wait;
  logic flush_wait;
  logic park_held;

  always_ff @(posedge clk) begin
    pointer_wait <= hold_next.opening & ~hold_next.alloc_ready_ge2;
  end

  assign flush_wait = close_all_req & pointer_wait & ~a4_valid_q & ~a4_park_valid_q;
  assign a2_early_write = flush_wait & a2_valid_q & ~a2_q.touch & ~a2_q.open & ~a2_written_q;
  assign a3_early_park = flush_wait & ~close_park_valid & a3_park_valid_q & ~a3_parked_q;
  assign a2_early_park = flush_wait & ~close_park_valid & ~(a3_park_valid_q & ~a3_parked_q)
                       & a2_park_valid_q & ~a2_parked_q & ~(a2_valid_q & ~a2_q.touch & ~a2_q.open & ~a2_written_q);
  assign park_held = (a3_park_valid_q & ~a3_parked_q) | (a2_park_valid_q & ~a2_parked_q);

  always_comb begin
    close_keep = '0;
    if (a2_valid_q & ~a2_q.touch & ~a2_written_q) begin
      close_keep[a2_q.slot] = 1'b1;
    end
    if (a3_valid_q & ~a3_q.touch & ~a3_written_q) begin
      close_keep[a3_q.slot] = 1'b1;
    end
  end

  assign pipeline_empty = ~ingress_valid & ~a1_valid_q & ~a2_valid_q & ~a3_valid_q
                        & ~a4_valid_q & ~a4_park_valid_q;
  assign close_enable = close_all_req & (pipeline_empty | (pointer_wait & ~park_held));

  // With no pointer to come, cached lists that hold no chunk give up their reserved tails, so the
  // opening moves and the sweep can then bring back the lists out of the cache.
  assign release_enable = close_all_req & pointer_wait & alloc_starved;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_all_done <= 1'b0;
      write_idle <= 1'b0;
    end else begin
      close_all_done <= close_all_req & pipeline_empty & slots_empty & ~close_park_valid;
      write_idle <= writer_idle & cache_idle & pipeline_empty & ~park_valid
                  & ~a2_park_valid_q & ~a3_park_valid_q;
    end
  end

endmodule
