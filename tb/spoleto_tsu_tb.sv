`timescale 1ns / 1ps

module spoleto_tsu_tb;
  import tsu_model_pkg::*;
  import tsu_bench_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int RESET_GRACE_CYCLES = 8;          // synchronizer and output register after a reset edge
  localparam int AHB_TIMEOUT_CYCLES = 200;
  localparam int CORE_WAIT_LIMIT = 16;          // wait states of a core register access
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS

  real period_ns = 1.134;
  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic fabric_fall_early = 1'b0;                 // the pin falls between the edges, ahead of fabric_rst_n
  wire fabric_rst_pin_n = fabric_rst_n & !fabric_fall_early;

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
  bit scan_shift = 0;                             // port monitors off while a stitched netlist shifts

  assign hready = hreadyout & ~bus_stall;

  spoleto_tsu dut (
    .clk             (clk),
    .fabric_clk      (fabric_clk),
    .rst_n           (rst_n),
    .fabric_rst_n    (fabric_rst_pin_n),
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

  // Every announced crossing keeps its entry, by announcement index, for the scoreboard and the figures.
  localparam int WAITING = 0;
  localparam int OPEN = 1;
  localparam int CLOSED = 2;
  localparam int FLUSHED = 3;                     // in flight at a core reset

  tsu_crossing sent [$];
  bit sent_drop_ok [$];
  tsu_crossing sent_alternative [$];              // words also accepted, or null
  int sent_slot [$];
  int sent_engine [$];
  int sent_state [$];
  int sent_word [$];                              // words of the crossing seen so far
  bit sent_truncated [$];
  bit sent_dropped [$];
  bit sent_lost [$];                              // came back dropped under a lost number
  logic [7:0] sent_output_number [$];
  int sent_lateness [$];                          // of the crossing's first lane words
  int sent_last_word [$];                         // cycle of its last lane word at the pins
  int sent_close [$];                             // cycle of its closing word at the seed port

  tsu_crossing schedule [$];
  int schedule_slot [$];
  bit schedule_drop_ok [$];
  tsu_crossing schedule_alternative [$];
  lane_entry_t lane_queue [4][$];
  int next_slot = 0;
  int reset_start = 0;
  realtime core_reset_time = 0.0;
  int reset_release = CORE_RESET_CYCLES;
  int number_next = 0;
  int number_stride = 1;
  int announced = 0;
  int max_lateness = 0;
  int expected_discarded [4];
  int lane_words_sent = 0;
  tsu_crossing link_crossing;
  int link_slot = 0;
  bit link_drop_ok = 0;
  tsu_crossing link_alternative;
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
        link_alternative = schedule_alternative.pop_front();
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
        expect_crossing(link_crossing, link_slot, link_drop_ok, link_alternative);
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
          if (link_entry.index >= 0 && link_entry.first && cycle - link_entry.slot > sent_lateness[link_entry.index])
            sent_lateness[link_entry.index] = cycle - link_entry.slot;
          if (link_entry.index >= 0 && link_entry.last && cycle > sent_last_word[link_entry.index])
            sent_last_word[link_entry.index] = cycle;
        end
      end
    end
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // The link announces a crossing in its slot, and the lanes send its words from then on. With
  // other_cfg given, the words that configuration gives are accepted as well.
  task automatic send(tsu_crossing crossing, int gap = 22, bit drop_ok = 0, tsu_config other_cfg = null);
    tsu_crossing alternative = null;
    if (next_slot < cycle + 1)
      next_slot = cycle + 1;
    crossing.number = 8'(number_next);
    number_next += number_stride;
    crossing.evaluate(active_cfg);
    if (other_cfg != null) begin
      alternative = new();
      for (int layer = 0; layer < 4; layer++)
        for (int index = 0; index < crossing.word_count(layer); index++)
          alternative.add_word(layer, crossing.lane_words[layer][index]);
      alternative.number = crossing.number;
      alternative.evaluate(other_cfg);
    end
    schedule.push_back(crossing);
    schedule_slot.push_back(next_slot);
    schedule_drop_ok.push_back(drop_ok);
    schedule_alternative.push_back(alternative);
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
    schedule_alternative.delete();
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
      entry.index = -1;
      lane_queue[layer].push_back(entry);
    end
    expected_discarded[layer] += count;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // SEED MONITOR

  int open_crossing [256];                        // open crossing of each number, -1 for none
  int first_waiting = 0;
  int reset_base = 0;                             // first crossing after the core reset
  int since_reset = 0;                            // crossings announced since the core reset
  int outstanding = 0;
  bit lost_ok = 0;
  int completed = 0;
  int dropped_seen = 0;
  int lost_seen = 0;
  int truncated_seen = 0;
  int seeds_seen = 0;
  int words_seen = 0;
  int words_in_dropped = 0;
  int most_open = 0;
  int widest_open = 0;                            // largest index distance from an opening crossing to the oldest open one
  int open_at_reset [$];                          // crossings discarded open at the last core reset

  bit record_engines = 0;
  int word_engine [$];                            // engine of each word while record_engines is set
  int engine_crossings [8];
  int engine_seeds [8];
  int engine_truncated [8];
  int engine_dropped [8];
  int engine_window_loss [8];
  bit previous_stall = 0;
  logic [79:0] previous_data = '0;

  task automatic expect_crossing(tsu_crossing crossing, int slot, bit drop_ok, tsu_crossing alternative);
    sent.push_back(crossing);
    sent_drop_ok.push_back(drop_ok);
    sent_alternative.push_back(alternative);
    sent_slot.push_back(slot);
    sent_engine.push_back(since_reset % 8);
    sent_state.push_back(WAITING);
    sent_word.push_back(0);
    sent_truncated.push_back(0);
    sent_dropped.push_back(0);
    sent_lost.push_back(0);
    sent_output_number.push_back(crossing.number);
    sent_lateness.push_back(0);
    sent_last_word.push_back(cycle);
    sent_close.push_back(0);
    since_reset++;
    outstanding++;
  endtask

  task automatic clear_tallies();
    for (int engine = 0; engine < 8; engine++) begin
      engine_crossings[engine] = 0;
      engine_seeds[engine] = 0;
      engine_truncated[engine] = 0;
      engine_dropped[engine] = 0;
      engine_window_loss[engine] = 0;
    end
    for (int layer = 0; layer < 4; layer++)
      expected_discarded[layer] = 0;
  endtask

  // Crossings in flight at a core reset are lost without a closing word. Like the fitter, the monitor
  // discards every crossing that it holds open, so that no later crossing of the same number is joined
  // to its words.
  task automatic flush_crossings();
    open_at_reset.delete();
    for (int index = first_waiting; index < sent.size(); index++) begin
      if (sent_state[index] == OPEN)
        open_at_reset.push_back(index);
      if (sent_state[index] == WAITING || sent_state[index] == OPEN)
        sent_state[index] = FLUSHED;
    end
    for (int number = 0; number < 256; number++)
      open_crossing[number] = -1;
    first_waiting = sent.size();
    reset_base = sent.size();
    since_reset = 0;
    outstanding = 0;
  endtask

  // A crossing whose number was lost is queued with the number of the crossing queued before it plus one.
  // That crossing may itself be lost or not yet back, so every number that the crossings still waiting
  // ahead of it allow is accepted.
  function automatic bit lost_number_fits(int index, logic [7:0] number);
    for (int earlier = index - 1; earlier >= reset_base; earlier--) begin
      logic [7:0] base = sent_lost[earlier] ? sent_output_number[earlier] : sent[earlier].number;
      if (number == base + 8'(index - earlier))
        return 1;
      if (sent_state[earlier] != WAITING)
        return 0;
    end
    return 0;
  endfunction

  // Crossing k + 8 goes to the engine of crossing k and may open only once k has closed.
  function automatic bit engine_free(int index);
    return index - 8 < reset_base || sent_state[index - 8] == CLOSED;
  endfunction

  // The oldest waiting crossing that a word can open: one whose first word it is, else one that may come
  // back dropped with this number, else any of the same number, so that the mismatch is reported
  // against it. Crossings whose engine is free come first, which settles a dropped word whose lost
  // number equals the number of another crossing in flight.
  function automatic int find_waiting(logic [79:0] word, output bit dropped, output bit lost);
    dropped = 0;
    lost = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = first_waiting; index < sent.size(); index++)
        if (sent_state[index] == WAITING && (pass == 1 || engine_free(index)) && word === sent[index].words[0])
          return index;
      if (is_dropped_word(word))
        for (int index = first_waiting; index < sent.size(); index++)
          if (sent_state[index] == WAITING && (pass == 1 || engine_free(index))) begin
            if (word[7:0] == sent[index].number) begin
              dropped = 1;
              return index;
            end
            if (lost_ok && lost_number_fits(index, word[7:0])) begin
              dropped = 1;
              lost = 1;
              return index;
            end
          end
    end
    for (int index = first_waiting; index < sent.size(); index++)
      if (sent_state[index] == WAITING && word[7:0] == sent[index].number)
        return index;
    return -1;
  endfunction

  // Rules of the open crossings at the seed port, checked as a crossing opens.
  task automatic check_opening(int index);
    int oldest = index;
    if (!engine_free(index))
      fail($sformatf("crossing %0d opens before crossing %0d of the same engine has closed", index, index - 8));
    for (int number = 0; number < 256; number++)
      if (open_crossing[number] >= 0 && open_crossing[number] < oldest)
        oldest = open_crossing[number];
    if (index - oldest > widest_open)
      widest_open = index - oldest;
    if (index - oldest >= 176)
      fail($sformatf("crossing %0d opens while crossing %0d is still open", index, oldest));
    if (open_count() > 8)
      fail($sformatf("%0d crossings are open at once", open_count()));
  endtask

  task automatic close_crossing(int index, logic [79:0] word, bit dropped);
    int engine = sent_engine[index];
    engine_crossings[engine]++;
    if (dropped)
      engine_dropped[engine]++;
    else if (sent[index].window_loss)
      engine_window_loss[engine]++;
    if (sent_truncated[index] || word[10]) begin
      engine_truncated[engine]++;
      truncated_seen++;
    end
    sent_state[index] = CLOSED;
    sent_close[index] = cycle;
    if (open_crossing[word[7:0]] == index)
      open_crossing[word[7:0]] = -1;
    while (first_waiting < sent.size() && sent_state[first_waiting] != WAITING && sent_state[first_waiting] != OPEN)
      first_waiting++;
    outstanding--;
    completed++;
  endtask

  function automatic int open_count();
    int count = 0;
    for (int number = 0; number < 256; number++)
      if (open_crossing[number] >= 0)
        count++;
    return count;
  endfunction

  // A crossing with a second set of words changes to it at the first word that only that set gives,
  // provided the words before agree.
  function automatic bit takes_alternative(int index, int position, logic [79:0] word);
    tsu_crossing other = sent_alternative[index];
    if (other == null || position >= other.words.size() || word !== other.words[position])
      return 0;
    for (int earlier = 0; earlier < position; earlier++)
      if (other.words[earlier] !== sent[index].words[earlier])
        return 0;
    sent[index] = other;
    sent_alternative[index] = null;
    return 1;
  endfunction

  task automatic check_word(logic [79:0] word);
    tsu_crossing crossing;
    int index;
    int position;
    bit dropped;
    bit lost;
    words_seen++;
    index = open_crossing[word[7:0]];

    // a word of no open crossing opens one
    if (index < 0) begin
      index = find_waiting(word, dropped, lost);
      if (index < 0) begin
        fail($sformatf("seed word of no crossing in flight: %s", describe(word)));
        return;
      end
      if (dropped) begin
        if (!sent_drop_ok[index])
          fail($sformatf("crossing %0d (number %0d) came back dropped", index, sent[index].number));
        check_opening(index);
        sent_dropped[index] = 1;
        sent_lost[index] = lost;
        sent_output_number[index] = word[7:0];
        if (lost)
          lost_seen++;
        else
          dropped_seen++;
        for (int layer = 0; layer < 4; layer++)
          words_in_dropped += sent[index].word_count(layer);
        close_crossing(index, word, 1);
        return;
      end
      sent_state[index] = OPEN;
      open_crossing[word[7:0]] = index;
      check_opening(index);
      if (open_count() > most_open)
        most_open = open_count();
    end

    // the next word of an open crossing
    crossing = sent[index];
    if (record_engines)
      word_engine.push_back(sent_engine[index]);
    position = sent_word[index];
    if (position < crossing.words.size() && word !== crossing.words[position] && takes_alternative(index, position, word))
      crossing = sent[index];
    if (position >= crossing.words.size()) begin
      fail($sformatf("crossing %0d (number %0d): extra word %0d %s", index, crossing.number, position, describe(word)));
    end else if (word !== crossing.words[position]) begin
      bit shared = 0;
      for (int other = first_waiting; other < sent.size(); other++)
        if (sent_state[other] == WAITING && word === sent[other].words[0])
          shared = 1;
      if (shared)
        fail($sformatf("crossing %0d (number %0d) is still open at word %0d of %0d when another crossing of that number starts: %s",
                       index, crossing.number, position, crossing.words.size(), describe(word)));
      else
        fail($sformatf("crossing %0d (number %0d) word %0d of %0d:\n    expected %s\n    seen     %s", index,
                       crossing.number, position, crossing.words.size(), describe(crossing.words[position]),
                       describe(word)));
    end
    if (!word[9]) begin
      engine_seeds[sent_engine[index]]++;
      seeds_seen++;
    end
    if (word[10])
      sent_truncated[index] = 1;
    sent_word[index]++;
    if (word[8]) begin
      if (sent_word[index] < crossing.words.size())
        fail($sformatf("crossing %0d (number %0d): closed after %0d of %0d words", index, crossing.number,
                       sent_word[index], crossing.words.size()));
      close_crossing(index, word, 0);
    end
  endtask

  // Crossings that are announced and neither closed nor lost to a reset.
  task automatic check_all_closed(string what);
    int missing = 0;
    for (int index = first_waiting; index < sent.size(); index++)
      if (sent_state[index] == WAITING || sent_state[index] == OPEN) begin
        if (missing < 4)
          fail($sformatf("%s: crossing %0d (number %0d) %s", what, index, sent[index].number,
                         sent_state[index] == OPEN ? "was never closed" : "never came back"));
        missing++;
      end
    if (missing > 4)
      fail($sformatf("%s: %0d crossings in all did not close", what, missing));
  endtask

  initial
    for (int number = 0; number < 256; number++)
      open_crossing[number] = -1;

  always @(posedge clk) begin
    if (cycle == reset_start) begin
      flush_crossings();
      clear_tallies();
      dropped_seen = 0;
      lost_seen = 0;
    end
    if (scan_shift) begin
      previous_stall = 0;
    end else if (core_in_reset()) begin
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
      if (fabric_cycle >= fabric_reset_start + 5 && !scan_shift && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout is not high with OKAY during the fabric reset");
    end else if (!scan_shift && $isunknown({hreadyout, hresp})) begin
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

  // A master in reset drives IDLE, and its data register resets, from the fall of the pin on.
  always @(negedge fabric_rst_pin_n) begin
    htrans = 2'b00;
    hwdata = '0;
  end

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
          if (ahb_waits[data_phase] > CORE_WAIT_LIMIT)
            fail($sformatf("access to 0x%03h took %0d wait states", ahb_address[data_phase], ahb_waits[data_phase]));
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

  // Runs the queued transfers back to back and reports any that did not end OKAY.
  task automatic ahb_run_checked(string what);
    ahb_run();
    foreach (ahb_write[index])
      if (ahb_error[index] || ahb_abandoned[index])
        fail($sformatf("%s: %s of 0x%03h got ERROR", what, ahb_write[index] ? "write" : "read", ahb_address[index]));
  endtask

  task automatic check_config(string what);
    logic [11:0] addresses [$];
    config_addresses(addresses);
    ahb_clear();
    foreach (addresses[index])
      ahb_add(0, addresses[index]);
    ahb_run_checked(what);
    foreach (addresses[index])
      if (ahb_rdata[index] !== active_cfg.read(addresses[index]))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addresses[index], ahb_rdata[index],
                       active_cfg.read(addresses[index])));
  endtask

  tsu_config read_back [$];                       // configurations read back in this run

  function automatic bit was_read_back(tsu_config cfg);
    logic [11:0] addresses [$];
    config_addresses(addresses);
    foreach (read_back[k]) begin
      bit same = 1;
      foreach (addresses[index])
        if (read_back[k].read(addresses[index]) != cfg.read(addresses[index]))
          same = 0;
      if (same)
        return 1;
    end
    return 0;
  endfunction

  // Writes the registers that differ from the values in use and takes the values for the model. The
  // first load of each configuration in a run reads every register back, before the traffic on purpose,
  // so that an engine that takes a read for a write spoils the seeds that follow. Later loads of the same
  // values skip the read-back, which would repeat the same reads.
  task automatic load_config(tsu_config cfg);
    logic [11:0] addresses [$];
    config_addresses(addresses);
    ahb_clear();
    foreach (addresses[index])
      if (cfg.read(addresses[index]) != active_cfg.read(addresses[index]))
        ahb_add(1, addresses[index], cfg.read(addresses[index]));
    if (ahb_write.size() > 0)
      ahb_run_checked("loading");
    active_cfg.copy_from(cfg);
    if (ahb_write.size() > 0 && !was_read_back(cfg)) begin
      tsu_config copy = new();
      copy.copy_from(cfg);
      read_back.push_back(copy);
      check_config("read-back after loading");
    end
  endtask

  // STATUS COUNTERS

  task automatic wait_drained(int limit = 20000);
    int start = cycle;
    while (!(link_idle() && outstanding == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d crossings never completed", outstanding + schedule.size()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  task automatic read_counters(output logic [31:0] values [$]);
    values.delete();
    ahb_clear();
    for (int engine = 0; engine < 8; engine++)
      for (int offset = 0; offset < 16; offset += 4)
        ahb_add(0, 12'('h200 + 32 * engine + offset));
    for (int address = 'h300; address <= 'h33C; address += 4)
      if (address < 'h324 || address >= 'h330)
        ahb_add(0, 12'(address));
    for (int engine = 0; engine < 8; engine++)
      ahb_add(0, 12'(ADDR_ENGINE_WINDOW_LOSS + 32 * engine));
    ahb_run_checked("counters");
    foreach (ahb_rdata[index])
      values.push_back(ahb_rdata[index]);
  endtask

  // Compares the counters with what the seed port showed; drops only bound the lane counters.
  task automatic check_counters(string what, bit expect_no_wait);
    logic [31:0] values [$];
    int lane_dropped_total = 0;
    int window_loss_seen = 0;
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
      if (values[45 + engine] != 32'(engine_window_loss[engine]))
        fail($sformatf("%s: ENGINE_WINDOW_LOSS[%0d] = %0d, expected %0d", what, engine, values[45 + engine],
                       engine_window_loss[engine]));
      window_loss_seen += engine_window_loss[engine];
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
    $display("%s: LANE_DROPPED %0d %0d %0d %0d, NUMBERS_LOST %0d, LANE_WAITED %0d %0d %0d %0d, window loss in %0d crossings",
             what, values[36], values[37], values[38], values[39], values[40], values[41], values[42], values[43], values[44],
             window_loss_seen);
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

  // The pin falls now, between the edges, and the reset then lasts as one that fell at the next edge.
  // Returns at the negative edge before the release.
  task automatic fabric_reset_between_edges(int cycles = FABRIC_RESET_CYCLES);
    fabric_reset_start = fabric_cycle;
    fabric_reset_release = fabric_cycle + cycles;
    fabric_fall_early = 1'b1;
    @(negedge fabric_clk);
    fabric_fall_early = 1'b0;
    while (fabric_cycle < fabric_reset_release)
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

  // A lane word reaches the engine port no earlier than 7 cycles after the pins: four input stages, the
  // FIFO and two broadcast stages.
  localparam int LANE_TO_ENGINE = 7;

  // Announcement index of the next crossing given to send.
  function automatic int next_index();
    return announced + schedule.size();
  endfunction

  // Least-squares slope of closing cycle against announcement index.
  function automatic real completion_slope(int first, int last);
    real count = 0.0;
    real mean_index = 0.0;
    real mean_cycle = 0.0;
    real covariance = 0.0;
    real variance = 0.0;
    for (int index = first; index <= last; index++)
      if (sent_state[index] == CLOSED) begin
        count += 1.0;
        mean_index += real'(index);
        mean_cycle += real'(sent_close[index]);
      end
    mean_index /= count;
    mean_cycle /= count;
    for (int index = first; index <= last; index++)
      if (sent_state[index] == CLOSED) begin
        covariance += (real'(index) - mean_index) * (real'(sent_close[index]) - mean_cycle);
        variance += (real'(index) - mean_index) * (real'(index) - mean_index);
      end
    return covariance / variance;
  endfunction

  // Busy cycles that each crossing of one engine adds, over its crossings first to last. A crossing keeps
  // its engine busy from its last lane word at the engine port to its closing word at the seed port, so
  // a search that waits for the engine's previous one, and seeds that wait for the output, count, and a
  // link that is late does not. Each crossing adds the part of its span that no earlier crossing of the
  // engine covered. The engine's first crossing in the range only sets where its spans start, so that
  // the filling of the pipeline does not count.
  function automatic real engine_busy(int engine, int first, int last, output int count);
    int busy = 0;
    int covered = 0;
    bit started = 0;
    count = 0;
    for (int index = first; index <= last; index++)
      if (sent_state[index] == CLOSED && sent_engine[index] == engine) begin
        int start = sent_last_word[index] + LANE_TO_ENGINE;
        if (start < covered)
          start = covered;
        if (started && sent_close[index] > start)
          busy += sent_close[index] - start;
        if (sent_close[index] > covered)
          covered = sent_close[index];
        if (started)
          count++;
        started = 1;
      end
    return count > 0 ? real'(busy) / real'(count) : 0.0;
  endfunction

  // Cycles per crossing that the design sustains over crossings first to last: the busiest engine's
  // cycles per crossing, shared by the eight engines in rotation. A dropped crossing ends the span
  // measured, because the work it drops would otherwise show as spare time.
  function automatic real sustained_rate(string what, int first, int last);
    real worst = 0.0;
    string line = "";
    for (int index = first; index <= last; index++)
      if (sent_dropped[index]) begin
        $display("%s: crossing %0d came back dropped, and the figure ends before it", what, index);
        last = index - 1;
        break;
      end
    for (int engine = 0; engine < 8; engine++) begin
      int count;
      real busy = engine_busy(engine, first, last, count);
      line = {line, $sformatf(" %0.1f", busy)};
      if (busy > worst)
        worst = busy;
    end
    $display("%s: busy cycles per crossing of each engine over crossings %0d to %0d:%s", what, first, last, line);

    $display("%s: %0.2f cycles per crossing sustained, %0.2f between completions", what, worst / 8.0,
             completion_slope(first, last));
    return worst / 8.0;
  endfunction

  task automatic finish_run();
    check_all_closed(test_name);
    $display("%s: %0d crossings announced, %0d completed, %0d words, %0d seeds, %0d truncated, %0d dropped, %0d lost",
             test_name, announced, completed, words_seen, seeds_seen, truncated_seen, dropped_seen, lost_seen);
    $display("%s: largest lateness %0d cycles, at most %0d crossings open at the seed port, %0d lane words, %0d cycles, %0d errors",
             test_name, max_lateness, most_open, lane_words_sent, cycle, errors);
    $display("%s: an opening crossing lay at most %0d indices after the oldest open one", test_name, widest_open);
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
