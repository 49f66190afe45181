package tsu_bench_pkg;
  import tsu_model_pkg::*;

  // RANDOM NUMBERS

  // Own xorshift generator, so that a run draws the same traffic whatever the simulator does to $urandom.
  class tsu_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 32'h0)
        state = 32'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // HITS

  function automatic logic [31:0] make_hit(int phi, int z, int tot);
    logic [31:0] word = '0;
    word[12:0] = 13'(phi);
    word[24:13] = 12'(z);
    word[28:25] = 4'(tot);
    return word;
  endfunction

  function automatic int clamp(int value, int lo, int hi);
    if (value < lo)
      return lo;
    if (value > hi)
      return hi;
    return value;
  endfunction

  // Insertion sort on phi, stable, so that hits of one column keep their order.
  function automatic void sort_by_phi(ref logic [31:0] words [$]);
    for (int i = 1; i < words.size(); i++) begin
      logic [31:0] word = words[i];
      int j = i - 1;
      while (j >= 0 && words[j][12:0] > word[12:0]) begin
        words[j + 1] = words[j];
        j--;
      end
      words[j + 1] = word;
    end
  endfunction

  // TRACKS

  // Layer radii 3, 4, 5 and 6 units give R1 = 768, R2 = 512 and R3 = 768 exactly.
  localparam int RADIUS [4] = '{3, 4, 5, 6};

  class tsu_track;
    int phi [4];
    int z [4];
    int width [4];
    bit present [4];
    int edge_tot [4];               // tot of one more hit in the next column, -1 for none

    function new();
      for (int layer = 0; layer < 4; layer++) begin
        phi[layer] = 0;
        z[layer] = 0;
        width[layer] = 1;
        present[layer] = 1;
        edge_tot[layer] = -1;
      end
    endfunction

    function int hits(int layer);
      return width[layer] + (edge_tot[layer] >= 0 ? 1 : 0);
    endfunction
  endclass

  class tsu_traffic;
    tsu_random random;
    int max_slope_phi;
    int max_slope_z;
    int vertex_spread;
    int max_curvature;
    int wide_percent;

    function new(tsu_random source);
      random = source;
      max_slope_phi = 100;
      max_slope_z = 100;
      vertex_spread = 60;
      max_curvature = 1;
      wide_percent = 20;
    endfunction

    function tsu_track make_track(int phi0, int slope_phi, int curvature, int vertex, int slope_z);
      tsu_track track = new();
      for (int layer = 0; layer < 4; layer++) begin
        track.phi[layer] = phi0 + slope_phi * layer + curvature * layer * (layer - 1) / 2;
        track.z[layer] = vertex + slope_z * RADIUS[layer];
        track.width[layer] = random.chance(wide_percent) ? 2 : 1;
      end
      return track;
    endfunction

    // A single-pixel track near the beam line. Each draw has its own statement, because the order of the
    // draws in an argument list is up to the simulator.
    function tsu_track line_track(int phi0, int slope_phi, int curvature_limit);
      tsu_track track;
      int curvature;
      int vertex;
      int slope_z;
      curvature = random.range(-curvature_limit, curvature_limit);
      vertex = 2048 + random.range(-60, 60);
      slope_z = random.range(-100, 100);
      track = make_track(phi0, slope_phi, curvature, vertex, slope_z);
      for (int layer = 0; layer < 4; layer++)
        track.width[layer] = 1;
      return track;
    endfunction

    function tsu_track random_track(int phi_lo, int phi_hi);
      int slope_phi = random.range(-max_slope_phi, max_slope_phi);
      int curvature = random.range(-max_curvature, max_curvature);
      int vertex = 2048 + random.range(-vertex_spread, vertex_spread);
      int slope_z = random.range(-max_slope_z, max_slope_z);
      int phi0 = random.range(phi_lo, phi_hi);
      return make_track(phi0, slope_phi, curvature, vertex, slope_z);
    endfunction

    // Hits of a track on one layer, 0 if the track leaves the sensor there.
    function int add_track_hits(ref logic [31:0] words [$], input tsu_track track, input int layer);
      int phi = track.phi[layer];
      int z = track.z[layer];
      if (!track.present[layer] || phi < 0 || phi + track.hits(layer) > 8191 || z < 0 || z > 4095)
        return 0;
      for (int column = 0; column < track.width[layer]; column++)
        words.push_back(make_hit(phi + column, z, random.range(4, 15)));
      if (track.edge_tot[layer] >= 0)
        words.push_back(make_hit(phi + track.width[layer], z, track.edge_tot[layer]));
      return track.hits(layer);
    endfunction

    function logic [31:0] noise_hit(int phi_lo, int phi_hi);
      int phi;
      int z;
      int tot;
      phi = random.range(phi_lo, phi_hi);
      z = random.range(0, 4095);
      tot = random.range(0, 15);
      return make_hit(phi, z, tot);
    endfunction

    // Tracks first, then noise up to the word count of each layer, capped at 64 words.
    function tsu_crossing build(tsu_track tracks [$], int words_per_layer [4], int noise_lo = 0, int noise_hi = 8191);
      tsu_crossing crossing = new();
      for (int layer = 0; layer < 4; layer++) begin
        logic [31:0] words [$];
        foreach (tracks[t])
          if (words.size() + tracks[t].hits(layer) <= 64)
            void'(add_track_hits(words, tracks[t], layer));
        while (words.size() < words_per_layer[layer])
          words.push_back(noise_hit(noise_lo, noise_hi));
        sort_by_phi(words);
        foreach (words[index])
          crossing.add_word(layer, words[index]);
      end
      crossing.close_lanes();
      return crossing;
    endfunction

    // A crossing of a given mean occupancy with some tracks in it.
    function tsu_crossing physics(int mean_hits, int spread, int track_count);
      tsu_track tracks [$];
      int words_per_layer [4];
      for (int t = 0; t < track_count; t++)
        tracks.push_back(random_track(300, 7600));
      for (int layer = 0; layer < 4; layer++)
        words_per_layer[layer] = clamp(mean_hits + random.range(-spread, spread), 0, 64);
      return build(tracks, words_per_layer);
    endfunction

    function tsu_crossing empty_crossing();
      tsu_crossing crossing = new();
      crossing.close_lanes();
      return crossing;
    endfunction
  endclass

  // CONFIGURATIONS

  // Tables and windows that fit the tracks of tsu_traffic with the radii above.
  function automatic void physics_config(tsu_config cfg, int half_width1, int half_width2, int half_width3);
    cfg.clear();
    cfg.write(ADDR_TOT_THRESHOLD, 3);
    cfg.write(ADDR_STAGE1_HALF_WIDTH, 32'(half_width1));
    cfg.write(ADDR_STAGE1_RATIO, 768);
    cfg.write(ADDR_Z0_LIMIT, 160);
    cfg.write(ADDR_STAGE2_HALF_WIDTH, 32'(half_width2));
    cfg.write(ADDR_STAGE2_RATIO, 512);
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 12);
    cfg.write(ADDR_STAGE3_HALF_WIDTH, 32'(half_width3));
    cfg.write(ADDR_STAGE3_RATIO, 768);
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 15);
    for (int bin = 0; bin < 16; bin++) begin
      // z1 = 2 (vertex + 3 s) and dz = 2 s, so dz = (z1 - 2 vertex) / 3 for every track
      int z1_lo = 512 * bin;
      int z1_hi = 512 * bin + 511;
      int dz_lo = (z1_lo - 2 * 2108) / 3;
      int dz_hi = (z1_hi - 2 * 1988) / 3;
      int lo = clamp(dz_lo / 4 - 2, -127, 127);
      int hi = clamp(dz_hi / 4 + 2, -127, 127);
      cfg.write(cfg.zwin_address(1, bin), {16'h0, 8'(hi), 8'(lo)});
      cfg.write(cfg.zwin_address(2, bin), {16'h0, 8'(2), 8'(-2)});
      cfg.write(cfg.zwin_address(3, bin), {16'h0, 8'(2), 8'(-2)});
    end
  endfunction

  // Values anywhere in the stated ranges, most of them near the track geometry so that seeds still form.
  function automatic void random_config(tsu_config cfg, tsu_random random);
    int half_width1;
    int half_width2;
    int half_width3;
    half_width1 = random.chance(70) ? random.range(220, 511) : random.range(0, 511);
    half_width2 = random.chance(20) ? random.range(0, 16383) : random.range(0, 1200);
    half_width3 = random.chance(20) ? random.range(0, 16383) : random.range(0, 1600);
    physics_config(cfg, half_width1, half_width2, half_width3);
    cfg.write(ADDR_TOT_THRESHOLD, 32'(random.range(0, 6)));
    cfg.write(ADDR_Z0_LIMIT, 32'(random.chance(80) ? random.range(150, 2047) : random.range(0, 2047)));
    cfg.write(ADDR_STAGE2_RESIDUAL_LIMIT, 32'(random.chance(70) ? random.range(8, 15) : random.range(0, 15)));
    cfg.write(ADDR_STAGE3_RESIDUAL_LIMIT, 32'(random.chance(70) ? random.range(8, 15) : random.range(0, 15)));
    if (random.chance(10))
      cfg.write(ADDR_STAGE1_RATIO, 32'(random.range(0, 1023)));
    if (random.chance(10))
      cfg.write(ADDR_STAGE2_RATIO, 32'(random.range(0, 4095)));
    if (random.chance(10))
      cfg.write(ADDR_STAGE3_RATIO, 32'(random.range(0, 4095)));
    for (int stage = 1; stage <= 3; stage++)
      for (int bin = 0; bin < 16; bin++) begin
        int lo = cfg.zwin_lo(stage, bin);
        int hi = cfg.zwin_hi(stage, bin);
        int pick = random.range(0, 99);
        if (pick < 20) begin
          lo = clamp(lo - random.range(0, 40), -127, 127);
          hi = clamp(hi + random.range(0, 40), -127, 127);
        end else if (pick < 40) begin
          lo = random.range(-127, 127);
          hi = random.range(-127, 127);
        end
        cfg.write(cfg.zwin_address(stage, bin), {16'h0, 8'(hi), 8'(lo)});
      end
  endfunction

endpackage
