`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.134;
  localparam real FABRIC_PERIOD_NS = 4.0;
  localparam real FABRIC_OFFSET_NS = 0.31;        // keeps the two clocks' edges apart
  localparam int CORE_RESET_CYCLES = 32;          // least rst_n pulse
  localparam int FABRIC_RESET_CYCLES = 8;         // least fabric_rst_n pulse
  localparam int CORE_WATCH_CYCLES = 256;
  localparam int FABRIC_WATCH_CYCLES = 72;        // about as long as the core watch
  localparam int REPORT_LIMIT = 24;

  // CLOCKS
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(FABRIC_OFFSET_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // PORTS
  // Every input is known from time 0, and only the resets ever change.
  logic        rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [3:0]  lane_valid = '0;
  logic [3:0]  lane_last = '0;
  logic [31:0] lane_data = '0;
  logic        crossing_valid = 1'b0;
  logic [7:0]  crossing_number = '0;
  logic        seed_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;                    // IDLE
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;

  wire        seed_valid;
  wire [79:0] seed_data;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire [16:0] scan_out;

  spoleto_tsu dut (
      .clk             (clk),
      .fabric_clk      (fabric_clk),
      .rst_n           (rst_n),
      .fabric_rst_n    (fabric_rst_n),
      .lane0_valid     (lane_valid[0]),
      .lane1_valid     (lane_valid[1]),
      .lane2_valid     (lane_valid[2]),
      .lane3_valid     (lane_valid[3]),
      .lane0_last      (lane_last[0]),
      .lane1_last      (lane_last[1]),
      .lane2_last      (lane_last[2]),
      .lane3_last      (lane_last[3]),
      .lane0_data      (lane_data),
      .lane1_data      (lane_data),
      .lane2_data      (lane_data),
      .lane3_data      (lane_data),
      .crossing_valid  (crossing_valid),
      .crossing_number (crossing_number),
      .seed_valid      (seed_valid),
      .seed_data       (seed_data),
      .seed_ready      (seed_ready),
      .hsel            (hsel),
      .haddr           (haddr),
      .htrans          (htrans),
      .hwrite          (hwrite),
      .hsize           (hsize),
      .hwdata          (hwdata),
      .hready          (hready),
      .hreadyout       (hreadyout),
      .hresp           (hresp),
      .hrdata          (hrdata),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out)
  );

  // Every engine in the netlist gets a probe on its control outputs.
  bind tsu_engine xcheck_engine_probe probe (
      .clk        (clk),
      .load_ready (load_ready),
      .seed_valid (seed_valid),
      .cfg_rdata  (cfg_rdata)
  );

  // RECORD
  // Each output is counted by name: cycles watched, cycles unknown and the first unknown one.
  bit watch_core = 1'b0;
  bit watch_fabric = 1'b0;
  int watched[string];
  int unknown[string];
  realtime first_unknown[string];
  int reported = 0;

  function automatic void note(string name, logic [31:0] value, bit is_unknown);
    if (!watched.exists(name)) begin
      watched[name] = 0;
      unknown[name] = 0;
    end
    watched[name]++;
    if (is_unknown) begin
      if (unknown[name] == 0)
        first_unknown[name] = $realtime;
      unknown[name]++;
      if (reported < REPORT_LIMIT) begin
        $display("xcheck: %s is %h at %0.3f ns", name, value, $realtime);
        reported++;
      end
    end
  endfunction

  // TOP OUTPUTS
  always @(negedge clk) begin
    if (watch_core) begin
      note("seed_valid", 32'(seed_valid), $isunknown(seed_valid));
    end
  end

  always @(negedge fabric_clk) begin
    if (watch_fabric) begin
      note("hreadyout", 32'(hreadyout), $isunknown(hreadyout));
      note("hresp", 32'(hresp), $isunknown(hresp));
    end
  end

  // RESETS
  // Each reset pin is held low for exactly its least pulse from time 0 and released at a falling edge.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    watch_core = 1'b1;
    repeat (CORE_WATCH_CYCLES) @(negedge clk);
    watch_core = 1'b0;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    watch_fabric = 1'b1;
    repeat (FABRIC_WATCH_CYCLES) @(negedge fabric_clk);
    watch_fabric = 1'b0;
  end

  // VERDICT
  initial begin
    int failed;
    int expected;
    #(CLK_PERIOD_NS * (CORE_RESET_CYCLES + CORE_WATCH_CYCLES + 8)
      + FABRIC_PERIOD_NS * (FABRIC_RESET_CYCLES + FABRIC_WATCH_CYCLES + 8));

    // seed_valid, hreadyout, hresp and three outputs of each engine. The scan outputs show the last
    // flop of each chain, which no reset loads, and carry nothing while scan_en is low.
    expected = 3 + 3 * 8;
    failed = 0;
    foreach (watched[name]) begin
      if (watched[name] < FABRIC_WATCH_CYCLES)
        $fatal(1, "xcheck: %s watched in %0d cycles only", name, watched[name]);
      if (unknown[name] != 0) begin
        $display("xcheck: %s unknown in %0d of %0d cycles, first at %0.3f ns", name, unknown[name], watched[name],
                 first_unknown[name]);
        failed++;
      end
    end
    if (watched.num() != expected)
      $fatal(1, "xcheck: %0d outputs watched, %0d expected", watched.num(), expected);
    if (failed != 0)
      $fatal(1, "xcheck: %0d of %0d control outputs unknown after reset", failed, expected);
    $display("xcheck: all %0d control outputs known in every watched cycle after reset", expected);
    $finish;
  end

endmodule
