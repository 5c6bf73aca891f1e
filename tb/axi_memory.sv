`timescale 1ns/1ps
module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import quire_tb_pkg::*;

  typedef struct {
    logic [1:0]   id;
    logic [39:0]  addr;
    int           len;
    longint       due;
    logic [255:0] data [4];
    logic [31:0]  strb [4];
  } transfer_t;

  logic [255:0] memory [longint unsigned];   // 32-byte beats, absent reads 0

  transfer_t aw_queue [$];
  logic [255:0] w_data [$];
  logic [31:0]  w_strb [$];
  transfer_t write_queue [int][$];
  transfer_t read_queue [int][$];
  longint last_write_due [3];
  longint last_read_due [3];
  int reads_open;
  int writes_open;
  longint cycle = 0;
  bit reset_seen = 0;   // nothing is taken before the first mem reset
  bit b_releasing = 0;
  longint last_write_cycle = 0;

  bit           r_busy;
  transfer_t    r_current;
  int           r_beat;
  logic [1:0]   r_code;
  int           r_count [3];

  // One burst per ID may be open when beats interleave.
  bit           r_open [3];
  transfer_t    r_burst [3];
  int           r_next [3];
  logic [1:0]   r_burst_code [3];
  bit           r_mixing;
  int           b_count [3];

  // BACKDOOR
  // The beats are collected before any is deleted. Under Verilator, next() returns 0 once the key it starts
  // from has been deleted, so deleting inside the walk stopped it after the first beat.
  function automatic void clear_range(logic [39:0] low, logic [39:0] high);
    longint unsigned doomed [$];
    foreach (memory[index])
      if ({index, 5'b0} >= low && {index, 5'b0} < high)
        doomed.push_back(index);
    foreach (doomed[i])
      memory.delete(doomed[i]);
  endfunction

  // An absent beat reads 0. Under Verilator's random start a conditional that names the absent entry returned
  // random data, so the entry is read only after the test.
  function automatic logic [255:0] peek(logic [39:0] address);
    longint unsigned index = address[39:5];
    logic [255:0] word = '0;
    if (memory.exists(index))
      word = memory[index];
    return word;
  endfunction

  // Bench writes, merged under the byte strobes like a write that lands
  function automatic void plant(logic [39:0] address, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] word = peek(address);
    for (int b = 0; b < 32; b++)
      if (strobe[b])
        word[8 * b +: 8] = data[8 * b +: 8];
    memory[address[39:5]] = word;
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && w_data.size() == 0 && reads_open == 0 && writes_open == 0
           && !r_busy && !r_open[0] && !r_open[1] && !r_open[2] && !bvalid;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 0 ? 0 : int'($urandom % limit);
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || random_below(100) < percent;
  endfunction

  function automatic void commit(transfer_t t);
    for (int k = 0; k <= t.len; k++) begin
      longint unsigned index = t.addr[39:5] + k;
      logic [255:0] word = peek({index, 5'b0});
      for (int b = 0; b < 32; b++)
        if (t.strb[k][b])
          word[8 * b +: 8] = t.data[k][8 * b +: 8];
      memory[index] = word;
    end
  endfunction

  // Picks an ID whose oldest transfer is due, at random across IDs.
  function automatic int pick(ref transfer_t queues [int][$]);
    int ready [$];
    for (int i = 0; i < 3; i++)
      if (queues[i].size() > 0 && queues[i][0].due <= cycle)
        ready.push_back(i);
    if (ready.size() == 0)
      return -1;
    return reorder_ids ? ready[random_below(ready.size())] : ready[0];
  endfunction

  function automatic logic [1:0] read_code(int id);
    logic [1:0] code = 2'b00;
    if (r_error_id == id) begin
      if (r_error_after == 0) begin
        code = r_error_resp;
        r_error_id = -1;
      end else
        r_error_after--;
    end
    return code;
  endfunction

  function automatic bit r_paused();
    return r_pause_period > 0 && cycle % r_pause_period < r_pause_cycles;
  endfunction

  // Outputs change at the falling edge, half a cycle away from the edge that samples them.
  logic         next_awready;
  logic         next_wready;
  logic         next_arready;
  logic         next_bvalid;
  logic [1:0]   next_bid;
  logic [1:0]   next_bresp;
  logic         next_rvalid;
  logic [1:0]   next_rid;
  logic [255:0] next_rdata;
  logic [1:0]   next_rresp;
  logic         next_rlast;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_queue.delete();
      w_data.delete();
      w_strb.delete();
      for (int i = 0; i < 3; i++) begin
        write_queue[i] = {};
        read_queue[i] = {};
        last_write_due[i] = 0;
        last_read_due[i] = 0;
        r_open[i] = 0;
      end
      reads_open = 0;
      writes_open = 0;
      r_busy = 0;
      b_releasing = 0;
      next_awready = 0;
      next_wready = 0;
      next_arready = 0;
      next_bvalid = 0;
      next_bid = 0;
      next_bresp = 0;
      next_rvalid = 0;
      next_rid = 0;
      next_rdata = 0;
      next_rresp = 0;
      next_rlast = 0;
      awready = 0;
      wready = 0;
      arready = 0;
      bvalid = 0;
      rvalid = 0;
      bid = 0;
      bresp = 0;
      rid = 0;
      rdata = 0;
      rresp = 0;
      rlast = 0;
      reset_seen = 1;
    end else if (reset_seen) begin
      next_awready = awready;
      next_wready = wready;
      next_arready = arready;
      next_bvalid = bvalid;
      next_bid = bid;
      next_bresp = bresp;
      next_rvalid = rvalid;
      next_rid = rid;
      next_rdata = rdata;
      next_rresp = rresp;
      next_rlast = rlast;
      cycle++;

      // WRITE ADDRESS AND DATA
      if (awvalid && awready) begin
        transfer_t t;
        t.id = awid;
        t.addr = awaddr;
        t.len = int'(awlen);
        aw_queue.push_back(t);
        writes_open++;
        if (aw_grants > 0)
          aw_grants--;
      end
      if (wvalid && wready) begin
        w_data.push_back(wdata);
        w_strb.push_back(wstrb);
      end
      while (aw_queue.size() > 0 && w_data.size() > aw_queue[0].len) begin
        transfer_t t;
        int id;
        t = aw_queue.pop_front();
        id = int'(t.id);
        for (int k = 0; k <= t.len && k < 4; k++) begin
          t.data[k] = w_data.pop_front();
          t.strb[k] = w_strb.pop_front();
        end
        t.due = cycle + write_latency + random_below(latency_jitter + 1) + (t.id == 2'd2 ? ring_write_extra : 0);
        if (id < 3) begin
          if (t.due < last_write_due[id])
            t.due = last_write_due[id];
          last_write_due[id] = t.due;
          write_queue[id].push_back(t);
        end
        last_write_cycle = cycle;
      end

      // WRITE RESPONSE
      // Data lands when B is sent, so a read answered earlier sees the old contents.
      if (bvalid && bready) begin
        next_bvalid = 0;
        writes_open--;
        if (bresp != 0 && error_time < 0)
          error_time = $realtime;
      end
      // Held responses go on consecutive cycles, together with those of writes that complete meanwhile.
      if (b_hold > 0 && !b_releasing) begin
        int waiting;
        waiting = write_queue[0].size() + write_queue[1].size() + write_queue[2].size();
        b_releasing = waiting >= b_hold || (waiting > 0 && cycle - last_write_cycle >= b_hold_idle);
      end
      if ((!bvalid || bready) && (b_hold == 0 || b_releasing)) begin
        int id;
        id = pick(write_queue);
        if (id < 0)
          b_releasing = 0;
        if (id >= 0) begin
          transfer_t t;
          logic [1:0] code;
          t = write_queue[id].pop_front();
          code = 2'b00;
          if (b_error_id == id) begin
            if (b_error_after == 0) begin
              code = b_error_resp;
              b_error_id = -1;
            end else
              b_error_after--;
          end
          if (code == 2'b00)
            commit(t);
          next_bvalid = 1;
          next_bid = t.id;
          next_bresp = code;
        end
      end

      // READ ADDRESS
      if (arvalid && arready) begin
        transfer_t t;
        int id;
        id = int'(arid);
        t.id = arid;
        t.addr = araddr;
        t.len = int'(arlen);
        t.due = cycle + read_latency + random_below(latency_jitter + 1);
        if (id < 3) begin
          if (t.due < last_read_due[id])
            t.due = last_read_due[id];
          last_read_due[id] = t.due;
          read_queue[id].push_back(t);
          reads_open++;
        end
      end

      // READ DATA
      if (rvalid && rready) begin
        next_rvalid = 0;
        if (rresp != 0 && error_time < 0)
          error_time = $realtime;
        if (!r_busy) begin
          if (rlast) begin
            r_open[rid] = 0;
            reads_open--;
          end else
            r_next[rid]++;
        end else if (rlast) begin
          r_busy = 0;
          reads_open--;
        end else
          r_beat++;
      end
      r_mixing = !r_busy && (r_interleave || r_open[0] || r_open[1] || r_open[2]);

      // Interleaved beats
      // Every due burst opens at once, one per ID, and each beat goes to a random open burst. Beats of one ID
      // stay in order and bursts of one ID never mix, as AXI4 requires. Bursts still open when the mode ends
      // are finished before any other starts.
      if (r_mixing && (!rvalid || rready) && !r_paused()) begin
        int open_ids [$];
        int id;
        open_ids.delete();
        for (int i = 0; i < 3; i++) begin
          if (r_interleave && !r_open[i] && read_queue[i].size() > 0 && read_queue[i][0].due <= cycle) begin
            r_burst[i] = read_queue[i].pop_front();
            r_open[i] = 1;
            r_next[i] = 0;
            r_burst_code[i] = read_code(i);
          end
          if (r_open[i])
            open_ids.push_back(i);
        end
        if (open_ids.size() > 0) begin
          id = open_ids[random_below(open_ids.size())];
          next_rvalid = 1;
          next_rid = r_burst[id].id;
          next_rlast = r_next[id] == r_burst[id].len;
          next_rresp = r_burst_code[id];
          if (r_burst_code[id] == 2'b00)
            next_rdata = peek(r_burst[id].addr + 40'(32 * r_next[id]));
          else
            next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end else if (!r_mixing && (!rvalid || rready) && !r_paused()) begin
        if (!r_busy) begin
          int id;
          id = pick(read_queue);
          if (id >= 0) begin
            r_current = read_queue[id].pop_front();
            r_busy = 1;
            r_beat = 0;
            r_code = read_code(id);
          end
        end
        if (r_busy && (r_beat == 0 || chance(100 - r_gap_percent))) begin
          next_rvalid = 1;
          next_rid = r_current.id;
          next_rlast = r_beat == r_current.len;
          next_rresp = r_code;
          if (r_code == 2'b00)
            next_rdata = peek(r_current.addr + 40'(32 * r_beat));
          else
            next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end

      // READY
      next_awready = aw_grants != 0 && writes_open < max_writes && chance(ready_percent);
      next_wready = chance(ready_percent);
      next_arready = reads_open < max_reads && chance(ready_percent);
    end
  end

  always @(negedge clk)
    if (rst_n && reset_seen) begin
      awready = next_awready;
      wready = next_wready;
      arready = next_arready;
      bvalid = next_bvalid;
      bid = next_bid;
      bresp = next_bresp;
      rvalid = next_rvalid;
      rid = next_rid;
      rdata = next_rdata;
      rresp = next_rresp;
      rlast = next_rlast;
    end

endmodule
