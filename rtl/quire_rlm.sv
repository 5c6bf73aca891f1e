// Quire-RLM ray-list manager.
module quire_rlm
  import quire_pkg::*;
#(
  parameter int NUM_SLOTS = 40
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         scan_clk,
  output logic         cfg_clk_out,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // APPEND
  input  logic         append_valid,
  output logic         append_ready,
  input  logic [15:0]  append_node,
  input  logic [223:0] append_ray,

  // DRAIN
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [15:0]  drain_node,
  output logic [223:0] drain_ray,

  // AXI4 MASTER
  output logic [1:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [1:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [1:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-LITE SLAVE
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq
);

  // SCAN
  // The chains are stitched after placement and take over these ports.
  assign scan_out = 16'd0;

  // CLOCKS AND RESETS
  logic clk;
  logic mem_root_clk;
  logic cfg_root_clk;
  logic cfg_phase;
  logic [14:0] core_rst;
  logic core_rst_early;
  logic mem_rst;
  logic core_rst_in_mem;
  logic mem_rst_in_core;

  // One reset copy per unit:
  // 0 CSRs, 1 drain tracker, 2 drain streams, 3 read buffer, 4 drain egress,
  // 5 flush sequencer, 6 chunk allocator, 7 memory arbiter, 8 crossing,
  // 9 to 14 append pipeline and its units.
  clock_reset #(
    .CORE_COPIES (15)
  ) u_clock_reset (
    .core_clk        (core_clk),
    .mem_clk         (mem_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .mem_rst_n       (mem_rst_n),
    .core_root_clk   (clk),
    .mem_root_clk    (mem_root_clk),
    .cfg_root_clk    (cfg_root_clk),
    .cfg_clk_out     (cfg_clk_out),
    .cfg_phase       (cfg_phase),
    .core_rst        (core_rst),
    .core_rst_early  (core_rst_early),
    .mem_rst         (mem_rst),
    .core_rst_in_mem (core_rst_in_mem),
    .mem_rst_in_core (mem_rst_in_core)
  );

  // CONFIGURATION AND STATUS
  logic [39:20] cfg_desc_base;
  logic [39:20] desc_base;        // DESC_BASE in use
  logic [4:0] cfg_pool_hi;
  logic [27:0] cfg_pool_base;
  logic [27:0] cfg_pool_chunks;
  logic [39:12] cfg_ring_base;
  logic [4:0] cfg_ring_log2;
  logic [15:0] cfg_drain_threshold;
  logic [16:0] cfg_flush_nodes;
  logic flush_start;
  logic flush_busy;
  logic flush_done;
  logic [24:0] ring_fill;
  logic starved;
  logic ev_append;
  logic ev_drain;
  logic ev_miss;
  logic ev_chunk_write;
  logic ev_chunk_read;
  logic rd_error;
  logic wr_error;
  logic mem_reset_seen;
  logic fatal_stop;

  csr_block u_csr_block (
    .clk                 (clk),
    .cfg_clk             (cfg_root_clk),
    .cfg_phase           (cfg_phase),
    .rst                 (core_rst[0]),
    .rst_early           (core_rst_early),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .cfg_desc_base       (cfg_desc_base),
    .cfg_pool_hi         (cfg_pool_hi),
    .cfg_pool_base       (cfg_pool_base),
    .cfg_pool_chunks     (cfg_pool_chunks),
    .cfg_ring_base       (cfg_ring_base),
    .cfg_ring_log2       (cfg_ring_log2),
    .cfg_drain_threshold (cfg_drain_threshold),
    .cfg_flush_nodes     (cfg_flush_nodes),
    .flush_start         (flush_start),
    .flush_busy          (flush_busy),
    .flush_done          (flush_done),
    .ring_fill           (ring_fill),
    .starved             (starved),
    .ev_append           (ev_append),
    .ev_drain            (ev_drain),
    .ev_miss             (ev_miss),
    .ev_chunk_write      (ev_chunk_write),
    .ev_chunk_read       (ev_chunk_read),
    .rd_error            (rd_error),
    .wr_error            (wr_error),
    .mem_reset_seen      (mem_reset_seen),
    .fatal_stop          (fatal_stop)
  );

  // INTERFACES BETWEEN THE APPEND AND DRAIN SIDES
  logic alloc_ready_ge2;
  logic alloc_ready_ge2_next;
  logic tail_free_valid;
  logic [PTR_W-1:0] tail_free_ptr;
  logic tail_free_ready;
  logic [PTR_W-1:0] alloc_ptr;
  logic alloc_pop;
  logic cnt_event_valid;
  logic [SET_W-1:0] cnt_event_set;
  logic [1:0] cnt_event_way;
  logic [CNT_W-1:0] cnt_event_count;
  logic way_evict_valid;
  logic [SET_W-1:0] way_evict_set;
  logic [1:0] way_evict_way;
  logic sweep_req;
  logic [SET_W-1:0] sweep_set;
  logic sweep_ack;
  logic sweep_valid;
  logic [SET_W-1:0] sweep_result_set;
  logic [WAYS-1:0] sweep_way_valid;
  logic [WAYS-1:0][CNT_W-1:0] sweep_count;
  logic pin_req;
  logic [SET_W-1:0] pin_set;
  logic [1:0] pin_way;
  logic pin_done;
  logic pin_ok;
  logic [NODE_W-1:0] pin_node;
  logic [PTR_W-1:0] pin_head;
  logic [CNT_W-1:0] pin_count;
  logic cnt_dec_valid;
  logic [SET_W-1:0] cnt_dec_set;
  logic [1:0] cnt_dec_way;
  logic cnt_dec_ready;
  logic end_valid;
  logic [SET_W-1:0] end_set;
  logic [1:0] end_way;
  logic [PTR_W-1:0] end_head;
  logic end_ready;
  logic [1:0] end_copy_valid;
  logic [1:0][SET_W-1:0] end_copy_set;
  logic [1:0][1:0] end_copy_way;
  logic ptr_query_valid;
  logic [PTR_W-1:0] ptr_query_next;
  logic [1:0] ptr_state;
  logic append_hold;
  logic close_all_req;
  logic close_all_done;
  logic touch_valid;
  logic [NODE_W-1:0] touch_node;
  logic touch_ready;
  logic write_idle;

  // MEMORY REQUESTS
  logic chunk_wreq_valid;
  logic chunk_wreq_ready;
  logic [1:0] chunk_wreq_id;
  logic [ADDR_W-1:0] chunk_wreq_addr;
  logic chunk_wreq_len;
  logic chunk_wdat_valid;
  logic chunk_wdat_ready;
  logic [2*BEAT_W-1:0] chunk_wdat_data;
  logic [2*BEAT_W/8-1:0] chunk_wdat_strb;
  logic chunk_wdat_two;
  logic chunk_wdat_last;
  logic desc_wreq_valid;
  logic desc_wreq_ready;
  logic [1:0] desc_wreq_id;
  logic [ADDR_W-1:0] desc_wreq_addr;
  logic desc_wreq_len;
  logic desc_wdat_valid;
  logic desc_wdat_ready;
  logic [2*BEAT_W-1:0] desc_wdat_data;
  logic [2*BEAT_W/8-1:0] desc_wdat_strb;
  logic desc_wdat_two;
  logic desc_wdat_last;
  logic desc_rreq_valid;
  logic desc_rreq_ready;
  logic cache_rreq_valid;
  logic cache_rreq_ready;
  logic [ADDR_W-1:0] cache_rreq_addr;
  logic table_rreq_valid;
  logic table_rreq_ready;
  logic [ADDR_W-1:0] table_rreq_addr;
  logic [1:0] desc_rreq_id;
  logic [ADDR_W-1:0] desc_rreq_addr;
  logic desc_rreq_len;
  logic ring_wreq_valid;
  logic ring_wreq_ready;
  logic [1:0] ring_wreq_id;
  logic [ADDR_W-1:0] ring_wreq_addr;
  logic ring_wreq_len;
  logic ring_wdat_valid;
  logic ring_wdat_ready;
  logic [2*BEAT_W-1:0] ring_wdat_data;
  logic [2*BEAT_W/8-1:0] ring_wdat_strb;
  logic ring_wdat_two;
  logic ring_wdat_last;
  logic ring_rreq_valid;
  logic ring_rreq_ready;
  logic [1:0] ring_rreq_id;
  logic [ADDR_W-1:0] ring_rreq_addr;
  logic ring_rreq_len;
  logic chunk_rreq_valid;
  logic chunk_rreq_ready;
  logic [1:0] chunk_rreq_id;
  logic [ADDR_W-1:0] chunk_rreq_addr;
  logic chunk_rreq_len;
  logic b_chunk_valid;
  logic b_desc_valid;
  logic b_ring_valid;
  logic rd_chunk_valid;
  logic rd_chunk_last;
  logic rd_desc_valid;
  logic rd_ring_valid;
  logic [2*BEAT_W-1:0] rd_data;

  // APPEND SIDE
  append_pipeline #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_append_pipeline (
    .clk                (clk),
    .unit_rst           (core_rst[14:9]),
    .rst_early          (core_rst_early),
    .test_enable        (scan_en),
    .append_valid       (append_valid),
    .append_ready       (append_ready),
    .append_node        (append_node),
    .append_ray         (append_ray),
    .cfg_desc_base      (desc_base),
    .cfg_pool_hi        (cfg_pool_hi),
    .alloc_ready_ge2    (alloc_ready_ge2),
    .alloc_ready_ge2_next (alloc_ready_ge2_next),
    .alloc_ptr          (alloc_ptr),
    .alloc_pop          (alloc_pop),
    .alloc_starved      (starved),
    .tail_free_valid    (tail_free_valid),
    .tail_free_ptr      (tail_free_ptr),
    .tail_free_ready    (tail_free_ready),
    .cnt_event_valid    (cnt_event_valid),
    .cnt_event_set      (cnt_event_set),
    .cnt_event_way      (cnt_event_way),
    .cnt_event_count    (cnt_event_count),
    .way_evict_valid    (way_evict_valid),
    .way_evict_set      (way_evict_set),
    .way_evict_way      (way_evict_way),
    .sweep_req          (sweep_req),
    .sweep_set          (sweep_set),
    .sweep_ack          (sweep_ack),
    .sweep_valid        (sweep_valid),
    .sweep_result_set   (sweep_result_set),
    .sweep_way_valid    (sweep_way_valid),
    .sweep_count        (sweep_count),
    .pin_req            (pin_req),
    .pin_set            (pin_set),
    .pin_way            (pin_way),
    .pin_done           (pin_done),
    .pin_ok             (pin_ok),
    .pin_node           (pin_node),
    .pin_head           (pin_head),
    .pin_count          (pin_count),
    .cnt_dec_valid      (cnt_dec_valid),
    .cnt_dec_set        (cnt_dec_set),
    .cnt_dec_way        (cnt_dec_way),
    .cnt_dec_ready      (cnt_dec_ready),
    .end_valid          (end_valid),
    .end_set            (end_set),
    .end_way            (end_way),
    .end_head           (end_head),
    .end_ready          (end_ready),
    .end_copy_valid     (end_copy_valid),
    .end_copy_set       (end_copy_set),
    .end_copy_way       (end_copy_way),
    .ptr_query_valid    (ptr_query_valid),
    .ptr_query_next     (ptr_query_next),
    .ptr_state          (ptr_state),
    .append_hold        (append_hold),
    .close_all_req      (close_all_req),
    .close_all_done     (close_all_done),
    .touch_valid        (touch_valid),
    .touch_node         (touch_node),
    .touch_ready        (touch_ready),
    .write_idle         (write_idle),
    .fatal_stop         (fatal_stop),
    .chunk_wreq_valid   (chunk_wreq_valid),
    .chunk_wreq_ready   (chunk_wreq_ready),
    .chunk_wreq_id      (chunk_wreq_id),
    .chunk_wreq_addr    (chunk_wreq_addr),
    .chunk_wreq_len     (chunk_wreq_len),
    .chunk_wdat_valid   (chunk_wdat_valid),
    .chunk_wdat_ready   (chunk_wdat_ready),
    .chunk_wdat_data    (chunk_wdat_data),
    .chunk_wdat_strb    (chunk_wdat_strb),
    .chunk_wdat_two     (chunk_wdat_two),
    .chunk_wdat_last    (chunk_wdat_last),
    .chunk_bresp_valid  (b_chunk_valid),
    .desc_wreq_valid    (desc_wreq_valid),
    .desc_wreq_ready    (desc_wreq_ready),
    .desc_wreq_id       (desc_wreq_id),
    .desc_wreq_addr     (desc_wreq_addr),
    .desc_wreq_len      (desc_wreq_len),
    .desc_wdat_valid    (desc_wdat_valid),
    .desc_wdat_ready    (desc_wdat_ready),
    .desc_wdat_data     (desc_wdat_data),
    .desc_wdat_strb     (desc_wdat_strb),
    .desc_wdat_two      (desc_wdat_two),
    .desc_wdat_last     (desc_wdat_last),
    .desc_bresp_valid   (b_desc_valid),
    .desc_rreq_valid    (cache_rreq_valid),
    .desc_rreq_ready    (cache_rreq_ready),
    .desc_rreq_id       (desc_rreq_id),
    .desc_rreq_addr     (cache_rreq_addr),
    .desc_rreq_len      (desc_rreq_len),
    .desc_rdat_valid    (rd_desc_valid),
    .desc_rdat_data     (rd_data[BEAT_W-1:0]),
    .ev_append          (ev_append),
    .ev_miss            (ev_miss),
    .ev_chunk_write     (ev_chunk_write)
  );

  // DRAIN SIDE
  logic offer_valid;
  logic [SET_W-1:0] offer_set;
  logic [1:0] offer_way;
  logic offer_take;
  logic release_valid;
  logic [SET_W-1:0] release_set;
  logic [1:0] release_way;
  logic release_drop;
  logic [CNT_W-1:0] drain_min;
  logic pass_done;
  logic pass_clean;
  logic slot_release;
  logic buffer_empty;
  logic free_valid;
  logic [PTR_W-1:0] free_ptr;
  logic free_ready;
  logic stream_free_valid;
  logic [PTR_W-1:0] stream_free_ptr;
  logic stream_free_ready;
  logic streams_idle;
  logic spill_idle;
  logic egress_valid;
  logic egress_ready;
  logic [NODE_W-1:0] egress_node;
  logic [RAY_W-1:0] egress_ray;
  logic egress_empty;

  drain_tracker u_drain_tracker (
    .clk                 (clk),
    .rst                 (core_rst[1]),
    .test_enable         (scan_en),
    .cfg_drain_threshold (cfg_drain_threshold),
    .flush_active        (flush_busy),
    .cnt_event_valid     (cnt_event_valid),
    .cnt_event_set       (cnt_event_set),
    .cnt_event_way       (cnt_event_way),
    .cnt_event_count     (cnt_event_count),
    .way_evict_valid     (way_evict_valid),
    .way_evict_set       (way_evict_set),
    .way_evict_way       (way_evict_way),
    .sweep_req           (sweep_req),
    .sweep_set           (sweep_set),
    .sweep_ack           (sweep_ack),
    .sweep_valid         (sweep_valid),
    .sweep_result_set    (sweep_result_set),
    .sweep_way_valid     (sweep_way_valid),
    .sweep_count         (sweep_count),
    .offer_valid         (offer_valid),
    .offer_set           (offer_set),
    .offer_way           (offer_way),
    .offer_take          (offer_take),
    .release_valid       (release_valid),
    .release_set         (release_set),
    .release_way         (release_way),
    .release_drop        (release_drop),
    .drain_min           (drain_min),
    .pass_done           (pass_done),
    .pass_clean          (pass_clean)
  );

  drain_streams u_drain_streams (
    .clk                (clk),
    .rst                (core_rst[2]),
    .test_enable        (scan_en),
    .fatal_stop         (fatal_stop),
    .cfg_pool_hi        (cfg_pool_hi),
    .offer_valid        (offer_valid),
    .offer_set          (offer_set),
    .offer_way          (offer_way),
    .offer_take         (offer_take),
    .drain_min          (drain_min),
    .release_valid      (release_valid),
    .release_set        (release_set),
    .release_way        (release_way),
    .release_drop       (release_drop),
    .pin_req            (pin_req),
    .pin_set            (pin_set),
    .pin_way            (pin_way),
    .pin_done           (pin_done),
    .pin_ok             (pin_ok),
    .pin_head           (pin_head),
    .pin_count          (pin_count),
    .ptr_query_valid    (ptr_query_valid),
    .ptr_query_next     (ptr_query_next),
    .ptr_state          (ptr_state),
    .rreq_valid         (chunk_rreq_valid),
    .rreq_ready         (chunk_rreq_ready),
    .rreq_id            (chunk_rreq_id),
    .rreq_addr          (chunk_rreq_addr),
    .rreq_len           (chunk_rreq_len),
    .rd_chunk_valid     (rd_chunk_valid),
    .rd_chunk_last      (rd_chunk_last),
    .rd_chunk_successor (rd_data[251:224]),
    .slot_release       (slot_release),
    .cnt_dec_valid      (cnt_dec_valid),
    .cnt_dec_set        (cnt_dec_set),
    .cnt_dec_way        (cnt_dec_way),
    .cnt_dec_ready      (cnt_dec_ready),
    .end_valid          (end_valid),
    .end_set            (end_set),
    .end_way            (end_way),
    .end_head           (end_head),
    .end_ready          (end_ready),
    .end_copy_valid     (end_copy_valid),
    .end_copy_set       (end_copy_set),
    .end_copy_way       (end_copy_way),
    .free_valid         (stream_free_valid),
    .free_ptr           (stream_free_ptr),
    .free_ready         (stream_free_ready),
    .streams_idle       (streams_idle),
    .ev_chunk_read      (ev_chunk_read)
  );

  read_buffer u_read_buffer (
    .clk            (clk),
    .rst            (core_rst[3]),
    .test_enable    (scan_en),
    .rd_chunk_valid (rd_chunk_valid),
    .rd_chunk_data  (rd_data),
    .out_valid      (egress_valid),
    .out_ready      (egress_ready),
    .out_node       (egress_node),
    .out_ray        (egress_ray),
    .slot_release   (slot_release),
    .buffer_empty   (buffer_empty)
  );

  drain_egress u_drain_egress (
    .clk          (clk),
    .rst          (core_rst[4]),
    .rst_early    (core_rst_early),
    .test_enable  (scan_en),
    .fatal_stop   (fatal_stop),
    .in_valid     (egress_valid),
    .in_ready     (egress_ready),
    .in_node      (egress_node),
    .in_ray       (egress_ray),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_node   (drain_node),
    .drain_ray    (drain_ray),
    .egress_empty (egress_empty),
    .ev_drain     (ev_drain)
  );

  flush_sequencer u_flush_sequencer (
    .clk             (clk),
    .rst             (core_rst[5]),
    .flush_start     (flush_start),
    .cfg_flush_nodes (cfg_flush_nodes),
    .append_hold     (append_hold),
    .close_all_req   (close_all_req),
    .close_all_done  (close_all_done),
    .touch_valid     (touch_valid),
    .touch_node      (touch_node),
    .touch_ready     (touch_ready),
    .write_idle      (write_idle),
    .cfg_desc_base   (desc_base),
    .table_rreq_valid (table_rreq_valid),
    .table_rreq_ready (table_rreq_ready),
    .table_rreq_addr (table_rreq_addr),
    .table_rdat_valid (rd_desc_valid),
    .table_rdat_data (rd_data[BEAT_W-1:0]),
    .streams_idle    (streams_idle),
    .buffer_empty    (buffer_empty),
    .egress_empty    (egress_empty),
    .spill_idle      (spill_idle),
    .pass_done       (pass_done),
    .pass_clean      (pass_clean),
    .flush_busy      (flush_busy),
    .flush_done      (flush_done)
  );

  // DESCRIPTOR READS
  // The flush reads the table only while appends are held and the cache is quiet, so the cache's fills and
  // the table reads never share the port, and every answer in that phase belongs to the flush.
  assign desc_rreq_valid = cache_rreq_valid | table_rreq_valid;
  assign desc_rreq_addr = cache_rreq_valid ? cache_rreq_addr : table_rreq_addr;
  assign cache_rreq_ready = desc_rreq_ready;
  assign table_rreq_ready = desc_rreq_ready & ~cache_rreq_valid;

  assert property (@(posedge clk) core_rst[0] | ~(cache_rreq_valid & table_rreq_valid));

  // TABLE PLACE
  // DESC_BASE is followed only until the first descriptor read after a core reset. From then the cache
  // and the table hold lists and reserved chunks at that place, which a move would lose.
  logic desc_read_take;
  logic desc_base_fixed;

  assign desc_read_take = desc_rreq_valid & desc_rreq_ready;

  always_ff @(posedge clk) begin
    if (core_rst[5]) begin
      desc_base_fixed <= 1'b0;
    end else if (desc_read_take) begin
      desc_base_fixed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst[5] || !(desc_base_fixed || desc_read_take)) begin
      desc_base <= cfg_desc_base;
    end
  end

  // Both free sources come from flops, and a released tail waits for a cycle without a stream free.
  assign free_valid = stream_free_valid | tail_free_valid;
  assign free_ptr = stream_free_valid ? stream_free_ptr : tail_free_ptr;
  assign stream_free_ready = free_ready;
  assign tail_free_ready = free_ready & ~stream_free_valid;

  chunk_allocator u_chunk_allocator (
    .clk             (clk),
    .rst             (core_rst[6]),
    .test_enable     (scan_en),
    .cfg_pool_base   (cfg_pool_base),
    .cfg_pool_chunks (cfg_pool_chunks),
    .cfg_ring_base   (cfg_ring_base),
    .cfg_ring_log2   (cfg_ring_log2),
    .alloc_ready_ge2 (alloc_ready_ge2),
    .alloc_ready_ge2_next (alloc_ready_ge2_next),
    .alloc_ptr       (alloc_ptr),
    .alloc_pop       (alloc_pop),
    .free_valid      (free_valid),
    .free_ready      (free_ready),
    .free_ptr        (free_ptr),
    .wreq_valid      (ring_wreq_valid),
    .wreq_ready      (ring_wreq_ready),
    .wreq_id         (ring_wreq_id),
    .wreq_addr       (ring_wreq_addr),
    .wreq_len        (ring_wreq_len),
    .wdat_valid      (ring_wdat_valid),
    .wdat_ready      (ring_wdat_ready),
    .wdat_data       (ring_wdat_data),
    .wdat_strb       (ring_wdat_strb),
    .wdat_two        (ring_wdat_two),
    .wdat_last       (ring_wdat_last),
    .b_ring_valid    (b_ring_valid),
    .rreq_valid      (ring_rreq_valid),
    .rreq_ready      (ring_rreq_ready),
    .rreq_id         (ring_rreq_id),
    .rreq_addr       (ring_rreq_addr),
    .rreq_len        (ring_rreq_len),
    .rd_ring_valid   (rd_ring_valid),
    .rd_ring_data    (rd_data[BEAT_W-1:0]),
    .ring_fill       (ring_fill),
    .starved         (starved),
    .spill_idle      (spill_idle)
  );

  // MEMORY ARBITER
  logic wcmd_valid;
  logic wcmd_ready;
  logic [1:0] wcmd_id;
  logic [ADDR_W-1:0] wcmd_addr;
  logic [7:0] wcmd_len;
  logic wdat_valid;
  logic wdat_ready;
  logic [2*BEAT_W-1:0] wdat_data;
  logic [2*BEAT_W/8-1:0] wdat_strb;
  logic wdat_two;
  logic wdat_last;
  logic bresp_valid;
  logic bresp_ready;
  logic [1:0] bresp_id;
  logic bresp_error;
  logic rcmd_valid;
  logic rcmd_ready;
  logic [1:0] rcmd_id;
  logic [ADDR_W-1:0] rcmd_addr;
  logic [7:0] rcmd_len;
  logic rdat_valid;
  logic rdat_ready;
  logic [1:0] rdat_id;
  logic [2*BEAT_W-1:0] rdat_data;
  logic rdat_two;
  logic rdat_last;
  logic rdat_error;

  // Each write response needs a crossing entry, and the arbiter opens no more writes than there are entries.
  localparam int RESPONSE_DEPTH_LOG2 = 5;

  memory_arbiter #(
    .WRITE_CREDITS (1 << RESPONSE_DEPTH_LOG2)
  ) u_memory_arbiter (
    .clk              (clk),
    .rst              (core_rst[7]),
    .test_enable      (scan_en),
    .fatal_stop       (fatal_stop),
    .chunk_wreq_valid (chunk_wreq_valid),
    .chunk_wreq_ready (chunk_wreq_ready),
    .chunk_wreq_id    (chunk_wreq_id),
    .chunk_wreq_addr  (chunk_wreq_addr),
    .chunk_wreq_len   (chunk_wreq_len),
    .chunk_wdat_valid (chunk_wdat_valid),
    .chunk_wdat_ready (chunk_wdat_ready),
    .chunk_wdat_data  (chunk_wdat_data),
    .chunk_wdat_strb  (chunk_wdat_strb),
    .chunk_wdat_two   (chunk_wdat_two),
    .chunk_wdat_last  (chunk_wdat_last),
    .desc_wreq_valid  (desc_wreq_valid),
    .desc_wreq_ready  (desc_wreq_ready),
    .desc_wreq_id     (desc_wreq_id),
    .desc_wreq_addr   (desc_wreq_addr),
    .desc_wreq_len    (desc_wreq_len),
    .desc_wdat_valid  (desc_wdat_valid),
    .desc_wdat_ready  (desc_wdat_ready),
    .desc_wdat_data   (desc_wdat_data),
    .desc_wdat_strb   (desc_wdat_strb),
    .desc_wdat_two    (desc_wdat_two),
    .desc_wdat_last   (desc_wdat_last),
    .ring_wreq_valid  (ring_wreq_valid),
    .ring_wreq_ready  (ring_wreq_ready),
    .ring_wreq_id     (ring_wreq_id),
    .ring_wreq_addr   (ring_wreq_addr),
    .ring_wreq_len    (ring_wreq_len),
    .ring_wdat_valid  (ring_wdat_valid),
    .ring_wdat_ready  (ring_wdat_ready),
    .ring_wdat_data   (ring_wdat_data),
    .ring_wdat_strb   (ring_wdat_strb),
    .ring_wdat_two    (ring_wdat_two),
    .ring_wdat_last   (ring_wdat_last),
    .desc_rreq_valid  (desc_rreq_valid),
    .desc_rreq_ready  (desc_rreq_ready),
    .desc_rreq_id     (desc_rreq_id),
    .desc_rreq_addr   (desc_rreq_addr),
    .desc_rreq_len    (desc_rreq_len),
    .ring_rreq_valid  (ring_rreq_valid),
    .ring_rreq_ready  (ring_rreq_ready),
    .ring_rreq_id     (ring_rreq_id),
    .ring_rreq_addr   (ring_rreq_addr),
    .ring_rreq_len    (ring_rreq_len),
    .chunk_rreq_valid (chunk_rreq_valid),
    .chunk_rreq_ready (chunk_rreq_ready),
    .chunk_rreq_id    (chunk_rreq_id),
    .chunk_rreq_addr  (chunk_rreq_addr),
    .chunk_rreq_len   (chunk_rreq_len),
    .wcmd_valid       (wcmd_valid),
    .wcmd_ready       (wcmd_ready),
    .wcmd_id          (wcmd_id),
    .wcmd_addr        (wcmd_addr),
    .wcmd_len         (wcmd_len),
    .wdat_valid       (wdat_valid),
    .wdat_ready       (wdat_ready),
    .wdat_data        (wdat_data),
    .wdat_strb        (wdat_strb),
    .wdat_two         (wdat_two),
    .wdat_last        (wdat_last),
    .bresp_valid      (bresp_valid),
    .bresp_ready      (bresp_ready),
    .bresp_id         (bresp_id),
    .bresp_error      (bresp_error),
    .rcmd_valid       (rcmd_valid),
    .rcmd_ready       (rcmd_ready),
    .rcmd_id          (rcmd_id),
    .rcmd_addr        (rcmd_addr),
    .rcmd_len         (rcmd_len),
    .rdat_valid       (rdat_valid),
    .rdat_ready       (rdat_ready),
    .rdat_id          (rdat_id),
    .rdat_data        (rdat_data),
    .rdat_two         (rdat_two),
    .rdat_last        (rdat_last),
    .rdat_error       (rdat_error),
    .b_chunk_valid    (b_chunk_valid),
    .b_desc_valid     (b_desc_valid),
    .b_ring_valid     (b_ring_valid),
    .rd_chunk_valid   (rd_chunk_valid),
    .rd_chunk_last    (rd_chunk_last),
    .rd_desc_valid    (rd_desc_valid),
    .rd_ring_valid    (rd_ring_valid),
    .rd_data          (rd_data)
  );

  // CROSSING
  logic mem_wcmd_valid;
  logic mem_wcmd_ready;
  logic [1:0] mem_wcmd_id;
  logic [39:0] mem_wcmd_addr;
  logic [7:0] mem_wcmd_len;
  logic mem_wbeat_valid;
  logic mem_wbeat_ready;
  logic [255:0] mem_wbeat_data;
  logic [31:0] mem_wbeat_strb;
  logic mem_wbeat_last;
  logic mem_bresp_valid;
  logic [1:0] mem_bresp_id;
  logic mem_bresp_error;
  logic mem_rcmd_valid;
  logic mem_rcmd_ready;
  logic [1:0] mem_rcmd_id;
  logic [39:0] mem_rcmd_addr;
  logic [7:0] mem_rcmd_len;
  logic mem_rbeat_valid;
  logic [1:0] mem_rbeat_id;
  logic [255:0] mem_rbeat_data;
  logic mem_rbeat_last;
  logic mem_rbeat_error;

  mem_crossing #(
    .RESPONSE_DEPTH_LOG2 (RESPONSE_DEPTH_LOG2)
  ) u_mem_crossing (
    .test_enable     (scan_en),
    .clk             (clk),
    .rst             (core_rst[8]),
    .mem_rst_in_core (mem_rst_in_core),
    .wcmd_valid      (wcmd_valid),
    .wcmd_ready      (wcmd_ready),
    .wcmd_id         (wcmd_id),
    .wcmd_addr       (wcmd_addr),
    .wcmd_len        (wcmd_len),
    .wdat_valid      (wdat_valid),
    .wdat_ready      (wdat_ready),
    .wdat_data       (wdat_data),
    .wdat_strb       (wdat_strb),
    .wdat_two        (wdat_two),
    .wdat_last       (wdat_last),
    .bresp_valid     (bresp_valid),
    .bresp_ready     (bresp_ready),
    .bresp_id        (bresp_id),
    .bresp_error     (bresp_error),
    .rcmd_valid      (rcmd_valid),
    .rcmd_ready      (rcmd_ready),
    .rcmd_id         (rcmd_id),
    .rcmd_addr       (rcmd_addr),
    .rcmd_len        (rcmd_len),
    .rdat_valid      (rdat_valid),
    .rdat_ready      (rdat_ready),
    .rdat_id         (rdat_id),
    .rdat_data       (rdat_data),
    .rdat_two        (rdat_two),
    .rdat_last       (rdat_last),
    .rdat_error      (rdat_error),
    .rd_error        (rd_error),
    .wr_error        (wr_error),
    .mem_reset_seen  (mem_reset_seen),
    .mem_clk         (mem_root_clk),
    .mem_rst         (mem_rst),
    .core_rst_in_mem (core_rst_in_mem),
    .mem_wcmd_valid  (mem_wcmd_valid),
    .mem_wcmd_ready  (mem_wcmd_ready),
    .mem_wcmd_id     (mem_wcmd_id),
    .mem_wcmd_addr   (mem_wcmd_addr),
    .mem_wcmd_len    (mem_wcmd_len),
    .mem_wbeat_valid (mem_wbeat_valid),
    .mem_wbeat_ready (mem_wbeat_ready),
    .mem_wbeat_data  (mem_wbeat_data),
    .mem_wbeat_strb  (mem_wbeat_strb),
    .mem_wbeat_last  (mem_wbeat_last),
    .mem_bresp_valid (mem_bresp_valid),
    .mem_bresp_id    (mem_bresp_id),
    .mem_bresp_error (mem_bresp_error),
    .mem_rcmd_valid  (mem_rcmd_valid),
    .mem_rcmd_ready  (mem_rcmd_ready),
    .mem_rcmd_id     (mem_rcmd_id),
    .mem_rcmd_addr   (mem_rcmd_addr),
    .mem_rcmd_len    (mem_rcmd_len),
    .mem_rbeat_valid (mem_rbeat_valid),
    .mem_rbeat_id    (mem_rbeat_id),
    .mem_rbeat_data  (mem_rbeat_data),
    .mem_rbeat_last  (mem_rbeat_last),
    .mem_rbeat_error (mem_rbeat_error)
  );

  // AXI4 MASTER
  axi_master u_axi_master (
    .clk             (mem_root_clk),
    .rst             (mem_rst),
    .core_rst_in_mem (core_rst_in_mem),
    .test_enable     (scan_en),
    .wcmd_valid      (mem_wcmd_valid),
    .wcmd_ready      (mem_wcmd_ready),
    .wcmd_id         (mem_wcmd_id),
    .wcmd_addr       (mem_wcmd_addr),
    .wcmd_len        (mem_wcmd_len),
    .wbeat_valid     (mem_wbeat_valid),
    .wbeat_ready     (mem_wbeat_ready),
    .wbeat_data      (mem_wbeat_data),
    .wbeat_strb      (mem_wbeat_strb),
    .wbeat_last      (mem_wbeat_last),
    .bresp_valid     (mem_bresp_valid),
    .bresp_id        (mem_bresp_id),
    .bresp_error     (mem_bresp_error),
    .rcmd_valid      (mem_rcmd_valid),
    .rcmd_ready      (mem_rcmd_ready),
    .rcmd_id         (mem_rcmd_id),
    .rcmd_addr       (mem_rcmd_addr),
    .rcmd_len        (mem_rcmd_len),
    .rbeat_valid     (mem_rbeat_valid),
    .rbeat_id        (mem_rbeat_id),
    .rbeat_data      (mem_rbeat_data),
    .rbeat_last      (mem_rbeat_last),
    .rbeat_error     (mem_rbeat_error),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready)
  );

endmodule
