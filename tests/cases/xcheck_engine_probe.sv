`timescale 1ns / 1ps

module xcheck_engine_probe (
    input logic        clk,
    input logic [1:0]  load_ready,
    input logic        seed_valid,
    input logic [31:0] cfg_rdata
);

  string engine;

  // The engine's instance name is the second-to-last part of this probe's path.
  initial begin
    string path;
    int last;
    int previous;
    path = $sformatf("%m");
    last = -1;
    previous = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        previous = last;
        last = i;
      end
    end
    engine = path.substr(previous + 1, last - 1);
  end

  always @(negedge clk) begin
    if (xcheck_tb.watch_core) begin
      xcheck_tb.note({engine, ".load_ready"}, 32'(load_ready), $isunknown(load_ready));
      xcheck_tb.note({engine, ".seed_valid"}, 32'(seed_valid), $isunknown(seed_valid));
      xcheck_tb.note({engine, ".cfg_rdata"}, cfg_rdata, $isunknown(cfg_rdata));
    end
  end

endmodule
