  // Lane lateness under which no crossing finds its list buffer busy (Spoleto-TSU plan, section Lane
  // lateness and overflow: a word waits at most the lateness less 116 cycles).
  localparam int NO_WAIT_LATENESS = 116;

  // CROSSING SHAPES

  // 64 single hits a layer, two in each of 32 columns two apart and far apart in z, so the keys run
  // over 124 values of phi2 in pairs. Four places hold at most four clusters of one phi2, so DR-1's 64
  // hits in one column can no longer reach the lists.
  function automatic tsu_crossing colocated_crossing(int phi);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++)
      for (int index = 0; index < 64; index++)
        crossing.add_word(layer, make_hit(phi + 2 * (index / 2), index % 2 == 0 ? 1088 : 2048, 15));
    return crossing;
  endfunction

  // DR-1's 64 hits in one column, 30 rows apart. The first four open the four places and every
  // later hit is lost.
  function automatic tsu_crossing one_column_crossing(int phi);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++)
      for (int index = 0; index < 64; index++)
        crossing.add_word(layer, make_hit(phi, 1088 + 30 * index, 15));
    return crossing;
  endfunction

  // 44 hits spread below the jet, then 20 tracks within a few columns.
  function automatic tsu_crossing jet_crossing(int phi);
    tsu_track tracks [$];
    int words_per_layer [4] = '{64, 64, 64, 64};
    for (int t = 0; t < 20; t++) begin
      int phi0;
      int slope;
      phi0 = phi + random.range(0, 40);
      slope = random.range(-20, 20);
      tracks.push_back(traffic.line_track(phi0, slope, 1));
    end
    return traffic.build(tracks, words_per_layer, 0, phi - 200);
  endfunction

  // Tracks on a grid of keys with no other hit, one seed each. Optionally the first track gets a hit
  // one below TOT_THRESHOLD in its next column on below_layer, and the second one at the threshold on
  // at_layer, so that a wrong threshold in any engine moves a seed.
  function automatic tsu_crossing clean_tracks(int phi0 [$], int slope [$], int words, int below_layer = -1,
                                               int at_layer = -1);
    tsu_track tracks [$];
    int words_per_layer [4];
    int threshold = active_cfg.tot_threshold();
    foreach (phi0[t])
      tracks.push_back(traffic.line_track(phi0[t], slope[t], 1));
    if (below_layer >= 0 && threshold > 0)
      tracks[0].edge_tot[below_layer] = threshold - 1;
    if (at_layer >= 0 && tracks.size() > 1)
      tracks[1].edge_tot[at_layer] = threshold;
    for (int layer = 0; layer < 4; layer++)
      words_per_layer[layer] = words;
    return traffic.build(tracks, words_per_layer);
  endfunction

  function automatic tsu_crossing dense_tracks(int count, int spacing, int max_slope);
    int phi0 [$];
    int slope [$];
    for (int t = 0; t < count; t++) begin
      phi0.push_back(100 + spacing * t + random.range(0, spacing / 4));
      slope.push_back(random.range(-max_slope, max_slope));
    end
    return clean_tracks(phi0, slope, 0);
  endfunction

  // Straight tracks at z 2048 that seed under the reset value of every register.
  function automatic tsu_crossing zero_config_crossing(int lengths [4], int track_count);
    tsu_crossing crossing = new();
    int phi [$];
    for (int t = 0; t < track_count; t++)
      phi.push_back(1000 + 1500 * t + random.range(0, 1000));
    for (int layer = 0; layer < 4; layer++) begin
      logic [31:0] words [$];
      foreach (phi[t])
        words.push_back(make_hit(phi[t], 2048, 15));
      while (words.size() < lengths[layer])
        words.push_back(traffic.noise_hit(0, 8191));
      sort_by_phi(words);
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    end
    crossing.close_lanes();
    return crossing;
  endfunction

  // Tracks sit in the same columns on every layer, so a zero configuration pairs them.
  function automatic tsu_crossing zero_config_random(int max_length);
    int lengths [4];
    int tracks = random.range(0, 3);
    for (int layer = 0; layer < 4; layer++)
      lengths[layer] = random.range(1, max_length);
    return zero_config_crossing(lengths, tracks);
  endfunction

  // A case file holds one hit a line: layer, phi, z and tot in hex.
  task automatic read_case(string name, output tsu_crossing crossing);
    int fields [0:1023];
    for (int index = 0; index < 1024; index++)
      fields[index] = -1;
    $readmemh({"tests/cases/", name, ".hex"}, fields);
    crossing = new();
    for (int index = 0; index + 3 < 1024 && fields[index] >= 0; index += 4)
      crossing.add_word(fields[index], make_hit(fields[index + 1], fields[index + 2], fields[index + 3]));
    if (fields[0] < 0)
      fail($sformatf("case file %s could not be read", name));
    crossing.close_lanes();
  endtask

  function automatic tsu_crossing light_crossing();
    return traffic.physics(10, 6, random.range(1, 4));
  endfunction

  task automatic load_physics(int half_width1 = 220, int half_width2 = 420, int half_width3 = 630);
    tsu_config cfg = new();
    physics_config(cfg, half_width1, half_width2, half_width3);
    load_config(cfg);
  endtask

  task automatic expect_seeds(tsu_crossing crossing, int least, string what);
    if (crossing.seed_count() < least)
      fail($sformatf("%s: the model gives %0d seeds, the case needs %0d", what, crossing.seed_count(), least));
  endtask

  // WORKLOAD

  // One crossing of 64 clean tracks in eight and 15 in the others. The big ones all go to the first
  // engine of the rotation, and the pattern fills the lanes and the seed port to 96%.
  task automatic output_pattern(int count, bit drop_ok);
    load_physics(60, 100, 150);
    for (int k = 0; k < count; k++) begin
      tsu_crossing crossing = dense_tracks(k % 8 == 0 ? 64 : 15, k % 8 == 0 ? 125 : 500, k % 8 == 0 ? 15 : 20);
      send(crossing, 22, drop_ok);
      expect_seeds(crossing, k % 8 == 0 ? 64 : 15, "output pattern");
    end
  endtask

  // Physics traffic first, then the output pattern for 64 rotations. The figure is the worse of the two.
  task automatic test_workload();
    int first [2];
    int last [2];
    real rate [2];
    real slope [2];
    load_physics();
    ready_percent = 95;
    first[0] = next_index();
    for (int k = 0; k < 400; k++) begin
      if (k % 16 == 9)
        send(traffic.physics(64, 0, 8));
      else
        send(traffic.physics(19, 8, random.range(3, 8)));
    end
    last[0] = next_index() - 1;
    wait_drained();

    // the pattern loads the seed port to 96%, so the fitter takes every word
    ready_percent = 100;
    first[1] = next_index();
    output_pattern(512, 0);
    last[1] = next_index() - 1;
    wait_drained();

    rate[0] = sustained_rate("workload, physics traffic", first[0] + 16, last[0]);
    rate[1] = sustained_rate("workload, output pattern", first[1] + 16, last[1]);
    slope[0] = completion_slope(first[0] + 16, last[0]);
    slope[1] = completion_slope(first[1] + 16, last[1]);
    $display("FIGURE cycles_per_crossing %0.2f", rate[0] > rate[1] ? rate[0] : rate[1]);
    $display("FIGURE completion_slope %0.2f", slope[0] > slope[1] ? slope[0] : slope[1]);
    check_counters("workload", max_lateness <= NO_WAIT_LATENESS);
  endtask

  // DENSE WINDOWS

  task automatic test_dr1();
    load_physics();
    for (int k = 0; k < 8; k++)
      send(light_crossing());
    send(colocated_crossing(4000));
    for (int k = 0; k < 7; k++)
      send(light_crossing());
    send(jet_crossing(4000));
    send(colocated_crossing(300));
    send(jet_crossing(7000));
    for (int k = 0; k < 5; k++)
      send(light_crossing());
    send(colocated_crossing(8000));
    begin
      tsu_crossing crossing = one_column_crossing(5000);
      send(crossing);
      if (!crossing.truncated || !crossing.cluster_lost || crossing.lists[0].size() != 4)
        fail($sformatf("dr1: the model keeps %0d records of 64 hits in one column, truncated %0d",
                       crossing.lists[0].size(), crossing.truncated));
    end
    for (int k = 0; k < 7; k++)
      send(traffic.physics(19, 4, 4));
    send(jet_crossing(2500));
    for (int k = 0; k < 12; k++)
      send(light_crossing());
    wait_drained();

    // overfull layers on two engines
    for (int layer = 0; layer < 4; layer++) begin
      tsu_crossing crossing = overfull_crossing(layer, 66 + 4 * layer);
      send(crossing, 120);
      if (!crossing.truncated)
        fail("dr1: the model does not truncate an overfull layer");
      send(light_crossing());
    end
    wait_drained();

    scored_windows();
    close_keys();
    check_counters("dr1", max_lateness <= NO_WAIT_LATENESS);
  endtask

  // SCORED WINDOWS

  // Stages 2 and 3 have ratio 0, so every doublet meets its own layer-3 and layer-4 hits and stage 1
  // alone decides z0, dphi and dz. With narrow set, the extension half-width is below the residual
  // limit, so a record just outside a window would still be compatible. With per_bin set, each z bin of
  // each stage gets its own window, tight or open.
  task automatic load_window_config(int ratio, int z0_limit, int extension_half_width, bit per_bin);
    tsu_config cfg = new();
    logic [15:0] shapes [4] = '{16'h7F81, 16'h01FF, 16'h0200, 16'h00FE};
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 20);
    cfg.write(ADDR_STAGE1_RATIO, 32'(ratio));
    cfg.write(ADDR_Z0_LIMIT, 32'(z0_limit));
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 32'(extension_half_width));
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 32'(extension_half_width));
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    for (int stage = 1; stage <= 3; stage++)
      for (int bin = 0; bin < 16; bin++)
        cfg.write(cfg.zwin_address(stage, bin), {16'h0, per_bin ? shapes[random.range(0, 3)] : shapes[0]});
    load_config(cfg);
  endtask

  // Seven layer-1 hits, each with up to eight layer-2 hits two columns apart in its window. The layer-1
  // z puts z0 - 4096 anywhere within 2000, and the layer-2 z values differ by a few pixels, so the scores
  // nearly tie. The best record is placed at a position that rotates with the candidate, which walks it
  // through every lane of the history. Some layer-1 hits get a partner 40 pixels away in z, in the same
  // or a nearby column, which gives two candidates with equal or close keys.
  function automatic tsu_crossing scored_window_crossing(int turn);
    tsu_crossing crossing = new();
    logic [31:0] words [4][$];
    int phi = random.range(100, 300);
    for (int c = 0; c < 7; c++) begin
      int offset;
      int z;
      int count;
      int best;
      int spread;
      int start;
      offset = random.range(100, 2000);
      if (random.chance(50))
        offset = -offset;
      z = (4096 + offset) / 2;
      count = random.chance(70) ? 8 : random.range(2, 7);
      best = (turn + c) % count;
      spread = random.range(1, 4);
      start = random.range(-7, -6);
      words[0].push_back(make_hit(phi, z, 15));
      if (random.chance(30))
        words[0].push_back(make_hit(phi + random.range(0, 2), z + 40, 15));
      for (int j = 0; j < count; j++) begin
        int shift = random.range(-spread, spread - 1);
        if (j == best || random.chance(10))
          shift = spread;
        // z0 falls as the layer-2 z rises, so the best record lies furthest towards the beam line
        words[1].push_back(make_hit(phi - 8 + 2 * j, z + (offset > 0 ? shift : -shift), 15));
      end
      for (int layer = 2; layer < 4; layer++)
        for (int e = start + 2 * random.range(0, 3); e <= 7; e += 2 * random.range(1, 3))
          words[layer].push_back(make_hit(phi + e, z + random.range(-3, 3), 15));
      phi += random.range(12, 40);
    end
    for (int layer = 0; layer < 4; layer++) begin
      sort_by_phi(words[layer]);
      for (int index = 0; index < words[layer].size(); index++)
        crossing.add_word(layer, words[layer][index]);
    end
    crossing.close_lanes();
    return crossing;
  endfunction

  task automatic scored_windows();
    int ratios [4];
    int limits [4];
    int widths [4];
    int seeds = 0;
    ratios[0] = 768;
    ratios[1] = random.range(512, 1023);
    ratios[2] = random.range(64, 511);
    ratios[3] = random.range(0, 1023);
    limits[0] = 2047;
    limits[1] = 2047;
    limits[2] = random.range(1200, 2047);
    limits[3] = random.range(600, 2047);
    widths[0] = 16;
    widths[1] = 6;
    widths[2] = 16;
    widths[3] = random.range(4, 16);
    for (int round = 0; round < 4; round++) begin
      load_window_config(ratios[round], limits[round], widths[round], round >= 2);
      for (int k = 0; k < 16; k++) begin
        tsu_crossing crossing = scored_window_crossing(16 * round + k);
        send(crossing, 64);
        seeds += crossing.seed_count();
      end
      wait_drained();
      $display("dr1: scored windows, round %0d, %0d seeds so far", round, seeds);
    end
    if (seeds < 300)
      fail($sformatf("dr1: the scored windows give only %0d seeds", seeds));
  endtask

  // Pairs of layer-1 hits in the same or the next column, 40 pixels apart in z. Tight stage-3 z windows
  // let only the first of a pair seed from the layer-4 hits inside the window. The layer-4 hit five
  // columns on, at the second hit's z, lies just outside the window but within the residual limit, so
  // the second of the pair must not seed from it either.
  function automatic tsu_crossing close_key_crossing();
    tsu_crossing crossing = new();
    logic [31:0] words [4][$];
    int phi = random.range(100, 300);
    for (int c = 0; c < 7; c++) begin
      int z = 2048 + random.range(-100, 100);
      int partner = z + 40;
      words[0].push_back(make_hit(phi, z, 15));
      words[0].push_back(make_hit(phi + random.range(0, 1), partner, 15));
      words[1].push_back(make_hit(phi - 2, z, 15));
      words[1].push_back(make_hit(phi + 2, partner, 15));
      words[2].push_back(make_hit(phi - 1, z, 15));
      words[2].push_back(make_hit(phi + 1, partner, 15));
      for (int e = -3; e <= 3; e += 2)
        words[3].push_back(make_hit(phi + e, z, 15));
      words[3].push_back(make_hit(phi + 5, partner, 15));
      phi += random.range(12, 40);
    end
    for (int layer = 0; layer < 4; layer++) begin
      sort_by_phi(words[layer]);
      for (int index = 0; index < words[layer].size(); index++)
        crossing.add_word(layer, words[layer][index]);
    end
    crossing.close_lanes();
    return crossing;
  endfunction

  task automatic close_keys();
    tsu_config cfg = new();
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 20);
    cfg.write(ADDR_STAGE1_RATIO, 768);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 16);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 6);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    for (int bin = 0; bin < 16; bin++) begin
      cfg.write(cfg.zwin_address(1, bin), 32'h0000_7F81);
      cfg.write(cfg.zwin_address(2, bin), 32'h0000_7F81);
      cfg.write(cfg.zwin_address(3, bin), 32'h0000_01FF);
    end
    load_config(cfg);
    ready_percent = 70;
    for (int k = 0; k < 16; k++) begin
      tsu_crossing crossing = close_key_crossing();
      send(crossing, 40);
      if (crossing.seed_count() != 7 || crossing.triplets.size() != 14)
        fail($sformatf("dr1: the model gives %0d triplets and %0d seeds for seven close pairs", crossing.triplets.size(),
                       crossing.seed_count()));
    end
    wait_drained();
    ready_percent = 100;
  endtask

  // More than 64 clusters on one layer, and clusters that grow downwards in z.
  function automatic tsu_crossing overfull_crossing(int layer, int clusters);
    tsu_crossing crossing = new();
    for (int l = 0; l < 4; l++) begin
      int count = l == layer ? clusters : 20;
      for (int index = 0; index < count; index++) begin
        int phi = 100 + 90 * index;
        int z = 2048 + 3 * index;
        crossing.add_word(l, make_hit(phi, z, 15));
        if (index % 4 == 1) begin
          crossing.add_word(l, make_hit(phi, z - 1, 15));
          crossing.add_word(l, make_hit(phi + 1, z - 2, 15));
        end
      end
    end
    crossing.close_lanes();
    return crossing;
  endfunction

  // SPARSE TRACKS

  function automatic tsu_crossing without_layer(tsu_crossing source, int layer);
    tsu_crossing crossing = new();
    for (int l = 0; l < 4; l++)
      if (l != layer)
        for (int index = 0; index < source.word_count(l); index++)
          crossing.add_word(l, source.lane_words[l][index]);
    crossing.close_lanes();
    return crossing;
  endfunction

  task automatic test_dr2();
    tsu_crossing full [$];
    load_physics(130, 300, 420);
    for (int k = 0; k < 40; k++) begin
      int phi0 [$];
      int slope [$];
      tsu_crossing crossing;
      phi0.push_back(2500);
      slope.push_back(25);
      phi0.push_back(3000);
      slope.push_back(random.range(-60, 60));
      for (int t = 0; t < 20; t++) begin
        int spread = t < 6 ? 100 + 330 * t : 3400 + 330 * (t - 6);
        phi0.push_back(spread + random.range(0, 40));
        slope.push_back(random.range(-60, 60));
      end
      phi0.sort();
      crossing = clean_tracks(phi0, slope, 22, k % 4, (k + 2) % 4);
      send(crossing);
      expect_seeds(crossing, 22, "dr2");
    end

    // The crossings are repeated in the same engines and list buffers, 16 crossings apart, with layer 2,
    // then 3, then 4 empty. The search must not read the records that the buffer still holds.
    for (int k = 0; k < 16; k++) begin
      int phi0 [$];
      int slope [$];
      for (int t = 0; t < 12; t++) begin
        phi0.push_back(200 + 640 * t + random.range(0, 100));
        slope.push_back(random.range(-60, 60));
      end
      full.push_back(clean_tracks(phi0, slope, 0));
      send(full[k]);
      expect_seeds(full[k], 12, "dr2 full crossing");
    end
    for (int layer = 1; layer < 4; layer++)
      for (int k = 0; k < 16; k++) begin
        tsu_crossing crossing = without_layer(full[k], layer);
        send(crossing);
        if (crossing.seed_count() != 0 || (layer > 1 && crossing.doublets.size() == 0))
          fail($sformatf("dr2: the model gives %0d seeds and %0d doublets without layer %0d", crossing.seed_count(),
                         crossing.doublets.size(), layer + 1));
      end
    wait_drained();
    check_counters("dr2", max_lateness <= NO_WAIT_LATENESS);
  endtask

  // CORE RESET AT EVERY OFFSET

  // The pairing and numbers of the next 50 crossings after each release, as DR-3's case asks.
  localparam int RESTART_CROSSINGS = 50;

  task automatic test_dr3();
    number_stride = 7;
    for (int offset = 0; offset < 22; offset++) begin
      int lengths [4];
      int boundary;
      // set one by one, because the simulator loses function calls inside an array literal
      lengths[0] = 30;
      for (int lane = 1; lane < 4; lane++)
        lengths[lane] = random.range(1, 4);
      for (int k = 0; k < 3; k++)
        send(zero_config_random(30));
      send(zero_config_crossing(lengths, 1));
      boundary = next_slot - 22;
      while (cycle < boundary + 10)
        @(posedge clk);

      // release so that the next slot boundary lies offset cycles later
      core_reset_begin(CORE_RESET_CYCLES + (22 - (CORE_RESET_CYCLES + 10 + offset) % 22) % 22);
      next_slot = reset_release + offset;
      for (int k = 0; k < RESTART_CROSSINGS; k++)
        send(zero_config_random(36));
      core_reset_end();
      wait_drained();
      if (completed < RESTART_CROSSINGS * (offset + 1))
        fail($sformatf("dr3: offset %0d, only %0d crossings completed", offset, completed));
    end
    check_counters("dr3", 0);
  endtask

  // OUTPUT STALL

  // With dense set, eight crossings of 64 seeds first fill the output queues of all engines.
  task automatic stall_phase(bit with_hits, int stalled = 40, bit dense = 0);
    ready_low_cycles = stalled * 22;
    for (int k = 0; k < stalled; k++)
      if (dense && k < 8)
        send(dense_tracks(64, 125, 15), 22, 1);
      else
        send(with_hits ? traffic.physics(22, 0, 6) : traffic.empty_crossing(), 22, 1);
    for (int k = 0; k < 16; k++)
      send(traffic.physics(19, 6, 5), 22, 1);
    if (dense)
      wait_drained(40000);
    for (int k = 0; k < 24; k++)
      send(traffic.physics(19, 6, 5));
    wait_drained(40000);
  endtask

  task automatic test_dr4();
    number_stride = 5;
    lost_ok = 1;
    load_physics();
    stall_phase(0);
    $display("dr4: empty crossings, %0d dropped and %0d lost so far", dropped_seen, lost_seen);
    stall_phase(1);
    $display("dr4: crossings of 22 hits, %0d dropped and %0d lost so far", dropped_seen, lost_seen);

    // long enough to fill the crossing-number queue behind the full list buffers
    stall_phase(0, 100, 1);
    $display("dr4: long stall, %0d dropped and %0d lost so far", dropped_seen, lost_seen);
    if (lost_seen == 0)
      fail("dr4: the long stall lost no crossing number");
    check_counters("dr4", 0);
  endtask

  // SEARCH BOUND

  task automatic test_dr5();
    tsu_crossing crossing;
    load_physics();
    for (int round = 0; round < 2; round++) begin
      send(traffic.physics(64, 0, 12));
      for (int k = 0; k < 7; k++)
        send(traffic.empty_crossing());
      send(light_crossing());
      for (int k = 0; k < 7; k++)
        send(light_crossing());
    end
    for (int round = 0; round < 4; round++) begin
      crossing = dense_tracks(15, 480, 60);
      send(crossing);
      expect_seeds(crossing, 14, "dr5 22-hit crossing");
      crossing = dense_tracks(64, 125, 20);
      send(crossing);
      expect_seeds(crossing, 14, "dr5 64-hit crossing");
      crossing = dense_tracks(15, 480, 60);
      send(crossing);
      expect_seeds(crossing, 14, "dr5 22-hit crossing");
      for (int k = 0; k < 3; k++)
        send(light_crossing());
    end
    for (int k = 0; k < 10; k++)
      send(light_crossing());
    wait_drained();
    check_counters("dr5", max_lateness <= NO_WAIT_LATENESS);
  endtask

  // LATE LANES

  task automatic test_dr6();
    int burst_end;
    load_physics();
    for (int k = 0; k < 8; k++)
      send(light_crossing());
    for (int k = 0; k < 8; k++)
      send(traffic.physics(64, 0, 8), 22, 1);
    for (int k = 0; k < 15; k++)
      send(traffic.empty_crossing(), 22, 1);
    for (int k = 0; k < 16; k++)
      send(light_crossing(), 22, 1);
    for (int k = 0; k < 16; k++)
      send(light_crossing());
    wait_drained();
    $display("dr6: %0d crossings dropped holding %0d lane words, %0d truncated, largest lateness %0d cycles",
             dropped_seen, words_in_dropped, truncated_seen, max_lateness);
    check_counters("dr6", 0);
  endtask

  // RESIDUAL LIMITS

  // The first track of each crossing has its layer-3 or layer-4 record moved by a number of half-pixels,
  // on both sides of the residual limits (12 at layer 3, 15 at layer 4).
  task automatic test_dr8();
    int layers [$] = '{3, 3, 3, 3, 3, 3, 3, 2, 2, 2, 2};
    int shifts [$] = '{40, 14, 16, 15, -15, 17, -16, 12, 13, -12, -13};
    bit seeded [$] = '{0, 1, 0, 1, 1, 0, 0, 1, 0, 1, 0};
    load_physics();
    for (int k = 0; k < 33; k++) begin
      tsu_track tracks [$];
      int words_per_layer [4] = '{0, 0, 0, 0};
      tsu_crossing crossing;
      int variant = k % layers.size();
      int layer = layers[variant];
      int shift = shifts[variant];
      for (int t = 0; t < 6; t++) begin
        int phi0;
        int slope;
        phi0 = 300 + 1200 * t + random.range(0, 200);
        slope = random.range(-60, 60);
        tracks.push_back(traffic.line_track(phi0, slope, 0));
      end

      // an odd shift is a two-pixel cluster whose phi2 is one above twice its first column
      if (shift % 2 == 0) begin
        tracks[0].phi[layer] += shift / 2;
      end else begin
        tracks[0].phi[layer] += (shift - 1) / 2;
        tracks[0].width[layer] = 2;
      end
      crossing = traffic.build(tracks, words_per_layer);
      send(crossing);
      if (crossing.seed_count() != (seeded[variant] ? 6 : 5))
        fail($sformatf("dr8: the model gives %0d seeds for a layer-%0d record %0d half-pixels off", crossing.seed_count(),
                       layer + 1, shift));
    end
    wait_drained();
    z_window_edges();
    wait_drained();
    check_counters("dr8", max_lateness <= NO_WAIT_LATENESS);
  endtask

  // Stage 2 and 3 z windows from -2 to 16 (zres from -8 to 64 half-pixels), with the first track's
  // layer-3 or layer-4 hit moved in z by whole pixels to both sides of each edge. A clean track has zres
  // 0, so a move of d pixels gives zres 2d.
  task automatic z_window_edges();
    tsu_config cfg = new();
    int layers [$] = '{2, 2, 2, 2, 3, 3, 3, 3, 3, 3};
    int shifts [$] = '{32, 33, -4, -5, 32, 33, 9, -1, -4, -5};
    bit seeded [$] = '{1, 0, 1, 0, 1, 0, 1, 1, 1, 0};
    physics_config(cfg, 220, 420, 630);
    for (int bin = 0; bin < 16; bin++) begin
      cfg.write(cfg.zwin_address(2, bin), {16'h0, 8'(16), 8'(-2)});
      cfg.write(cfg.zwin_address(3, bin), {16'h0, 8'(16), 8'(-2)});
    end
    load_config(cfg);
    for (int k = 0; k < 20; k++) begin
      tsu_track tracks [$];
      int words_per_layer [4] = '{0, 0, 0, 0};
      tsu_crossing crossing;
      int variant = k % layers.size();
      for (int t = 0; t < 6; t++) begin
        int phi0;
        int slope;
        phi0 = 300 + 1200 * t + random.range(0, 200);
        slope = random.range(-60, 60);
        tracks.push_back(traffic.line_track(phi0, slope, 0));
      end
      tracks[0].z[layers[variant]] += shifts[variant];
      crossing = traffic.build(tracks, words_per_layer);
      send(crossing);
      if (crossing.seed_count() != (seeded[variant] ? 6 : 5))
        fail($sformatf("dr8: the model gives %0d seeds for a layer-%0d hit %0d pixels off in z", crossing.seed_count(),
                       layers[variant] + 1, shifts[variant]));
    end
  endtask

  // FURTHER CASES

  function automatic tsu_crossing late_doublet_crossing();
    tsu_crossing crossing = new();
    for (int i = 0; i < 64; i++)
      crossing.add_word(0, make_hit(500 + 5 * i, 2048, 15));
    for (int m = 0; m < 48; m++)
      crossing.add_word(1, make_hit(10 * m, 2048, 15));
    for (int j = 0; j < 16; j++)
      crossing.add_word(1, make_hit(508 + 20 * j, 2048, 15));
    for (int i = 0; i < 64; i++)
      crossing.add_word(2, make_hit(502 + 5 * i, 2048, 15));
    for (int i = 0; i < 64; i++)
      crossing.add_word(3, make_hit(502 + 5 * i, 2048, 15));
    return crossing;
  endfunction

  task automatic late_doublets();
    tsu_config cfg = new();
    tsu_crossing crossing;
    int first;
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 20);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 30);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 30);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    load_config(cfg);
    for (int k = 0; k < 4; k++) begin
      crossing = late_doublet_crossing();
      send(crossing);
    end
    $display("review: late doublets, the model gives %0d seeds", crossing.seed_count());
    first = next_index();
    for (int variant = 0; variant < 4; variant++)
      for (int k = 0; k < 2; k++)
        send(late_doublet_drain(variant));
    wait_drained();
    for (int index = first; index < next_index(); index++)
      report_span(index, $sformatf("late doublets, drain variant %0d", (index - first) / 2));
  endtask

  // Cycles from the crossing's last lane word at the engine port to its closing word at the seed port,
  // against the engine's bound of 2N + 40. The span also holds the seed path from the engine to the pins,
  // so it lies a few cycles above the search time that the engine's own assertion holds to the bound.
  task automatic report_span(int index, string what);
    int records = 0;
    int span = sent_close[index] - sent_last_word[index] - LANE_TO_ENGINE;
    for (int layer = 0; layer < 4; layer++)
      if (sent[index].lists[layer].size() > records)
        records = sent[index].lists[layer].size();
    $display("review: %s, crossing %0d: N = %0d, %0d cycles from the last lane word to the closing word, bound %0d",
             what, index, records, span, 2 * records + 40);
  endtask

  // The late doublets with records left to write at a lane's last word (DR-17, DR-29): layer 4 ends on
  // four single hits in one column (two cycles of drain), layers 3 and 4 end on DR-19's long cluster
  // through column 912 (eight records left, six cycles), layer 1 ends on four single hits in one column,
  // or layer 4 alone ends on the long cluster.
  function automatic tsu_crossing late_doublet_drain(int variant);
    tsu_crossing crossing = new();
    for (int i = 0; i < 64; i++)
      if (variant != 2 || i < 60)
        crossing.add_word(0, make_hit(500 + 5 * i, 2048, 15));
    if (variant == 2)
      for (int z = 0; z < 4; z++)
        crossing.add_word(0, make_hit(800, 2048 + 100 * z, 15));
    for (int m = 0; m < 48; m++)
      crossing.add_word(1, make_hit(10 * m, 2048, 15));
    for (int j = 0; j < 16; j++)
      crossing.add_word(1, make_hit(508 + 20 * j, 2048, 15));
    for (int layer = 2; layer < 4; layer++) begin
      bit long_end = variant == 1 || (variant == 3 && layer == 3);
      int count = long_end ? 38 : (variant == 0 && layer == 3 ? 60 : 64);
      for (int i = 0; i < count; i++)
        crossing.add_word(layer, make_hit(502 + 5 * i, 2048, 15));
      if (long_end)
        add_long_cluster(crossing, layer, 900, 912);
      if (variant == 0 && layer == 3)
        for (int z = 0; z < 4; z++)
          crossing.add_word(layer, make_hit(830, 2048 + 100 * z, 15));
    end
    return crossing;
  endfunction

  // LINK NUMBERING

  // Clean tracks, one seed each, spread over the sensor.
  function automatic tsu_crossing clean_crossing(int tracks);
    return dense_tracks(tracks, tracks > 16 ? 8000 / tracks : 500, 15);
  endfunction

  function automatic tsu_crossing copy_lanes(tsu_crossing source);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++)
      for (int index = 0; index < source.word_count(layer); index++)
        crossing.add_word(layer, source.lane_words[layer][index]);
    return crossing;
  endfunction

  // Sends the crossings from an index that is a multiple of 16, so that every pass uses the same engines
  // and list buffers, numbered from 0 in steps of stride. Returns, for each crossing, the cycles from its
  // slot to its closing word and the lateness of its first lane words.
  task automatic numbered_pass(tsu_crossing crossings [$], int stride, output int spans [$], output int lateness);
    int first;
    while ((since_reset + schedule.size()) % 16 != 0)
      send(traffic.empty_crossing());
    wait_drained();
    number_next = 0;
    number_stride = stride;
    first = next_index();
    foreach (crossings[k])
      send(copy_lanes(crossings[k]));
    number_stride = 1;
    wait_drained();
    spans.delete();
    lateness = 0;
    for (int index = first; index < first + crossings.size(); index++) begin
      spans.push_back(sent_state[index] == CLOSED ? sent_close[index] - sent_slot[index] : -1);
      if (sent_lateness[index] > lateness)
        lateness = sent_lateness[index];
    end
  endtask

  // The DR-23 sequence, once with numbers counting up and once counting down (crossing k carries -k mod
  // 256). The merge order must not depend on the numbers, so every crossing must close in the same cycle
  // of its slot in both passes, with no drop.
  task automatic link_numbering();
    int tracks [24] = '{11, 11, 1, 17, 6, 64, 64, 64, 15, 18, 12, 19, 2, 2, 8, 15, 19, 10, 9, 6, 17, 12, 64, 17};
    tsu_crossing crossings [$];
    int up [$];
    int down [$];
    int up_lateness;
    int down_lateness;
    int differ = 0;
    int longest = 0;
    load_physics(60, 100, 150);
    ready_percent = 100;
    foreach (tracks[k]) begin
      tsu_crossing crossing = clean_crossing(tracks[k]);
      crossing.evaluate(active_cfg);
      expect_seeds(crossing, tracks[k], "review: link numbering");
      crossings.push_back(crossing);
    end
    numbered_pass(crossings, 1, up, up_lateness);
    numbered_pass(crossings, -1, down, down_lateness);
    foreach (up[k]) begin
      if (up[k] != down[k])
        differ++;
      if (down[k] > longest)
        longest = down[k];
    end
    $display("review: DR-23 sequence, largest lateness %0d cycles counting up and %0d counting down, slot to close at most %0d cycles",
             up_lateness, down_lateness, longest);
    if (differ != 0)
      fail($sformatf("review: %0d of %0d crossings of the DR-23 sequence close at another cycle when numbers count down",
                     differ, up.size()));
  endtask

  // The DR-24 pattern: three 64-hit crossings and six of one hit in every nine, 22 hits a crossing on
  // average and a lateness of 126 cycles, with the search-bound assertions active and no drop allowed.
  task automatic period_nine();
    int first = next_index();
    int lateness = 0;
    int longest = 0;
    load_physics(60, 100, 150);
    ready_percent = 100;
    for (int k = 0; k < 72; k++) begin
      tsu_crossing crossing = clean_crossing(k % 9 < 3 ? 64 : 1);
      send(crossing);
      expect_seeds(crossing, k % 9 < 3 ? 64 : 1, "review: period nine");
    end
    wait_drained();
    for (int index = first; index < next_index(); index++) begin
      if (sent_lateness[index] > lateness)
        lateness = sent_lateness[index];
      if (sent[index].words.size() == 64 && sent_close[index] - sent_last_word[index] - LANE_TO_ENGINE > longest)
        longest = sent_close[index] - sent_last_word[index] - LANE_TO_ENGINE;
    end
    $display("review: DR-24 pattern, largest lateness %0d cycles, a 64-hit crossing closes at most %0d cycles after its last lane word at the engine",
             lateness, longest);
  endtask

  // Stage 3 with a key window of 100 around the key and the extrapolation 80 above it. The case file holds
  // eight layer-4 records near the key and the exact match at the extrapolation.
  task automatic load_window_test_config(int stage2_half_width = 100);
    tsu_config cfg = new();
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, stage2_half_width);
    cfg.write(ADDR_STAGE2_RATIO, 256);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE3_RATIO, 256);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    load_config(cfg);
  endtask

  // Key 1000 and extrapolation 1080 at every layer, and on layer 4 eight records from 1066 to 1094, all
  // inside the scoring window, one more than the cap. With stopped set the first seven have a z that no
  // window takes, so the crossing gives no seed and its empty word carries the loss.
  function automatic tsu_crossing full_window_crossing(bit stopped);
    tsu_crossing crossing = new();
    crossing.add_word(0, make_hit(500, 2048, 15));
    crossing.add_word(1, make_hit(540, 2048, 15));
    crossing.add_word(2, make_hit(540, 2048, 15));
    for (int j = 0; j < 8; j++)
      crossing.add_word(3, make_hit(533 + 2 * j, stopped && j < 7 ? 2060 : 2048, 15));
    return crossing;
  endfunction

  // Four candidates with keys 1000 to 1012 whose layer-2 records at 1060, 1070, 1080 and 1002 set the
  // extrapolation of stages 2 and 3 (ratios of 256). In stage 3 the first two push nine records into
  // the history, which evicts the filler at 1000. The third candidate scores from the history alone and
  // pushes nothing, so the fourth reaches the head some cycles after the eviction, with its window from
  // 987 to 1017. Its history loss is the only one that marks the crossing.
  function automatic tsu_crossing history_loss_crossing();
    tsu_crossing crossing = new();
    int phi [4] = '{530, 535, 540, 501};
    int z [4] = '{2048, 2052, 2060, 2068};
    int filler [7] = '{500, 510, 515, 520, 541, 542, 550};
    for (int c = 0; c < 4; c++)
      crossing.add_word(0, make_hit(500 + 2 * c, c == 3 ? 2058 : 2048 + 2 * c + (c == 2 ? 2 : 0), 15));
    for (int layer = 1; layer < 4; layer++) begin
      logic [31:0] words [$];
      for (int c = 0; c < 4; c++)
        if (layer < 3 || c < 3)
          words.push_back(make_hit(phi[c], z[c], 15));
      if (layer == 3)
        for (int f = 0; f < 7; f++)
          words.push_back(make_hit(filler[f], 3000 + 10 * f, 15));
      sort_by_phi(words);
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    end
    return crossing;
  endfunction

  task automatic history_loss();
    tsu_config cfg = new();
    for (int bin = 0; bin < 16; bin++)
      for (int stage = 1; stage <= 3; stage++)
        cfg.write(cfg.zwin_address(stage, bin), 32'h0000_7F81);
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE1_RATIO, 256);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE2_RATIO, 256);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE3_RATIO, 256);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    load_config(cfg);

    // once on every engine
    for (int k = 0; k < 8; k++) begin
      tsu_crossing crossing = history_loss_crossing();
      send(crossing);
      if (!crossing.window_loss || crossing.seed_count() != 3 || crossing.words[0][10] || !crossing.words[2][10])
        fail($sformatf("review: the stage-3 history loss gives %0d seeds and window loss %0d", crossing.seed_count(),
                       crossing.window_loss));
    end
    wait_drained();
  endtask

  // Stages 2 and 3 with ratio 0, so each window is its key plus or minus 15. In the given stage the first
  // candidate (key 1000) scores seven records from 990 to 1002 and retires on 1016. The second (key 1004)
  // finds the same seven in its history, so its count is at the cap when it reaches the head, and 1016
  // ends it with loss. The other extension stage sees one record at 1002.
  task automatic cap_at_head(int stage);
    tsu_config cfg = new();
    for (int bin = 0; bin < 16; bin++)
      for (int stage = 1; stage <= 3; stage++)
        cfg.write(cfg.zwin_address(stage, bin), 32'h0000_7F81);
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 100);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    load_config(cfg);
    for (int k = 0; k < 8; k++) begin
      tsu_crossing crossing = new();
      crossing.add_word(0, make_hit(500, 2048, 15));
      crossing.add_word(0, make_hit(502, 2048, 15));
      crossing.add_word(1, make_hit(501, 2048, 15));
      for (int layer = 2; layer < 4; layer++)
        if (layer == stage) begin
          for (int j = 0; j < 7; j++)
            crossing.add_word(layer, make_hit(495 + j, j % 2 == 0 ? 2048 : 2052, 15));
          crossing.add_word(layer, make_hit(508, 2048, 15));
        end else begin
          crossing.add_word(layer, make_hit(501, 2048, 15));
        end
      send(crossing);
      if (!crossing.window_loss || !crossing.words[crossing.words.size() - 1][10])
        fail($sformatf("review: a count at the cap at the head of stage %0d gives window loss %0d", stage,
                       crossing.window_loss));
    end
    wait_drained();
  endtask

  task automatic window_beyond_cap();
    tsu_crossing crossing;
    load_window_test_config();

    // The exact match beyond eight records that lie below the scoring window. Stage 3 jumps over them to
    // the bucket edge at 1024, so the crossing gives the seed with res4 = 0 and no loss.
    read_case("window_beyond_cap", crossing);
    send(crossing);
    if (crossing.seed_count() != 1 || crossing.window_loss || crossing.words[0][10] || crossing.words[0][9]
        || crossing.words[0][24:11] != 14'd1000 || crossing.words[0][79:75] != 5'd0)
      fail($sformatf("review: the exact match beyond the cap gives %0d seeds, window loss %0d and %s",
                     crossing.seed_count(), crossing.window_loss, describe(crossing.words[0])));

    // windows that still hold more records than the cap
    for (int stopped = 0; stopped < 2; stopped++) begin
      crossing = full_window_crossing(stopped);
      send(crossing);
      if (!crossing.window_loss || !crossing.words[crossing.words.size() - 1][10] || crossing.seed_count() != 1 - stopped)
        fail($sformatf("review: a full window gives %0d seeds, window loss %0d and last word %s", crossing.seed_count(),
                       crossing.window_loss, describe(crossing.words[crossing.words.size() - 1])));
    end
    wait_drained();
  endtask

  // Seven records below lo and at or above klo lie ahead of the exact match at pe, from klo up to the
  // bucket edge at 1024 or between the edge and lo, on layer 4 for stage 3 or on layer 3 for stage 2.
  // Counted against the cap they would end the head before the match. The track has key key, dphi 20,
  // dz 0 and zero residuals (ratios of 512 and 1024).
  function automatic tsu_crossing cap_before_match_crossing(int stage, bit above_edge, output int key);
    tsu_crossing crossing = new();
    int below [7] = '{460, 465, 470, 475, 480, 485, 490};
    int above [7] = '{515, 517, 520, 522, 525, 527, 530};
    int phi = stage == 2 && above_edge ? 530 : 500;
    key = 2 * phi;
    crossing.add_word(0, make_hit(phi, 2048, 15));
    crossing.add_word(1, make_hit(phi + 10, 2048, 15));
    for (int layer = 2; layer < 4; layer++) begin
      if (layer == stage)
        for (int j = 0; j < 7; j++)
          crossing.add_word(layer, make_hit(above_edge ? above[j] : below[j], 2048, 15));
      crossing.add_word(layer, make_hit(phi + 10 * (layer == 2 ? 2 : 4), 2048, 15));
    end
    return crossing;
  endfunction

  // The model's words are checked against the seed by hand, and the design is then held to that seed.
  task automatic cap_before_match();
    tsu_config cfg = new();
    for (int bin = 0; bin < 16; bin++)
      for (int stage = 1; stage <= 3; stage++)
        cfg.write(cfg.zwin_address(stage, bin), 32'h0000_7F81);
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 20);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE2_RATIO, 512);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE3_RATIO, 1024);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    load_config(cfg);

    // once on every engine
    for (int shape = 0; shape < 4; shape++)
      for (int k = 0; k < 8; k++) begin
        int stage = shape < 2 ? 3 : 2;
        bit above_edge = shape % 2;
        int key;
        tsu_crossing crossing = cap_before_match_crossing(stage, above_edge, key);
        candidate_t track = '0;
        seed_word_t seed;
        send(crossing);
        track.p1 = key;
        track.z1 = 4096;
        track.dphi = 20;
        seed = pack_seed(track);
        seed[7:0] = crossing.number;
        seed[8] = 1'b1;
        if (k == 0 && (crossing.words.size() != 1 || crossing.words[0] !== seed))
          fail($sformatf("review: stage %0d, seven records %s the bucket edge before the match: the model gives %0d words\n    expected %s\n    model    %s",
                         stage, above_edge ? "above" : "below", crossing.words.size(), describe(seed),
                         describe(crossing.words[0])));
        crossing.words.delete();
        crossing.words.push_back(seed);
        crossing.window_loss = 0;
      end
    wait_drained();
  endtask

  // Stage 2 with its window in bucket 19, which starts at 9728. Eight layer-3 records from 9610 to 9680
  // lie below the edge, the exact match at 9780 is the first record above it, at position 8, and two or
  // three more lie above the window. The jump lands on the match only if entry 19 of the index reads 8.
  // The third record above ends the layer-3 lane one cycle later, so the search reads the entry one
  // cycle later after its write.
  function automatic tsu_crossing far_bucket_crossing(int above = 2);
    tsu_crossing crossing = new();
    crossing.add_word(0, make_hit(4850, 2048, 15));
    crossing.add_word(1, make_hit(4890, 2048, 15));
    for (int j = 0; j < 8; j++)
      crossing.add_word(2, make_hit(4805 + 5 * j, 2048, 15));
    crossing.add_word(2, make_hit(4890, 2048, 15));
    for (int j = 0; j < above; j++)
      crossing.add_word(2, make_hit(4925 + 5 * j, 2048, 15));
    crossing.add_word(3, make_hit(4890, 2048, 15));
    return crossing;
  endfunction

  // Key 2100 and extrapolation 2180 with a stage-2 half-width of 1200. With primed set the layer-3 list
  // holds the match alone, in bucket 4. Otherwise it holds eight records from 910 to 980, all in bucket 1,
  // so the head's bucket lies past the list's last one and the jump goes to the list end.
  function automatic tsu_crossing past_last_bucket_crossing(bit primed);
    tsu_crossing crossing = new();
    crossing.add_word(0, make_hit(1050, 2048, 15));
    crossing.add_word(1, make_hit(1090, 2048, 15));
    if (primed)
      crossing.add_word(2, make_hit(1090, 2048, 15));
    else
      for (int j = 0; j < 8; j++)
        crossing.add_word(2, make_hit(455 + 5 * j, 2048, 15));
    crossing.add_word(3, make_hit(1090, 2048, 15));
    return crossing;
  endfunction

  task automatic jump_index();
    tsu_crossing crossing;
    load_window_test_config();

    // twice on every engine, so both buffers, in both read phases
    for (int k = 0; k < 32; k++) begin
      crossing = far_bucket_crossing(k < 16 ? 2 : 3);
      send(crossing);
      if (crossing.seed_count() != 1 || crossing.window_loss || crossing.words[0][74:70] != 5'd0)
        fail($sformatf("review: the stage-2 jump in bucket 19 gives %0d seeds, window loss %0d and %s",
                       crossing.seed_count(), crossing.window_loss, describe(crossing.words[0])));
    end
    wait_drained();

    // An index entry past the last record's bucket is stale. The primed crossings leave entry 4 of both
    // buffers of every engine at 0, which would hold the head back from the jump and end it on the cap.
    load_window_test_config(1200);
    for (int k = 0; k < 32; k++) begin
      crossing = past_last_bucket_crossing(k < 16);
      send(crossing);
      if (crossing.seed_count() != (k < 16 ? 1 : 0) || crossing.window_loss || crossing.words[0][10])
        fail($sformatf("review: the jump past the last bucket gives %0d seeds, window loss %0d and %s",
                       crossing.seed_count(), crossing.window_loss, describe(crossing.words[0])));
    end
    wait_drained();
  endtask

  // Stage 3 while the seed port is held. Straight tracks 210 apart in phi2 come first and fill the output
  // path. Then a head with key 12250 and window 12315 to 12345 scores seven layer-4 records from 12316 to
  // 12340 and reaches the cap on 12344.
  function automatic tsu_crossing stalled_cap_crossing(int tracks);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++)
      for (int t = 0; t < tracks; t++)
        crossing.add_word(layer, make_hit(100 + 105 * t, 2048, 15));
    crossing.add_word(0, make_hit(6125, 2048, 15));
    crossing.add_word(1, make_hit(6165, 2048, 15));
    crossing.add_word(2, make_hit(6165, 2048, 15));
    for (int j = 0; j < 7; j++)
      crossing.add_word(3, make_hit(6158 + 2 * j, 2060, 15));
    crossing.add_word(3, make_hit(6172, 2048, 15));
    return crossing;
  endfunction

  // The head must keep its pointer on 12344 while it waits for room, and retire on the cap with loss.
  // The seven records have a z that no window takes, so only the record at 12344 would match.
  // It waits there only when the tracks before it just fill the output path, which takes 24 of them at
  // this revision, so a range around that is swept.
  localparam int STALLED_CAP_FIRST = 20;
  localparam int STALLED_CAP_LAST = 28;

  task automatic stalled_cap();
    load_window_test_config();
    for (int tracks = STALLED_CAP_FIRST; tracks <= STALLED_CAP_LAST; tracks++) begin
      tsu_crossing crossing = stalled_cap_crossing(tracks);
      send(crossing);
      ready_low_cycles = 400;
      if (crossing.seed_count() != tracks || !crossing.window_loss)
        fail($sformatf("review: the model gives %0d seeds and window loss %0d for the held cap with %0d tracks",
                       crossing.seed_count(), crossing.window_loss, tracks));
      wait_drained();
    end
  endtask

  // The two particles of DR-14 through columns 100 and 101 at z 50 and 200 (and again at z 2000 and
  // 2150, where they seed), in all four orders within the two columns. Every layer must give two
  // two-pixel records in every order.
  task automatic shared_columns();
    tsu_config cfg = new();
    for (int bin = 0; bin < 16; bin++)
      for (int stage = 1; stage <= 3; stage++)
        cfg.write(cfg.zwin_address(stage, bin), 32'h0000_7F81);
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 4);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 4);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 2);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 4);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 2);
    load_config(cfg);
    for (int pair = 0; pair < 2; pair++) begin
      int low = pair == 0 ? 50 : 2000;
      int high = pair == 0 ? 200 : 2150;
      int seeds = -1;
      for (int order = 0; order < 4; order++) begin
        tsu_crossing crossing = new();
        for (int layer = 0; layer < 4; layer++)
          for (int column = 100; column <= 101; column++) begin
            bit swapped;
            swapped = order[column - 100];
            crossing.add_word(layer, make_hit(column, swapped ? high : low, 15));
            crossing.add_word(layer, make_hit(column, swapped ? low : high, 15));
          end
        send(crossing);
        for (int layer = 0; layer < 4; layer++)
          if (crossing.lists[layer].size() != 2 || crossing.lists[layer][0] !== {1'b1, 13'(2 * low), 14'd201}
              || crossing.lists[layer][1] !== {1'b1, 13'(2 * high), 14'd201})
            fail($sformatf("review: the two particles at z %0d and %0d in order %0d give %0d records on layer %0d",
                           low, high, order, crossing.lists[layer].size(), layer + 1));
        if (seeds >= 0 && crossing.seed_count() != seeds)
          fail($sformatf("review: the two particles at z %0d and %0d give %0d seeds in order %0d and %0d in order 0",
                         low, high, crossing.seed_count(), order, seeds));
        seeds = crossing.seed_count();
      end
      $display("review: two particles at z %0d and %0d give two two-pixel records a layer in four orders, %0d seeds",
               low, high, seeds);
    end
    overlapping_clusters();
    merging_clusters();
    wait_drained();
  endtask

  // Two clusters that one hit merges, in every order within the columns. In column 100 the hits at z 50
  // and 52 open two clusters and the hit at 51 between them merges them. Across columns, a cluster
  // from column 99 at z 50 and one from column 100 at z 54 grow towards each other and the hit at z 52 in
  // column 102 merges them. A single hit in column 98 holds the first place until column 100 closes it,
  // so the younger cluster takes the lower place and the merge must keep the older one's least phi.
  task automatic merging_clusters();
    for (int order = 0; order < 6; order++) begin
      tsu_crossing crossing = new();
      int rows [3];
      rows[0] = 50;
      rows[1] = 52;
      rows[2] = 51;
      for (int step = 0; step < order; step++) begin
        int row = rows[step % 3];
        rows[step % 3] = rows[(step + 1) % 3];
        rows[(step + 1) % 3] = row;
      end
      for (int layer = 0; layer < 4; layer++) begin
        crossing.add_word(layer, make_hit(98, 500, 15));
        crossing.add_word(layer, make_hit(99, 50, 15));
        crossing.add_word(layer, make_hit(100, order[0] ? 54 : 50, 15));
        crossing.add_word(layer, make_hit(100, order[0] ? 50 : 54, 15));
        crossing.add_word(layer, make_hit(101, order[1] ? 53 : 51, 15));
        crossing.add_word(layer, make_hit(101, order[1] ? 51 : 53, 15));
        crossing.add_word(layer, make_hit(102, 52, 15));
        for (int k = 0; k < 3; k++)
          crossing.add_word(layer, make_hit(200, rows[k], 15));
      end
      send(crossing);
      for (int layer = 0; layer < 4; layer++)
        if (crossing.lists[layer].size() != 3 || crossing.lists[layer][0] !== {1'b0, 13'd1000, 14'd196}
            || crossing.lists[layer][1] !== {1'b1, 13'd104, 14'd201} || crossing.lists[layer][2] !== {1'b1, 13'd102, 14'd400})
          fail($sformatf("review: merging clusters in order %0d give %0d records on layer %0d", order,
                         crossing.lists[layer].size(), layer + 1));
    end
    $display("review: merging clusters give one record for each merge in six hit orders");
  endtask

  // Two clusters on every layer that share columns 101 and 102: one over columns 100 to 102 at z 2048
  // and 2049, the other over columns 101 to 103 at z 2058, with their hits alternating in each shared
  // column. Each layer must give exactly the two records, whatever the order within a column.
  task automatic overlapping_clusters();
    tsu_crossing crossing = new();
    tsu_crossing shuffled;
    record_t first;
    record_t second;
    int seeds;
    first[13:0] = 14'(100 + 102);
    first[26:14] = 13'(2048 + 2049);
    first[27] = 1'b1;
    second[13:0] = 14'(101 + 103);
    second[26:14] = 13'(2058 + 2058);
    second[27] = 1'b1;
    for (int layer = 0; layer < 4; layer++) begin
      crossing.add_word(layer, make_hit(100, 2048, 15));
      crossing.add_word(layer, make_hit(100, 2049, 15));
      crossing.add_word(layer, make_hit(101, 2049, 15));
      crossing.add_word(layer, make_hit(101, 2058, 15));
      crossing.add_word(layer, make_hit(101, 2048, 15));
      crossing.add_word(layer, make_hit(102, 2058, 15));
      crossing.add_word(layer, make_hit(102, 2048, 15));
      crossing.add_word(layer, make_hit(103, 2058, 15));
    end
    for (int turn = 0; turn < 4; turn++) begin
      shuffled = turn == 0 ? crossing : shuffle_columns(crossing);
      send(shuffled);
      for (int layer = 0; layer < 4; layer++)
        if (shuffled.lists[layer].size() != 2 || shuffled.lists[layer][0] !== first || shuffled.lists[layer][1] !== second)
          fail($sformatf("review: overlapping clusters give %0d records on layer %0d in order %0d",
                         shuffled.lists[layer].size(), layer + 1, turn));
      if (turn == 0)
        seeds = shuffled.seed_count();
      else if (shuffled.seed_count() != seeds)
        fail("review: overlapping clusters give different seeds in another hit order");
    end
    $display("review: overlapping clusters give the two records on every layer in four hit orders, and %0d seeds", seeds);
  endtask

  // CLUSTERER LIMITS

  // The long cluster of DR-19: a hit at z 50 in every column from first through last, each followed by
  // a single hit at z 1000 or 1010 in turn.
  function automatic void add_long_cluster(tsu_crossing crossing, int layer, int first, int last);
    for (int column = first; column <= last; column++) begin
      crossing.add_word(layer, make_hit(column, 50, 15));
      crossing.add_word(layer, make_hit(column, column % 2 == 0 ? 1000 : 1010, 15));
    end
  endfunction

  // DR-19's layer ending at columns 109, 112 and 114 on every layer: the first two keep every record,
  // with six and eight records left at the last word, and the third loses the single hit of column 114.
  // Then DR-20's word below the threshold beside a record held back.
  task automatic clusterer_limits();
    int ends [3];
    tsu_crossing crossing;
    ends[0] = 109;
    ends[1] = 112;
    ends[2] = 114;
    load_physics();
    foreach (ends[e]) begin
      crossing = new();
      for (int layer = 0; layer < 4; layer++)
        add_long_cluster(crossing, layer, 100, ends[e]);
      send(crossing);
      if (ends[e] < 114 && (crossing.truncated || crossing.lists[0].size() != ends[e] - 98))
        fail($sformatf("review: the long cluster through column %0d gives %0d records, truncated %0d", ends[e],
                       crossing.lists[0].size(), crossing.truncated));
      if (ends[e] == 114 && !(crossing.truncated && crossing.cluster_lost))
        fail("review: the long cluster through column 114 loses no hit in the model");
      $display("review: the long cluster through column %0d gives %0d records a layer, truncated %0d", ends[e],
               crossing.lists[0].size(), crossing.truncated);
    end

    // DR-20: the single of column 99 waits behind the cluster over columns 96 to 101, and the word
    // below the threshold at column 105 must close nothing.
    crossing = new();
    for (int layer = 0; layer < 4; layer++) begin
      for (int column = 96; column <= 101; column++) begin
        crossing.add_word(layer, make_hit(column, 50, 15));
        if (column == 99)
          crossing.add_word(layer, make_hit(column, 1000, 15));
      end
      crossing.add_word(layer, make_hit(105, 2000, active_cfg.tot_threshold() - 1));
      crossing.add_word(layer, make_hit(106, 3000, 15));
    end
    send(crossing);
    for (int layer = 0; layer < 4; layer++)
      if (crossing.lists[layer].size() != 3 || crossing.lists[layer][0] !== {1'b1, 13'd100, 14'd197}
          || crossing.lists[layer][1] !== {1'b0, 13'd2000, 14'd198} || crossing.lists[layer][2] !== {1'b0, 13'd6000, 14'd212})
        fail($sformatf("review: the word below the threshold beside a held-back record gives %0d records on layer %0d",
                       crossing.lists[layer].size(), layer + 1));
    wait_drained();
  endtask

  // Singles held back beside an open long cluster in a higher place than its own. The long cluster runs
  // at row 1500 from column first to first + 3, behind as many singles in the column before as its place.
  // Three singles at first + 2 take the other places and close at first + 4 above its bound, so they
  // wait in the store until the hit at first + 6 closes the long cluster, whose record comes first.
  // The hits at first + 4 build one cluster over four rows and keep the long cluster open meanwhile.
  function automatic tsu_crossing held_place_crossing(int first, int place);
    tsu_crossing crossing = new();
    logic [31:0] words [$];
    for (int k = 0; k < place; k++)
      words.push_back(make_hit(first - 1, 1800 + 10 * k, 15));
    for (int column = first; column <= first + 3; column++) begin
      words.push_back(make_hit(column, 1500, 15));
      if (column == first + 2)
        for (int k = 0; k < 3; k++)
          words.push_back(make_hit(column, 1600 + 10 * k, 15));
    end
    for (int k = 0; k < 4; k++)
      words.push_back(make_hit(first + 4, 1900 + k, 15));
    words.push_back(make_hit(first + 6, 2000, 15));
    for (int layer = 0; layer < 4; layer++)
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    return crossing;
  endfunction

  task automatic held_places();
    held_back_config();
    for (int place = 0; place < 3; place++)
      for (int k = 0; k < 8; k++) begin
        tsu_crossing crossing = held_place_crossing(3000 + 40 * k, place);
        send(crossing);
        if (crossing.truncated || crossing.seed_count() != crossing.lists[0].size() || crossing.lists[0].size() != 6 + place)
          fail($sformatf("review: the singles held beside the long cluster in place %0d give %0d seeds for %0d records",
                         place, crossing.seed_count(), crossing.lists[0].size()));
      end
    wait_drained();
  endtask

  // Three records in the store at once, the last of them inserted ahead of the other two without a pop,
  // so that the entries behind it move down. The long cluster at row 1500 runs from first to first + 7
  // and holds every other record back. The cluster at row 1510 over first + 1 to first + 5 closes at
  // first + 7 with phi2 2 first + 6, after the singles at rows 1520 and 1530 of first + 4 have entered the
  // store with phi2 2 first + 8. The second hit at first + 6 gives the second single its own cycle.
  function automatic tsu_crossing store_shift_crossing(int first);
    tsu_crossing crossing = new();
    logic [31:0] words [$];
    for (int column = first; column <= first + 7; column++) begin
      words.push_back(make_hit(column, 1500, 15));
      if (column >= first + 1 && column <= first + 5)
        words.push_back(make_hit(column, 1510, 15));
      if (column == first + 4) begin
        words.push_back(make_hit(column, 1520, 15));
        words.push_back(make_hit(column, 1530, 15));
      end
      if (column == first + 6)
        words.push_back(make_hit(column, 1499, 15));
    end
    for (int layer = 0; layer < 4; layer++)
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    return crossing;
  endfunction

  // Four singles held in a full store and a fifth closed record that waits in its place until the first
  // single leaves, then enters behind the other three in the same cycle. The long cluster at row 1500
  // runs from first to first + 40. The singles at rows 1600 to 1630 of first + 10, + 12, + 14 and + 16
  // close two columns on, above its bound, and the one at row 1640 of first + 18 closes at first + 20
  // with the store full. The long cluster's hit at first + 21 lets the single of first + 10 out, and
  // the waiting record has the largest key of the five.
  function automatic tsu_crossing full_store_crossing(int first);
    tsu_crossing crossing = new();
    logic [31:0] words [$];
    for (int column = first; column <= first + 40; column++) begin
      words.push_back(make_hit(column, 1500, 15));
      if (column >= first + 10 && column <= first + 18 && column % 2 == first % 2)
        words.push_back(make_hit(column, 1600 + 5 * (column - first - 10), 15));
    end
    for (int layer = 0; layer < 4; layer++)
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    return crossing;
  endfunction

  // A single that closes above the bound of an open cluster in a lower place. The long cluster at row
  // 1500 opens at first behind as many two-column clusters as lower and ahead of as many as above, so
  // it takes place lower and the single at row 1520 of first + 2 takes place lower + above + 1. The far
  // hit at first + 4 closes the single with phi2 2 first + 4 while the long cluster is open with bound
  // 2 first + 3, so the single must wait and follow the long cluster's record. The two hits at first + 3
  // let the two-column clusters leave first.
  function automatic tsu_crossing next_place_crossing(int first, int lower, int above = 0);
    tsu_crossing crossing = new();
    logic [31:0] words [$];
    for (int column = first; column <= first + 3; column++) begin
      if (column <= first + 1)
        for (int k = 0; k < lower; k++)
          words.push_back(make_hit(column, 2000 + 10 * k, 15));
      words.push_back(make_hit(column, 1500, 15));
      if (column <= first + 1)
        for (int k = 0; k < above; k++)
          words.push_back(make_hit(column, 2100 + 10 * k, 15));
      if (column == first + 2)
        words.push_back(make_hit(column, 1520, 15));
    end
    words.push_back(make_hit(first + 3, 1501, 15));
    words.push_back(make_hit(first + 4, 1800, 15));
    for (int layer = 0; layer < 4; layer++)
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    return crossing;
  endfunction

  // A single in a place below that of an open cluster, closing above the cluster's bound. Two-column
  // clusters at first and first + 1 take places 0 to closed - 1, one-column clusters at first take the
  // places up to open - 1, and the long cluster at row 1500 takes place open. The one-column clusters
  // close at first + 2 and leave, so the single at row 1520 of first + 2 takes place closed. From there
  // the case runs as next_place_crossing.
  function automatic tsu_crossing lower_place_crossing(int first, int closed, int open);
    tsu_crossing crossing = new();
    logic [31:0] words [$];
    for (int column = first; column <= first + 3; column++) begin
      if (column <= first + 1)
        for (int k = 0; k < closed; k++)
          words.push_back(make_hit(column, 2000 + 10 * k, 15));
      if (column == first)
        for (int k = closed; k < open; k++)
          words.push_back(make_hit(column, 2100 + 10 * k, 15));
      words.push_back(make_hit(column, 1500, 15));
      if (column == first + 2)
        words.push_back(make_hit(column, 1520, 15));
    end
    words.push_back(make_hit(first + 3, 1501, 15));
    words.push_back(make_hit(first + 4, 1800, 15));
    for (int layer = 0; layer < 4; layer++)
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    return crossing;
  endfunction

  task automatic store_order();
    held_back_config();
    for (int k = 0; k < 8; k++) begin
      tsu_crossing crossing = store_shift_crossing(5000 + 40 * k);
      send(crossing);
      if (crossing.truncated || crossing.seed_count() != 4 || crossing.lists[0].size() != 4)
        fail($sformatf("review: the store shift case gives %0d seeds for %0d records", crossing.seed_count(),
                       crossing.lists[0].size()));
    end
    for (int k = 0; k < 8; k++) begin
      tsu_crossing crossing = full_store_crossing(7400 + 50 * k);
      send(crossing);
      if (crossing.truncated || crossing.seed_count() != 6 || crossing.lists[0].size() != 6)
        fail($sformatf("review: the full store case gives %0d seeds for %0d records", crossing.seed_count(),
                       crossing.lists[0].size()));
    end
    for (int closed = 0; closed < 4; closed++)
      for (int open = 0; open < 4; open++)
        if (open != closed)
          for (int k = 0; k < 8; k++) begin
            int first = 3000 + 40 * k + 320 * (4 * closed + open);
            int records = closed > open ? closed + 2 : open + 3;
            tsu_crossing crossing = closed > open ? next_place_crossing(first, open, closed - open - 1)
                                                  : lower_place_crossing(first, closed, open);
            send(crossing);
            if (crossing.truncated || crossing.seed_count() != records || crossing.lists[0].size() != records)
              fail($sformatf("review: the single in place %0d held by place %0d gives %0d seeds for %0d records",
                             closed, open, crossing.seed_count(), crossing.lists[0].size()));
          end
    wait_drained();
  endtask

  // PLACE LIMIT AND DRAIN CASES

  // The same hits on every layer, given as phi and z, with every z moved up by shift.
  function automatic tsu_crossing layer_hits(int phi [$], int z [$], int shift);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++)
      foreach (phi[h])
        crossing.add_word(layer, make_hit(phi[h], z[h] + shift, 15));
    return crossing;
  endfunction

  function automatic bit last_record_z2(tsu_crossing crossing, int z2);
    int size = crossing.lists[0].size();
    return size > 0 && record_z2(crossing.lists[0][size - 1]) == z2;
  endfunction

  // Sends a case once to every engine and checks the model's records against the rule of the interface.
  task automatic send_row(tsu_crossing crossing, string what, int records, bit truncated);
    for (int k = 0; k < 8; k++) begin
      tsu_crossing copy = copy_lanes(crossing);
      send(copy);
      if (k == 0) begin
        $display("review: %s gives %0d records a layer, truncated %0d, hit lost %0d, %0d seeds", what,
                 copy.lists[0].size(), copy.truncated, copy.cluster_lost, copy.seed_count());
        if (copy.lists[0].size() != records || copy.truncated != truncated)
          fail($sformatf("review: %s gives %0d records and truncated %0d in the model, the interface gives %0d and %0d",
                         what, copy.lists[0].size(), copy.truncated, records, truncated));
      end
    end
  endtask

  // DR-27, DR-28, DR-32 and DR-33 on every layer, first at the rows of the hits under the physics
  // configuration, where only the truncated flag shows, then moved up by 1100 rows under exact windows,
  // where every record seeds. DR-33's first order loses (6,12) at the place limit and gives z2 21 for
  // column 6. The second loses nothing and gives z2 22, so the two orders differ, as the interface allows
  // once a hit is lost.
  task automatic place_limit_rows();
    int shifts [2] = '{0, 1100};
    foreach (shifts[pass]) begin
      int shift = shifts[pass];
      tsu_crossing crossing;
      int phi [$];
      int z [$];
      if (pass == 0)
        load_physics();
      else
        held_back_config();

      // DR-27: the three clusters that (200, 500) closes leave in its cycle
      crossing = new();
      for (int layer = 0; layer < 4; layer++) begin
        for (int column = 100; column <= 112; column++) begin
          crossing.add_word(layer, make_hit(column, 50 + shift, 15));
          crossing.add_word(layer, make_hit(column, (column % 2 == 0 ? 1000 : 1010) + shift, 15));
        end
        crossing.add_word(layer, make_hit(200, 500 + shift, 15));
      end
      send_row(crossing, $sformatf("DR-27 with rows moved by %0d", shift), 15, 0);

      // DR-32: four clusters in column 10, all closed by (500, 100)
      phi = '{10, 10, 10, 10, 500};
      z = '{100, 200, 300, 400, 100};
      send_row(layer_hits(phi, z, shift), $sformatf("DR-32 with rows moved by %0d", shift), 5, 0);

      // DR-28: the last hit closes three clusters, so four records are left at the last word
      phi = '{10, 10, 10, 12};
      z = '{100, 200, 300, 500};
      send_row(layer_hits(phi, z, shift), $sformatf("DR-28 with rows moved by %0d", shift), 4, 0);

      // DR-33 in both orders within column 6
      phi = '{5, 5, 5, 6, 6, 6};
      z = '{100, 200, 300, 10, 12, 11};
      crossing = layer_hits(phi, z, shift);
      send_row(crossing, $sformatf("DR-33, order 10, 12, 11, rows moved by %0d", shift), 4, 1);
      crossing.evaluate(active_cfg);
      if (!crossing.cluster_lost || !last_record_z2(crossing, 21 + 2 * shift))
        fail("review: DR-33's order 10, 12, 11 does not lose (6,12) with z2 21 in the model");
      z = '{100, 200, 300, 10, 11, 12};
      crossing = layer_hits(phi, z, shift);
      send_row(crossing, $sformatf("DR-33, order 10, 11, 12, rows moved by %0d", shift), 4, 0);
      crossing.evaluate(active_cfg);
      if (!last_record_z2(crossing, 22 + 2 * shift))
        fail("review: DR-33's order 10, 11, 12 does not give z2 22 in the model");
      wait_drained();
    end
  endtask

  // COLUMN ORDER

  // The same crossing with the hits of every phi column in a new random order.
  function automatic tsu_crossing shuffle_columns(tsu_crossing source);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++) begin
      logic [31:0] words [$];
      int start = 0;
      for (int index = 0; index < source.word_count(layer); index++)
        words.push_back(source.lane_words[layer][index]);
      while (start < words.size()) begin
        int stop = start + 1;
        while (stop < words.size() && words[stop][12:0] == words[start][12:0] && !words[stop][31])
          stop++;
        for (int index = stop - 1; index > start; index--) begin
          int pick;
          logic [31:0] word;
          pick = random.range(start, index);
          word = words[index];
          words[index] = words[pick];
          words[pick] = word;
        end
        start = stop;
      end
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    end
    return crossing;
  endfunction

  // Physics traffic with a second hit in the column of about one hit in three: at z + 1, which joins its
  // cluster, at the same pixel, or 4 to 20 pixels away, which makes a cluster of its own in that column.
  function automatic tsu_crossing column_crossing();
    tsu_crossing source = traffic.physics(14, 4, 5);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++) begin
      logic [31:0] words [$];
      for (int index = 0; index < source.word_count(layer); index++) begin
        logic [31:0] word = source.lane_words[layer][index];
        words.push_back(word);
        if (!word[31] && random.chance(35)) begin
          int pick;
          int z;
          pick = random.range(0, 3);
          z = int'(word[24:13]) + (pick == 0 ? 1 : (pick == 1 ? 0 : random.range(4, 20)));
          words.push_back(make_hit(int'(word[12:0]), z > 4095 ? 4095 : z, 15));
        end
      end
      sort_by_phi(words);
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    end
    crossing.close_lanes();
    return crossing;
  endfunction

  function automatic bit same_records(tsu_crossing a, tsu_crossing b);
    for (int layer = 0; layer < 4; layer++) begin
      if (a.lists[layer].size() != b.lists[layer].size())
        return 0;
      for (int index = 0; index < a.lists[layer].size(); index++)
        if (a.lists[layer][index] !== b.lists[layer][index])
          return 0;
    end
    return 1;
  endfunction

  // Each crossing again in four random orders within its columns. The design must give the model's words
  // for every order, and no record or seed word of a crossing that is not truncated may change with the
  // order.
  task automatic column_order();
    int changed = 0;
    int truncated = 0;
    int lost = 0;
    int lost_changed = 0;
    load_physics();
    for (int k = 0; k < 16; k++) begin
      tsu_crossing original = column_crossing();
      send(original);
      for (int turn = 0; turn < 4; turn++) begin
        tsu_crossing shuffled = shuffle_columns(original);
        send(shuffled);
        if (original.cluster_lost || shuffled.cluster_lost) begin
          lost++;
          if (!same_records(original, shuffled))
            lost_changed++;
        end else if (original.truncated || shuffled.truncated) begin
          truncated++;
        end else if (!same_records(original, shuffled) || shuffled.words.size() != original.words.size()) begin
          changed++;
        end else begin
          foreach (original.words[index])
            if (shuffled.words[index][79:8] !== original.words[index][79:8])
              changed = changed + 1;
        end
      end
    end
    wait_drained();
    $display("review: 16 crossings in five hit orders each, %0d orders changed records or seeds, %0d truncated by the list limit",
             changed, truncated);
    $display("review: %0d orders lost a hit at the place limit and are not held to equal records, %0d of them changed records",
             lost, lost_changed);
    if (changed > 0)
      fail($sformatf("review: %0d hit orders within the columns changed records or seeds", changed));
  endtask

  // One lane overloaded by a crossing of 64 words while the list buffers are full, so that some crossings
  // are dropped on that lane alone.
  task automatic one_lane_drop(int lane);
    tsu_crossing crossing = new();
    int dropped = dropped_seen;
    load_physics();
    ready_low_cycles = 40 * 22;
    for (int k = 0; k < 32; k++)
      send(traffic.physics(22, 0, 6), 22, 1);
    for (int index = 0; index < 64; index++)
      crossing.add_word(lane, make_hit(100 * index, 2048, 15));
    for (int l = 0; l < 4; l++)
      if (l != lane) begin
        crossing.add_word(l, make_hit(10, 2048, 15));
        if (l == (lane + 2) % 4)
          crossing.add_word(l, make_hit(20, 2048, 15));
      end
    send(crossing, 22, 1);
    for (int k = 0; k < 24; k++)
      send(traffic.physics(20, 0, 6), 22, 1);
    wait_drained(40000);
    $display("review: lane-%0d overload, %0d crossings came back dropped", lane, dropped_seen - dropped);
    for (int k = 0; k < 8; k++)
      send(light_crossing());
    wait_drained();
  endtask

  // A track with key 2 * phi and dphi 20, whose match at pe lies behind n records between the bucket
  // edge at 1024 and lo, one phi2 apart and z apart, on layer 4 for stage 3 (key 1000, lo 1065) or on
  // layer 3 for stage 2 (key 1060, lo 1085). The head walks seven of them and seeks lo. With two tracks,
  // the second 1024 columns further on, both heads seek and both give their seeds. With open_end the
  // seek layer has no match and ten records below klo in front, so the walk's eighth record is the
  // list's last, at position 17, the seek's span is empty and the crossing gives its empty word.
  function automatic tsu_crossing seek_crossing(int stage, int n, int tracks, bit open_end = 0);
    tsu_crossing crossing = new();
    for (int t = 0; t < tracks; t++) begin
      int phi = (stage == 2 ? 530 : 500) + 1024 * t;
      crossing.add_word(0, make_hit(phi, 2048, 15));
      crossing.add_word(1, make_hit(phi + 10, 2048, 15));
      for (int layer = 2; layer < 4; layer++) begin
        if (layer == stage && open_end)
          for (int h = 0; h < 10; h++)
            crossing.add_word(layer, make_hit(100 + 2 * h, 2048, 15));
        if (layer == stage)
          for (int h = 0; h < n; h++)
            crossing.add_word(layer, make_hit(513 + 1024 * t + h, (h % 2 == 0) ? 2048 : 2348, 15));
        if (layer != stage || !open_end)
          crossing.add_word(layer, make_hit(phi + 10 * (layer == 2 ? 2 : 4), 2048, 15));
      end
    end
    return crossing;
  endfunction

  // The configuration of cap_before_match. Each shape runs once on every engine, the model's words are
  // checked against the seed by hand, and the design is then held to that seed.
  task automatic seek_cases();
    int spans [3] = '{8, 10, 20};
    for (int shape = 0; shape < 10; shape++)
      for (int k = 0; k < 8; k++) begin
        int stage = (shape < 3 || shape == 6 || shape == 7) ? 3 : 2;
        int n = shape < 6 ? spans[shape % 3] : ((shape == 6 || shape == 9) ? 10 : 8);
        int tracks = (shape == 6 || shape == 9) ? 2 : 1;
        bit open_end = shape == 7 || shape == 8;
        tsu_crossing crossing = seek_crossing(stage, n, tracks, open_end);
        seed_word_t seeds [$];
        bit same;
        send(crossing);
        for (int t = 0; t < tracks; t++) begin
          candidate_t track = '0;
          seed_word_t seed;
          track.p1 = (stage == 2 ? 1060 : 1000) + 2048 * t;
          track.z1 = 4096;
          track.dphi = 20;
          seed = open_end ? '0 : pack_seed(track);
          seed[7:0] = crossing.number;
          seed[8] = t == tracks - 1;
          seed[9] = open_end;
          seeds.push_back(seed);
        end
        same = crossing.words.size() == seeds.size();
        foreach (seeds[w])
          if (same && crossing.words[w] !== seeds[w])
            same = 0;
        if (k == 0 && !same)
          fail($sformatf("review: stage %0d seek over %0d records, %0d tracks: the model gives %0d words\n    expected %s\n    model    %s",
                         stage, n, tracks, crossing.words.size(), describe(seeds[tracks - 1]),
                         describe(crossing.words[crossing.words.size() - 1])));
        crossing.words = seeds;
        crossing.window_loss = 0;
      end
    wait_drained();
  endtask


  // LOOK-AHEAD SEARCH
  // Stage 3 with ratio 1024: head A (key 2000, doublet slope 60) extrapolates to 2240, above its key
  // window, so its scoring window is empty and it walks seven of eight records from 1900 to 1998 and
  // retires. Its first record lies more than a walk from the index entry of its lo's bucket, which an
  // empty window must not jump to. Head C (key 2010) then scores 1998 and its match at 2010 with none
  // of A's seven history records inside its window. Only C gives a seed, with no loss.
  function automatic tsu_crossing empty_walk_crossing();
    tsu_crossing crossing = new();
    crossing.add_word(0, make_hit(1000, 2048, 15));
    crossing.add_word(0, make_hit(1005, 1030, 15));
    crossing.add_word(1, make_hit(1005, 1030, 15));
    crossing.add_word(1, make_hit(1030, 2048, 15));
    crossing.add_word(2, make_hit(1005, 1030, 15));
    crossing.add_word(2, make_hit(1030, 2048, 15));
    for (int h = 0; h < 8; h++)
      crossing.add_word(3, make_hit(950 + 7 * h, 1500, 15));
    crossing.add_word(3, make_hit(1005, 1030, 15));
    crossing.add_word(3, make_hit(1150, 1500, 15));
    return crossing;
  endfunction

  // Stage 1 reads 56 layer-2 records for eight keys without a doublet, then 52 keys with nothing in
  // reach follow before four late keys whose stage-2 heads need all 64 layer-3 records, and the last
  // triplet walks seven of 57 layer-4 records below lo and seeks. The engine's bound assertion holds
  // the search to 2N + 40 only while the layer-1 fetch passes over the 52 keys.
  function automatic tsu_crossing late_tail_crossing();
    tsu_crossing crossing = new();
    int keys [4] = '{1075, 1120, 1165, 1210};
    for (int g = 0; g < 8; g++)
      crossing.add_word(0, make_hit(100 + 50 * g, 2048, 15));
    for (int j = 0; j < 52; j++)
      crossing.add_word(0, make_hit(500 + 2 * j, 2048, 15));
    foreach (keys[k])
      crossing.add_word(0, make_hit(keys[k], 2048, 15));
    for (int g = 0; g < 8; g++)
      for (int e = -3; e <= 3; e++)
        crossing.add_word(1, make_hit(100 + 50 * g + 2 * e, 4000, 15));
    foreach (keys[k])
      crossing.add_word(1, make_hit(keys[k], 2048, 15));
    for (int e = 0; e < 4; e++)
      crossing.add_word(1, make_hit(1500 + 2 * e, 2048, 15));
    for (int i = 0; i < 7; i++)
      crossing.add_word(2, make_hit(1060 + i, (i % 2 == 0) ? 1000 : 1300, 15));
    for (int i = 0; i < 7; i++)
      crossing.add_word(2, make_hit(1068 + i, (i % 2 == 0) ? 4000 : 3700, 15));
    for (int k = 1; k < 3; k++) begin
      for (int i = 0; i < 6; i++)
        crossing.add_word(2, make_hit(keys[k] - 30 + i, (i % 2 == 0) ? 1000 : 1300, 15));
      for (int i = 0; i < 7; i++)
        crossing.add_word(2, make_hit(keys[k] - 15 + i, (i % 2 == 0) ? 1000 : 1300, 15));
      for (int i = 0; i < 7; i++)
        crossing.add_word(2, make_hit(keys[k] - 7 + i, (i % 2 == 0) ? 4000 : 3700, 15));
    end
    for (int i = 0; i < 3; i++)
      crossing.add_word(2, make_hit(1180 + i, (i % 2 == 0) ? 1000 : 1300, 15));
    for (int i = 0; i < 6; i++)
      crossing.add_word(2, make_hit(1195 + i, (i % 2 == 0) ? 1000 : 1300, 15));
    crossing.add_word(2, make_hit(1210, 2048, 15));
    for (int i = 0; i < 57; i++)
      crossing.add_word(3, make_hit(1160 + 2 * (i / 3) - ((i / 3) > 15 ? 2 * ((i / 3) - 15) : 0), 600 + 900 * (i % 3), 15));
    for (int i = 0; i < 7; i++)
      crossing.add_word(3, make_hit(1203 + i, (i % 2 == 0) ? 2048 : 2348, 15));
    for (int l = 0; l < 4; l++)
      sort_by_phi(crossing.lane_words[l]);
    return crossing;
  endfunction


  // Stage 3 with ratio 256: head B (key 3000) walks seven records from 2970 to 2982 and scores seven
  // from 2986 to 2998, so the history holds eight records, all below the lo of head C (key 3100,
  // window 3085 to 3115). C then scores its own seven records from 3090 to 3102 and retires on 3200
  // with a count of exactly seven: no history record may count, or C would retire on its cap with loss.
  function automatic tsu_crossing full_history_crossing();
    tsu_crossing crossing = new();
    crossing.add_word(0, make_hit(1500, 2048, 15));
    crossing.add_word(0, make_hit(1550, 2048, 15));
    crossing.add_word(1, make_hit(1500, 2048, 15));
    crossing.add_word(1, make_hit(1550, 2048, 15));
    crossing.add_word(2, make_hit(1500, 2048, 15));
    crossing.add_word(2, make_hit(1550, 2048, 15));
    for (int h = 0; h < 14; h++)
      crossing.add_word(3, make_hit(1485 + h, (h % 2 == 0) ? 2048 : 2348, 15));
    for (int h = 0; h < 7; h++)
      crossing.add_word(3, make_hit(1545 + h, (h % 2 == 0) ? 2348 : 2048, 15));
    crossing.add_word(3, make_hit(1600, 2048, 15));
    return crossing;
  endfunction

  // Cycles from an engine's end of search to the closing word at the pins, through the merge tree, as
  // the late doublets of the review run show them (117 to 124 cycles against searches of 109 to 117).
  localparam int SEED_PATH = 10;

  task automatic look_ahead_cases();
    tsu_config cfg = new();
    tsu_crossing crossing;
    int first;
    int span;
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 100);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE2_RATIO, 256);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE3_RATIO, 1024);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    load_config(cfg);
    for (int k = 0; k < 8; k++) begin
      crossing = empty_walk_crossing();
      send(crossing);
      if (crossing.seed_count() != 1 || crossing.window_loss || crossing.words[0][24:11] != 14'd2010)
        fail($sformatf("review: the empty walk in stage 3 gives %0d seeds, window loss %0d and %s",
                       crossing.seed_count(), crossing.window_loss, describe(crossing.words[0])));
    end
    wait_drained();

    cfg = new();
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 50);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 50);
    cfg.write(ADDR_STAGE2_RATIO, 256);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE3_RATIO, 256);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    load_config(cfg);
    for (int k = 0; k < 8; k++) begin
      crossing = full_history_crossing();
      send(crossing);
      if (crossing.seed_count() != 2 || crossing.window_loss)
        fail($sformatf("review: the full history in stage 3 gives %0d seeds, window loss %0d and %s",
                       crossing.seed_count(), crossing.window_loss, describe(crossing.words[0])));
    end
    wait_drained();

    cfg = new();
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 20);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 30);
    cfg.write(ADDR_STAGE2_RATIO, 256);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE3_RATIO, 256);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    for (int bin = 0; bin < 16; bin++) begin
      cfg.write(ADDR_STAGE2_ZWIN + 4 * bin, 32'h7F81);
      cfg.write(ADDR_STAGE3_ZWIN + 4 * bin, 32'h7F81);
    end
    load_config(cfg);
    first = next_index();
    crossing = late_tail_crossing();
    send(crossing);
    wait_drained();
    report_span(first, "late tail");
    span = sent_close[first] - sent_last_word[first] - LANE_TO_ENGINE;
    if (span > 2 * 64 + 40 + SEED_PATH)
      fail($sformatf("review: the late tail closes %0d cycles after its last lane word, over 2N + 40 and the seed path", span));
  endtask

  task automatic test_review();
    late_doublets();
    link_numbering();
    period_nine();
    window_beyond_cap();
    cap_before_match();
    seek_cases();
    look_ahead_cases();
    jump_index();
    stalled_cap();
    history_loss();
    cap_at_head(2);
    cap_at_head(3);
    shared_columns();
    column_order();
    clusterer_limits();
    held_places();
    store_order();
    place_limit_rows();
    for (int lane = 0; lane < 4; lane++)
      one_lane_drop(lane);
    check_counters("review", 0);
  endtask

  // RESETS

  task automatic check_reset_values(string what);
    logic [31:0] values [$];
    check_config(what);
    read_counters(values);
    foreach (values[index])
      if (values[index] != 0)
        fail($sformatf("%s: status counter %0d reads %0d after the core reset", what, index, values[index]));
  endtask

  // Core reset in mid-traffic, with register checks while it lasts.
  task automatic core_reset_in_traffic();
    logic [31:0] data;
    bit error;
    bit first_error;
    tsu_crossing crossing;
    int lengths [4] = '{3, 3, 3, 3};
    for (int k = 0; k < 12; k++)
      send(traffic.physics(19, 6, 5));
    wait_cycles(130);
    fork
      core_reset_until_release(96);
      begin
        repeat (4) @(posedge fabric_clk);
        read_register(ADDR_STATUS, data);
        if (data !== 32'h1)
          fail($sformatf("resets: STATUS reads 0x%08h during the core reset", data));
        ahb_access(0, ADDR_STAGE1_RATIO, '0, data, error);
        if (!error)
          fail("resets: a core register read during the core reset did not get ERROR");
        expect_register(ADDR_SCRATCH, 32'hA5A5_5A5A, "resets: SCRATCH through the core reset");
      end
    join

    // a crossing and a register write in the first cycle after the release
    crossing = zero_config_crossing(lengths, 1);
    next_slot = reset_release;
    send(crossing);
    @(posedge clk);
    ahb_clear();
    ahb_add(1, ADDR_STAGE1_ZWIN, 32'h0000_1234);
    ahb_run(1);
    first_error = ahb_error[0];
    $display("resets: write in the first cycle after the core reset got %s after %0d wait states",
             first_error ? "ERROR" : "OKAY", ahb_waits[0]);
    wait_core_ready();
    if (!first_error)
      active_cfg.write(ADDR_STAGE1_ZWIN, 32'h0000_1234);
    wait_drained();
    check_config("resets: configuration after the core reset");
    check_counters("resets: after the core reset", 0);
  endtask

  task automatic fabric_reset_in_traffic();
    logic [31:0] data;
    bit error;
    int waits;
    write_register(ADDR_SCRATCH, 32'h0BAD_F00D);
    for (int k = 0; k < 30; k++)
      send(traffic.physics(19, 6, 5));
    wait_cycles(100);

    // a core read abandoned by the fabric reset
    fork
      ahb_access(0, ADDR_ENGINE_CROSSINGS, '0, data, error);
      begin
        repeat (2) @(posedge fabric_clk);
        fabric_reset();
      end
    join
    fabric_reset_until_release();
    send(traffic.physics(19, 6, 5));
    @(negedge fabric_clk);
    ahb_clear();
    ahb_add(0, ADDR_ID);
    ahb_run(1);
    if (ahb_error[0] || ahb_rdata[0] !== ID_VALUE)
      fail($sformatf("resets: ID read in the first cycle after the fabric reset gave 0x%08h, error %0d",
                     ahb_rdata[0], ahb_error[0]));
    $display("resets: read in the first cycle after the fabric reset took %0d wait states", ahb_waits[0]);
    expect_register(ADDR_SCRATCH, 32'h0, "resets: SCRATCH after the fabric reset");

    fabric_reset_until_release();
    @(negedge fabric_clk);
    ahb_clear();
    ahb_add(1, ADDR_SCRATCH, 32'h1357_9BDF);
    ahb_run(1);
    if (ahb_error[0])
      fail("resets: SCRATCH write in the first cycle after the fabric reset got ERROR");
    expect_register(ADDR_SCRATCH, 32'h1357_9BDF, "resets: SCRATCH written in the first cycle");
    wait_drained();
    check_config("resets: configuration after the fabric reset");
    check_counters("resets: after the fabric reset", 0);

    // a core write in the first cycle, with the lanes idle
    fabric_reset_until_release();
    @(negedge fabric_clk);
    ahb_clear();
    ahb_add(1, ADDR_STAGE1_ZWIN + 12'h4, 32'h0000_3C3C);
    ahb_run(1);
    if (ahb_error[0])
      fail("resets: core write in the first cycle after the fabric reset got ERROR");
    active_cfg.write(ADDR_STAGE1_ZWIN + 12'h4, 32'h0000_3C3C);
    check_config("resets: core write in the first cycle after the fabric reset");
  endtask

  task automatic both_resets_in_traffic();
    for (int k = 0; k < 10; k++)
      send(traffic.physics(19, 6, 5));
    wait_cycles(120);
    fork
      core_reset();
      fabric_reset();
    join
    send_stray(1, 3);
    send_stray(3, 2);
    next_slot = cycle + 20;
    wait_core_ready();
    load_physics();
    for (int k = 0; k < 10; k++)
      send(traffic.physics(19, 6, 5));
    wait_drained();
    check_counters("resets: after both resets", 0);
  endtask

  // Crossing k gives three seeds, at phi 100, 300 and 4000 on every layer, with FILLER[k] single hits
  // between the last two on the layer of lane OPEN_LANE[k], which match nothing. The heavy lanes turn so
  // that the eight crossings reach their engines close together.
  localparam int OPEN_LANE [8] = '{0, 1, 2, 3, 3, 2, 1, 0};
  localparam int FILLER [8] = '{50, 48, 46, 44, 24, 22, 20, 18};

  function automatic tsu_crossing open_gap_crossing(int k);
    tsu_crossing crossing = new();
    for (int layer = 0; layer < 4; layer++) begin
      crossing.add_word(layer, make_hit(100, 2048, 15));
      crossing.add_word(layer, make_hit(300, 2048, 15));
      if (layer == OPEN_LANE[k])
        for (int f = 0; f < FILLER[k]; f++)
          crossing.add_word(layer, make_hit(400 + 60 * f, 2048, 15));
      crossing.add_word(layer, make_hit(4000, 2048, 15));
    end
    return crossing;
  endfunction

  // Engines 0 to 7 each hold the words of a crossing, numbered 40 up in steps of 32, when the core reset
  // comes. The output is held until every search has ended and then runs until the first word has left,
  // so one crossing is open at the seed port and the words of all eight are inside the block. The 16
  // crossings after the reset reuse the same eight numbers, so a word left over from before the reset
  // would be taken into one of them.
  task automatic reset_with_open_crossings();
    tsu_config cfg = new();
    int waited = 0;
    int held = 0;
    int closed_before;
    core_reset();
    wait_core_ready();
    for (int bin = 0; bin < 16; bin++)
      for (int stage = 1; stage <= 3; stage++)
        cfg.write(cfg.zwin_address(stage, bin), 32'h0000_7F81);
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 100);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 15);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 100);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    load_config(cfg);
    number_next = 40;
    number_stride = 32;
    ready_percent = 100;
    ready_low_cycles = 100000;
    for (int k = 0; k < 8; k++) begin
      tsu_crossing crossing = open_gap_crossing(k);
      send(crossing, 1);
      if (crossing.words.size() != 3)
        fail($sformatf("resets: open crossing %0d gives %0d words in the model, the case needs 3", k, crossing.words.size()));
    end
    number_stride = 1;
    repeat (400) @(negedge clk);
    ready_low_cycles = 0;
    while (open_count() < 1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    for (int index = sent.size() - 8; index < sent.size(); index++)
      if (sent_state[index] == WAITING || sent_state[index] == OPEN)
        held++;

    core_reset();
    $display("resets: %0d crossings held and %0d of them open at the core reset, %0d cycles after the output ran",
             held, open_at_reset.size(), waited);
    if (held != 8 || open_at_reset.size() < 1)
      fail($sformatf("resets: %0d crossings were held and %0d open at the core reset, expected 8 and at least 1",
                     held, open_at_reset.size()));

    // the same numbers again, with the output interleaving them
    closed_before = completed;
    wait_core_ready();
    load_physics(60, 100, 150);
    number_next = 40;
    number_stride = 32;
    ready_percent = 70;
    for (int k = 0; k < 16; k++)
      send(k % 2 == 0 ? dense_tracks(64, 125, 15) : dense_tracks(15, 500, 20));
    number_stride = 1;
    wait_drained(40000);
    ready_percent = 100;
    if (completed - closed_before != 16)
      fail($sformatf("resets: %0d of the 16 crossings after the reset with open crossings completed",
                     completed - closed_before));
    check_counters("resets: after the reset with open crossings", 0);
  endtask

  // Two engines hold a crossing each behind a stalled output, while the other engines give one empty word
  // each, numbered just after the first of the two so that they are younger than both. With lead set, that
  // many empty crossings go first, so that every engine's count of closing words has moved. Once the output
  // runs with seed_ready high ready percent of the time, the engine of every word of the two is recorded
  // in the order of the seed port.
  task automatic pair_stall(int engine_a, int engine_b, int seeds_a, int seeds_b, int number_a, int number_b,
                            int ready, output int pair_words [$], input int lead = 0);
    core_reset();
    wait_core_ready();
    load_physics(60, 100, 150);
    for (int k = 0; k < lead; k++)
      send(traffic.empty_crossing(), 8);
    if (lead > 0)
      wait_drained();
    ready_low_cycles = 700;
    for (int k = 0; k < 8; k++) begin
      tsu_crossing crossing;
      number_next = k == engine_a ? number_a : k == engine_b ? number_b : number_a + 16 + k;
      if (k == engine_a)
        crossing = dense_tracks(seeds_a, 125, 15);
      else if (k == engine_b)
        crossing = dense_tracks(seeds_b, 125, 15);
      else
        crossing = traffic.empty_crossing();
      send(crossing);
      if (k == engine_a || k == engine_b)
        expect_seeds(crossing, k == engine_a ? seeds_a : seeds_b, "resets: merge node order");
    end
    while (ready_low_cycles > 0)
      @(negedge clk);
    ready_percent = ready;
    word_engine.delete();
    record_engines = 1;
    while (word_engine.size() < seeds_a + seeds_b + 6)
      @(negedge clk);
    record_engines = 0;
    ready_percent = 100;
    pair_words.delete();
    foreach (word_engine[position])
      if (word_engine[position] == engine_a || word_engine[position] == engine_b)
        pair_words.push_back(word_engine[position]);
    wait_drained();
  endtask

  // The older crossing's words, from its first word at the port to its last, must come in one run that
  // no word of the younger one interrupts, and the younger one must still have words after that run.
  // Words of the younger one that had passed the node before the output started may come first.
  task automatic check_older_run(int pair_words [$], int older, int younger, string what);
    int first = pair_words.size();
    int last = -1;
    int leading = 0;
    int within_run = 0;
    int trailing = 0;
    foreach (pair_words[position])
      if (pair_words[position] == older) begin
        if (position < first)
          first = position;
        last = position;
      end
    foreach (pair_words[position])
      if (pair_words[position] == younger) begin
        if (position < first)
          leading++;
        else if (position < last)
          within_run++;
        else
          trailing++;
      end
    $display("resets: %s: engine %0d sent %0d words before the run of engine %0d, %0d within and %0d after",
             what, younger, leading, older, within_run, trailing);
    if (within_run != 0 || trailing == 0)
      fail($sformatf("resets: %s: the older crossing on engine %0d did not leave in one run ahead of engine %0d",
                     what, older, younger));
  endtask

  // Each node passes the word of the earlier crossing index first, whatever the 8-bit fields say. Crossing
  // 3 must leave whole before crossing 7 with the fields 128 apart, with consecutive numbers, and with the
  // field of crossing 7 five below that of crossing 3, which the serial order of the fields would take as
  // older. At the root, crossing 0 (even half) must leave before crossing 1 (odd half) whose field is four
  // below its own. The output runs half the time in all but the first case, so that the nodes also decide
  // in cycles without a pop. Each crossing's words wait in its engine's seed queue and the skid buffers,
  // so the earlier input never runs dry.
  task automatic pair_ages();
    int pair_words [$];
    pair_stall(3, 7, 12, 10, 60, 188, 100, pair_words);
    check_older_run(pair_words, 3, 7, "(3,7) node, fields 128 apart");
    pair_stall(3, 7, 12, 10, 63, 67, 50, pair_words);
    check_older_run(pair_words, 3, 7, "(3,7) node, consecutive numbers");
    pair_stall(3, 7, 12, 10, 70, 65, 50, pair_words);
    check_older_run(pair_words, 3, 7, "(3,7) node, crossing 7 older by its field");
    pair_stall(0, 1, 12, 10, 68, 64, 50, pair_words);
    check_older_run(pair_words, 0, 1, "root, crossing 1 older by its field");

    // The tag's count of closing words at 1 and at 33 on every engine, so that a count bit stuck at
    // either value turns the order of the two crossings.
    pair_stall(0, 1, 12, 10, 68, 64, 50, pair_words, 8);
    check_older_run(pair_words, 0, 1, "root after one crossing per engine");
    pair_stall(0, 1, 12, 10, 68, 64, 50, pair_words, 264);
    check_older_run(pair_words, 0, 1, "root after 33 crossings per engine");
    check_counters("resets: merge node order", 0);
  endtask

  // One reset or both at each fabric cycle of a core register write or read.
  task automatic resets_across_transfer(int kind, bit write);
    logic [31:0] data;
    logic [31:0] previous_value;
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    int waits;
    realtime asserted;
    realtime finished;
    int span;
    string name = kind == 0 ? "core" : (kind == 1 ? "fabric" : "both");
    write_register(ADDR_STAGE2_HALF_WIDTH, 32'h0000_0155);
    ahb_clear();
    ahb_add(write, ADDR_STAGE2_HALF_WIDTH, 32'h0000_0AAA);
    ahb_run();
    span = ahb_waits[0] + 2;
    for (int offset = 0; offset <= span; offset++) begin
      write_register(ADDR_STAGE2_HALF_WIDTH, 32'h0000_0155);
      previous_value = 32'h0000_0155;
      fork
        begin
          ahb_clear();
          ahb_add(write, ADDR_STAGE2_HALF_WIDTH, 32'(offset + 1));
          ahb_run();
          finished = $realtime;
          error = ahb_error[0];
          abandoned = ahb_abandoned[0];
          waits = ahb_waits[0];
          rdata = ahb_rdata[0];
        end
        begin
          repeat (offset + 1) @(posedge fabric_clk);
          if (kind != 1) begin
            @(posedge clk);
            fork
              core_reset();
              if (kind == 2)
                fabric_reset();
            join
          end else begin
            fabric_reset();
          end
        end
      join
      if (kind != 0 && !fabric_rst_n)
        @(posedge fabric_rst_n);
      if (kind != 1)
        wait_core_ready();
      else
        repeat (12) @(posedge fabric_clk);
      asserted = kind == 1 ? fabric_reset_time : core_reset_time;
      read_register(ADDR_STAGE2_HALF_WIDTH, data);
      $display("resets: %s reset at offset %0d of a %s: %s after %0d wait states, %0.1f ns after the reset edge",
               name, offset, write ? "write" : "read", abandoned ? "abandoned" : (error ? "ERROR" : "OKAY"), waits,
               finished - asserted);
      if (kind != 1 && data !== 32'h0)
        fail($sformatf("resets: %s reset at offset %0d of a %s left STAGE2_HALF_WIDTH at 0x%08h", name, offset,
                       write ? "write" : "read", data));
      if (kind == 1 && data !== previous_value && !(write && data === 32'(offset + 1)))
        fail($sformatf("resets: fabric reset at offset %0d of a %s left STAGE2_HALF_WIDTH at 0x%08h", offset,
                       write ? "write" : "read", data));
      if (kind != 0 && !abandoned && finished > asserted + 4.0)
        fail($sformatf("resets: the master did not abandon the transfer at the fabric reset (offset %0d)", offset));

      // A core reset that the fabric side can have seen (three core flops, two fabric flops and the
      // response register, 20 ns at most) must end the access with ERROR, and a read that ends OKAY
      // returns the value from before the reset.
      if (kind == 0 && !error && finished > asserted + 20.0)
        fail($sformatf("resets: a %s ended OKAY %0.1f ns after the core reset was asserted (offset %0d)",
                       write ? "write" : "read", finished - asserted, offset));
      if (kind == 0 && !error && !write && rdata !== previous_value)
        fail($sformatf("resets: a read across a core reset returned 0x%08h with OKAY (offset %0d)", rdata, offset));

      // the bridge takes the next access normally
      write_register(ADDR_STAGE2_HALF_WIDTH, 32'h0000_0321);
      expect_register(ADDR_STAGE2_HALF_WIDTH, 32'h0000_0321, $sformatf("resets: access after a %s reset", name));
    end
    active_cfg.clear();
  endtask

  task automatic test_resets();
    check_reset_values("resets: after start-up");
    expect_register(ADDR_ID, ID_VALUE, "resets: ID");
    write_register(ADDR_SCRATCH, 32'hA5A5_5A5A);
    load_physics();
    core_reset_in_traffic();
    load_physics();
    fabric_reset_in_traffic();
    both_resets_in_traffic();
    reset_with_open_crossings();
    pair_ages();
    for (int kind = 0; kind < 3; kind++) begin
      resets_across_transfer(kind, 1);
      if (kind != 2)
        resets_across_transfer(kind, 0);
    end
    core_reset();
    wait_core_ready();
    check_reset_values("resets: after the transfer resets");
    load_physics();
    for (int k = 0; k < 10; k++)
      send(traffic.physics(19, 6, 5));
    wait_drained();
    check_counters("resets: final", 0);
  endtask

  // REGISTERS

  // Eight single-pixel tracks above 48 single hits on every layer, so that the tracks reach the engine
  // late in the crossing on all four lanes. The single hits lie at a different z on each layer, which
  // keeps them from pairing. Track t has one more hit in its next column with tot 3 on layer t mod 4.
  // Under a threshold of 3 these hits widen their records and move the seeds, under 4 they are ignored.
  function automatic tsu_crossing threshold_crossing();
    tsu_track tracks [$];
    tsu_crossing crossing = new();
    int filler_z [4] = '{300, 2048, 3800, 300};
    for (int t = 0; t < 8; t++) begin
      tsu_track track = traffic.line_track(3000 + 500 * t, random.range(-15, 15), 1);
      track.edge_tot[t % 4] = 3;
      tracks.push_back(track);
    end
    for (int layer = 0; layer < 4; layer++) begin
      logic [31:0] words [$];
      for (int index = 0; index < 48; index++)
        words.push_back(make_hit(100 + 10 * index, filler_z[layer], 15));
      foreach (tracks[t])
        void'(traffic.add_track_hits(words, tracks[t], layer));
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    end
    crossing.close_lanes();
    return crossing;
  endfunction

  // TOT_THRESHOLD turns between 3 and 4 by a write that starts once a crossing's first lane words have
  // reached the engine, on both list buffers of every engine. The crossing must give the seeds of the old value or
  // of the new one on all layers, and a lane that takes the new value while the others keep the old one
  // gives neither.
  task automatic threshold_during_loading();
    tsu_config other = new();
    for (int k = 0; k < 16; k++) begin
      tsu_crossing crossing = threshold_crossing();
      tsu_crossing alternative;
      int value = active_cfg.tot_threshold() == 3 ? 4 : 3;
      int slot = next_slot < cycle + 1 ? cycle + 1 : next_slot;
      bit differ = 0;
      other.copy_from(active_cfg);
      other.write(ADDR_TOT_THRESHOLD, 32'(value));
      send(crossing, 200, 0, other);
      alternative = schedule_alternative[schedule_alternative.size() - 1];
      if (alternative.words.size() != crossing.words.size())
        differ = 1;
      else
        foreach (crossing.words[index])
          if (crossing.words[index] !== alternative.words[index])
            differ = 1;
      if (!differ)
        fail("ahb: the threshold case gives the same seeds under both values");
      while (cycle < slot + LANE_TO_ENGINE + 1)
        @(posedge clk);
      write_register(ADDR_TOT_THRESHOLD, 32'(value));
      active_cfg.write(ADDR_TOT_THRESHOLD, 32'(value));
    end
    wait_drained();
  endtask

  // fabric_rst_n falls a quarter cycle after the master drives the data of a write to STAGE3_ZWIN[11],
  // in each cycle of the data phase and in the four cycles after it. The master then drives IDLE and
  // hwdata 0. The register must keep its old value or take the new one, and the new one if the write
  // completed before the fall.
  task automatic fabric_reset_in_core_write();
    logic [11:0] address = ADDR_STAGE3_ZWIN + 12'h02C;
    logic [31:0] data;
    int data_cycles;
    int kept = 0;
    write_register(address, 32'h0000_59EB);
    ahb_clear();
    ahb_add(1, address, 32'h0000_5B9A);
    ahb_run();
    data_cycles = ahb_waits[0] + 1;
    for (int offset = 0; offset < data_cycles + 4; offset++) begin
      bit completed;
      write_register(address, 32'h0000_59EB);
      fork
        begin
          ahb_clear();
          ahb_add(1, address, 32'h0000_5B9A);
          ahb_run();
          completed = !ahb_abandoned[0] && !ahb_error[0];
        end
        begin
          // the address phase, then offset cycles into the data phase
          repeat (offset + 2) @(negedge fabric_clk);
          #1.0;
          fabric_reset_between_edges();
          @(negedge fabric_clk);
        end
      join
      read_register(address, data);
      if (data === 32'h0000_5B9A)
        kept++;
      if (data !== 32'h0000_5B9A && (completed || data !== 32'h0000_59EB))
        fail($sformatf("ahb: a fabric reset in cycle %0d of a core write's %0d-cycle data phase (%s) left 0x%03h at 0x%08h",
                       offset + 1, data_cycles, completed ? "completed" : "abandoned", address, data));
    end
    $display("ahb: fabric resets in %0d cycles from the first of a core write's data phase, the write kept in %0d",
             data_cycles + 4, kept);
    write_register(address, 32'h0000_59EB);
    active_cfg.write(address, 32'h0000_59EB);
  endtask

  // Lane 3 carries 64 words a crossing and the other lanes one, so on every engine lane 3 ends a crossing
  // only after lanes 0 to 2 have closed the next one, far beyond the lateness bound. No cycle then has all
  // four lanes on the other buffer. With the lanes stopped, TOT_THRESHOLD goes from 15 to 0, and the
  // crossings that follow within the bound carry hits with tot 0 to 14, ten seeds each under 0 and none
  // under 15, twice on every engine.
  task automatic threshold_after_late_lane();
    tsu_config cfg = new();
    int dropped = dropped_seen;
    cfg.write(ADDR_TOT_THRESHOLD, 15);
    cfg.write(ADDR_Z0_LIMIT, 2047);
    load_config(cfg);
    for (int k = 0; k < 24; k++) begin
      tsu_crossing crossing = new();
      for (int layer = 0; layer < 3; layer++)
        crossing.add_word(layer, make_hit(100, 2048, 15));
      for (int h = 0; h < 64; h++)
        crossing.add_word(3, make_hit(100 + 4 * h, 2048, 15));
      send(crossing, 22, 1);
    end
    wait_drained(40000);
    $display("ahb: lane 3 late by up to %0d cycles, %0d crossings came back dropped", max_lateness,
             dropped_seen - dropped);

    write_register(ADDR_TOT_THRESHOLD, 32'h0);
    active_cfg.write(ADDR_TOT_THRESHOLD, 32'h0);
    expect_register(ADDR_TOT_THRESHOLD, 32'h0, "ahb: TOT_THRESHOLD after the late lane");
    for (int k = 0; k < 16; k++) begin
      tsu_crossing crossing = new();
      for (int layer = 0; layer < 4; layer++)
        for (int h = 0; h < 10; h++)
          crossing.add_word(layer, make_hit(200 + 10 * h + 200 * (k % 8), 2048, 14 * h / 9));
      send(crossing);
      if (crossing.seed_count() != 10)
        fail($sformatf("ahb: the model gives %0d seeds after the late lane, the case needs 10", crossing.seed_count()));
    end
    wait_drained();
    check_counters("ahb: after the late lane", 0);
  endtask

  task automatic test_ahb();
    logic [11:0] addresses [$];
    logic [11:0] unmapped [$] = '{12'h00C, 12'h0FC, 12'h128, 12'h13C, 12'h214, 12'h21C, 12'h2FC, 12'h324,
                                   12'h328, 12'h340, 12'h3FC, 12'h400, 12'hFFC};
    logic [11:0] read_only [$] = '{12'h000, 12'h004, 12'h200, 12'h204, 12'h208, 12'h210, 12'h2EC, 12'h300, 12'h30C,
                                    12'h310, 12'h320, 12'h330, 12'h33C};
    logic [31:0] data;
    bit error;

    // fabric registers
    expect_register(ADDR_ID, ID_VALUE, "ahb: ID");
    expect_register(ADDR_STATUS, 32'h0, "ahb: STATUS");
    foreach (read_only[index])
      expect_register(read_only[index], read_only[index] == ADDR_ID ? ID_VALUE : 32'h0, "ahb: reset value");
    for (int pattern = 0; pattern < 3; pattern++) begin
      logic [31:0] value = pattern == 0 ? 32'hFFFF_FFFF : (pattern == 1 ? 32'h0 : 32'h1234_5678);
      write_register(ADDR_SCRATCH, value);
      expect_register(ADDR_SCRATCH, value, "ahb: SCRATCH");
    end

    // configuration read-back
    config_addresses(addresses);
    foreach (addresses[index]) begin
      write_register(addresses[index], 32'hFFFF_FFFF);
      active_cfg.write(addresses[index], 32'hFFFF_FFFF);
    end
    check_config("ahb: all ones");
    foreach (addresses[index]) begin
      logic [31:0] value = random.next();
      write_register(addresses[index], value);
      active_cfg.write(addresses[index], value);
    end
    check_config("ahb: random values");
    $display("ahb: a core register access took up to %0d wait states", max_core_waits);
    if (max_core_waits == 0)
      fail("ahb: core register accesses took no wait state");

    // ERROR cases change nothing
    write_register(ADDR_SCRATCH, 32'h5555_AAAA);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1, ADDR_SCRATCH, 3'(size), "ahb: size");
        expect_error(0, ADDR_SCRATCH, 3'(size), "ahb: size");
        expect_error(1, ADDR_STAGE1_RATIO, 3'(size), "ahb: size");
        expect_error(0, ADDR_STAGE1_RATIO, 3'(size), "ahb: size");
        expect_error(0, ADDR_ENGINE_SEEDS, 3'(size), "ahb: size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, 12'(ADDR_SCRATCH + offset), 3'd2, "ahb: unaligned");
      expect_error(0, 12'(ADDR_ID + offset), 3'd2, "ahb: unaligned");
      expect_error(1, 12'(ADDR_STAGE1_RATIO + offset), 3'd2, "ahb: unaligned");
      expect_error(0, 12'(ADDR_LANE_WAITED + offset), 3'd2, "ahb: unaligned");
    end
    foreach (unmapped[index]) begin
      expect_error(0, unmapped[index], 3'd2, "ahb: unmapped");
      expect_error(1, unmapped[index], 3'd2, "ahb: unmapped");
    end
    foreach (read_only[index])
      expect_error(1, read_only[index], 3'd2, "ahb: read-only");
    expect_register(ADDR_SCRATCH, 32'h5555_AAAA, "ahb: SCRATCH after ERROR accesses");
    check_config("ahb: configuration after ERROR accesses");
    foreach (read_only[index])
      expect_register(read_only[index], read_only[index] == ADDR_ID ? ID_VALUE : 32'h0, "ahb: after ERROR writes");

    // an incrementing burst, NONSEQ then SEQ, through fabric and core registers
    ahb_clear();
    ahb_add(1, ADDR_STAGE1_HALF_WIDTH, 32'h0000_0111);
    ahb_add(1, ADDR_STAGE1_RATIO, 32'h0000_0222, 3'd2, 2'b11);
    ahb_add(1, ADDR_Z0_LIMIT, 32'h0000_0333, 3'd2, 2'b11);
    ahb_add(0, ADDR_ID);
    ahb_add(0, ADDR_STATUS, '0, 3'd2, 2'b11);
    ahb_add(0, ADDR_SCRATCH, '0, 3'd2, 2'b11);
    ahb_add(0, ADDR_STAGE1_HALF_WIDTH);
    ahb_add(0, ADDR_STAGE1_RATIO, '0, 3'd2, 2'b11);
    ahb_add(0, ADDR_Z0_LIMIT, '0, 3'd2, 2'b11);
    ahb_run();
    if (ahb_rdata[3] !== ID_VALUE || ahb_rdata[4] !== 32'h0 || ahb_rdata[5] !== 32'h5555_AAAA ||
        ahb_rdata[6] !== 32'h0000_0111 || ahb_rdata[7] !== 32'h0000_0222 || ahb_rdata[8] !== 32'h0000_0333)
      fail($sformatf("ahb: burst reads gave %h %h %h %h %h %h", ahb_rdata[3], ahb_rdata[4], ahb_rdata[5], ahb_rdata[6],
                     ahb_rdata[7], ahb_rdata[8]));
    foreach (ahb_error[index])
      if (ahb_error[index])
        fail($sformatf("ahb: burst transfer %0d got ERROR", index));
    active_cfg.write(ADDR_STAGE1_HALF_WIDTH, 32'h0000_0111);
    active_cfg.write(ADDR_STAGE1_RATIO, 32'h0000_0222);
    active_cfg.write(ADDR_Z0_LIMIT, 32'h0000_0333);

    // transfers back to back, an ERROR among them
    ahb_clear();
    ahb_add(1, ADDR_SCRATCH, 32'hCAFE_0001);
    ahb_add(0, ADDR_SCRATCH);
    ahb_add(1, ADDR_STAGE1_RATIO, 32'h0000_0123);
    ahb_add(0, ADDR_STAGE1_RATIO);
    ahb_add(0, 12'h00C);
    ahb_add(0, ADDR_ID);
    ahb_add(1, ADDR_STAGE3_ZWIN, 32'h0000_8181);
    ahb_add(0, ADDR_STAGE3_ZWIN);
    ahb_add(0, ADDR_SCRATCH);
    ahb_run();
    if (ahb_rdata[1] !== 32'hCAFE_0001 || ahb_rdata[3] !== 32'h0000_0123 || ahb_rdata[5] !== ID_VALUE ||
        ahb_rdata[7] !== 32'h0000_8181 || ahb_rdata[8] !== 32'hCAFE_0001)
      fail($sformatf("ahb: back-to-back reads gave %h %h %h %h %h", ahb_rdata[1], ahb_rdata[3], ahb_rdata[5],
                     ahb_rdata[7], ahb_rdata[8]));
    foreach (ahb_error[index])
      if (ahb_error[index] != (index == 4))
        fail($sformatf("ahb: back-to-back transfer %0d got the wrong response", index));
    active_cfg.write(ADDR_STAGE1_RATIO, 32'h0000_0123);
    active_cfg.write(ADDR_STAGE3_ZWIN, 32'h0000_8181);

    // a transfer that this slave must not take
    @(negedge fabric_clk);
    bus_stall = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = ADDR_SCRATCH;
    hsize = 3'd2;
    @(negedge fabric_clk);
    bus_stall = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'hDEAD_BEEF;
    @(negedge fabric_clk);
    htrans = 2'b10;
    @(negedge fabric_clk);
    htrans = 2'b00;
    @(negedge fabric_clk);
    expect_register(ADDR_SCRATCH, 32'hCAFE_0001, "ahb: SCRATCH after transfers not for this slave");
    fabric_reset_in_core_write();

    // counters against the seed port
    load_physics();
    for (int k = 0; k < 24; k++)
      send(traffic.physics(19, 8, 5));
    for (int k = 0; k < 6; k++) begin
      read_register(ADDR_ENGINE_CROSSINGS, data);
      wait_cycles(60);
    end
    wait_drained();
    threshold_during_loading();
    check_counters("ahb", max_lateness <= NO_WAIT_LATENESS);
    threshold_after_late_lane();
    ahb_access(0, ADDR_STATUS, '0, data, error);
    if (error || data !== 32'h0)
      fail("ahb: STATUS after traffic");

    scan_mode_gates();
  endtask

  // SCAN MODE

  localparam int SCAN_PROBE_CYCLES = 5000;       // an engine chain holds 4,607 flops
  localparam logic [15:0] SCAN_PATTERN = 16'h07CC;

  // A track of constant phi whose layer-1 z lies in z bin zbin and that seeds under SCAN_PATTERN in every
  // register, where stages 2 and 3 have the same ratio and the z windows run from -208 to 28. Stage 1
  // takes the track back to z0 and stages 2 and 3 forward, so z falls on the outer layers. Returns null
  // for a bin where no such track exists.
  function automatic tsu_crossing scan_track(int zbin, int phi);
    int ratio1 = int'(SCAN_PATTERN[9:0]);
    int ratio = int'(SCAN_PATTERN[11:0]);
    int z0_limit = int'(SCAN_PATTERN[10:0]);
    int dz_lo = 4 * int'($signed(SCAN_PATTERN[7:0]));
    int dz_hi = 4 * int'($signed(SCAN_PATTERN[15:8]));
    for (int z1 = 512 * zbin + 510; z1 >= 512 * zbin; z1 -= 2)
      for (int dz = dz_lo + (dz_lo & 1); dz <= dz_hi; dz += 2) begin
        int z2 = z1 + dz;
        int z0 = (z1 * (256 + ratio1) - z2 * ratio1) >>> 8;
        int z_outer = (z1 + ((dz * ratio) >>> 8)) >>> 1;
        if (z2 >= 0 && z2 <= 8190 && absolute(z0 - 4096) <= z0_limit && z_outer >= 0 && z_outer <= 4095) begin
          tsu_crossing crossing = new();
          int z [4] = '{z1 / 2, z2 / 2, z_outer, z_outer};
          for (int layer = 0; layer < 4; layer++)
            crossing.add_word(layer, make_hit(phi, z[layer], 15));
          crossing.close_lanes();
          return crossing;
        end
      end
    return null;
  endfunction

  // With scan_en high every configuration gate opens, so each register loads the engine's request
  // word whatever its write enable. The registers of every engine start from the complement of
  // SCAN_PATTERN, in which every z window is closed, and must all hold the pattern after a few cycles
  // of scan_en. Engine 0 is read back, and in every engine each z bin that a track can reach must pass
  // one through its open windows.
  //
  // A stitched netlist shifts its chains instead and scrambles its state, so the case first shifts ones
  // in and watches scan_out, with the port monitors off, and both resets follow. The rest runs only on
  // a design whose scan_out stays low.
  task automatic scan_mode_gates();
    tsu_config old_cfg = new();
    tsu_config scan_cfg = new();
    logic [11:0] addresses [$];
    bit chains = 0;
    int reached [$];

    // chain probe
    $assertoff;
    scan_shift = 1;
    @(negedge clk);
    scan_in = '1;
    scan_en = 1'b1;
    repeat (SCAN_PROBE_CYCLES) begin
      @(negedge clk);
      if (scan_out !== '0)
        chains = 1;
    end
    scan_en = 1'b0;
    scan_in = '0;
    fork
      core_reset();
      fabric_reset();
    join
    wait_core_ready();
    scan_shift = 0;
    $asserton;
    if (chains) begin
      $display("scan: the chains shift on this netlist, so the gated registers are not checked in scan mode here");
      return;
    end

    // closed windows, then the pattern as the last request word
    config_addresses(addresses);
    foreach (addresses[index]) begin
      old_cfg.write(addresses[index], 32'(~SCAN_PATTERN));
      scan_cfg.write(addresses[index], 32'(SCAN_PATTERN));
    end
    ahb_clear();
    foreach (addresses[index])
      ahb_add(1, addresses[index], old_cfg.read(addresses[index]));
    ahb_add(1, ADDR_STAGE1_ZWIN, 32'(SCAN_PATTERN));
    ahb_run_checked("scan: loading");

    // gates open in scan mode
    @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    active_cfg.copy_from(scan_cfg);
    check_config("scan: registers after scan_en");

    // every engine, every reachable z bin
    for (int zbin = 0; zbin < 16; zbin++) begin
      tsu_config closed_cfg = new();
      closed_cfg.copy_from(scan_cfg);
      closed_cfg.write(closed_cfg.zwin_address(2, zbin), 32'(~SCAN_PATTERN));
      if (scan_track(zbin, 0) == null)
        continue;
      reached.push_back(zbin);
      for (int engine = 0; engine < 8; engine++) begin
        tsu_crossing crossing = scan_track(zbin, 400 + 900 * engine);
        tsu_crossing closed = copy_lanes(crossing);
        closed.evaluate(closed_cfg);
        send(crossing);
        expect_seeds(crossing, 1, "scan");
        if (closed.seed_count() == crossing.seed_count())
          fail($sformatf("scan: a closed stage-2 window in z bin %0d does not change the seeds", zbin));
      end
    end
    wait_drained();
    if (reached.size() == 0)
      fail("scan: no z bin can take a track");
    else if (reached[0] > 2 || reached[reached.size() - 1] < 12)
      fail($sformatf("scan: tracks reach z bins %0d to %0d only", reached[0], reached[reached.size() - 1]));
    else
      $display("scan: a track in each of z bins %0d to %0d on every engine after scan_en", reached[0],
               reached[reached.size() - 1]);
  endtask

  // RANDOM

  task automatic random_traffic(int count);
    for (int k = 0; k < count; k++) begin
      int kind = random.range(0, 99);
      traffic.max_slope_phi = random.range(0, 150);
      traffic.wide_percent = random.range(0, 40);
      traffic.max_curvature = random.range(0, 2);
      if (kind < 5)
        send(traffic.empty_crossing(), 22, 1);
      else if (kind < 12)
        send(traffic.physics(64, 0, random.range(0, 30)), 22, 1);
      else begin
        int mean_hits;
        mean_hits = random.range(1, 30);
        send(traffic.physics(mean_hits, 10, random.range(0, 10)), 22, 1);
      end
    end
  endtask

  // A long cluster with up to two single hits a column beside it, at rows that keep the singles of
  // neighbouring columns apart, some of them two pixels high, in a random order within each column, the
  // same on every layer. The singles in the later half of the span are held back, equal phi2 meets
  // different z2, and all four places and the store fill; some crossings end with records held back and
  // some close them first with a hit further on. Up to three single hits in the column before hold the
  // lower places while the long cluster opens, so that it lands in any place and the singles beside it
  // take places below and above it. Under the configuration of held_back_config every
  // record seeds from its copies on the other layers, so a record that is wrong or out of order in any
  // list loses or moves a seed.
  function automatic tsu_crossing held_back_crossing();
    tsu_crossing crossing = new();
    logic [31:0] words [$];
    int first;
    int span;
    int row;
    first = random.range(100, 7000);
    span = random.range(6, 13);
    row = random.range(1100, 2700);
    for (int k = random.range(0, 3); k > 0; k--)
      words.push_back(make_hit(first - 1, row + 190 + 10 * k, 15));
    for (int column = first; column < first + span; column++) begin
      logic [31:0] hits [$];
      int singles;
      singles = random.range(0, 1) + (random.chance(20) ? 1 : 0);
      hits.push_back(make_hit(column, row, 15));
      for (int k = 0; k < singles; k++) begin
        int z;
        z = row + 10 * (column % 2 + 1) + 20 * k;
        hits.push_back(make_hit(column, z, 15));
        if (random.chance(30))
          hits.push_back(make_hit(column, z + 1, 15));
      end
      for (int index = hits.size() - 1; index > 0; index--) begin
        int pick;
        logic [31:0] word;
        pick = random.range(0, index);
        word = hits[index];
        hits[index] = hits[pick];
        hits[pick] = word;
      end
      foreach (hits[index])
        words.push_back(hits[index]);
    end
    if (random.chance(50))
      words.push_back(make_hit(first + span + random.range(1, 4), random.range(1100, 2900), 15));
    for (int layer = 0; layer < 4; layer++)
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    return crossing;
  endfunction

  // A long cluster and two waves of three short clusters beside it, at rows 15 apart, each over one to
  // three columns from a random start, in a random order within each column and the same on every layer.
  // All four places fill in turn and their clusters close in every order of phi2 and z2.
  function automatic tsu_crossing four_cluster_crossing();
    tsu_crossing crossing = new();
    logic [31:0] words [$];
    int first;
    int row;
    int start [7];
    int stop [7];
    first = random.range(100, 7000);
    row = random.range(1100, 2800);
    start[0] = first;
    stop[0] = first + random.range(2, 9);
    for (int k = 1; k < 7; k++) begin
      start[k] = first + random.range(0, 2) + (k > 3 ? 4 : 0);
      stop[k] = start[k] + random.range(0, 2);
    end
    for (int column = first; column <= first + 9; column++) begin
      logic [31:0] hits [$];
      for (int k = 0; k < 7; k++)
        if (column >= start[k] && column <= stop[k]) begin
          hits.push_back(make_hit(column, row + 15 * (k > 3 ? k - 3 : k), 15));
          if (random.chance(25))
            hits.push_back(make_hit(column, row + 15 * (k > 3 ? k - 3 : k) + 1, 15));
        end
      for (int index = hits.size() - 1; index > 0; index--) begin
        int pick;
        logic [31:0] word;
        pick = random.range(0, index);
        word = hits[index];
        hits[index] = hits[pick];
        hits[pick] = word;
      end
      foreach (hits[index])
        words.push_back(hits[index]);
    end
    if (words.size() == 0 || random.chance(50))
      words.push_back(make_hit(first + 12, random.range(1100, 2900), 15));
    for (int layer = 0; layer < 4; layer++)
      foreach (words[index])
        crossing.add_word(layer, words[index]);
    return crossing;
  endfunction

  // Exact phi2 windows, ratios of 0 and z windows of 0, so a layer-1 record pairs only with the records
  // of the other layers that have its phi2 and z2, and the beam-line window takes every z2 from 2049 to
  // 6143.
  task automatic held_back_config();
    tsu_config cfg = new();
    cfg.write(ADDR_Z0_LIMIT, 2047);
    load_config(cfg);
  endtask

  task automatic test_random();
    tsu_config cfg = new();
    number_stride = random.range(1, 255);
    lost_ok = 1;
    for (int round = 0; round < 3; round++) begin
      random_config(cfg, random);
      load_config(cfg);
      ready_percent = random.range(60, 100);
      random_traffic(80);
      wait_drained(40000);
      $display("random: round %0d, %0d seeds and %0d dropped crossings so far", round, seeds_seen, dropped_seen);
    end
    ready_percent = 100;
    held_back_config();
    for (int k = 0; k < 64; k++) begin
      tsu_crossing crossing = k % 2 == 0 ? held_back_crossing() : four_cluster_crossing();
      send(crossing);
      if (!crossing.truncated && crossing.seed_count() != crossing.lists[0].size())
        fail($sformatf("random: a held-back crossing gives %0d seeds for %0d records", crossing.seed_count(),
                       crossing.lists[0].size()));
    end
    wait_drained();
    check_counters("random", 0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "dr1_dense": test_dr1();
      "dr2_sparse": test_dr2();
      "dr3_core_reset": test_dr3();
      "dr4_stall": test_dr4();
      "dr5_sequence": test_dr5();
      "dr6_burst": test_dr6();
      "dr8_residual": test_dr8();
      "review": test_review();
      "resets": test_resets();
      "ahb": test_ahb();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
