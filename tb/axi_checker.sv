`timescale 1ns/1ps
module axi_checker (
  input logic         clk,
  input logic         mem_rst_n,
  input logic         core_rst_n,
  input logic [1:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic         awvalid,
  input logic         awready,
  input logic [255:0] wdata,
  input logic [31:0]  wstrb,
  input logic         wlast,
  input logic         wvalid,
  input logic         wready,
  input logic [1:0]   bid,
  input logic [1:0]   bresp,
  input logic         bvalid,
  input logic         bready,
  input logic [1:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic         arvalid,
  input logic         arready,
  input logic [1:0]   rid,
  input logic [1:0]   rresp,
  input logic         rlast,
  input logic         rvalid,
  input logic         rready
);
  import quire_tb_pkg::*;
  import quire_ref_pkg::*;

  typedef enum byte {CHUNK_WRITING, CHUNK_WRITTEN, CHUNK_READING} chunk_state_t;

  typedef struct {
    logic [1:0]  id;
    logic [39:0] addr;
    int          len;
    int          epoch;
  } request_t;

  chunk_state_t chunk_state [longint unsigned];   // by chunk pointer
  chunk_state_t ring_state [longint unsigned];    // by ring beat address
  request_t write_order [int][$];
  request_t read_order [int][$];
  typedef struct {
    logic [255:0] data [4];
    int           beats;
  } burst_t;

  request_t w_owner [$];          // AWs whose W bursts are not yet matched
  logic [255:0] w_beats [$];      // beats of the current burst
  burst_t w_bursts [$];           // bursts that ended, waiting for their AW

  // A request belongs to the epoch in which its valid rose. The mem side sees core_rst_n through two flops,
  // so requests launched on the first two mem edges after the fall still belong to the old epoch. The fall is
  // applied once those have been taken in, at the third mem edge after it.
  int          epoch = 0;
  bit          fall_pending = 0;
  real         fall_time;
  int          edges_since_fall = 0;  // mem edges after a pending fall, this one included
  real         previous_edge;     // ns of the mem edge at which the sampled outputs were launched
  memory_map_t running_map;       // map in force before a pending fall
  memory_map_t epoch_map [int];   // map of each ended epoch

  longint chunk_writes = 0;
  longint chunk_reads = 0;
  longint chunk_reads_done = 0;   // chunk reads whose last beat has arrived
  longint descriptor_reads = 0;
  longint descriptor_writes = 0;
  longint ring_writes = 0;
  longint ring_reads = 0;
  real    last_new_request = 0.0; // ns of the last AW or AR that rose
  int     settle = 0;             // mem cycles since the mem reset released
  bit     reset_seen = 0;         // mem_rst_n has been low, so the AXI4 rules apply

  logic         aw_held;
  logic         aw_new;
  bit           core_reset_at_edge;   // core_rst_n was low at the previous mem edge
  logic         ar_new;
  logic [44:0]  aw_payload;
  logic         w_held;
  logic [288:0] w_payload;
  logic         ar_held;
  logic [44:0]  ar_payload;
  logic         awvalid_last;
  request_t     new_write;
  request_t     new_read;
  request_t     done_write;
  request_t     done_read;
  request_t     owner;
  longint unsigned pointer;
  logic         arvalid_last;

  // QUERIES
  function automatic int chunks_in_memory();
    return chunk_state.num();
  endfunction

  function automatic int writes_open();
    int n = 0;
    for (int i = 0; i < 3; i++)
      n += write_order[i].size();
    return n;
  endfunction

  function automatic int reads_open();
    int n = 0;
    for (int i = 0; i < 3; i++)
      n += read_order[i].size();
    return n;
  endfunction

  // Transfers presented before the last core reset that have no B or last R beat yet
  function automatic int earlier_open();
    int n = 0;
    for (int i = 0; i < 3; i++) begin
      foreach (write_order[i][k])
        n += write_order[i][k].epoch != epoch;
      foreach (read_order[i][k])
        n += read_order[i][k].epoch != epoch;
    end
    return n;
  endfunction

  function automatic int earlier_writes_open(int id);
    int n = 0;
    foreach (write_order[id][k])
      n += write_order[id][k].epoch != epoch;
    return n;
  endfunction

  // The bench may load the next map as soon as core_rst_n falls, before the fall is applied here.
  function automatic memory_map_t map_of(int request_epoch);
    if (request_epoch != epoch)
      return epoch_map[request_epoch];
    return fall_pending ? running_map : current_map();
  endfunction

  // A chunk that the bench placed in memory as part of a list
  function automatic void plant_chunk(logic [27:0] pointer);
    chunk_state[longint'(pointer)] = CHUNK_WRITTEN;
  endfunction

  function automatic void end_epoch();
    epoch_map[epoch] = running_map;
    epoch++;
    fall_pending = 0;
    forget_state();
  endfunction

  function automatic void forget_state();
    chunk_state.delete();
    ring_state.delete();
    chunk_writes = 0;
    chunk_reads = 0;
    chunk_reads_done = 0;
    descriptor_reads = 0;
    descriptor_writes = 0;
    ring_writes = 0;
    ring_reads = 0;
  endfunction

  // REGIONS
  function automatic bit in_descriptors(memory_map_t map, logic [39:0] address);
    return address >= map.desc_base && address < map.desc_base + 40'h10_0000;
  endfunction

  function automatic bit in_ring(memory_map_t map, logic [39:0] address);
    return address >= map.ring_base && address < map.ring_base + (40'd4 << map.ring_log2);
  endfunction

  function automatic bit in_old_descriptors(logic [39:0] address);
    return desc_moved && address >= desc_base_before && address < desc_base_before + 40'h10_0000;
  endfunction

  function automatic bit in_old_ring(logic [39:0] address);
    return ring_moved && address >= ring_base_before && address < ring_base_before + (40'd4 << ring_log2_before);
  endfunction

  function automatic bit chunk_pointer_ok(memory_map_t map, logic [39:0] address);
    return address[39:35] == map.pool_hi && address[6:0] == 0 && in_pool(map, address[34:7]);
  endfunction

  function automatic void check_request(string channel, request_t request);
    memory_map_t map = map_of(request.epoch);
    logic [1:0] id = request.id;
    logic [39:0] address = request.addr;
    logic [7:0] length = 8'(request.len);
    if (id == 2'd3)
      bench_fail($sformatf("%s with ID 3 at %h", channel, address));
    if (length != 0 && length != 3)
      bench_fail($sformatf("%s length %0d at %h", channel, length, address));
    if (id == 0 && length != 3)
      bench_fail($sformatf("%s ID 0 is not four beats (len %0d)", channel, length));
    if (id != 0 && length != 0)
      bench_fail($sformatf("%s ID %0d is not one beat (len %0d)", channel, id, length));
    if (address[4:0] != 0)
      bench_fail($sformatf("%s address %h is not beat aligned", channel, address));
    if ({1'b0, address[11:0]} + 13'(32 * (int'(length) + 1)) > 13'h1000)
      bench_fail($sformatf("%s at %h len %0d crosses a 4 KB boundary", channel, address, length));
    case (id)
      2'd0: if (!chunk_pointer_ok(map, address))
              bench_fail($sformatf("%s chunk address %h outside the fresh pool", channel, address));
      2'd1: if (!in_descriptors(map, address) && !in_old_descriptors(address))
              bench_fail($sformatf("%s descriptor address %h outside the table", channel, address));
      2'd2: if (!in_ring(map, address) && !in_old_ring(address))
              bench_fail($sformatf("%s ring address %h outside the ring", channel, address));
      default: ;
    endcase
  endfunction

  // CONTENTS OF A COMPLETE WRITE
  function automatic void check_descriptor(memory_map_t map, logic [127:0] descriptor, logic [39:0] address, int half);
    string where = $sformatf("descriptor write at %h half %0d", address, half);
    if (descriptor[31:28] != 0 || descriptor[63:60] != 0 || descriptor[95:80] != 0 || descriptor[127:97] != 0)
      bench_fail($sformatf("%s has reserved bits set: %h", where, descriptor));
    if (descriptor[96]) begin
      if (!in_pool(map, descriptor[27:0]))
        bench_fail($sformatf("%s head %h outside the pool", where, descriptor[27:0]));
      if (!in_pool(map, descriptor[59:32]))
        bench_fail($sformatf("%s tail %h outside the pool", where, descriptor[59:32]));
    end
  endfunction

  function automatic void check_burst(request_t request, burst_t burst);
    string where = $sformatf("write ID %0d at %h", request.id, request.addr);
    logic [255:0] w_beats [4] = burst.data;
    memory_map_t map = map_of(request.epoch);
    if (burst.beats != request.len + 1) begin
      bench_fail($sformatf("%s has %0d W beats for len %0d", where, burst.beats, request.len));
      return;
    end
    case (request.id)
      2'd0: begin
        logic [3:0] mask = w_beats[0][255:252];
        logic [15:0] node = w_beats[1][239:224];
        int rays;
        if (mask != 4'b0001 && mask != 4'b0011 && mask != 4'b0111 && mask != 4'b1111)
          bench_fail($sformatf("%s valid mask %b", where, mask));
        rays = mask[3] ? 4 : mask[2] ? 3 : mask[1] ? 2 : 1;
        if (!in_pool(map, w_beats[0][251:224]))
          bench_fail($sformatf("%s successor %h outside the pool", where, w_beats[0][251:224]));
        if (w_beats[1][255:240] != 0 || w_beats[2][255:224] != 0 || w_beats[3][255:224] != 0)
          bench_fail($sformatf("%s has reserved header bits set", where));
        for (int k = 0; k < 4; k++)
          if (k >= rays) begin
            if (w_beats[k][223:0] != 0)
              bench_fail($sformatf("%s beat %0d holds no ray but is not 0", where, k));
          end else begin
            if (!ray_intact(w_beats[k][223:0]))
              bench_fail($sformatf("%s beat %0d holds a corrupt ray %h", where, k, w_beats[k][47:0]));
            else if (ray_node(w_beats[k][223:0]) != node)
              bench_fail($sformatf("%s beat %0d holds ray %0d of node %0d in a chunk of node %0d",
                                   where, k, ray_serial(w_beats[k][223:0]), ray_node(w_beats[k][223:0]), node));
          end
      end
      2'd1: ;
      2'd2: for (int e = 0; e < 8; e++)
              if (!in_pool(map, w_beats[0][32 * e +: 28]))
                bench_fail($sformatf("%s entry %0d pointer %h outside the pool", where, e, w_beats[0][32 * e +: 28]));
      default: ;
    endcase
  endfunction

  function automatic void check_strobes(request_t request, logic [31:0] strobe, logic [255:0] data);
    string where = $sformatf("write ID %0d at %h", request.id, request.addr);
    if (request.id == 2'd1) begin
      if (strobe == 32'h0000_ffff)
        check_descriptor(map_of(request.epoch), data[127:0], request.addr, 0);
      else if (strobe == 32'hffff_0000)
        check_descriptor(map_of(request.epoch), data[255:128], request.addr, 1);
      else
        bench_fail($sformatf("%s strobes %h are not one descriptor", where, strobe));
    end else if (strobe != 32'hffff_ffff)
      bench_fail($sformatf("%s strobes %h are not all set", where, strobe));
  endfunction

  // A request launched from the third mem edge after the fall belongs to the new epoch. None may come while
  // the core is in reset or while a transfer from before the reset has no response.
  function automatic void check_after_reset(string channel, request_t request);
    int open = earlier_open();
    if (core_reset_at_edge)
      bench_fail($sformatf("%s %h presented %0.3f ns after core_rst_n fell, while the core is in reset",
                           channel, request.addr, previous_edge - fall_time));
    else if (open != 0)
      bench_fail($sformatf("%s %h presented while %0d transfers from before the core reset are open",
                           channel, request.addr, open));
  endfunction

  // W beats are matched to AWs in order. A burst may end before its AW is seen.
  function automatic void match_bursts();
    while (w_owner.size() > 0 && w_bursts.size() > 0) begin
      request_t request = w_owner.pop_front();
      check_burst(request, w_bursts.pop_front());
    end
  endfunction

  always @(posedge clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      for (int i = 0; i < 3; i++) begin
        write_order[i] = {};
        read_order[i] = {};
      end
      w_owner.delete();
      w_beats.delete();
      w_bursts.delete();
      chunk_state.delete();
      ring_state.delete();
      aw_held <= 0;
      w_held <= 0;
      ar_held <= 0;
      awvalid_last <= 0;
      arvalid_last <= 0;
      settle <= 0;
      reset_seen = 1;
      if (fall_pending && fall_time < $realtime)
        end_epoch();
    end else if (reset_seen) begin
      settle <= settle + 1;
      aw_new = awvalid && !aw_held;
      ar_new = arvalid && !ar_held;

      // STABLE UNTIL READY
      if (aw_held && (!awvalid || {awid, awaddr, awlen[2:0]} != aw_payload))
        bench_fail($sformatf("AW changed before AWREADY (was %h)", aw_payload));
      if (w_held && (!wvalid || {wdata, wstrb, wlast} != w_payload))
        bench_fail("W changed before WREADY");
      if (ar_held && (!arvalid || {arid, araddr, arlen[2:0]} != ar_payload))
        bench_fail($sformatf("AR changed before ARREADY (was %h)", ar_payload));
      aw_held <= awvalid && !awready;
      aw_payload <= {awid, awaddr, awlen[2:0]};
      w_held <= wvalid && !wready;
      w_payload <= {wdata, wstrb, wlast};
      ar_held <= arvalid && !arready;
      ar_payload <= {arid, araddr, arlen[2:0]};
      if ((awvalid && !awvalid_last) || (arvalid && !arvalid_last))
        last_new_request = $realtime;
      awvalid_last <= awvalid;
      arvalid_last <= arvalid;

      // RESPONSES ARE TAKEN AT ONCE
      // This holds through a core reset and after an error too, when responses are taken and discarded.
      if (settle > 64 && ((rvalid && !rready) || (bvalid && !bready)))
        bench_fail($sformatf("response refused: rvalid %b rready %b bvalid %b bready %b", rvalid, rready, bvalid, bready));

      // WRITE REQUESTS
      // Requests are taken in when their valid rises, so each is checked against the lists of its own epoch.
      if (aw_new) begin
        new_write.id = awid;
        new_write.addr = awaddr;
        new_write.len = int'(awlen);
        new_write.epoch = epoch;
        check_request("AW", new_write);
        if (!fall_pending)
          check_after_reset("AW", new_write);
        if (awid < 3)
          write_order[int'(awid)].push_back(new_write);
        w_owner.push_back(new_write);
        if (awid == 2'd0) begin
          pointer = awaddr[34:7];
          chunk_writes++;
          if (chunk_state.exists(pointer))
            bench_fail($sformatf("chunk %h written again while it is in a list (state %s)",
                                 awaddr, chunk_state[pointer].name()));
          chunk_state[pointer] = CHUNK_WRITING;
        end
        if (awid == 2'd1)
          descriptor_writes++;
        if (awid == 2'd2) begin
          ring_writes++;
          if (ring_state.exists(awaddr[39:5]))
            bench_fail($sformatf("ring beat %h written again before it was read back", awaddr));
          ring_state[awaddr[39:5]] = CHUNK_WRITING;
        end
        match_bursts();
      end

      if (wvalid && wready) begin
        if (w_owner.size() > w_bursts.size()) begin
          owner = w_owner[w_bursts.size()];
          check_strobes(owner, wstrb, wdata);
          if (w_beats.size() == owner.len && !wlast)
            bench_fail($sformatf("write ID %0d at %h: WLAST missing on beat %0d", owner.id, owner.addr, owner.len));
          if (w_beats.size() < owner.len && wlast)
            bench_fail($sformatf("write ID %0d at %h: WLAST early on beat %0d", owner.id, owner.addr, w_beats.size()));
        end
        w_beats.push_back(wdata);
        if (w_beats.size() > 4)
          bench_fail("W burst longer than four beats");
        if (wlast) begin
          burst_t burst;
          burst.beats = w_beats.size();
          for (int k = 0; k < 4; k++)
            burst.data[k] = k < w_beats.size() ? w_beats[k] : '0;
          w_bursts.push_back(burst);
          w_beats.delete();
          match_bursts();
        end
      end

      // WRITE RESPONSES
      if (bvalid && bready && bid < 3) begin
        if (write_order[int'(bid)].size() == 0)
          bench_fail($sformatf("B for ID %0d with no write open", bid));
        else begin
          done_write = write_order[int'(bid)].pop_front();
          if (done_write.epoch == epoch && bresp == 2'b00) begin
            if (done_write.id == 2'd0 && chunk_state.exists(done_write.addr[34:7]))
              chunk_state[done_write.addr[34:7]] = CHUNK_WRITTEN;
            if (done_write.id == 2'd2 && ring_state.exists(done_write.addr[39:5]))
              ring_state[done_write.addr[39:5]] = CHUNK_WRITTEN;
          end
        end
      end

      // READ REQUESTS
      if (ar_new) begin
        new_read.id = arid;
        new_read.addr = araddr;
        new_read.len = int'(arlen);
        new_read.epoch = epoch;
        check_request("AR", new_read);
        if (!fall_pending)
          check_after_reset("AR", new_read);
        if (arid == 2'd1 && !fall_pending && !desc_fixed) begin
          desc_fixed = 1;
          fixed_desc_base = desc_base;
        end
        if (arid < 3)
          read_order[int'(arid)].push_back(new_read);
        if (arid == 2'd0) begin
          pointer = araddr[34:7];
          chunk_reads++;
          if (!chunk_state.exists(pointer))
            bench_fail($sformatf("chunk %h read but never written", araddr));
          else if (chunk_state[pointer] != CHUNK_WRITTEN)
            bench_fail($sformatf("chunk %h read in state %s, before its write response", araddr,
                                 chunk_state[pointer].name()));
          chunk_state[pointer] = CHUNK_READING;
        end
        if (arid == 2'd1)
          descriptor_reads++;
        if (arid == 2'd2) begin
          ring_reads++;
          if (!ring_state.exists(araddr[39:5]))
            bench_fail($sformatf("ring beat %h read but never written", araddr));
          else if (ring_state[araddr[39:5]] != CHUNK_WRITTEN)
            bench_fail($sformatf("ring beat %h read before its write response", araddr));
          ring_state[araddr[39:5]] = CHUNK_READING;
        end
      end

      // READ DATA
      if (rvalid && rready && rlast && rid < 3) begin
        if (read_order[int'(rid)].size() == 0)
          bench_fail($sformatf("R for ID %0d with no read open", rid));
        else begin
          done_read = read_order[int'(rid)].pop_front();
          if (done_read.epoch == epoch) begin
            if (done_read.id == 2'd0 && rresp == 2'b00) begin
              chunk_state.delete(done_read.addr[34:7]);
              chunk_reads_done++;
            end
            if (done_read.id == 2'd2 && rresp == 2'b00)
              ring_state.delete(done_read.addr[39:5]);
          end
        end
      end

      // EPOCH
      // A fall at this very edge is counted from the next one.
      if (fall_pending && fall_time < $realtime) begin
        edges_since_fall++;
        if (edges_since_fall == 3)
          end_epoch();
      end
    end
    if (core_rst_n && !fall_pending)
      running_map = current_map();
    core_reset_at_edge = !core_rst_n;
    previous_edge = $realtime;
  end

  // CORE RESET
  // Every list is lost, so tracking starts again. Transfers of the old epoch still complete.
  always @(negedge core_rst_n) begin
    fall_pending = 1;
    fall_time = $realtime;
    edges_since_fall = 0;
  end

endmodule
