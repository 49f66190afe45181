// Engine alone through its resets and a threshold change, with every answer held to the model.
`timescale 1ns / 1ps

module tsu_engine_tb;
  import tsu_model_pkg::*;
  import tsu_bench_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int ANSWER_TIMEOUT = 3000;
  localparam int REPORT_LIMIT = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] hit_valid = '0;
  logic [3:0] hit_last = '0;
  logic [127:0] hit_data = '0;
  logic crossing_valid = 1'b0;
  logic [7:0] crossing_number = '0;
  logic crossing_lost = 1'b0;
  logic [1:0] load_ready;
  logic seed_valid;
  logic [79:0] seed_data;
  logic seed_ready = 1'b1;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic cfg_select = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  tsu_engine dut (.*);

  always #0.567 clk = ~clk;

  // CHECKS

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0d ns, cycle %0d: %s", $time, cycle, message);
  endtask

  task automatic expect_true(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // SEED MONITOR

  // Words of the crossings sent since the last reset, in buffer order.
  seed_word_t expected [$];
  bit output_ignored = 1'b1;                      // while rst_n is low
  int words_seen = 0;
  int load_ready_low [2] = '{0, 0};              // cycles with the buffer busy, outside a reset

  always @(posedge clk) begin
    if (!output_ignored) begin
      for (int b = 0; b < 2; b++)
        if (load_ready[b] === 1'b0)
          load_ready_low[b]++;
      if ($isunknown(seed_valid))
        fail("seed_valid is unknown");
      else if (seed_valid && seed_ready) begin
        words_seen++;
        if (expected.size() == 0)
          fail($sformatf("word of no crossing sent: %s", describe(seed_data)));
        else if (seed_data !== expected[0])
          fail($sformatf("word of crossing %0d:\n    expected %s\n    seen     %s", expected[0][7:0],
                         describe(expected[0]), describe(seed_data)));
        if (expected.size() > 0)
          void'(expected.pop_front());
      end
    end
  end

  task automatic wait_answered(string what);
    int waited = 0;
    while (expected.size() > 0 && waited < ANSWER_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    expect_true(expected.size() == 0, $sformatf("%s: %0d words never came, the next one %s", what, expected.size(),
                                                expected.size() > 0 ? describe(expected[0]) : ""));
    expected.delete();
  endtask

  // REGISTER PORT

  tsu_config engine_cfg = new();

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address[11:2];
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    repeat (4) @(negedge clk);
    engine_cfg.write(address, data);
  endtask

  // cfg_rdata carries the value in the third cycle after the request.
  task automatic expect_register(logic [11:0] address, string what);
    logic [31:0] data;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_select = 1'b1;
    cfg_addr = address[11:2];
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_select = 1'b0;
    repeat (2) @(negedge clk);
    data = cfg_rdata;
    expect_true(data === engine_cfg.read(address), $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what,
                                                             address, data, engine_cfg.read(address)));
    repeat (2) @(negedge clk);
  endtask

  // LANES

  // Each lane sends its words of the given crossings back to back, one a cycle, into the buffers in
  // turn. A lane holds a word while its buffer's load_ready is low or while it has closed that buffer
  // since load_ready last fell, as the distributor does. crossing_valid announces crossing i in the
  // cycle of its first word on any lane, and no lane starts a crossing before it is announced.
  bit lane_buffer [4] = '{0, 0, 0, 0};
  bit lane_closed [4][2];
  bit stop_lanes = 1'b0;
  bit lanes_busy = 1'b0;
  int next_number = 0;

  always @(posedge clk)
    for (int b = 0; b < 2; b++)
      if (load_ready[b] === 1'b0)
        for (int l = 0; l < 4; l++)
          lane_closed[l][b] = 1'b0;

  function automatic void clear_lanes();
    for (int l = 0; l < 4; l++) begin
      lane_buffer[l] = 1'b0;
      lane_closed[l][0] = 1'b0;
      lane_closed[l][1] = 1'b0;
    end
  endfunction

  // Numbers the crossings, takes the model's words for them and sends them from this negative edge.
  task automatic stream(tsu_crossing crossings [$]);
    int position [4] = '{0, 0, 0, 0};
    int current [4] = '{0, 0, 0, 0};
    int announced = 0;
    bit done = 0;
    foreach (crossings[i]) begin
      crossings[i].number = 8'(next_number);
      next_number++;
      crossings[i].evaluate(engine_cfg);
      foreach (crossings[i].words[w])
        expected.push_back(crossings[i].words[w]);
    end
    lanes_busy = 1'b1;
    while (!done && !stop_lanes) begin
      bit announce = 0;
      hit_valid = '0;
      hit_last = '0;
      crossing_valid = 1'b0;

      // the earliest crossing that a lane may start now
      for (int l = 0; l < 4; l++)
        if (current[l] < crossings.size() && current[l] == announced && position[l] == 0
            && load_ready[lane_buffer[l]] === 1'b1 && !lane_closed[l][lane_buffer[l]])
          announce = 1;
      if (announce) begin
        crossing_valid = 1'b1;
        crossing_number = crossings[announced].number;
        announced++;
      end

      for (int l = 0; l < 4; l++)
        if (current[l] < announced && load_ready[lane_buffer[l]] === 1'b1 && !lane_closed[l][lane_buffer[l]]) begin
          tsu_crossing crossing = crossings[current[l]];
          hit_valid[l] = 1'b1;
          hit_data[32 * l +: 32] = crossing.lane_words[l][position[l]];
          position[l]++;
          if (position[l] == crossing.word_count(l)) begin
            hit_last[l] = 1'b1;
            lane_closed[l][lane_buffer[l]] = 1'b1;
            lane_buffer[l] = !lane_buffer[l];
            position[l] = 0;
            current[l]++;
          end
        end
      @(negedge clk);
      done = 1;
      for (int l = 0; l < 4; l++)
        if (current[l] < crossings.size())
          done = 0;
    end
    hit_valid = '0;
    hit_last = '0;
    crossing_valid = 1'b0;
    lanes_busy = 1'b0;
  endtask

  // CROSSINGS

  // Hits at z 2048 in the same columns on every layer, one seed each under the reset configuration
  // and under the identity configuration.
  function automatic tsu_crossing column_crossing(int hits, int first, int step, int tot = 15);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++)
      for (int h = 0; h < hits; h++)
        crossing.add_word(layer, make_hit(first + step * h, 2048, tot));
    return crossing;
  endfunction

  // RESET

  // rst_n is low for RESET_CYCLES cycles from this negative edge, or from the start at power-up.
  // The engine registers rst_n twice and load_ready once more, so load_ready must read 0 from the
  // third cycle of the pulse on. Returns at the negative edge of the release.
  task automatic reset_pulse(string what);
    int high = 0;
    int first_high = 0;
    output_ignored = 1'b1;
    stop_lanes = 1'b1;
    wait (!lanes_busy);
    stop_lanes = 1'b0;
    rst_n = 1'b0;
    expected.delete();
    clear_lanes();
    for (int k = 1; k <= RESET_CYCLES; k++) begin
      @(negedge clk);
      if (k >= 3 && load_ready !== 2'b00) begin
        if (high == 0)
          first_high = k;
        high++;
      end
    end
    expect_true(high == 0, $sformatf("%s: load_ready is not 2'b00 in %0d of cycles 3 to %0d of the reset, from cycle %0d",
                                     what, high, RESET_CYCLES, first_high));
    rst_n = 1'b1;
    engine_cfg.clear();
  endtask

  // The engine's own reset ends at the second edge after the release, and load_ready must rise with
  // it. The crossing and its number go out in the first cycle in which load_ready reads 2'b11, or delay
  // cycles later.
  task automatic send_after_reset(string what, tsu_crossing crossing, int delay);
    tsu_crossing crossings [$];
    int after = 0;
    int fell;
    while (load_ready !== 2'b11 && after < 8) begin
      @(negedge clk);
      after++;
      if (after == 1)
        expect_true(load_ready === 2'b00, $sformatf("%s: load_ready reads %b in the first cycle after the release",
                                                    what, load_ready));
    end
    expect_true(after == 2, $sformatf("%s: load_ready first reads 2'b11 %0d cycles after the release", what, after));
    $display("engine_bench: %s: load_ready reads 2'b11 %0d cycles after the release", what, after);
    output_ignored = 1'b0;
    repeat (delay) @(negedge clk);
    fell = load_ready_low[0];
    crossings.push_back(crossing);
    stream(crossings);
    wait_answered($sformatf("%s, crossing sent %0d cycles after load_ready rose", what, delay));
    expect_true(load_ready_low[0] > fell, $sformatf("%s: load_ready of buffer A never fell for the crossing", what));
  endtask

  // A crossing searched, the next one half loaded, and the reset in the middle of it.
  task automatic reset_while_loading(string what);
    tsu_crossing crossings [$];
    crossings.push_back(column_crossing(3, 1000, 1500));
    crossings.push_back(column_crossing(30, 100, 200));
    fork
      stream(crossings);
    join_none
    repeat (12) @(posedge clk);
    reset_pulse(what);
  endtask

  // THRESHOLD PER CROSSING

  // Under TOT_THRESHOLD 15, lanes 0 to 2 close buffer b and then the other buffer, and are back on b
  // while lane 3 still loads b with 50 words, so no cycle has all four lanes on the other buffer.
  // After a write of 0 the next crossing into b must be clustered with 0: ten seeds, not one empty word.
  task automatic threshold_after_apart(int parity);
    tsu_crossing crossings [$];
    tsu_crossing first = new();
    tsu_crossing second = column_crossing(1, 100, 0);
    tsu_crossing after_write = new();
    string what = $sformatf("threshold per crossing, lanes apart on buffer %s", parity == 0 ? "A" : "B");

    // the other buffer first for buffer B
    if (parity == 1) begin
      crossings.push_back(column_crossing(1, 3000, 0));
      stream(crossings);
      wait_answered({what, ", lead crossing"});
      crossings.delete();
    end

    write_register(ADDR_TOT_THRESHOLD, 15);
    expect_register(ADDR_TOT_THRESHOLD, what);
    for (int layer = 0; layer < 3; layer++)
      first.add_word(layer, make_hit(100, 2048, 15));
    for (int h = 0; h < 50; h++)
      first.add_word(3, make_hit(100 + 4 * h, 2048, 15));
    crossings.push_back(first);
    crossings.push_back(second);
    stream(crossings);
    expect_true(first.seed_count() == 1 && second.seed_count() == 1,
                $sformatf("%s: the model gives %0d and %0d seeds before the write", what, first.seed_count(),
                          second.seed_count()));
    wait_answered({what, ", before the write"});

    write_register(ADDR_TOT_THRESHOLD, 0);
    expect_register(ADDR_TOT_THRESHOLD, what);
    for (int layer = 0; layer < 4; layer++)
      for (int h = 0; h < 10; h++)
        after_write.add_word(layer, make_hit(200 + 10 * h, 2048, 14 * h / 9));
    crossings.delete();
    crossings.push_back(after_write);
    stream(crossings);
    expect_true(after_write.seed_count() == 10, $sformatf("%s: the model gives %0d seeds after the write", what,
                                                          after_write.seed_count()));
    wait_answered({what, ", after the write"});
  endtask

  // A stage-3 head with key 1000, window 1065 to 1095 and bucket edge 1024 first walks seven of ten
  // records from 1026 to 1062 and then seeks lo, so the match at 1080 must give its seed. Without the
  // match the seek ends at the list end and the crossing gives one empty word without loss. A stage-2
  // head with window 1145 to 1175 does the same over ten records from 1100 to 1136.
  task automatic seek_cases();
    tsu_crossing crossings [$];
    tsu_crossing stage3 = new();
    tsu_crossing nothing = new();
    tsu_crossing stage2 = new();
    tsu_crossing second = new();
    int spans [3] = '{8, 9, 20};

    write_register(ADDR_STAGE1_HALF_WIDTH, 100);
    write_register(ADDR_STAGE1_RATIO, 0);
    write_register(ADDR_Z0_LIMIT, 2047);
    write_register(ADDR_STAGE2_HALF_WIDTH, 200);
    write_register(ADDR_STAGE2_RATIO, 512);
    write_register(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    write_register(ADDR_STAGE3_HALF_WIDTH, 100);
    write_register(ADDR_STAGE3_RATIO, 1024);
    write_register(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    for (int bin = 0; bin < 16; bin++) begin
      write_register(ADDR_STAGE1_ZWIN + 4 * bin, 32'h7F81);
      write_register(ADDR_STAGE2_ZWIN + 4 * bin, 32'h7F81);
      write_register(ADDR_STAGE3_ZWIN + 4 * bin, 32'h7F81);
    end

    // stage 3
    stage3.add_word(0, make_hit(500, 2048, 15));
    stage3.add_word(1, make_hit(510, 2048, 15));
    stage3.add_word(2, make_hit(520, 2048, 15));
    nothing.add_word(0, make_hit(500, 2048, 15));
    nothing.add_word(1, make_hit(510, 2048, 15));
    nothing.add_word(2, make_hit(520, 2048, 15));
    for (int h = 0; h < 10; h++) begin
      stage3.add_word(3, make_hit(513 + 2 * h, 2048, 15));
      nothing.add_word(3, make_hit(513 + 2 * h, 2048, 15));
    end
    stage3.add_word(3, make_hit(540, 2048, 15));

    // stage 2: dphi 80, so pe is 1160 at stage 2 and 1320 at stage 3
    stage2.add_word(0, make_hit(500, 2048, 15));
    stage2.add_word(1, make_hit(540, 2048, 15));
    for (int h = 0; h < 10; h++)
      stage2.add_word(2, make_hit(550 + 2 * h, 2048, 15));
    stage2.add_word(2, make_hit(580, 2048, 15));
    stage2.add_word(3, make_hit(660, 2048, 15));

    crossings.push_back(stage3);
    crossings.push_back(nothing);
    stream(crossings);
    wait_answered("seek in stage 3");
    expect_true(stage3.seed_count() == 1 && !stage3.window_loss && stage3.words[0][9] == 1'b0,
                $sformatf("seek in stage 3: the model gives %0d seeds, window loss %0d", stage3.seed_count(),
                          stage3.window_loss));
    expect_true(nothing.seed_count() == 0 && !nothing.window_loss,
                $sformatf("seek to the list end: the model gives %0d seeds, window loss %0d", nothing.seed_count(),
                          nothing.window_loss));

    // The stage-3 case with 8, 9 and 20 records from 1026 up between the edge and lo, one phi2
    // apart and z apart so that none join: the seek's first probe finds 1080, a probe a step
    // ahead finds it, and the probes step ahead past records and then halve the span.
    foreach (spans[i]) begin
      tsu_crossing crossing = new();
      crossing.add_word(0, make_hit(500, 2048, 15));
      crossing.add_word(1, make_hit(510, 2048, 15));
      crossing.add_word(2, make_hit(520, 2048, 15));
      for (int h = 0; h < spans[i]; h++)
        crossing.add_word(3, make_hit(513 + h, (h % 2 == 0) ? 2048 : 2348, 15));
      crossing.add_word(3, make_hit(540, 2048, 15));
      crossings.delete();
      crossings.push_back(crossing);
      stream(crossings);
      wait_answered($sformatf("seek over %0d records", spans[i]));
      expect_true(crossing.seed_count() == 1 && !crossing.window_loss && crossing.words[0][79:75] == 5'd0,
                  $sformatf("seek over %0d records: the model gives %0d seeds, window loss %0d, first word %s",
                            spans[i], crossing.seed_count(), crossing.window_loss, describe(crossing.words[0])));
    end

    // The same track twice, 2000 apart in phi2 and so in another bucket: both heads seek and give
    // their seeds.
    for (int track = 0; track < 2; track++) begin
      second.add_word(0, make_hit(500 + 1000 * track, 2048, 15));
      second.add_word(1, make_hit(510 + 1000 * track, 2048, 15));
      second.add_word(2, make_hit(520 + 1000 * track, 2048, 15));
      for (int h = 0; h < 10; h++)
        second.add_word(3, make_hit(513 + 1000 * track + 2 * h, 2048, 15));
      second.add_word(3, make_hit(540 + 1000 * track, 2048, 15));
    end
    crossings.delete();
    crossings.push_back(second);
    stream(crossings);
    wait_answered("second seek in stage 3");
    expect_true(second.seed_count() == 2 && !second.window_loss && second.words[0][24:11] == 14'd1000
                && second.words[1][24:11] == 14'd3000 && second.words[0][79:75] == 5'd0
                && second.words[1][79:75] == 5'd0 && second.words[0][10] == 1'b0 && second.words[1][10] == 1'b0,
                $sformatf("second seek in stage 3: the model gives %0d seeds, window loss %0d, first word %s",
                          second.seed_count(), second.window_loss, describe(second.words[0])));

    write_register(ADDR_STAGE3_HALF_WIDTH, 400);
    crossings.delete();
    crossings.push_back(stage2);
    stream(crossings);
    wait_answered("seek in stage 2");
    expect_true(stage2.seed_count() == 1 && !stage2.window_loss,
                $sformatf("seek in stage 2: the model gives %0d seeds, window loss %0d", stage2.seed_count(),
                          stage2.window_loss));
  endtask

  // Head A (key 1000, window 1093 to 1107, bucket edge 1024) comes first with seven records from 996
  // to 1008 below the edge and one at 1200. A walks the seven and retires on 1200 without loss, so
  // head B (key 1002, window 995 to 1009) scores all seven from the history and forwards the exact
  // match at 1002. A jump of A over the seven would leave B marked and without its best record. The
  // first crossing has the seven in layer 3, the second in layer 4.
  task automatic history_cases();
    tsu_crossing crossings [$];
    tsu_crossing layer3 = new();
    tsu_crossing layer4 = new();

    write_register(ADDR_TOT_THRESHOLD, 0);
    write_register(ADDR_STAGE1_HALF_WIDTH, 200);
    write_register(ADDR_STAGE1_RATIO, 0);
    write_register(ADDR_Z0_LIMIT, 2047);
    write_register(ADDR_STAGE2_HALF_WIDTH, 300);
    write_register(ADDR_STAGE2_RATIO, 256);
    write_register(ADDR_STAGE2_RESIDUAL_LIMIT, 7);
    write_register(ADDR_STAGE3_HALF_WIDTH, 300);
    write_register(ADDR_STAGE3_RATIO, 256);
    write_register(ADDR_STAGE3_RESIDUAL_LIMIT, 7);
    for (int bin = 0; bin < 16; bin++) begin
      write_register(ADDR_STAGE1_ZWIN + 4 * bin, 32'h0000);
      write_register(ADDR_STAGE2_ZWIN + 4 * bin, 32'h7F81);
      write_register(ADDR_STAGE3_ZWIN + 4 * bin, 32'h7F81);
    end

    for (int c = 0; c < 2; c++) begin
      tsu_crossing crossing = (c == 0) ? layer3 : layer4;
      int seven_layer = 2 + c;
      int other_layer = 3 - c;
      crossing.add_word(0, make_hit(500, 1500, 15));
      crossing.add_word(0, make_hit(501, 2100, 15));
      crossing.add_word(1, make_hit(501, 2100, 15));
      crossing.add_word(1, make_hit(550, 1500, 15));
      for (int phi = 498; phi <= 504; phi++)
        crossing.add_word(seven_layer, make_hit(phi, (phi % 2 == 0) ? 2100 : 2160, 15));
      crossing.add_word(seven_layer, make_hit(600, 2100, 15));
      crossing.add_word(other_layer, make_hit(501, 2100, 15));
      if (c == 1)
        crossing.add_word(other_layer, make_hit(550, 1500, 15));
    end

    // one at a time, since the lanes here are shorter than the 8-cycle gap between crossings
    crossings.push_back(layer3);
    crossings.push_back(layer4);
    foreach (crossings[c]) begin
      tsu_crossing single [$] = '{crossings[c]};
      stream(single);
      wait_answered($sformatf("history in layer %0d", 3 + c));
    end
    foreach (crossings[c]) begin
      seed_word_t word = crossings[c].words[crossings[c].words.size() - 1];
      expect_true(crossings[c].seed_count() == 1 && !crossings[c].window_loss && word[10] == 1'b0
                  && word[24:11] == 14'd1002 && word[74:70] == 5'd0 && word[79:75] == 5'd0,
                  $sformatf("history in layer %0d: the model gives %0d seeds, window loss %0d, last word %s", 3 + c,
                            crossings[c].seed_count(), crossings[c].window_loss, describe(word)));
    end
  endtask

  // Two tracks at B = 1124 and 3172, each with eight records from B - 90 to B - 20 between klo and
  // lo, above the bucket edge. In stage 3 (pe B + 80, window B + 65 to B + 95) every head walks seven
  // of them, seeks and scores its one exact match. The stage-2 form puts the eight and the match at
  // B + 40 in layer 3 and the layer-4 hit at B + 80. Each crossing gives both seeds: phi1 B, z1
  // 4096, z0 0, dphi 20, dz 0, both residuals 0, not truncated.
  task automatic later_head_cases();
    tsu_crossing crossings [$];

    write_register(ADDR_TOT_THRESHOLD, 0);
    write_register(ADDR_STAGE1_HALF_WIDTH, 20);
    write_register(ADDR_STAGE1_RATIO, 0);
    write_register(ADDR_Z0_LIMIT, 2047);
    write_register(ADDR_STAGE2_HALF_WIDTH, 100);
    write_register(ADDR_STAGE2_RATIO, 512);
    write_register(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    write_register(ADDR_STAGE3_HALF_WIDTH, 100);
    write_register(ADDR_STAGE3_RATIO, 1024);
    write_register(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    for (int bin = 0; bin < 16; bin++) begin
      write_register(ADDR_STAGE1_ZWIN + 4 * bin, 32'h0000);
      write_register(ADDR_STAGE2_ZWIN + 4 * bin, 32'h7F81);
      write_register(ADDR_STAGE3_ZWIN + 4 * bin, 32'h7F81);
    end

    for (int stage = 3; stage >= 2; stage--) begin
      tsu_crossing crossing = new();
      for (int track = 0; track < 2; track++) begin
        int base = 562 + 1024 * track;
        crossing.add_word(0, make_hit(base, 2048, 15));
        crossing.add_word(1, make_hit(base + 10, 2048, 15));
        if (stage == 3)
          crossing.add_word(2, make_hit(base + 20, 2048, 15));
        for (int h = 0; h < 8; h++)
          crossing.add_word(stage, make_hit(base - 45 + 5 * h, 2048, 15));
        crossing.add_word(stage, make_hit(base + 20 * (stage - 1), 2048, 15));
        if (stage == 2)
          crossing.add_word(3, make_hit(base + 40, 2048, 15));
      end
      crossings.delete();
      crossings.push_back(crossing);
      stream(crossings);
      wait_answered($sformatf("later head in stage %0d", stage));
      expect_true(crossing.seed_count() == 2 && !crossing.window_loss,
                  $sformatf("later head in stage %0d: the model gives %0d seeds, window loss %0d", stage,
                            crossing.seed_count(), crossing.window_loss));
      for (int w = 0; w < crossing.words.size() && w < 2; w++) begin
        seed_word_t word = crossing.words[w];
        expect_true(word[24:11] == 14'(1124 + 2048 * w) && word[37:25] == 13'd4096 && word[49:38] == 12'd0
                    && word[59:50] == 10'd20 && word[69:60] == 10'd0 && word[74:70] == 5'd0
                    && word[79:75] == 5'd0 && word[10] == 1'b0,
                    $sformatf("later head in stage %0d: seed %0d is %s", stage, w, describe(word)));
      end
    end
  endtask


  // Two dense crossings of 64 hits a layer, sent four lanes together, one word a cycle, to an idle
  // engine. In the first the reads of the three stages follow one another: 47 early keys without a
  // doublet, eight keys B with seven layer-3 records around each (six around the last) and nine
  // keys C with seven layer-4 records around each. In the second, 14 groups of four keys read every
  // layer-2 record, then four late heads walk, seek and score seven records in stage 2 and four more
  // in stage 3. The engine's bound assertions hold both searches to 2N + 40, and the words must
  // match the model; the second gives eight seeds with no loss.
  task automatic window_of_seven(tsu_crossing crossing, int layer, int key, int count);
    for (int d = -3; d < count - 3; d++)
      crossing.add_word(layer, make_hit(key + d, d == 0 ? 2048 : (d % 2 != 0 ? 2348 : 1748), 15));
  endtask

  task automatic seek_pattern(tsu_crossing crossing, int layer, int key);
    for (int j = 0; j < 7; j++)
      crossing.add_word(layer, make_hit(key - 20 + 2 * j, 2048, 15));
    crossing.add_word(layer, make_hit(key - 6, 2048, 15));
    for (int j = -3; j <= 3; j++)
      crossing.add_word(layer, make_hit(key + j, (j % 2 == 0) ? 2048 : 2100, 15));
  endtask

  task automatic dense_cases();
    tsu_crossing crossings [$];
    tsu_crossing chain = new();
    tsu_crossing groups = new();

    write_register(ADDR_TOT_THRESHOLD, 0);
    write_register(ADDR_STAGE1_HALF_WIDTH, 20);
    write_register(ADDR_STAGE1_RATIO, 0);
    write_register(ADDR_Z0_LIMIT, 0);
    write_register(ADDR_STAGE2_HALF_WIDTH, 30);
    write_register(ADDR_STAGE2_RATIO, 0);
    write_register(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    write_register(ADDR_STAGE3_HALF_WIDTH, 30);
    write_register(ADDR_STAGE3_RATIO, 0);
    write_register(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    for (int bin = 0; bin < 16; bin++) begin
      write_register(ADDR_STAGE1_ZWIN + 4 * bin, 32'h0000);
      write_register(ADDR_STAGE2_ZWIN + 4 * bin, 32'h0000);
      write_register(ADDR_STAGE3_ZWIN + 4 * bin, 32'h0000);
    end
    for (int i = 0; i < 47; i++)
      chain.add_word(0, make_hit(100 + 4 * i, 2048, 15));
    for (int j = 0; j < 17; j++)
      chain.add_word(0, make_hit(1000 + 16 * j, 2048, 15));
    for (int i = 0; i < 47; i++)
      chain.add_word(1, make_hit(100 + 4 * i, 4000, 15));
    for (int j = 0; j < 17; j++)
      chain.add_word(1, make_hit(1000 + 16 * j, 2048, 15));
    for (int j = 0; j < 8; j++)
      window_of_seven(chain, 2, 1000 + 16 * j, j < 7 ? 7 : 6);
    for (int j = 8; j < 17; j++)
      chain.add_word(2, make_hit(1000 + 16 * j, 2048, 15));
    chain.add_word(3, make_hit(10, 2048, 15));
    for (int j = 8; j < 17; j++)
      window_of_seven(chain, 3, 1000 + 16 * j, 7);
    crossings.push_back(chain);
    stream(crossings);
    wait_answered("dense chain with no pass");

    write_register(ADDR_Z0_LIMIT, 2047);
    write_register(ADDR_STAGE2_HALF_WIDTH, 200);
    write_register(ADDR_STAGE2_RATIO, 256);
    write_register(ADDR_STAGE2_RESIDUAL_LIMIT, 7);
    write_register(ADDR_STAGE3_HALF_WIDTH, 200);
    write_register(ADDR_STAGE3_RATIO, 256);
    write_register(ADDR_STAGE3_RESIDUAL_LIMIT, 7);
    for (int bin = 0; bin < 16; bin++) begin
      write_register(ADDR_STAGE2_ZWIN + 4 * bin, 32'h7F81);
      write_register(ADDR_STAGE3_ZWIN + 4 * bin, 32'h7F81);
    end
    for (int g = 0; g < 14; g++) begin
      for (int e = 0; e < 4; e++)
        groups.add_word(0, make_hit(100 + 30 * g + 2 * e, 2048, 15));
      groups.add_word(1, make_hit(100 + 30 * g, 4000, 15));
      for (int e = 0; e < 3; e++)
        groups.add_word(1, make_hit(117 + 30 * g + 2 * e, 4000, 15));
    end
    for (int m = 0; m < 8; m++) begin
      groups.add_word(0, make_hit(1100 + 25 * m, 2048, 15));
      groups.add_word(1, make_hit(1100 + 25 * m, 2048, 15));
    end
    for (int m = 0; m < 4; m++)
      seek_pattern(groups, 2, 1100 + 25 * m);
    for (int m = 4; m < 8; m++)
      groups.add_word(2, make_hit(1100 + 25 * m, 2048, 15));
    for (int m = 0; m < 4; m++)
      groups.add_word(3, make_hit(1100 + 25 * m, 2048, 15));
    for (int m = 4; m < 8; m++)
      seek_pattern(groups, 3, 1100 + 25 * m);
    crossings.delete();
    crossings.push_back(groups);
    stream(crossings);
    wait_answered("key groups, then seek after seek");
    expect_true(groups.seed_count() == 8 && !groups.window_loss,
                $sformatf("key groups, then seek after seek: the model gives %0d seeds, window loss %0d",
                          groups.seed_count(), groups.window_loss));
  endtask

  // RUN

  initial begin
    // power-up, then a reset while crossings load, with the crossing 0 to 4 cycles after load_ready rises
    reset_pulse("power-up");
    send_after_reset("power-up", column_crossing(3, 1000, 1500), 0);
    for (int delay = 1; delay <= 4; delay++) begin
      string what = $sformatf("reset while loading (%0d)", delay);
      reset_while_loading(what);
      send_after_reset(what, column_crossing(3, 1000 + 100 * delay, 1500), delay);
    end
    reset_while_loading("reset while loading, first cycle");
    send_after_reset("reset while loading, first cycle", column_crossing(3, 700, 1500), 0);

    // identity configuration: every layer-1 record pairs with its copies
    reset_pulse("reset before the threshold cases");
    repeat (8) @(negedge clk);
    output_ignored = 1'b0;
    write_register(ADDR_Z0_LIMIT, 2047);
    expect_register(ADDR_Z0_LIMIT, "identity configuration");
    threshold_after_apart(0);
    threshold_after_apart(1);
    seek_cases();
    history_cases();
    later_head_cases();
    dense_cases();

    repeat (20) @(negedge clk);
    expect_true(words_seen > 0 && expected.size() == 0, "words left over at the end");
    $display("engine_bench: %0d checks, %0d words, %0d errors", checks, words_seen, errors);
    if (errors == 0) begin
      $display("ENGINE BENCH PASS");
      $finish;
    end
    $display("ENGINE BENCH FAIL");
    $fatal(1, "engine bench: %0d errors", errors);
  end

  initial begin
    #200000;
    $display("ENGINE BENCH FAIL watchdog");
    $fatal(1, "engine bench: watchdog");
  end

endmodule
