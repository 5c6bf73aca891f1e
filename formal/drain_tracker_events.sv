// Drain tracker whose evictions always come with the install's count write.
module drain_tracker_events
  import quire_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
  input  logic [CNT_W-1:0]            cfg_drain_threshold,
  input  logic                        flush_active,
  input  logic                        cnt_event_valid,
  input  logic [SET_W-1:0]            cnt_event_set,
  input  logic [1:0]                  cnt_event_way,
  input  logic [CNT_W-1:0]            cnt_event_count,
  input  logic                        way_evict_valid,
  input  logic [SET_W-1:0]            way_evict_set,
  input  logic [1:0]                  way_evict_way,
  output logic                        sweep_req,
  output logic [SET_W-1:0]            sweep_set,
  input  logic                        sweep_ack,
  input  logic                        sweep_valid,
  input  logic [SET_W-1:0]            sweep_result_set,
  input  logic [WAYS-1:0]             sweep_way_valid,
  input  logic [WAYS-1:0][CNT_W-1:0]  sweep_count,
  output logic                        offer_valid,
  output logic [SET_W-1:0]            offer_set,
  output logic [1:0]                  offer_way,
  input  logic                        offer_take,
  input  logic                        release_valid,
  input  logic [SET_W-1:0]            release_set,
  input  logic [1:0]                  release_way,
  input  logic                        release_drop,
  output logic [CNT_W-1:0]            drain_min,
  output logic                        pass_done,
  output logic                        pass_clean
);

  // The cache registers an eviction from its install, and the count array registers the install's count
  // write to the same set and way in the same cycle, because an install never meets an increment and a
  // decrement yields to it. The eviction inputs therefore always come with an event of their own.
  drain_tracker u_tracker (
    .cnt_event_valid (cnt_event_valid | way_evict_valid),
    .cnt_event_set   (way_evict_valid ? way_evict_set : cnt_event_set),
    .cnt_event_way   (way_evict_valid ? way_evict_way : cnt_event_way),
    .*
  );

endmodule
