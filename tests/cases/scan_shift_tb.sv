`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 10.0;               // shift at 100 MHz
  localparam int EXTRA_BITS = 256;                // bits seen at every output beyond its chain length
  localparam int REPORT_LIMIT = 8;

  // CLOCK AND PORTS
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Every other input is left open, because no flop looks at its D input while scan_en is high.
`ifdef SCAN_TOP
  spoleto_tsu dut (
      .clk        (clk),
      .fabric_clk (clk),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );
`else
  tsu_engine dut (
      .clk      (clk),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );
`endif

  // CHAIN LISTS
  int flops[int];
  string feeds[int];
  int engine_flops[int];
  string engine_feeds[int];
  int length[CHAINS];

  task automatic read_chain_list(input string path, ref int counts[int], ref string sources[int]);
    int handle;
    int chain;
    int count;
    string line;
    string clock_name;
    string source;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open the chain list %s", path);
    while ($fgets(line, handle)) begin
      if (line.len() <= 1 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %s %s", chain, count, clock_name, source) != 4)
        $fatal(1, "%s: cannot read '%s'", path, line);
      counts[chain] = count;
      sources[chain] = source;
    end
    $fclose(handle);
  endtask

  // A core chain of the top passes its engine's chain before the top's own flops.
  function automatic int chain_length(int chain);
    int engine;
    int engine_chain;
    if (!flops.exists(chain))
      $fatal(1, "chain %0d is not in the chain list", chain);
    if ($sscanf(feeds[chain], "u_engine_%d/scan_out[%d]", engine, engine_chain) == 2) begin
      if (!engine_flops.exists(engine_chain))
        $fatal(1, "chain %0d follows engine chain %0d, which the engine list lacks", chain, engine_chain);
      if (engine_feeds[engine_chain] != $sformatf("scan_in[%0d]", engine_chain))
        $fatal(1, "engine chain %0d is fed from %s", engine_chain, engine_feeds[engine_chain]);
      return engine_flops[engine_chain] + flops[chain];
    end
    if (feeds[chain] != $sformatf("scan_in[%0d]", chain))
      $fatal(1, "chain %0d is fed from %s", chain, feeds[chain]);
    return flops[chain];
  endfunction

  // SHIFT AND CHECK
  // Each flop has only an inverting output, so a chain of odd length returns its input inverted.
  bit sent[CHAINS][$];
  int checked[CHAINS];
  int misses[CHAINS];
  int reported;

  task automatic check_outputs(int edge_number);
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_number < length[chain] - 1)
        continue;
      expected = sent[chain][edge_number - length[chain] + 1] ^ length[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        misses[chain]++;
        if (reported < REPORT_LIMIT) begin
          $display("chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_number, scan_out[chain], expected);
          reported++;
        end
      end
    end
  endtask

  initial begin
    string path;
    int cycles;
    int failed;
    bit [31:0] state[CHAINS];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    read_chain_list(path, flops, feeds);
    if ($value$plusargs("engine_chains=%s", path))
      read_chain_list(path, engine_flops, engine_feeds);
    if (flops.num() != CHAINS)
      $fatal(1, "the chain list holds %0d chains, the netlist has %0d", flops.num(), CHAINS);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_length(chain);
      if (length[chain] < 1)
        $fatal(1, "chain %0d has no flop", chain);
      if (length[chain] + EXTRA_BITS > cycles)
        cycles = length[chain] + EXTRA_BITS;
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b);
    end
    $display("scan shift: %0d chains, %0d cycles", CHAINS, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0)
        check_outputs(cycle - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end
    @(negedge clk);
    check_outputs(cycles - 1);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain], misses[chain]);
      if (misses[chain] != 0 || checked[chain] < EXTRA_BITS)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
