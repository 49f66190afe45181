`timescale 1ns / 1ps

module spoleto_tsu_tb;
  import tsu_model_pkg::*;
  import tsu_bench_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int RESET_GRACE_CYCLES = 8;          // synchronizer and output register after a reset edge
  localparam int AHB_TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS

  real period_ns = 1.134;
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.134;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts off the core clock's grid to keep the two unrelated.
  initial begin
    #1.3;
    forever begin
      #2.0;
      fabric_clk = ~fabric_clk;
    end
  end

  // DESIGN

  logic [3:0] lane_valid = '0;
  logic [3:0] lane_last = '0;
  logic [31:0] lane_data [4] = '{default: '0};
  logic crossing_valid = 1'b0;
  logic [7:0] crossing_number = '0;
  logic seed_ready = 1'b0;
  logic seed_valid;
  logic [79:0] seed_data;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic bus_stall = 1'b0;                         // another slave holds the bus
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  assign hready = hreadyout & ~bus_stall;

  spoleto_tsu dut (
    .clk             (clk),
    .fabric_clk      (fabric_clk),
    .rst_n           (rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .lane0_valid     (lane_valid[0]),
    .lane0_last      (lane_last[0]),
    .lane0_data      (lane_data[0]),
    .lane1_valid     (lane_valid[1]),
    .lane1_last      (lane_last[1]),
    .lane1_data      (lane_data[1]),
    .lane2_valid     (lane_valid[2]),
    .lane2_last      (lane_last[2]),
    .lane2_data      (lane_data[2]),
    .lane3_valid     (lane_valid[3]),
    .lane3_last      (lane_last[3]),
    .lane3_data      (lane_data[3]),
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

  // BENCH STATE

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int reports = 0;
  int cycle = 0;
  int watchdog_cycles = 200000;
  tsu_random random;
  tsu_random ready_random;                        // seed_ready alone, so its draws never shift the traffic
  tsu_random bus_random;                          // hwdata during reads
  tsu_traffic traffic;
  tsu_config active_cfg;

  task automatic fail(string message);
    errors++;
    if (reports < REPORT_LIMIT)
      $display("ERROR %0d ns: %s", $time, message);
    else if (reports == REPORT_LIMIT)
      $display("ERROR further errors not shown");
    reports++;
  endtask

  // LINK

  typedef struct packed {
    bit first;
    bit last;
    logic [31:0] word;
    int slot;
    int index;
  } lane_entry_t;

  tsu_crossing schedule [$];
  int schedule_slot [$];
  bit schedule_drop_ok [$];
  lane_entry_t lane_queue [4][$];
  int next_slot = 0;
  int reset_start = 0;
  realtime core_reset_time = 0.0;
  int reset_release = CORE_RESET_CYCLES;
  int number_next = 0;
  int number_stride = 1;
  int announced = 0;
  int max_lateness = 0;
  int crossing_lateness [$];
  int expected_discarded [4];
  int lane_words_sent = 0;
  tsu_crossing link_crossing;
  int link_slot = 0;
  bit link_drop_ok = 0;
  lane_entry_t link_entry = '0;

  function automatic bit core_in_reset();
    return cycle >= reset_start && cycle < reset_release;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= !core_in_reset();
    crossing_valid <= 1'b0;
    lane_valid <= '0;
    lane_last <= '0;
    if (cycle == reset_start) begin
      core_reset_time = $realtime;
      flush_link();
      active_cfg.clear();
    end
    if (!core_in_reset()) begin
      if (schedule.size() > 0 && schedule_slot[0] <= cycle) begin
        link_crossing = schedule.pop_front();
        link_slot = schedule_slot.pop_front();
        link_drop_ok = schedule_drop_ok.pop_front();
        crossing_valid <= 1'b1;
        crossing_number <= link_crossing.number;
        for (int layer = 0; layer < 4; layer++)
          for (int index = 0; index < link_crossing.word_count(layer); index++) begin
            link_entry.first = index == 0;
            link_entry.last = index == link_crossing.word_count(layer) - 1;
            link_entry.word = link_crossing.lane_words[layer][index];
            link_entry.slot = link_slot;
            link_entry.index = announced;
            lane_queue[layer].push_back(link_entry);
          end
        expect_crossing(link_crossing, link_drop_ok);
        crossing_lateness.push_back(0);
        announced++;
      end
      for (int layer = 0; layer < 4; layer++) begin
        if (lane_queue[layer].size() > 0) begin
          link_entry = lane_queue[layer].pop_front();
          lane_valid[layer] <= 1'b1;
          lane_last[layer] <= link_entry.last;
          lane_data[layer] <= link_entry.word;
          lane_words_sent++;
          if (link_entry.first && cycle - link_entry.slot > max_lateness)
            max_lateness = cycle - link_entry.slot;
          if (link_entry.first && cycle - link_entry.slot > crossing_lateness[link_entry.index])
            crossing_lateness[link_entry.index] = cycle - link_entry.slot;
        end
      end
    end
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // The link announces a crossing in its slot, and the lanes send its words from then on.
  task automatic send(tsu_crossing crossing, int gap = 22, bit drop_ok = 0);
    if (next_slot < cycle + 1)
      next_slot = cycle + 1;
    crossing.number = 8'(number_next);
    number_next += number_stride;
    crossing.evaluate(active_cfg);
    schedule.push_back(crossing);
    schedule_slot.push_back(next_slot);
    schedule_drop_ok.push_back(drop_ok);
    next_slot += gap;
  endtask

  function automatic bit link_idle();
    if (schedule.size() != 0)
      return 0;
    for (int layer = 0; layer < 4; layer++)
      if (lane_queue[layer].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic flush_link();
    schedule.delete();
    schedule_slot.delete();
    schedule_drop_ok.delete();
    for (int layer = 0; layer < 4; layer++)
      lane_queue[layer].delete();
  endtask

  // Words before the first crossing_valid after a core reset.
  task automatic send_stray(int layer, int count);
    for (int index = 0; index < count; index++) begin
      lane_entry_t entry;
      entry.first = 0;
      entry.last = index == count - 1;
      entry.word = make_hit(100 + index, 2048, 15);
      entry.slot = cycle;
      lane_queue[layer].push_back(entry);
    end
    expected_discarded[layer] += count;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // SEED MONITOR

  tsu_crossing expected [$];
  bit expected_drop_ok [$];
  int word_index = 0;
  int crossing_index = 0;
  logic [7:0] last_number = '0;
  bit lost_ok = 0;
  int completed = 0;
  int completion_cycle [$];
  int dropped_seen = 0;
  int lost_seen = 0;
  int truncated_seen = 0;
  int seeds_seen = 0;
  int words_seen = 0;
  int words_in_dropped = 0;
  int engine_crossings [8];
  int engine_seeds [8];
  int engine_truncated [8];
  int engine_dropped [8];
  bit crossing_had_truncated = 0;
  bit previous_stall = 0;
  logic [79:0] previous_data = '0;

  task automatic expect_crossing(tsu_crossing crossing, bit drop_ok);
    expected.push_back(crossing);
    expected_drop_ok.push_back(drop_ok);
  endtask

  task automatic clear_tallies();
    for (int engine = 0; engine < 8; engine++) begin
      engine_crossings[engine] = 0;
      engine_seeds[engine] = 0;
      engine_truncated[engine] = 0;
      engine_dropped[engine] = 0;
    end
    for (int layer = 0; layer < 4; layer++)
      expected_discarded[layer] = 0;
    crossing_index = 0;
    word_index = 0;
    crossing_had_truncated = 0;
  endtask

  task automatic close_crossing(logic [79:0] word, bit dropped);
    int engine = crossing_index % 8;
    engine_crossings[engine]++;
    if (dropped)
      engine_dropped[engine]++;
    if (crossing_had_truncated || word[10])
      engine_truncated[engine]++;
    if (crossing_had_truncated || word[10])
      truncated_seen++;
    last_number = word[7:0];
    void'(expected.pop_front());
    void'(expected_drop_ok.pop_front());
    completion_cycle.push_back(cycle);
    crossing_index++;
    completed++;
    word_index = 0;
    crossing_had_truncated = 0;
  endtask

  task automatic check_word(logic [79:0] word);
    tsu_crossing crossing;
    words_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected seed word %s", describe(word)));
      return;
    end
    crossing = expected[0];
    if (word_index == 0 && is_dropped_word(word) && expected_drop_ok[0] && word !== crossing.words[0]) begin
      if (word[7:0] == crossing.number) begin
        dropped_seen++;
      end else if (lost_ok && word[7:0] == last_number + 8'd1) begin
        lost_seen++;
      end else begin
        fail($sformatf("crossing %0d: dropped word with number %0d, expected %0d or lost %0d",
                       crossing_index, word[7:0], crossing.number, last_number + 8'd1));
      end
      words_in_dropped += crossing.word_count(0) + crossing.word_count(1) + crossing.word_count(2) + crossing.word_count(3);
      close_crossing(word, 1);
      return;
    end
    if (word_index >= crossing.words.size()) begin
      fail($sformatf("crossing %0d (number %0d): extra word %0d %s", crossing_index, crossing.number, word_index, describe(word)));
    end else if (word !== crossing.words[word_index]) begin
      fail($sformatf("crossing %0d (number %0d) word %0d of %0d:\n    expected %s\n    seen     %s",
                     crossing_index, crossing.number, word_index, crossing.words.size(),
                     describe(crossing.words[word_index]), describe(word)));
    end
    if (!word[9])
      engine_seeds[crossing_index % 8]++;
    if (!word[9])
      seeds_seen++;
    if (word[10])
      crossing_had_truncated = 1;
    word_index++;
    if (word[8]) begin
      if (word_index < crossing.words.size())
        fail($sformatf("crossing %0d (number %0d): closed after %0d of %0d words", crossing_index, crossing.number,
                       word_index, crossing.words.size()));
      close_crossing(word, 0);
    end
  endtask

  always @(posedge clk) begin
    if (cycle == reset_start) begin
      expected.delete();
      expected_drop_ok.delete();
      clear_tallies();
      dropped_seen = 0;
      lost_seen = 0;
    end
    if (core_in_reset()) begin
      if (cycle >= reset_start + RESET_GRACE_CYCLES && seed_valid !== 1'b0)
        fail("seed_valid is not low during the core reset");
      previous_stall = 0;
    end else begin
      if ($isunknown(seed_valid))
        fail("seed_valid is unknown");
      if (previous_stall && (seed_valid !== 1'b1 || seed_data !== previous_data))
        fail($sformatf("seed word changed before its transfer: %s", describe(seed_data)));
      if (seed_valid === 1'b1 && seed_ready)
        check_word(seed_data);
      previous_stall = seed_valid === 1'b1 && !seed_ready;
      previous_data = seed_data;
    end
  end

  // SEED READY

  int ready_percent = 100;
  int ready_low_cycles = 0;

  always @(posedge clk) begin
    if (ready_low_cycles > 0) begin
      seed_ready <= 1'b0;
      ready_low_cycles--;
    end else if (ready_percent >= 100) begin
      seed_ready <= 1'b1;
    end else begin
      seed_ready <= ready_random.chance(ready_percent);
    end
  end

  // FABRIC MONITOR

  int fabric_cycle = 0;
  int fabric_reset_start = 0;
  realtime fabric_reset_time = 0.0;
  int fabric_reset_release = FABRIC_RESET_CYCLES;
  function automatic bit fabric_in_reset();
    return fabric_cycle >= fabric_reset_start && fabric_cycle < fabric_reset_release;
  endfunction

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    fabric_rst_n <= !fabric_in_reset();
    if (fabric_cycle == fabric_reset_start)
      fabric_reset_time = $realtime;
    if (fabric_in_reset()) begin
      if (fabric_cycle >= fabric_reset_start + 5 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout is not high with OKAY during the fabric reset");
    end else if ($isunknown({hreadyout, hresp})) begin
      fail("hreadyout or hresp is unknown");
    end
  end

  // AHB MASTER

  bit ahb_write [$];
  logic [1:0] ahb_trans [$];
  logic [11:0] ahb_address [$];
  logic [31:0] ahb_wdata [$];
  logic [2:0] ahb_size [$];
  logic [31:0] ahb_rdata [$];
  bit ahb_error [$];
  bit ahb_abandoned [$];
  int ahb_waits [$];
  int max_core_waits = 0;

  task automatic ahb_clear();
    ahb_write.delete();
    ahb_trans.delete();
    ahb_address.delete();
    ahb_wdata.delete();
    ahb_size.delete();
    ahb_rdata.delete();
    ahb_error.delete();
    ahb_abandoned.delete();
    ahb_waits.delete();
  endtask

  task automatic ahb_add(bit write, logic [11:0] address, logic [31:0] data = '0, logic [2:0] size = 3'd2,
                         logic [1:0] trans = 2'b10);
    ahb_write.push_back(write);
    ahb_trans.push_back(trans);
    ahb_address.push_back(address);
    ahb_wdata.push_back(data);
    ahb_size.push_back(size);
    ahb_rdata.push_back('0);
    ahb_error.push_back(0);
    ahb_abandoned.push_back(0);
    ahb_waits.push_back(0);
  endtask

  task automatic ahb_drive_address(int index);
    hsel = 1'b1;
    htrans = ahb_trans[index];
    haddr = ahb_address[index];
    hwrite = ahb_write[index];
    hsize = ahb_size[index];
  endtask

  task automatic ahb_drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // Runs the queued transfers back to back. The master drives and samples at the falling edge, half a
  // cycle away from the slave, so it never races the slave's own edge in any simulator.
  task automatic ahb_run(bit immediate = 0);
    int pending = 0;
    int data_phase = -1;
    bit error_cycle = 0;
    int waited = 0;
    logic ready = 1'b0;
    logic resp = 1'b0;
    logic [31:0] rdata = '0;
    if (!immediate) begin
      @(negedge fabric_clk);
      while (!fabric_rst_n)
        @(negedge fabric_clk);
    end
    ahb_drive_address(0);
    ready = hready;
    resp = hresp;
    rdata = hrdata;
    forever begin
      @(negedge fabric_clk);
      if (!fabric_rst_n) begin
        if (data_phase >= 0)
          ahb_abandoned[data_phase] = 1;
        if (pending >= 0)
          ahb_abandoned[pending] = 1;
        ahb_drive_idle();
        break;
      end
      if (ready === 1'b1) begin
        if (data_phase >= 0) begin
          ahb_rdata[data_phase] = rdata;
          ahb_error[data_phase] = resp;
          if (resp && !error_cycle)
            fail($sformatf("ERROR response to 0x%03h without its first cycle", ahb_address[data_phase]));
          if (!resp && error_cycle)
            fail($sformatf("ERROR response to 0x%03h ended with OKAY", ahb_address[data_phase]));
          if (ahb_address[data_phase] >= 12'h100 && ahb_waits[data_phase] > max_core_waits)
            max_core_waits = ahb_waits[data_phase];
        end
        data_phase = pending;
        error_cycle = 0;
        waited = 0;
        if (data_phase < 0)
          break;
        // a read's data phase carries whatever the bus last held, which must change nothing
        hwdata = ahb_write[data_phase] ? ahb_wdata[data_phase] : bus_random.next();
        pending = data_phase + 1 < ahb_write.size() ? data_phase + 1 : -1;
        if (pending >= 0)
          ahb_drive_address(pending);
        else
          ahb_drive_idle();
      end else begin
        if (data_phase >= 0) begin
          ahb_waits[data_phase]++;
          if (error_cycle && !resp)
            fail("ERROR response withdrawn before its second cycle");
          error_cycle = resp === 1'b1;
        end
        waited++;
        if (waited > AHB_TIMEOUT_CYCLES) begin
          fail($sformatf("AHB transfer to 0x%03h never completed", ahb_address[data_phase < 0 ? 0 : data_phase]));
          ahb_drive_idle();
          break;
        end
      end
      ready = hready;
      resp = hresp;
      rdata = hrdata;
    end
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output bit error, input logic [2:0] size = 3'd2);
    ahb_clear();
    ahb_add(write, address, data, size);
    ahb_run();
    rdata = ahb_rdata[0];
    error = ahb_error[0] | ahb_abandoned[0];
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1, address, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, '0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    ahb_access(write, address, 32'hFFFF_FFFF, data, error, size);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h with size %0d did not get ERROR", what, write ? "write" : "read", address, size));
  endtask

  // CONFIGURATION

  function automatic void config_addresses(ref logic [11:0] addresses [$]);
    addresses.delete();
    for (int address = 'h100; address <= 'h124; address += 4)
      addresses.push_back(12'(address));
    for (int address = 'h140; address < 'h200; address += 4)
      addresses.push_back(12'(address));
  endfunction

  task automatic check_config(string what);
    logic [11:0] addresses [$];
    config_addresses(addresses);
    foreach (addresses[index])
      expect_register(addresses[index], active_cfg.read(addresses[index]), what);
  endtask

  // Writes the registers that differ from the values in use, takes the values for the model and reads
  // every register back. The reads come before the traffic on purpose, so that an engine that takes a
  // read for a write spoils the seeds that follow.
  task automatic load_config(tsu_config cfg);
    logic [11:0] addresses [$];
    config_addresses(addresses);
    foreach (addresses[index])
      if (cfg.read(addresses[index]) != active_cfg.read(addresses[index]))
        write_register(addresses[index], cfg.read(addresses[index]));
    active_cfg.copy_from(cfg);
    check_config("read-back after loading");
  endtask

  // STATUS COUNTERS

  task automatic wait_drained(int limit = 20000);
    int start = cycle;
    while (!(link_idle() && expected.size() == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d crossings never completed", expected.size() + schedule.size()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  task automatic read_counters(output logic [31:0] values [$]);
    logic [31:0] data;
    values.delete();
    for (int engine = 0; engine < 8; engine++)
      for (int offset = 0; offset < 16; offset += 4) begin
        read_register(12'('h200 + 32 * engine + offset), data);
        values.push_back(data);
      end
    for (int address = 'h300; address <= 'h33C; address += 4)
      if (address < 'h324 || address >= 'h330) begin
        read_register(12'(address), data);
        values.push_back(data);
      end
  endtask

  // Compares the counters with what the seed port showed; drops only bound the lane counters.
  task automatic check_counters(string what, bit expect_no_wait);
    logic [31:0] values [$];
    int lane_dropped_total = 0;
    read_counters(values);
    for (int engine = 0; engine < 8; engine++) begin
      if (values[4 * engine] != 32'(engine_crossings[engine]))
        fail($sformatf("%s: ENGINE_CROSSINGS[%0d] = %0d, expected %0d", what, engine, values[4 * engine], engine_crossings[engine]));
      if (values[4 * engine + 1] != 32'(engine_seeds[engine]))
        fail($sformatf("%s: ENGINE_SEEDS[%0d] = %0d, expected %0d", what, engine, values[4 * engine + 1], engine_seeds[engine]));
      if (values[4 * engine + 2] != 32'(engine_truncated[engine]))
        fail($sformatf("%s: ENGINE_TRUNCATED[%0d] = %0d, expected %0d", what, engine, values[4 * engine + 2], engine_truncated[engine]));
      if (values[4 * engine + 3] != 32'(engine_dropped[engine]))
        fail($sformatf("%s: ENGINE_DROPPED[%0d] = %0d, expected %0d", what, engine, values[4 * engine + 3], engine_dropped[engine]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (values[32 + lane] != 32'(expected_discarded[lane]))
        fail($sformatf("%s: LANE_DISCARDED[%0d] = %0d, expected %0d", what, lane, values[32 + lane], expected_discarded[lane]));
      if (values[36 + lane] > 32'(dropped_seen + lost_seen))
        fail($sformatf("%s: LANE_DROPPED[%0d] = %0d, but only %0d crossings came back dropped", what, lane, values[36 + lane],
                       dropped_seen + lost_seen));
      lane_dropped_total += int'(values[36 + lane]);
      if (expect_no_wait && values[41 + lane] != 0)
        fail($sformatf("%s: LANE_WAITED[%0d] = %0d, expected 0", what, lane, values[41 + lane]));
    end
    if (lane_dropped_total < dropped_seen)
      fail($sformatf("%s: %0d crossings came back dropped, but the lanes counted %0d", what, dropped_seen, lane_dropped_total));
    if (values[40] != 32'(lost_seen))
      fail($sformatf("%s: NUMBERS_LOST = %0d, expected %0d", what, values[40], lost_seen));
    $display("%s: LANE_DROPPED %0d %0d %0d %0d, NUMBERS_LOST %0d, LANE_WAITED %0d %0d %0d %0d", what,
             values[36], values[37], values[38], values[39], values[40], values[41], values[42], values[43], values[44]);
  endtask

  // RESETS

  // The link shares the core reset: it drops what it holds and restarts at a crossing boundary.
  // Crossings may be sent between the two halves; they wait for the release.
  task automatic core_reset_begin(int cycles = CORE_RESET_CYCLES);
    @(negedge clk);
    reset_start = cycle;
    reset_release = cycle + cycles;
    @(negedge clk);
    if (next_slot < reset_release)
      next_slot = reset_release;
  endtask

  task automatic core_reset_end();
    while (cycle <= reset_release)
      @(negedge clk);
  endtask

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    core_reset_begin(cycles);
    core_reset_end();
  endtask

  // Returns at the negative edge before the release, so the caller can act on the release edge.
  task automatic core_reset_until_release(int cycles = CORE_RESET_CYCLES);
    core_reset_begin(cycles);
    while (cycle < reset_release)
      @(negedge clk);
  endtask

  task automatic fabric_reset_until_release(int cycles = FABRIC_RESET_CYCLES);
    @(negedge fabric_clk);
    fabric_reset_start = fabric_cycle;
    fabric_reset_release = fabric_cycle + cycles;
    while (fabric_cycle < fabric_reset_release)
      @(negedge fabric_clk);
  endtask

  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    fabric_reset_until_release(cycles);
    @(negedge fabric_clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data = 32'h1;
    int tries = 0;
    while (data[0] && tries < 50) begin
      read_register(ADDR_STATUS, data);
      tries++;
    end
    if (data[0])
      fail("STATUS still shows the core in reset");
    // the bridge answers ERROR until it is idle again
    repeat (16) @(posedge fabric_clk);
  endtask

  // Both resets at their least length from whatever state the design starts in.
  // The design's own assertions are held off until both resets have acted, because the gate-level
  // runs start from random and all-ones states in which the synchronized resets are not yet asserted.
  task automatic start_up();
    clear_tallies();
    while (cycle <= reset_release || fabric_cycle <= fabric_reset_release)
      @(negedge clk);
    wait_core_ready();
    $asserton;
  endtask

  // REPORT

  function automatic real slope(int first, bit less_lateness);
    int last = completion_cycle.size() - 1;
    real count = real'(last - first + 1);
    real mean_index = 0.0;
    real mean_cycle = 0.0;
    real covariance = 0.0;
    real variance = 0.0;
    for (int index = first; index <= last; index++) begin
      mean_index += real'(index) / count;
      mean_cycle += real'(completion_cycle[index] - (less_lateness ? crossing_lateness[index] : 0)) / count;
    end
    for (int index = first; index <= last; index++) begin
      covariance += (real'(index) - mean_index)
                    * (real'(completion_cycle[index] - (less_lateness ? crossing_lateness[index] : 0)) - mean_cycle);
      variance += (real'(index) - mean_index) * (real'(index) - mean_index);
    end
    return covariance / variance;
  endfunction

  // Least-squares slope of completion cycle against crossing index. Each completion is taken less the
  // lateness of its crossing's first lane word, so that the figure measures the design and not the
  // backlog of a link that runs nearly full. Counts start with the run, which has no core reset.
  task automatic report_figure(int first);
    if (completion_cycle.size() - first < 16) begin
      fail("too few crossings for the throughput figure");
      return;
    end
    $display("%s: %0.2f cycles between completions over crossings %0d to %0d, %0.2f less lane lateness", test_name,
             slope(first, 0), first, completion_cycle.size() - 1, slope(first, 1));
    $display("FIGURE cycles_per_crossing %0.2f", slope(first, 1));
  endtask

  task automatic finish_run();
    $display("%s: %0d crossings announced, %0d completed, %0d words, %0d seeds, %0d truncated, %0d dropped, %0d lost",
             test_name, announced, completed, words_seen, seeds_seen, truncated_seen, dropped_seen, lost_seen);
    $display("%s: largest lateness %0d cycles, %0d lane words, %0d cycles, %0d errors",
             test_name, max_lateness, lane_words_sent, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  `include "tsu_bench_tests.svh"

  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    ready_random = new(seed + 7919);
    bus_random = new(seed + 104729);
    traffic = new(random);
    active_cfg = new();
    start_up();
    run_test();
    finish_run();
  end

endmodule
