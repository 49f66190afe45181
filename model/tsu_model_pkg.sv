package tsu_model_pkg;

  localparam int WINDOW_CAP = 7;
  localparam int HISTORY_DEPTH = 8;
  localparam int INDEX_BUCKET = 512;
  localparam int LIST_DEPTH = 64;
  localparam int LAYERS = 4;
  localparam int PLACES = 4;
  localparam int STORE_DEPTH = 4;

  typedef logic [27:0] record_t;
  typedef logic [79:0] seed_word_t;

  // one stage output on its way to the next stage
  typedef struct packed {
    int p1;
    int z1;
    int dphi;
    int dz;
    int z0;
    int res3;
    int res4;
    bit truncated;
  } candidate_t;

  // REGISTER MAP

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH = 12'h008;
  localparam logic [11:0] ADDR_TOT_THRESHOLD = 12'h100;
  localparam logic [11:0] ADDR_STAGE1_HALF_WIDTH = 12'h104;
  localparam logic [11:0] ADDR_STAGE1_RATIO = 12'h108;
  localparam logic [11:0] ADDR_Z0_LIMIT = 12'h10C;
  localparam logic [11:0] ADDR_STAGE2_HALF_WIDTH = 12'h110;
  localparam logic [11:0] ADDR_STAGE2_RATIO = 12'h114;
  localparam logic [11:0] ADDR_STAGE2_RESIDUAL_LIMIT = 12'h118;
  localparam logic [11:0] ADDR_STAGE3_HALF_WIDTH = 12'h11C;
  localparam logic [11:0] ADDR_STAGE3_RATIO = 12'h120;
  localparam logic [11:0] ADDR_STAGE3_RESIDUAL_LIMIT = 12'h124;
  localparam logic [11:0] ADDR_STAGE1_ZWIN = 12'h140;
  localparam logic [11:0] ADDR_STAGE2_ZWIN = 12'h180;
  localparam logic [11:0] ADDR_STAGE3_ZWIN = 12'h1C0;
  localparam logic [11:0] ADDR_ENGINE_CROSSINGS = 12'h200;
  localparam logic [11:0] ADDR_ENGINE_SEEDS = 12'h204;
  localparam logic [11:0] ADDR_ENGINE_TRUNCATED = 12'h208;
  localparam logic [11:0] ADDR_ENGINE_DROPPED = 12'h20C;
  localparam logic [11:0] ADDR_ENGINE_WINDOW_LOSS = 12'h210;
  localparam logic [11:0] ADDR_LANE_DISCARDED = 12'h300;
  localparam logic [11:0] ADDR_LANE_DROPPED = 12'h310;
  localparam logic [11:0] ADDR_NUMBERS_LOST = 12'h320;
  localparam logic [11:0] ADDR_LANE_WAITED = 12'h330;

  localparam logic [31:0] ID_VALUE = 32'h5453_5501;

  // Mask of the writable bits of a configuration register, 0 for any other address.
  function automatic logic [31:0] config_mask(logic [11:0] address);
    if (address >= ADDR_STAGE1_ZWIN && address < 12'h200 && address[1:0] == 2'b00)
      return 32'h0000_FFFF;
    case (address)
      ADDR_TOT_THRESHOLD: return 32'h0000_000F;
      ADDR_STAGE1_HALF_WIDTH: return 32'h0000_3FFF;
      ADDR_STAGE1_RATIO: return 32'h0000_03FF;
      ADDR_Z0_LIMIT: return 32'h0000_07FF;
      ADDR_STAGE2_HALF_WIDTH: return 32'h0000_3FFF;
      ADDR_STAGE2_RATIO: return 32'h0000_0FFF;
      ADDR_STAGE2_RESIDUAL_LIMIT: return 32'h0000_000F;
      ADDR_STAGE3_HALF_WIDTH: return 32'h0000_3FFF;
      ADDR_STAGE3_RATIO: return 32'h0000_0FFF;
      ADDR_STAGE3_RESIDUAL_LIMIT: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config_register(logic [11:0] address);
    return config_mask(address) != 32'h0;
  endfunction

  // Read-only status registers of the core domain.
  function automatic bit is_status_register(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 0;
    if (address >= 12'h200 && address < 12'h300)
      return address[4:0] <= 5'h10;
    if (address >= ADDR_LANE_DISCARDED && address < 12'h320)
      return 1;
    if (address == ADDR_NUMBERS_LOST)
      return 1;
    if (address >= ADDR_LANE_WAITED && address < 12'h340)
      return 1;
    return 0;
  endfunction

  // CONFIGURATION

  class tsu_config;
    logic [31:0] value [logic [11:0]];

    function new();
      clear();
    endfunction

    function void clear();
      value.delete();
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      if (is_config_register(address))
        value[address] = data & config_mask(address);
    endfunction

    function logic [31:0] read(logic [11:0] address);
      if (value.exists(address))
        return value[address];
      return 32'h0;
    endfunction

    function void copy_from(tsu_config other);
      value = other.value;
    endfunction

    function int tot_threshold();
      return int'(read(ADDR_TOT_THRESHOLD));
    endfunction

    // stage 1 to 3
    function int half_width(int stage);
      case (stage)
        1: return int'(read(ADDR_STAGE1_HALF_WIDTH));
        2: return int'(read(ADDR_STAGE2_HALF_WIDTH));
        default: return int'(read(ADDR_STAGE3_HALF_WIDTH));
      endcase
    endfunction

    function int ratio(int stage);
      case (stage)
        1: return int'(read(ADDR_STAGE1_RATIO));
        2: return int'(read(ADDR_STAGE2_RATIO));
        default: return int'(read(ADDR_STAGE3_RATIO));
      endcase
    endfunction

    function int z0_limit();
      return int'(read(ADDR_Z0_LIMIT));
    endfunction

    function int residual_limit(int stage);
      if (stage == 2)
        return int'(read(ADDR_STAGE2_RESIDUAL_LIMIT));
      return int'(read(ADDR_STAGE3_RESIDUAL_LIMIT));
    endfunction

    function logic [11:0] zwin_address(int stage, int bin);
      logic [11:0] base;
      case (stage)
        1: base = ADDR_STAGE1_ZWIN;
        2: base = ADDR_STAGE2_ZWIN;
        default: base = ADDR_STAGE3_ZWIN;
      endcase
      return base + 12'(4 * bin);
    endfunction

    function int zwin_lo(int stage, int bin);
      logic [31:0] entry = read(zwin_address(stage, bin));
      return int'($signed(entry[7:0]));
    endfunction

    function int zwin_hi(int stage, int bin);
      logic [31:0] entry = read(zwin_address(stage, bin));
      return int'($signed(entry[15:8]));
    endfunction
  endclass

  // one cluster still open on its layer
  typedef struct {
    int least_phi;
    int last_phi;
    int least_z;
    int greatest_z;
    int hits;
  } open_cluster_t;

  // RECORD FIELDS

  function automatic int record_phi2(record_t record);
    return int'(record[13:0]);
  endfunction

  function automatic int record_z2(record_t record);
    return int'(record[26:14]);
  endfunction

  // List order: phi2, then z2, then multi.
  function automatic logic [27:0] record_key(record_t record);
    return {record[13:0], record[26:14], record[27]};
  endfunction

  function automatic record_t cluster_record(open_cluster_t cluster);
    record_t record;
    record[13:0] = 14'(cluster.least_phi + cluster.last_phi);
    record[26:14] = 13'(cluster.least_z + cluster.greatest_z);
    record[27] = cluster.hits > 1;
    return record;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int z_bin(int z1);
    return (z1 >> 9) & 15;
  endfunction

  function automatic bit z_in_window(tsu_config cfg, int stage, int z1, int residual);
    int bin = z_bin(z1);
    return residual >= 4 * cfg.zwin_lo(stage, bin) && residual <= 4 * cfg.zwin_hi(stage, bin);
  endfunction

  // Seed word with its crossing number, last and empty bits cleared.
  function automatic seed_word_t pack_seed(candidate_t seed);
    seed_word_t word = '0;
    word[10] = seed.truncated;
    word[24:11] = 14'(seed.p1);
    word[37:25] = 13'(seed.z1);
    word[49:38] = 12'(seed.z0);
    word[59:50] = 10'(seed.dphi);
    word[69:60] = 10'(seed.dz);
    word[74:70] = 5'(seed.res3);
    word[79:75] = 5'(seed.res4);
    return word;
  endfunction

  function automatic seed_word_t dropped_word(logic [7:0] number);
    seed_word_t word = '0;
    word[7:0] = number;
    word[8] = 1'b1;
    word[9] = 1'b1;
    word[10] = 1'b1;
    return word;
  endfunction

  function automatic bit is_dropped_word(seed_word_t word);
    return word[8] && word[9] && word[10] && word[79:11] == '0;
  endfunction

  // CROSSING

  class tsu_crossing;
    logic [31:0] lane_words [LAYERS][$];
    logic [7:0] number;
    record_t lists [LAYERS][$];
    bit truncated;
    bit window_loss;                  // a candidate of some stage lost window records
    bit cluster_lost;                 // a clusterer lost a hit for want of a place
    int hit_count [LAYERS];
    candidate_t doublets [$];
    candidate_t triplets [$];
    candidate_t seeds [$];
    seed_word_t words [$];

    function new();
      number = 8'h0;
      truncated = 0;
      window_loss = 0;
      cluster_lost = 0;
    endfunction

    function void add_word(int layer, logic [31:0] word);
      lane_words[layer].push_back(word);
    endfunction

    // A layer with no word gets its empty marker.
    function void close_lanes();
      for (int layer = 0; layer < LAYERS; layer++)
        if (lane_words[layer].size() == 0)
          lane_words[layer].push_back(32'h8000_0000);
    endfunction

    function int word_count(int layer);
      return lane_words[layer].size();
    endfunction

    // Four places of open clusters and a store of four held-back records. A hit that joins no open
    // cluster is lost when the clusters that stay open, with the held-back records beyond the store,
    // fill the four places.
    function void cluster(tsu_config cfg);
      truncated = 0;
      cluster_lost = 0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        open_cluster_t open [$];                // oldest first
        record_t closed [$];
        lists[layer] = {};
        hit_count[layer] = 0;
        for (int index = 0; index < lane_words[layer].size(); index++) begin
          logic [31:0] word = lane_words[layer][index];
          int phi = int'(word[12:0]);
          int z = int'(word[24:13]);
          int tot = int'(word[28:25]);
          int bound;
          int held;
          int joined [$];
          record_t closing [$];
          if (word[31] || tot < cfg.tot_threshold())
            continue;
          hit_count[layer]++;

          // clusters that this column closes
          for (int position = open.size() - 1; position >= 0; position--)
            if (open[position].last_phi < phi - 1) begin
              closing.push_front(cluster_record(open[position]));
              open.delete(position);
            end

          // records held back behind the clusters that stay open
          foreach (closing[position])
            closed.push_back(closing[position]);
          held = 0;
          if (open.size() > 0) begin
            bound = open[0].least_phi + open[0].last_phi;
            foreach (open[position])
              if (open[position].least_phi + open[position].last_phi < bound)
                bound = open[position].least_phi + open[position].last_phi;
            foreach (closed[position])
              if (record_phi2(closed[position]) >= bound)
                held++;
          end

          // join and merge
          foreach (open[position])
            if (z >= open[position].least_z - 1 && z <= open[position].greatest_z + 1)
              joined.push_back(position);
          if (joined.size() > 2)
            $fatal(1, "model: a hit joins %0d open clusters", joined.size());
          if (joined.size() == 0) begin
            if (open.size() + (held > STORE_DEPTH ? held - STORE_DEPTH : 0) >= PLACES) begin
              cluster_lost = 1;
            end else begin
              open_cluster_t fresh;
              fresh.least_phi = phi;
              fresh.last_phi = phi;
              fresh.least_z = z;
              fresh.greatest_z = z;
              fresh.hits = 1;
              open.push_back(fresh);
            end
          end else begin
            int target = joined[0];
            open[target].last_phi = phi;
            open[target].hits++;
            if (z < open[target].least_z)
              open[target].least_z = z;
            if (z > open[target].greatest_z)
              open[target].greatest_z = z;
            if (joined.size() == 2) begin
              open_cluster_t younger = open[joined[1]];
              if (younger.least_z < open[target].least_z)
                open[target].least_z = younger.least_z;
              if (younger.greatest_z > open[target].greatest_z)
                open[target].greatest_z = younger.greatest_z;
              open[target].hits += younger.hits;
              open.delete(joined[1]);
            end
          end
        end

        // crossing end, then the list in key order
        foreach (open[position])
          closed.push_back(cluster_record(open[position]));
        for (int position = 1; position < closed.size(); position++) begin
          record_t record = closed[position];
          int slot = position;
          while (slot > 0 && record_key(closed[slot - 1]) > record_key(record)) begin
            closed[slot] = closed[slot - 1];
            slot--;
          end
          closed[slot] = record;
        end
        foreach (closed[position])
          if (lists[layer].size() < LIST_DEPTH)
            lists[layer].push_back(closed[position]);
          else
            truncated = 1;
      end
      if (cluster_lost)
        truncated = 1;
    endfunction

    // Stage 1 compares layer 1 with layer 2, stages 2 and 3 extend to layers 3 and 4.
    function void score(tsu_config cfg, int stage, candidate_t candidate, record_t record,
                        output bit compatible, output int score_value, output candidate_t result);
      int pn = record_phi2(record);
      int zn = record_z2(record);
      result = candidate;
      if (stage == 1) begin
        int r1 = cfg.ratio(1);
        int dphi = pn - candidate.p1;
        int dz = zn - candidate.z1;
        int z0 = (candidate.z1 * (256 + r1) - zn * r1) >>> 8;
        score_value = absolute(z0 - 4096);
        compatible = score_value <= cfg.z0_limit() && z_in_window(cfg, 1, candidate.z1, dz);
        result.dphi = dphi;
        result.dz = dz;
        result.z0 = z0 - 4096;
      end else begin
        int ratio = cfg.ratio(stage);
        int pe = candidate.p1 + ((candidate.dphi * ratio) >>> 8);
        int ze = candidate.z1 + ((candidate.dz * ratio) >>> 8);
        int residual = pn - pe;
        int z_residual = zn - ze;
        score_value = absolute(residual);
        compatible = score_value <= cfg.residual_limit(stage) && z_in_window(cfg, stage, candidate.z1, z_residual);
        if (stage == 2)
          result.res3 = residual;
        else
          result.res4 = residual;
      end
    endfunction

    // Stage 1 scores the key window; stages 2 and 3 score pe plus or minus the residual limit inside it.
    function void scoring_window(tsu_config cfg, int stage, candidate_t candidate, int key_lo, int key_hi,
                                 output int lo, output int hi);
      if (stage == 1) begin
        lo = key_lo;
        hi = key_hi;
      end else begin
        int limit = cfg.residual_limit(stage);
        int pe = candidate.p1 + ((candidate.dphi * cfg.ratio(stage)) >>> 8);
        hi = pe + limit < key_hi ? pe + limit : key_hi;
        lo = pe - limit > key_lo ? pe - limit : key_lo;
        if (lo > hi + 1)
          lo = hi + 1;
      end
    endfunction

    // Position of the first record at or above phi2, or the list length.
    function int first_at_or_above(record_t list [$], int phi2);
      foreach (list[index])
        if (record_phi2(list[index]) >= phi2)
          return index;
      return list.size();
    endfunction

    function void run_stage(tsu_config cfg, int stage, candidate_t inputs [$], output candidate_t outputs [$]);
      record_t list [$] = lists[stage];
      int half_width = cfg.half_width(stage);
      int pointer = 0;
      int history [$];
      bit have_evicted = 0;
      int evicted = 0;
      bit have_skip = 0;
      int skip_mark = 0;
      outputs = {};
      foreach (inputs[c]) begin
        candidate_t candidate = inputs[c];
        int key_lo = candidate.p1 > half_width ? candidate.p1 - half_width : 0;
        int key_hi = candidate.p1 + half_width < 16383 ? candidate.p1 + half_width : 16383;
        int lo;
        int hi;
        bit empty;
        bit lost;
        bit first = 1;
        int bucket_edge;
        int count = 0;
        int walked = 0;
        bit found = 0;
        int best_score = 0;
        candidate_t best;
        bit compatible;
        int score_value;
        candidate_t result;

        scoring_window(cfg, stage, candidate, key_lo, key_hi, lo, hi);
        empty = lo > hi;
        lost = !empty && ((have_evicted && evicted >= lo) || (have_skip && lo < skip_mark));
        bucket_edge = (lo / INDEX_BUCKET) * INDEX_BUCKET;

        // history first
        foreach (history[h]) begin
          int phi2 = record_phi2(list[history[h]]);
          if (phi2 >= lo && phi2 <= hi) begin
            count++;
            score(cfg, stage, candidate, list[history[h]], compatible, score_value, result);
            if (compatible && (!found || score_value < best_score)) begin
              found = 1;
              best_score = score_value;
              best = result;
            end
          end
        end

        // then the list from the pointer
        while (pointer < list.size()) begin
          int phi2 = record_phi2(list[pointer]);
          if (phi2 > hi)
            break;
          if (phi2 < key_lo) begin
            pointer++;
            continue;
          end
          if (phi2 >= lo) begin
            if (count >= WINDOW_CAP) begin
              lost |= !empty;
              break;
            end
            count++;
            score(cfg, stage, candidate, list[pointer], compatible, score_value, result);
            if (compatible && (!found || score_value < best_score)) begin
              found = 1;
              best_score = score_value;
              best = result;
            end
          end else if (walked >= WINDOW_CAP) begin
            // seek lo once the walk below it is full
            if (empty)
              break;
            pointer = first_at_or_above(list, lo);
            have_skip = 1;
            skip_mark = lo;
            continue;
          end else begin
            walked++;
          end
          history.push_back(pointer);
          if (history.size() > HISTORY_DEPTH) begin
            evicted = record_phi2(list[history.pop_front()]);
            have_evicted = 1;
          end
          pointer++;

          // jump when the walk would fill the cap below lo's bucket
          if (stage != 1 && first && !empty) begin
            int target = first_at_or_above(list, bucket_edge);
            if (target >= pointer + WINDOW_CAP) begin
              pointer = target;
              walked++;
              have_skip = 1;
              skip_mark = bucket_edge;
            end
          end
          first = 0;
        end

        window_loss |= lost;
        if (found) begin
          best.truncated = candidate.truncated | lost;
          outputs.push_back(best);
        end
      end
    endfunction

    function void search(tsu_config cfg);
      candidate_t candidates [$];
      window_loss = 0;
      for (int index = 0; index < lists[0].size(); index++) begin
        candidate_t candidate = '0;
        candidate.p1 = record_phi2(lists[0][index]);
        candidate.z1 = record_z2(lists[0][index]);
        candidates.push_back(candidate);
      end
      run_stage(cfg, 1, candidates, doublets);
      run_stage(cfg, 2, doublets, triplets);
      run_stage(cfg, 3, triplets, seeds);
    endfunction

    // Clusters, searches and fills words with the expected output of the crossing.
    function void evaluate(tsu_config cfg);
      cluster(cfg);
      search(cfg);
      words = {};
      foreach (seeds[index]) begin
        seed_word_t word = pack_seed(seeds[index]);
        word[7:0] = number;
        word[10] = word[10] | truncated;
        words.push_back(word);
      end
      if (words.size() == 0) begin
        seed_word_t word = '0;
        word[7:0] = number;
        word[9] = 1'b1;
        word[10] = truncated;
        words.push_back(word);
      end
      words[words.size() - 1][8] = 1'b1;
      words[words.size() - 1][10] |= window_loss;
    endfunction

    function int seed_count();
      return seeds.size();
    endfunction

  endclass

  // WORD FIELDS

  function automatic string describe(seed_word_t word);
    return $sformatf("%020h (n=%0d last=%0d empty=%0d trunc=%0d phi1=%0d z1=%0d z0=%0d dphi=%0d dz=%0d res3=%0d res4=%0d)",
                     word, word[7:0], word[8], word[9], word[10], word[24:11], word[37:25],
                     $signed(word[49:38]), $signed(word[59:50]), $signed(word[69:60]),
                     $signed(word[74:70]), $signed(word[79:75]));
  endfunction

endpackage
