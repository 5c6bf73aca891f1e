`timescale 1ns / 1ps

// Shift-mode flush of every scan chain of a netlist, with all flops starting unknown.
module scan_shift_tb;

  localparam int CHAINS = 16;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The functional clocks are driven unknown, so any flop that the muxes leave on them never shifts.
  quire_rlm dut (
    .core_clk   (1'bx),
    .mem_clk    (1'bx),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .core_rst_n (1'b1),
    .mem_rst_n  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int scan_flops;
  int max_length;                 // longest chain expected
  int seed = 1;
  logic [CHAINS-1:0] applied [];
  int length [CHAINS];
  int errors [CHAINS];

  function automatic int longest();
    longest = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
  endfunction

  function automatic bit all_known();
    all_known = 1'b1;
    foreach (length[chain])
      all_known &= length[chain] > 0;
  endfunction

  initial begin
    int cycle;
    int total;
    int failures;
    logic [CHAINS-1:0] sent;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || !$value$plusargs("max_length=%d", max_length)
        || max_length < 1) begin
      $display("FAIL scan shift: +scan_flops=N and +max_length=N not given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    applied = new[2 * max_length + 32];

    // SHIFT
    // Each chain is known at its end exactly when the first bit shifted in reaches it, which gives its length.
    // Every later bit must then come out that many edges after it went in, inverted once per flop.
    cycle = 0;
    while (all_known() ? cycle < 2 * longest() + 16 : cycle <= max_length) begin
      scan_in = $urandom;
      cycle++;
      applied[cycle] = scan_in;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      if (cycle % 1000 == 0)
        $display("%0d edges", cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && !$isunknown(scan_out[chain]))
          length[chain] = cycle;
        if (length[chain] == 0)
          continue;
        sent = applied[cycle - length[chain] + 1];
        if (scan_out[chain] !== (sent[chain] ^ (length[chain] % 2 == 1))) begin
          if (errors[chain] < 5)
            $display("chain %0d: edge %0d reads %b", chain, cycle, scan_out[chain]);
          errors[chain]++;
        end
      end
    end

    // RESULTS
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (length[chain] == 0)
        $display("FAIL chain %0d: scan_out[%0d] still unknown after %0d edges", chain, chain, cycle);
      else if (errors[chain] > 0)
        $display("FAIL chain %0d: length %0d, %0d wrong bits", chain, length[chain], errors[chain]);
      else
        $display("PASS chain %0d: length %0d, %0d bits checked", chain, length[chain], cycle - length[chain] + 1);
      failures += length[chain] == 0 || errors[chain] > 0;
    end
    if (total != scan_flops) begin
      $display("FAIL scan flops: %0d on the chains, %0d in the netlist", total, scan_flops);
      failures++;
    end
    $display("%s scan shift: %0d chains, %0d flops, %0d edges", failures ? "FAIL" : "PASS", CHAINS, total, cycle);
    $finish;
  end

endmodule
