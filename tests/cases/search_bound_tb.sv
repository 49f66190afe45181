// Engine alone on dense 64-hit crossings, with each search time read against its bound.
`timescale 1ns / 1ps

module search_bound_tb;

  localparam int RANDOM_CROSSINGS = 400;
  localparam int STATED_WORST = 224;   // the longest search that the interface gives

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

  // SEARCH TIMES
  string current_name;
  string worst_name = "none";
  int worst_time = 0;
  int worst_limit = 0;
  int searches = 0;
  int over = 0;
  int over_worst = 0;

  always @(posedge clk) begin
    if (dut.search_done) begin
      searches++;
      $display("search_bound: %s took %0d cycles, bound %0d", current_name, dut.search_time, dut.search_limit);
      if (dut.search_time > dut.search_limit) over++;
      if (dut.search_time > STATED_WORST) over_worst++;
      if (dut.search_time > worst_time) begin
        worst_time = dut.search_time;
        worst_limit = dut.search_limit;
        worst_name = current_name;
      end
    end
  end

  // LANE CONTENT
  int lane_phi [4][$];
  int lane_z [4][$];
  int crossings_sent = 0;

  task automatic clear_crossing();
    for (int l = 0; l < 4; l++) begin
      lane_phi[l] = {};
      lane_z[l] = {};
    end
  endtask

  task automatic hit(int layer, int phi, int z);
    lane_phi[layer].push_back(phi);
    lane_z[layer].push_back(z);
  endtask

  // Lanes carry their hits in phi order, and in z order within a column.
  task automatic sort_lanes();
    for (int l = 0; l < 4; l++) begin
      int key [$];
      foreach (lane_phi[l][i]) key.push_back(lane_phi[l][i] * 8192 + lane_z[l][i]);
      key.sort();
      foreach (key[i]) begin
        lane_phi[l][i] = key[i] / 8192;
        lane_z[l][i] = key[i] % 8192;
      end
    end
  endtask

  task automatic write_register(int address, int value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 10'(address >> 2);
    cfg_wdata = value;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // All four lanes start together and carry one word a cycle.
  task automatic send_crossing(string name);
    int longest = 0;
    int buffer = crossings_sent % 2;
    current_name = name;
    for (int l = 0; l < 4; l++) begin
      if (lane_phi[l].size() > longest) longest = lane_phi[l].size();
    end
    if (longest == 0) longest = 1;
    while (!load_ready[buffer]) @(negedge clk);
    @(negedge clk);
    crossing_valid = 1'b1;
    crossing_number = 8'(crossings_sent);
    @(negedge clk);
    crossing_valid = 1'b0;
    for (int t = 0; t < longest; t++) begin
      for (int l = 0; l < 4; l++) begin
        if (t < lane_phi[l].size()) begin
          hit_valid[l] = 1'b1;
          hit_last[l] = (t == lane_phi[l].size() - 1);
          hit_data[32*l +: 32] = {3'b000, 4'd15, 12'(lane_z[l][t]), 13'(lane_phi[l][t])};
        end else if (t == 0) begin
          // a layer without hits sends its empty marker
          hit_valid[l] = 1'b1;
          hit_last[l] = 1'b1;
          hit_data[32*l +: 32] = 32'h8000_0000;
        end else begin
          hit_valid[l] = 1'b0;
          hit_last[l] = 1'b0;
        end
      end
      @(negedge clk);
    end
    hit_valid = '0;
    hit_last = '0;
    crossings_sent++;
    repeat (400) @(negedge clk);
  endtask

  // CROSSING SHAPES
  // Layers 1 and 2 of the late-doublet crossing: 64 keys 5 apart, and layer 2 mostly below them.
  task automatic late_doublets();
    clear_crossing();
    for (int i = 0; i < 64; i++) hit(0, 500 + 5 * i, 2048);
    for (int i = 0; i < 48; i++) hit(1, 10 * i, 2048);
    for (int i = 0; i < 16; i++) hit(1, 508 + 20 * i, 2048);
  endtask

  task automatic spread_singles(int layer, int count);
    for (int i = 0; i < count; i++) hit(layer, 502 + 5 * i, 2048);
  endtask

  task automatic column_of_four(int layer, int phi);
    for (int i = 0; i < 4; i++) hit(layer, phi, 2048 + 100 * i);
  endtask

  // Two pixels a column over 13 columns, z alternating 1000 and 1010 beside a z 50 row.
  task automatic long_cluster(int layer, int first);
    for (int column = first; column <= first + 12; column++) begin
      hit(layer, column, 50);
      hit(layer, column, column % 2 == 0 ? 1000 : 1010);
    end
  endtask

  int unsigned state = 32'd12345;

  function automatic int draw(int low, int high);
    state = state * 32'd1664525 + 32'd1013904223;
    return low + int'((state >> 8) % (high - low + 1));
  endfunction

  // Layers 3 and 4 drawn around the keys: up to four hits a column, then one of four endings.
  task automatic random_crossing(int index);
    late_doublets();
    for (int l = 2; l < 4; l++) begin
      int ending = draw(0, 3);
      int count = ending == 2 ? 38 : 60;
      int in_column = 0;
      int phi = 497 + draw(0, 6);
      for (int i = 0; i < count; i++) begin
        hit(l, phi, 2048 + 100 * in_column);
        if (draw(0, 3) == 0 && in_column < 3) begin
          in_column++;
        end else begin
          in_column = 0;
          phi += draw(2, 7);
        end
      end
      case (ending)
        0: for (int i = 0; i < 4; i++) hit(l, phi + 2 + 5 * i, 2048);
        1: column_of_four(l, phi + 2);
        2: long_cluster(l, phi + 2);
        default: for (int i = 0; i < 4; i++) hit(l, phi + 2 + 5 * i, 2048 + 300 * i);
      endcase
    end
    send_crossing($sformatf("random crossing %0d", index));
  endtask

  // Layers 3 and 4 as 16 columns of four hits each, a fixed gap apart.
  task automatic clump_crossing(int first, int gap);
    late_doublets();
    for (int m = 0; m < 16; m++) column_of_four(2, first + gap * m);
    for (int m = 0; m < 16; m++) column_of_four(3, first + gap * m);
    send_crossing($sformatf("clumps from %0d every %0d", first, gap));
  endtask

  // Layers 3 and 4 as 64 single hits a fixed step apart.
  task automatic dense_crossing(int first, int step);
    late_doublets();
    for (int i = 0; i < 64; i++) hit(2, first + step * i, 2048);
    for (int i = 0; i < 64; i++) hit(3, first + step * i, 2048);
    send_crossing($sformatf("dense from %0d every %0d", first, step));
  endtask

  // Layers 3 and 4 between the key windows, and one late key of each layer at 900.
  task automatic gap_crossing();
    clear_crossing();
    for (int i = 0; i < 63; i++) hit(0, 500 + 2 * i, 2048);
    hit(0, 900, 2048);
    for (int i = 0; i < 63; i++) hit(1, 10 + 2 * i, 2048);
    hit(1, 900, 2048);
    for (int l = 2; l < 4; l++) begin
      for (int i = 0; i < 63; i++) hit(l, 650 + 3 * i, 2048);
      hit(l, 900, 2048);
    end
    send_crossing("gap");
  endtask

  // Seven records in the columns around a key, z apart so that none join.
  task automatic window_of_seven(int layer, int key, int z_apart);
    for (int d = -3; d <= 3; d++) hit(layer, key + d, d == 0 ? 2048 : (d % 2 != 0 ? 2048 + z_apart : 2048 - z_apart));
  endtask

  // Reads that must follow one another: 48 early keys with no doublet, then eight keys B whose
  // layer-3 windows hold seven records each, then eight keys C whose layer-4 windows do.
  task automatic chain_crossing();
    clear_crossing();
    for (int i = 0; i < 48; i++) hit(0, 100 + 4 * i, 2048);
    for (int j = 0; j < 16; j++) hit(0, 1000 + 16 * j, 2048);
    for (int i = 0; i < 48; i++) hit(1, 100 + 4 * i, 4000);
    for (int j = 0; j < 16; j++) hit(1, 1000 + 16 * j, 2048);
    for (int j = 0; j < 8; j++) window_of_seven(2, 1000 + 16 * j, 300);
    for (int j = 8; j < 16; j++) hit(2, 1000 + 16 * j, 2048);
    for (int j = 0; j < 8; j++) hit(3, 1000 + 16 * j, 2048);
    for (int j = 8; j < 16; j++) window_of_seven(3, 1000 + 16 * j, 300);
    send_crossing("chain");
  endtask

  // The chain with no pass: 47 early keys, eight keys B and nine keys C, every read a take.
  task automatic full_chain_crossing();
    clear_crossing();
    for (int i = 0; i < 47; i++) hit(0, 100 + 4 * i, 2048);
    for (int j = 0; j < 17; j++) hit(0, 1000 + 16 * j, 2048);
    for (int i = 0; i < 47; i++) hit(1, 100 + 4 * i, 4000);
    for (int j = 0; j < 17; j++) hit(1, 1000 + 16 * j, 2048);
    for (int j = 0; j < 7; j++) window_of_seven(2, 1000 + 16 * j, 300);
    for (int d = -3; d <= 2; d++) hit(2, 1112 + d, d == 0 ? 2048 : (d % 2 != 0 ? 2348 : 1748));
    for (int j = 8; j < 17; j++) hit(2, 1000 + 16 * j, 2048);
    hit(3, 10, 2048);
    for (int j = 8; j < 17; j++) window_of_seven(3, 1000 + 16 * j, 300);
    send_crossing("chain with no pass");
  endtask

  // Eight early keys with full layer-2 windows and no doublet, 48 keys with nothing near them, and
  // eight late keys whose layer-3 windows hold seven records each.
  task automatic late_keys_crossing();
    clear_crossing();
    for (int i = 0; i < 8; i++) hit(0, 100 + 40 * i, 2048);
    for (int i = 0; i < 48; i++) hit(0, 500 + 4 * i, 2048);
    for (int j = 0; j < 8; j++) hit(0, 1000 + 16 * j, 2048);
    for (int i = 0; i < 8; i++)
      for (int d = -3; d <= 3; d++) hit(1, 100 + 40 * i + d, d % 2 != 0 ? 4000 : 3700);
    for (int j = 0; j < 8; j++) hit(1, 1000 + 16 * j, 2048);
    for (int i = 0; i < 8; i++) hit(2, 10 + 4 * i, 2048);
    for (int j = 0; j < 8; j++) window_of_seven(2, 1000 + 16 * j, 300);
    for (int i = 0; i < 56; i++) hit(3, 10 + 4 * i, 2048);
    for (int j = 0; j < 8; j++) hit(3, 1000 + 16 * j, 2048);
    send_crossing("late keys");
  endtask

  // The longest search of the first drawn crossings, 180 cycles.
  task automatic review_crossing();
    int layer3 [][] = '{
      '{498, 2}, '{502, 1}, '{505, 1}, '{507, 1}, '{511, 1}, '{514, 2}, '{521, 2}, '{526, 1}, '{533, 1},
      '{535, 1}, '{540, 1}, '{544, 1}, '{551, 1}, '{557, 1}, '{562, 1}, '{566, 1}, '{573, 1}, '{580, 1},
      '{585, 3}, '{592, 1}, '{594, 1}, '{600, 1}, '{607, 1}, '{610, 1}, '{612, 1}, '{614, 1}, '{620, 1},
      '{626, 2}, '{630, 2}, '{634, 1}, '{641, 1}, '{645, 1}, '{652, 1}, '{659, 1}, '{662, 1}, '{669, 1},
      '{674, 2}, '{680, 2}, '{686, 2}, '{689, 1}, '{696, 1}, '{701, 1}, '{704, 2}, '{710, 2}, '{716, 2},
      '{723, 1}, '{726, 1}, '{731, 4}};
    int layer4 [][] = '{
      '{497, 1}, '{500, 2}, '{505, 2}, '{507, 1}, '{510, 1}, '{512, 1}, '{517, 1}, '{523, 4}, '{527, 1},
      '{530, 1}, '{537, 1}, '{542, 1}, '{544, 2}, '{546, 2}, '{550, 1}, '{553, 1}, '{556, 1}, '{560, 1},
      '{566, 1}, '{570, 2}, '{577, 3}, '{583, 2}, '{586, 4}, '{590, 1}};
    late_doublets();
    foreach (layer3[i]) for (int k = 0; k < layer3[i][1]; k++) hit(2, layer3[i][0], 2048 + 100 * k);
    foreach (layer4[i]) for (int k = 0; k < layer4[i][1]; k++) hit(3, layer4[i][0], 2048 + 100 * k);
    long_cluster(3, 597);
    send_crossing("review crossing");
  endtask

  // One late doublet whose layer-3 and layer-4 windows lie above 62 records each, all within one
  // bucket, so that stage 2 and then stage 3 walk seven of them and seek. It runs last, with
  // half-widths of 200.
  task automatic walk_crossing();
    write_register(12'h110, 200);
    write_register(12'h11C, 200);
    clear_crossing();
    for (int i = 0; i < 64; i++) hit(0, 900 + 2 * i, 2048);
    for (int i = 0; i < 63; i++) hit(1, 10 + 2 * i, 4000);
    hit(1, 1026, 2048);
    for (int l = 2; l < 4; l++) begin
      for (int c = 0; c < 31; c++) begin
        hit(l, 922 + 2 * c, 1000);
        hit(l, 922 + 2 * c, 3000);
      end
      hit(l, 1016, 2048);
      hit(l, 1026, 2048);
    end
    send_crossing("walk below lo");
  endtask

  // The gap crossing's layers 1 and 2, so that stage 1 takes all its steps before its one doublet
  // leaves, with 57 records below lo and seven around pe in layer 3 and again in layer 4. The head
  // walks seven, seeks and scores its window in stage 2 and then in stage 3. It runs after the walk
  // crossing, with its half-widths of 200.
  task automatic gap_seek_crossing();
    clear_crossing();
    for (int i = 0; i < 63; i++) hit(0, 500 + 2 * i, 2048);
    hit(0, 900, 2048);
    for (int i = 0; i < 63; i++) hit(1, 10 + 2 * i, 2048);
    hit(1, 900, 2048);
    for (int l = 2; l < 4; l++) begin
      for (int i = 0; i < 57; i++) hit(l, 820 + 2 * (i / 4), 1000 + 400 * (i % 4));
      window_of_seven(l, 900, 300);
    end
    send_crossing("gap, then a seek in each stage");
  endtask

  // Records in pairs of z, two a column from column top down, until count are written.
  task automatic column_pairs(int layer, int top, int count);
    for (int c = top; c > top - (count + 1) / 2; c--)
      for (int k = 0; k < 2; k++)
        if (2 * (top - c) + k < count) hit(layer, c, (c % 2 == 0) ? 1000 + 400 * k : 1800 + 400 * k);
  endtask

  // Stage 1 passes 63 layer-2 records and retires 60 empty keys before four late keys K (2080 to 2200,
  // 40 apart) share one layer-2 record. In layer 3 each K has nine records from K - 12 to K - 8 and
  // seven at K - 3 to K + 3, which match only for the last K, so each head walks, seeks and scores in
  // stage 2. In layer 4 the one triplet walks seven of 57 records below lo, seeks over the rest and
  // scores seven. It runs after the seek-after-seek crossing, with its own configuration.
  task automatic late_heads_crossing();
    int keys [4] = '{2080, 2120, 2160, 2200};
    write_register(12'h104, 200);
    write_register(12'h108, 0);
    write_register(12'h10C, 2047);
    write_register(12'h110, 200);
    write_register(12'h114, 0);
    write_register(12'h118, 15);
    write_register(12'h11C, 140);
    write_register(12'h120, 0);
    write_register(12'h124, 15);
    for (int bin = 0; bin < 16; bin++) write_register(12'h140 + 4 * bin, 32'h7F81);
    clear_crossing();
    for (int i = 0; i < 60; i++) hit(0, 500 + 2 * i, 2048);
    foreach (keys[j]) hit(0, keys[j], 2048);
    for (int i = 0; i < 63; i++) hit(1, 10 + 2 * i, 2048);
    hit(1, 2140, 2048);
    foreach (keys[j]) begin
      column_pairs(2, keys[j] - 8, 9);
      for (int d = -3; d <= 3; d++)
        hit(2, keys[j] + d, (j == 3) ? (d % 2 == 0 ? 2048 : 2348) : (d % 2 == 0 ? 3500 : 3900));
    end
    column_pairs(3, 2192, 57);
    for (int d = -3; d <= 3; d++) hit(3, 2200 + d, d % 2 == 0 ? 2048 : 2348);
    sort_lanes();
    send_crossing("late heads behind stage 1's passes");
  endtask

  // Fourteen groups of four keys 2 apart (30 columns from group to group), each with one layer-2
  // record at its first key (z 4000, no doublet) and three records 17 to 21 columns on, so that stage
  // 1 retires most keys alone and passes the records one a cycle. Then the eight late doublets of the
  // seek-after-seek crossing, under its configuration: four heads walk, seek and score in stage 2,
  // and the four after them in stage 3.
  task automatic key_groups_crossing();
    clear_crossing();
    for (int g = 0; g < 14; g++) begin
      for (int e = 0; e < 4; e++) hit(0, 100 + 30 * g + 2 * e, 2048);
      hit(1, 100 + 30 * g, 4000);
      for (int e = 0; e < 3; e++) hit(1, 117 + 30 * g + 2 * e, 4000);
    end
    for (int m = 0; m < 8; m++) hit(0, 1100 + 25 * m, 2048);
    for (int m = 0; m < 8; m++) hit(1, 1100 + 25 * m, 2048);
    for (int m = 0; m < 4; m++) seek_pattern(2, 1100 + 25 * m);
    for (int m = 4; m < 8; m++) hit(2, 1100 + 25 * m, 2048);
    for (int m = 0; m < 4; m++) hit(3, 1100 + 25 * m, 2048);
    for (int m = 4; m < 8; m++) seek_pattern(3, 1100 + 25 * m);
    send_crossing("key groups, then seek after seek");
  endtask

  // Eight late doublets, keys K(m) = 1100 + 50m, whose windows each lie above eight records of one
  // bucket: keys 0 to 3 in layer 3 and keys 4 to 7 in layer 4. Each of those heads walks seven
  // records below lo, meets an eighth and scores the seven records around pe, one window after
  // another. It runs last, with its own configuration.
  task automatic seek_pattern(int layer, int half_key);
    for (int j = 0; j < 7; j++) hit(layer, half_key - 20 + 2 * j, 2048);
    hit(layer, half_key - 6, 2048);
    for (int j = -3; j <= 3; j++) hit(layer, half_key + j, (j % 2 == 0) ? 2048 : 2100);
  endtask

  task automatic seek_chain_crossing();
    write_register(12'h100, 0);
    write_register(12'h104, 20);
    write_register(12'h108, 0);
    write_register(12'h10C, 2047);
    for (int stage = 0; stage < 2; stage++) begin
      write_register(12'h110 + 12 * stage, 200);
      write_register(12'h114 + 12 * stage, 256);
      write_register(12'h118 + 12 * stage, 7);
    end
    for (int bin = 0; bin < 16; bin++) begin
      write_register(12'h140 + 4 * bin, 32'h0000);
      write_register(12'h180 + 4 * bin, 32'h7F81);
      write_register(12'h1C0 + 4 * bin, 32'h7F81);
    end
    clear_crossing();
    for (int i = 0; i < 48; i++) hit(0, 100 + 4 * i, 2048);
    for (int m = 0; m < 8; m++) hit(0, 550 + 25 * m, 2048);
    for (int i = 0; i < 48; i++) hit(1, 100 + 4 * i, 4000);
    for (int m = 0; m < 8; m++) hit(1, 550 + 25 * m, 2048);
    for (int m = 0; m < 4; m++) seek_pattern(2, 550 + 25 * m);
    for (int m = 4; m < 8; m++) hit(2, 550 + 25 * m, 2048);
    for (int m = 0; m < 4; m++) hit(3, 550 + 25 * m, 2048);
    for (int m = 4; m < 8; m++) seek_pattern(3, 550 + 25 * m);
    send_crossing("seek after seek");
  endtask

  // The chain crossings shifted up 32 columns, so that layers 3 and 4 lie in one bucket from B0's
  // key window up, with eight records below lo in front of B0's window in layer 3 and of C0's in
  // layer 4, in place of the last window of each layer. B0 and C0 walk seven of them and seek.
  task automatic low_eight(int layer, int first);
    for (int i = 0; i < 8; i++) hit(layer, first + i, (i % 2 == 0) ? 2048 : 2348);
  endtask

  task automatic chain_seek_crossing();
    clear_crossing();
    for (int i = 0; i < 48; i++) hit(0, 132 + 4 * i, 2048);
    for (int j = 0; j < 16; j++) hit(0, 1032 + 16 * j, 2048);
    for (int i = 0; i < 48; i++) hit(1, 132 + 4 * i, 4000);
    for (int j = 0; j < 16; j++) hit(1, 1032 + 16 * j, 2048);
    low_eight(2, 1017);
    for (int j = 0; j < 6; j++) window_of_seven(2, 1032 + 16 * j, 300);
    for (int d = -3; d <= 2; d++) hit(2, 1128 + d, d == 0 ? 2048 : (d % 2 != 0 ? 2348 : 1748));
    for (int j = 8; j < 16; j++) hit(2, 1032 + 16 * j, 2048);
    for (int j = 0; j < 7; j++) hit(3, 1032 + 16 * j, 2048);
    low_eight(3, 1145);
    for (int j = 8; j < 15; j++) window_of_seven(3, 1032 + 16 * j, 300);
    send_crossing("chain with seeks");
  endtask

  task automatic full_chain_seek_crossing();
    clear_crossing();
    for (int i = 0; i < 47; i++) hit(0, 132 + 4 * i, 2048);
    for (int j = 0; j < 17; j++) hit(0, 1032 + 16 * j, 2048);
    for (int i = 0; i < 47; i++) hit(1, 132 + 4 * i, 4000);
    for (int j = 0; j < 17; j++) hit(1, 1032 + 16 * j, 2048);
    low_eight(2, 1017);
    for (int j = 0; j < 6; j++) window_of_seven(2, 1032 + 16 * j, 300);
    for (int d = -3; d <= 1; d++) hit(2, 1128 + d, d == 0 ? 2048 : (d % 2 != 0 ? 2348 : 1748));
    for (int j = 8; j < 17; j++) hit(2, 1032 + 16 * j, 2048);
    low_eight(3, 1145);
    for (int j = 8; j < 16; j++) window_of_seven(3, 1032 + 16 * j, 300);
    send_crossing("chain with no pass, with seeks");
  endtask


  // Stage 1 reads 56 layer-2 records for eight keys that make no doublet, then retires 52 empty
  // keys one a cycle before four late keys K (phi2 2150 to 2420, 90 apart). In layer 3 each K has
  // records below its key window, seven between klo and lo and seven around pe, so the four heads
  // need all 64 records, and only the last K makes a triplet. In layer 4 that triplet walks seven
  // records below lo and seeks over 57 (stage-3 half-width 100) or over one (half-width 30, the
  // records after its window lying far above). Values are phi2, twice the lane phi.
  task automatic even_hit(int layer, int phi2, int z);
    hit(layer, phi2 / 2, z);
  endtask

  task automatic late_tail_crossing(int half_width3);
    int keys [4] = '{2150, 2240, 2330, 2420};
    write_register(12'h104, 20);
    write_register(12'h108, 0);
    write_register(12'h10C, 2047);
    write_register(12'h110, 30);
    write_register(12'h114, 256);
    write_register(12'h118, 15);
    write_register(12'h11C, half_width3);
    write_register(12'h120, 256);
    write_register(12'h124, 15);
    for (int bin = 0; bin < 16; bin++) begin
      write_register(12'h140 + 4 * bin, 32'h0000);
      write_register(12'h180 + 4 * bin, 32'h7F81);
      write_register(12'h1C0 + 4 * bin, 32'h7F81);
    end
    clear_crossing();
    for (int g = 0; g < 8; g++) even_hit(0, 200 + 100 * g, 2048);
    for (int j = 0; j < 52; j++) even_hit(0, 1000 + 4 * j, 2048);
    foreach (keys[k]) even_hit(0, keys[k], 2048);
    for (int g = 0; g < 8; g++)
      for (int e = -3; e <= 3; e++) even_hit(1, 200 + 100 * g + 4 * e, 4000);
    foreach (keys[k]) even_hit(1, keys[k], 2048);
    for (int e = 0; e < 4; e++) even_hit(1, 3000 + 4 * e, 2048);
    for (int i = 0; i < 7; i++) even_hit(2, 2120 + 2 * i, (i % 2 == 0) ? 1000 : 1300);
    for (int i = 0; i < 7; i++) even_hit(2, 2136 + 2 * i, (i % 2 == 0) ? 4000 : 3700);
    for (int k = 1; k < 3; k++) begin
      for (int i = 0; i < 6; i++) even_hit(2, keys[k] - 60 + 2 * i, (i % 2 == 0) ? 1000 : 1300);
      for (int i = 0; i < 7; i++) even_hit(2, keys[k] - 30 + 2 * i, (i % 2 == 0) ? 1000 : 1300);
      for (int i = 0; i < 7; i++) even_hit(2, keys[k] - 14 + 2 * i, (i % 2 == 0) ? 4000 : 3700);
    end
    for (int i = 0; i < 3; i++) even_hit(2, 2360 + 2 * i, (i % 2 == 0) ? 1000 : 1300);
    for (int i = 0; i < 6; i++) even_hit(2, 2390 + 2 * i, (i % 2 == 0) ? 1000 : 1300);
    even_hit(2, 2420, 2048);
    if (half_width3 >= 100) begin
      for (int i = 0; i < 57; i++) even_hit(3, 2320 + 4 * (i / 3) - ((i / 3) > 15 ? 4 * ((i / 3) - 15) : 0), 600 + 900 * (i % 3));
    end else begin
      for (int i = 0; i < 8; i++) even_hit(3, 2390 + 2 * i, (i % 2 == 0) ? 1000 : 1300);
    end
    for (int i = 0; i < 7; i++) even_hit(3, 2406 + 2 * i, (i % 2 == 0) ? 2048 : 2348);
    if (half_width3 < 100) begin
      for (int i = 0; i < 49; i++) even_hit(3, 3000 + 4 * i, 2048);
    end
    sort_lanes();
    send_crossing($sformatf("late tail, stage-3 half-width %0d", half_width3));
  endtask

  // Three crossings found by a random search of the engine alone against the model for long
  // searches, each cut down while it stays over its bound on an earlier form of the look-ahead
  // search: wide key windows whose heads walk and seek in stage 2 while the full queue holds
  // stage 1, and chains in which each stage reads most of its list after the stage before ends.
  task automatic found_min_crossing();
    write_register(12'h100, 0);
    write_register(12'h104, 400);
    write_register(12'h108, 0);
    write_register(12'h10C, 2047);
    write_register(12'h110, 987);
    write_register(12'h114, 768);
    write_register(12'h118, 15);
    write_register(12'h11C, 0);
    write_register(12'h120, 0);
    write_register(12'h124, 15);
    for (int bin = 0; bin < 16; bin++) write_register(12'h140 + 4 * bin, 32'h7F81);
    for (int bin = 0; bin < 16; bin++) write_register(12'h180 + 4 * bin, 32'h7F81);
    for (int bin = 0; bin < 16; bin++) write_register(12'h1C0 + 4 * bin, 32'h7F81);
    clear_crossing();
    hit(0, 6848, 2797);
    hit(0, 6848, 2019);
    hit(0, 6848, 1498);
    hit(0, 6849, 2735);
    hit(0, 6850, 2391);
    hit(0, 6850, 1454);
    hit(0, 6850, 2151);
    hit(0, 6854, 2327);
    hit(0, 6855, 1861);
    hit(0, 6856, 2680);
    hit(0, 6856, 1580);
    hit(0, 6856, 2270);
    hit(0, 6857, 2166);
    hit(0, 6871, 1645);
    hit(0, 6873, 1511);
    hit(0, 6874, 1970);
    hit(0, 6879, 1328);
    hit(0, 6880, 1690);
    hit(0, 6883, 1687);
    hit(0, 6883, 2057);
    hit(0, 6885, 1358);
    hit(0, 6885, 1289);
    hit(0, 6886, 1970);
    hit(0, 6910, 1412);
    hit(0, 6911, 2102);
    hit(0, 6913, 2461);
    hit(0, 6919, 1631);
    hit(0, 6919, 2154);
    hit(0, 6920, 205);
    hit(0, 6928, 1734);
    hit(0, 6929, 337);
    hit(0, 6930, 2191);
    hit(0, 6933, 2053);
    hit(0, 6933, 244);
    hit(0, 6936, 2432);
    hit(0, 6936, 1560);
    hit(0, 6939, 591);
    hit(0, 6969, 3121);
    hit(0, 7030, 434);
    hit(0, 7053, 969);
    hit(0, 7918, 2042);
    hit(0, 7932, 2215);
    hit(0, 7932, 2255);
    hit(0, 7932, 2050);
    hit(0, 7934, 2176);
    hit(0, 7941, 1837);
    hit(1, 914, 0);
    hit(1, 6792, 1855);
    hit(1, 6795, 2504);
    hit(1, 6798, 2422);
    hit(1, 6798, 2346);
    hit(1, 6803, 659);
    hit(1, 6804, 2715);
    hit(1, 6807, 2243);
    hit(1, 6808, 2455);
    hit(1, 6809, 2138);
    hit(1, 6814, 2862);
    hit(1, 6815, 2128);
    hit(1, 6816, 1350);
    hit(1, 6816, 830);
    hit(1, 6817, 1103);
    hit(1, 6818, 933);
    hit(1, 6818, 90);
    hit(1, 6821, 2959);
    hit(1, 6821, 2128);
    hit(1, 6829, 2432);
    hit(1, 6831, 2167);
    hit(1, 6831, 2257);
    hit(1, 6833, 3974);
    hit(1, 6835, 3103);
    hit(1, 6835, 782);
    hit(1, 6835, 3973);
    hit(1, 6838, 2537);
    hit(1, 6839, 2169);
    hit(1, 6839, 1435);
    hit(1, 6841, 461);
    hit(1, 6842, 1536);
    hit(1, 6845, 320);
    hit(1, 6846, 604);
    hit(1, 6847, 1412);
    hit(1, 6847, 1333);
    hit(1, 6852, 938);
    hit(1, 6854, 1168);
    hit(1, 6942, 2975);
    hit(1, 6949, 0);
    hit(1, 6990, 1488);
    hit(1, 6991, 409);
    hit(1, 6997, 4057);
    hit(1, 7043, 2327);
    hit(1, 7877, 2042);
    hit(2, 6806, 2227);
    hit(2, 6810, 2216);
    hit(2, 6814, 2523);
    hit(2, 6830, 3186);
    hit(2, 6833, 1982);
    hit(2, 6839, 697);
    hit(2, 6841, 326);
    hit(2, 6844, 3218);
    hit(2, 6844, 9);
    hit(2, 6846, 883);
    hit(2, 6858, 316);
    hit(2, 6870, 2674);
    hit(2, 6872, 743);
    hit(2, 6874, 1579);
    hit(2, 6879, 323);
    hit(2, 6879, 1267);
    hit(2, 6901, 2539);
    hit(2, 6901, 2684);
    hit(2, 6903, 568);
    hit(2, 6905, 2916);
    hit(2, 6905, 2358);
    hit(2, 6907, 3683);
    hit(2, 6907, 2401);
    hit(2, 6908, 1629);
    hit(2, 6930, 2774);
    hit(2, 6931, 3842);
    hit(2, 6937, 172);
    hit(2, 6938, 3750);
    hit(2, 6938, 983);
    hit(2, 6938, 981);
    hit(2, 6943, 956);
    hit(2, 6947, 1341);
    hit(2, 6949, 396);
    hit(2, 6950, 174);
    hit(2, 6953, 749);
    hit(2, 6957, 1090);
    hit(2, 6959, 2315);
    hit(2, 6970, 3078);
    hit(2, 6972, 112);
    hit(2, 6980, 207);
    hit(2, 6990, 3224);
    hit(2, 7744, 2045);
    hit(2, 7744, 2040);
    hit(2, 7755, 2413);
    hit(2, 7760, 1762);
    hit(2, 7768, 2042);
    hit(2, 7778, 2111);
    hit(2, 7785, 2040);
    hit(2, 7785, 1965);
    sort_lanes();
    send_crossing("found crossing, least");
  endtask

  task automatic found_backpressure_crossing();
    write_register(12'h100, 0);
    write_register(12'h104, 400);
    write_register(12'h108, 768);
    write_register(12'h10C, 2047);
    write_register(12'h110, 400);
    write_register(12'h114, 512);
    write_register(12'h118, 15);
    write_register(12'h11C, 0);
    write_register(12'h120, 0);
    write_register(12'h124, 15);
    for (int bin = 0; bin < 16; bin++) write_register(12'h140 + 4 * bin, 32'h7F81);
    for (int bin = 0; bin < 16; bin++) write_register(12'h180 + 4 * bin, 32'h7F81);
    for (int bin = 0; bin < 16; bin++) write_register(12'h1C0 + 4 * bin, 32'h7F81);
    clear_crossing();
    hit(0, 4883, 2471);
    hit(0, 4922, 2342);
    hit(0, 4929, 1615);
    hit(0, 4977, 2413);
    hit(0, 4986, 2634);
    hit(0, 4986, 2123);
    hit(0, 4988, 2733);
    hit(0, 4994, 2267);
    hit(0, 4996, 2135);
    hit(0, 4997, 2322);
    hit(0, 4998, 2278);
    hit(0, 5002, 2280);
    hit(0, 5002, 1556);
    hit(0, 5016, 2381);
    hit(0, 5022, 2403);
    hit(0, 5023, 2634);
    hit(0, 5024, 2388);
    hit(0, 5024, 2110);
    hit(0, 5025, 2753);
    hit(0, 5025, 2134);
    hit(0, 5026, 2670);
    hit(0, 5028, 2213);
    hit(0, 5035, 2554);
    hit(0, 5037, 2669);
    hit(0, 5039, 1202);
    hit(0, 5039, 711);
    hit(0, 5045, 1159);
    hit(0, 5049, 2065);
    hit(0, 5051, 2110);
    hit(0, 5053, 1831);
    hit(0, 5057, 2696);
    hit(0, 5057, 1515);
    hit(0, 5062, 2696);
    hit(0, 5066, 3818);
    hit(0, 5072, 2112);
    hit(0, 5073, 2447);
    hit(0, 5099, 3818);
    hit(0, 5221, 3959);
    hit(0, 5294, 2834);
    hit(0, 5320, 781);
    hit(0, 6332, 1771);
    hit(0, 6334, 1738);
    hit(0, 6338, 1344);
    hit(0, 6340, 1899);
    hit(0, 6342, 2880);
    hit(0, 6344, 2880);
    hit(0, 6344, 1648);
    hit(0, 6347, 2050);
    hit(0, 6347, 1899);
    hit(0, 6348, 1548);
    hit(0, 6349, 2105);
    hit(0, 6349, 2417);
    hit(0, 6354, 3043);
    hit(0, 6408, 2306);
    hit(0, 6414, 1433);
    hit(0, 6414, 2306);
    hit(0, 6414, 2543);
    hit(0, 6416, 2622);
    hit(1, 4798, 2347);
    hit(1, 4836, 2609);
    hit(1, 4900, 2528);
    hit(1, 4914, 2963);
    hit(1, 4919, 1571);
    hit(1, 4921, 3020);
    hit(1, 4925, 2931);
    hit(1, 4931, 2738);
    hit(1, 4951, 3992);
    hit(1, 4965, 2284);
    hit(1, 4966, 2069);
    hit(1, 4966, 2098);
    hit(1, 4967, 3393);
    hit(1, 4969, 2761);
    hit(1, 4974, 3783);
    hit(1, 4984, 2436);
    hit(1, 4992, 1427);
    hit(1, 4995, 774);
    hit(1, 5015, 1338);
    hit(1, 5026, 2264);
    hit(1, 5027, 685);
    hit(1, 5036, 1422);
    hit(1, 5037, 3947);
    hit(1, 5044, 949);
    hit(1, 5047, 1426);
    hit(1, 5047, 1062);
    hit(1, 5058, 952);
    hit(1, 5058, 2762);
    hit(1, 5060, 4095);
    hit(1, 5061, 1011);
    hit(1, 5061, 3990);
    hit(1, 5064, 949);
    hit(1, 5070, 1592);
    hit(1, 5071, 4008);
    hit(1, 5088, 2571);
    hit(1, 5092, 3928);
    hit(1, 5108, 2850);
    hit(1, 5119, 3700);
    hit(1, 5123, 2269);
    hit(1, 5192, 3636);
    hit(1, 5206, 2769);
    hit(1, 5211, 2358);
    hit(1, 5218, 1900);
    hit(1, 5225, 3790);
    hit(1, 5230, 2126);
    hit(1, 5231, 3751);
    hit(1, 5235, 3776);
    hit(1, 5237, 2221);
    hit(1, 5239, 529);
    hit(1, 5243, 3933);
    hit(1, 5246, 579);
    hit(1, 5264, 2759);
    hit(1, 5264, 1457);
    hit(1, 5296, 1300);
    hit(1, 5343, 2650);
    hit(1, 6297, 2721);
    hit(1, 6316, 3058);
    hit(1, 6328, 2898);
    hit(1, 6386, 2099);
    hit(1, 6394, 1971);
    hit(1, 6411, 1692);
    hit(1, 6421, 2067);
    hit(1, 8191, 1513);
    hit(2, 4582, 2918);
    hit(2, 4590, 1573);
    hit(2, 4593, 3450);
    hit(2, 4595, 2264);
    hit(2, 4601, 3093);
    hit(2, 4603, 1416);
    hit(2, 4611, 993);
    hit(2, 4623, 3291);
    hit(2, 4623, 3577);
    hit(2, 4623, 3392);
    hit(2, 4626, 3573);
    hit(2, 4634, 3584);
    hit(2, 4635, 3570);
    hit(2, 4712, 3608);
    hit(2, 4752, 2216);
    hit(2, 4757, 1325);
    hit(2, 4757, 2167);
    hit(2, 4763, 953);
    hit(2, 4765, 415);
    hit(2, 4767, 753);
    hit(2, 4769, 3434);
    hit(2, 4769, 2847);
    hit(2, 4829, 3058);
    hit(2, 4836, 2342);
    hit(2, 4853, 488);
    hit(2, 4858, 1130);
    hit(2, 4862, 1538);
    hit(2, 4864, 3291);
    hit(2, 4865, 2638);
    hit(2, 4865, 2357);
    hit(2, 4866, 544);
    hit(2, 4866, 2945);
    hit(2, 4867, 1236);
    hit(2, 4870, 413);
    hit(2, 4871, 2068);
    hit(2, 4872, 1531);
    hit(2, 4878, 2664);
    hit(2, 4880, 413);
    hit(2, 4880, 198);
    hit(2, 4892, 927);
    hit(2, 4894, 2071);
    hit(2, 4895, 770);
    hit(2, 4896, 2593);
    hit(2, 4897, 686);
    hit(2, 4898, 2735);
    hit(2, 4898, 2399);
    hit(2, 4899, 2108);
    hit(2, 4900, 951);
    hit(2, 4901, 1256);
    hit(2, 4904, 1177);
    hit(2, 4906, 3267);
    hit(2, 4907, 2141);
    hit(2, 4908, 1280);
    hit(2, 4908, 3558);
    hit(2, 4908, 1407);
    hit(2, 4911, 3445);
    hit(2, 5016, 904);
    hit(2, 5914, 3832);
    hit(2, 5915, 3404);
    hit(2, 5915, 866);
    hit(2, 5917, 924);
    hit(2, 5918, 3711);
    hit(2, 5918, 1827);
    sort_lanes();
    send_crossing("found crossing, stage 2 holding stage 1");
  endtask

  task automatic found_worst_crossing();
    write_register(12'h100, 0);
    write_register(12'h104, 57);
    write_register(12'h108, 0);
    write_register(12'h10C, 2047);
    write_register(12'h110, 800);
    write_register(12'h114, 3570);
    write_register(12'h118, 4);
    write_register(12'h11C, 100);
    write_register(12'h120, 256);
    write_register(12'h124, 15);
    write_register(12'h140, 32'h7F81);
    write_register(12'h144, 32'h7F81);
    write_register(12'h148, 32'h7F81);
    write_register(12'h14C, 32'h7F81);
    write_register(12'h150, 32'h7F81);
    write_register(12'h154, 32'h0000);
    write_register(12'h158, 32'h0000);
    write_register(12'h15C, 32'h0000);
    write_register(12'h160, 32'h0000);
    write_register(12'h164, 32'h7F81);
    write_register(12'h168, 32'h7F81);
    write_register(12'h16C, 32'h7F81);
    write_register(12'h170, 32'h7F81);
    write_register(12'h174, 32'h7F81);
    write_register(12'h178, 32'h7F81);
    write_register(12'h17C, 32'h7F81);
    for (int bin = 0; bin < 16; bin++) write_register(12'h180 + 4 * bin, 32'h7F81);
    for (int bin = 0; bin < 16; bin++) write_register(12'h1C0 + 4 * bin, 32'h7F81);
    clear_crossing();
    hit(0, 282, 1411);
    hit(0, 488, 2969);
    hit(0, 662, 595);
    hit(0, 1382, 1251);
    hit(0, 1383, 1254);
    hit(0, 3309, 938);
    hit(0, 3532, 644);
    hit(0, 3540, 1808);
    hit(0, 3565, 96);
    hit(0, 4128, 3439);
    hit(0, 4507, 2313);
    hit(0, 4541, 2314);
    hit(0, 5360, 2372);
    hit(0, 6153, 1580);
    hit(0, 6153, 911);
    hit(0, 6157, 1578);
    hit(0, 6586, 2739);
    hit(0, 6695, 3764);
    hit(0, 6698, 2023);
    hit(0, 6700, 2202);
    hit(0, 6702, 128);
    hit(0, 6702, 3763);
    hit(0, 6704, 2127);
    hit(0, 6705, 2065);
    hit(0, 6717, 3295);
    hit(0, 6718, 2008);
    hit(0, 6718, 2156);
    hit(0, 6719, 3839);
    hit(0, 6719, 1657);
    hit(0, 6721, 131);
    hit(0, 6721, 3765);
    hit(0, 6721, 2553);
    hit(0, 6723, 1757);
    hit(0, 6723, 3479);
    hit(0, 6724, 4012);
    hit(0, 6724, 1714);
    hit(0, 6740, 1948);
    hit(0, 6741, 3864);
    hit(0, 6742, 2122);
    hit(0, 6744, 2125);
    hit(0, 6745, 3933);
    hit(0, 6756, 1459);
    hit(0, 6759, 1487);
    hit(0, 6823, 3898);
    hit(0, 6863, 4095);
    hit(0, 6887, 1858);
    hit(0, 7011, 1334);
    hit(0, 7012, 938);
    hit(0, 7015, 1878);
    hit(0, 7017, 1427);
    hit(0, 7020, 1482);
    hit(0, 7021, 1365);
    hit(0, 7022, 1966);
    hit(0, 7022, 1424);
    hit(0, 7028, 2071);
    hit(0, 7028, 1856);
    hit(0, 7029, 1903);
    hit(0, 7034, 2763);
    hit(0, 7034, 1835);
    hit(0, 7055, 2000);
    hit(0, 7271, 2069);
    hit(0, 7277, 2092);
    hit(0, 7375, 2416);
    hit(0, 7383, 2414);
    hit(1, 6731, 1782);
    hit(1, 6733, 1542);
    hit(1, 6739, 2184);
    hit(1, 6750, 2459);
    hit(1, 6751, 2187);
    hit(1, 6764, 1941);
    hit(1, 6765, 1916);
    hit(1, 6765, 2407);
    hit(1, 6770, 2056);
    hit(1, 6772, 2202);
    hit(1, 6772, 1694);
    hit(1, 6777, 1766);
    hit(1, 6785, 1851);
    hit(1, 6786, 3573);
    hit(1, 6789, 2664);
    hit(1, 6789, 1928);
    hit(1, 6792, 2057);
    hit(1, 6805, 1512);
    hit(1, 6805, 1509);
    hit(1, 6809, 1835);
    hit(1, 6811, 1616);
    hit(1, 6812, 3075);
    hit(1, 6813, 4095);
    hit(1, 6814, 2572);
    hit(1, 6816, 3419);
    hit(1, 6817, 2746);
    hit(1, 6818, 3870);
    hit(1, 6820, 2706);
    hit(1, 6820, 1634);
    hit(1, 6820, 4095);
    hit(1, 6825, 3554);
    hit(1, 6825, 3562);
    hit(1, 6826, 2480);
    hit(1, 6828, 3248);
    hit(1, 6837, 1943);
    hit(1, 6837, 1421);
    hit(1, 6851, 4029);
    hit(1, 6858, 3604);
    hit(1, 6861, 1577);
    hit(1, 6861, 1465);
    hit(1, 6861, 2649);
    hit(1, 6863, 3363);
    hit(1, 6865, 1651);
    hit(1, 6868, 4087);
    hit(1, 6869, 4095);
    hit(1, 6870, 1224);
    hit(1, 6871, 1251);
    hit(1, 6877, 3105);
    hit(1, 6880, 3776);
    hit(1, 6904, 4072);
    hit(1, 6912, 1554);
    hit(1, 6931, 3109);
    hit(1, 6931, 2859);
    hit(1, 6946, 2947);
    hit(1, 6982, 2379);
    hit(1, 7000, 2499);
    hit(1, 7006, 1349);
    hit(1, 7016, 1837);
    hit(1, 7019, 1701);
    hit(1, 7022, 1835);
    hit(1, 7026, 2452);
    hit(1, 7027, 2763);
    hit(1, 7062, 2000);
    hit(1, 7252, 2069);
    hit(2, 6732, 1542);
    hit(2, 6736, 1787);
    hit(2, 6738, 1541);
    hit(2, 6761, 1539);
    hit(2, 6762, 1636);
    hit(2, 6764, 1997);
    hit(2, 6764, 1800);
    hit(2, 6766, 1953);
    hit(2, 6787, 210);
    hit(2, 6789, 1801);
    hit(2, 6801, 194);
    hit(2, 6816, 3731);
    hit(2, 6823, 3255);
    hit(2, 6827, 3091);
    hit(2, 6833, 2981);
    hit(2, 6848, 1159);
    hit(2, 6851, 1901);
    hit(2, 6859, 1428);
    hit(2, 6866, 1494);
    hit(2, 6870, 1852);
    hit(2, 6870, 2518);
    hit(2, 6874, 1853);
    hit(2, 6878, 2713);
    hit(2, 6878, 4095);
    hit(2, 6879, 1724);
    hit(2, 6880, 2083);
    hit(2, 6885, 2575);
    hit(2, 6888, 2603);
    hit(2, 6889, 2300);
    hit(2, 6889, 4095);
    hit(2, 6890, 0);
    hit(2, 6895, 2876);
    hit(2, 6898, 1);
    hit(2, 6899, 2568);
    hit(2, 6908, 1800);
    hit(2, 6911, 1800);
    hit(2, 6913, 2539);
    hit(2, 6922, 3597);
    hit(2, 6923, 2477);
    hit(2, 6925, 3597);
    hit(2, 6925, 1603);
    hit(2, 6926, 2544);
    hit(2, 6927, 4047);
    hit(2, 6929, 3950);
    hit(2, 6932, 1181);
    hit(2, 6934, 1850);
    hit(2, 6966, 2651);
    hit(2, 6986, 2403);
    hit(2, 7002, 1793);
    hit(2, 7002, 2543);
    hit(2, 7008, 2149);
    hit(2, 7013, 2771);
    hit(2, 7084, 2015);
    hit(2, 7103, 1670);
    hit(2, 7109, 253);
    hit(2, 7118, 4095);
    hit(2, 7127, 3551);
    hit(2, 7151, 2655);
    hit(2, 7153, 2962);
    hit(2, 7154, 2121);
    hit(3, 7006, 1791);
    hit(3, 7008, 2618);
    hit(3, 7009, 1509);
    hit(3, 7009, 1578);
    hit(3, 7010, 2167);
    hit(3, 7013, 1750);
    hit(3, 7020, 1923);
    hit(3, 7048, 2531);
    hit(3, 7050, 2114);
    hit(3, 7063, 213);
    hit(3, 7065, 3378);
    hit(3, 7065, 1740);
    hit(3, 7066, 1610);
    hit(3, 7066, 2655);
    hit(3, 7070, 1885);
    hit(3, 7072, 3951);
    hit(3, 7074, 3150);
    hit(3, 7074, 358);
    hit(3, 7075, 3179);
    hit(3, 7075, 1784);
    hit(3, 7076, 3034);
    hit(3, 7078, 1796);
    hit(3, 7081, 1785);
    hit(3, 7081, 2758);
    hit(3, 7082, 2977);
    hit(3, 7087, 848);
    hit(3, 7090, 254);
    hit(3, 7090, 402);
    hit(3, 7090, 3712);
    hit(3, 7091, 624);
    hit(3, 7092, 683);
    hit(3, 7093, 938);
    hit(3, 7093, 3170);
    hit(3, 7096, 1682);
    hit(3, 7099, 2579);
    hit(3, 7100, 779);
    hit(3, 7100, 257);
    hit(3, 7101, 770);
    hit(3, 7109, 2655);
    hit(3, 7110, 305);
    hit(3, 7202, 2555);
    hit(3, 7209, 3113);
    hit(3, 7225, 1979);
    hit(3, 7227, 3514);
    hit(3, 7228, 717);
    hit(3, 7229, 2562);
    hit(3, 7233, 2166);
    hit(3, 7233, 2570);
    hit(3, 7237, 2869);
    hit(3, 7239, 2593);
    hit(3, 7241, 2374);
    hit(3, 7248, 2569);
    hit(3, 7251, 2506);
    hit(3, 7252, 2450);
    hit(3, 7253, 3070);
    hit(3, 7253, 2492);
    hit(3, 7255, 2492);
    hit(3, 7256, 2799);
    hit(3, 7256, 2813);
    sort_lanes();
    send_crossing("found crossing, stages in turn");
  endtask

  // A crossing of 64 hits a layer reached by a hill climb on search time, run on the engine alone
  // against the model, with wide key windows in all three stages.
  task automatic climbed_crossing();
    write_register(12'h100, 32'h00000000);
    write_register(12'h104, 32'h000001A9);
    write_register(12'h108, 32'h000002D3);
    write_register(12'h10C, 32'h000007FF);
    write_register(12'h110, 32'h000001C9);
    write_register(12'h114, 32'h00000100);
    write_register(12'h118, 32'h00000009);
    write_register(12'h11C, 32'h0000039E);
    write_register(12'h120, 32'h00000200);
    write_register(12'h124, 32'h0000000C);
    write_register(12'h140, 32'h00007F81);
    write_register(12'h144, 32'h000069FA);
    write_register(12'h148, 32'h00000000);
    write_register(12'h14C, 32'h00004968);
    write_register(12'h150, 32'h00007F81);
    write_register(12'h154, 32'h00007F81);
    write_register(12'h158, 32'h00000000);
    write_register(12'h15C, 32'h00000000);
    write_register(12'h160, 32'h00007F81);
    write_register(12'h164, 32'h000030A6);
    write_register(12'h168, 32'h00007F81);
    write_register(12'h16C, 32'h00007F81);
    write_register(12'h170, 32'h0000369D);
    write_register(12'h174, 32'h00007F81);
    write_register(12'h178, 32'h00001783);
    write_register(12'h17C, 32'h0000727F);
    write_register(12'h180, 32'h00003AAE);
    write_register(12'h184, 32'h00006205);
    write_register(12'h188, 32'h00007BA6);
    write_register(12'h18C, 32'h00000405);
    write_register(12'h190, 32'h00007CC3);
    write_register(12'h194, 32'h00004CAE);
    write_register(12'h198, 32'h000031A0);
    write_register(12'h19C, 32'h00007F81);
    write_register(12'h1A0, 32'h000062EA);
    write_register(12'h1A4, 32'h00000000);
    write_register(12'h1A8, 32'h00007F81);
    write_register(12'h1AC, 32'h000042D9);
    write_register(12'h1B0, 32'h0000FFA7);
    write_register(12'h1B4, 32'h00000000);
    write_register(12'h1B8, 32'h000026B3);
    write_register(12'h1BC, 32'h0000F9EB);
    write_register(12'h1C0, 32'h00007F81);
    write_register(12'h1C4, 32'h00007F81);
    write_register(12'h1C8, 32'h00007F81);
    write_register(12'h1CC, 32'h00007F81);
    write_register(12'h1D0, 32'h00007F81);
    write_register(12'h1D4, 32'h00007F81);
    write_register(12'h1D8, 32'h00007F81);
    write_register(12'h1DC, 32'h00007F81);
    write_register(12'h1E0, 32'h00007F81);
    write_register(12'h1E4, 32'h00007F81);
    write_register(12'h1E8, 32'h00007F81);
    write_register(12'h1EC, 32'h00007F81);
    write_register(12'h1F0, 32'h00007F81);
    write_register(12'h1F4, 32'h00007F81);
    write_register(12'h1F8, 32'h00007F81);
    write_register(12'h1FC, 32'h00007F81);
    clear_crossing();
    hit(0, 2102, 534);
    hit(0, 2104, 2430);
    hit(0, 2104, 2517);
    hit(0, 2113, 2385);
    hit(0, 2115, 2458);
    hit(0, 2121, 2415);
    hit(0, 2124, 2425);
    hit(0, 2125, 2457);
    hit(0, 2144, 2415);
    hit(0, 2150, 2415);
    hit(0, 2152, 1751);
    hit(0, 2158, 2065);
    hit(0, 2160, 2745);
    hit(0, 2163, 2297);
    hit(0, 2167, 1866);
    hit(0, 2167, 1786);
    hit(0, 2169, 3215);
    hit(0, 2170, 1714);
    hit(0, 2170, 2173);
    hit(0, 2172, 2507);
    hit(0, 2172, 1501);
    hit(0, 2173, 2062);
    hit(0, 2175, 2742);
    hit(0, 2176, 2134);
    hit(0, 2176, 2612);
    hit(0, 2179, 1728);
    hit(0, 2194, 2741);
    hit(0, 2195, 3505);
    hit(0, 2196, 2770);
    hit(0, 2197, 2707);
    hit(0, 2199, 2332);
    hit(0, 2201, 1178);
    hit(0, 2203, 1876);
    hit(0, 2204, 2332);
    hit(0, 2205, 2330);
    hit(0, 2206, 2534);
    hit(0, 2207, 2504);
    hit(0, 2212, 2117);
    hit(0, 2213, 0);
    hit(0, 2215, 3118);
    hit(0, 2215, 2417);
    hit(0, 2216, 821);
    hit(0, 2217, 2776);
    hit(0, 2218, 2184);
    hit(0, 2219, 2188);
    hit(0, 2221, 2217);
    hit(0, 2222, 1980);
    hit(0, 2225, 2458);
    hit(0, 2226, 729);
    hit(0, 2227, 882);
    hit(0, 2229, 2475);
    hit(0, 2229, 2216);
    hit(0, 2230, 1685);
    hit(0, 2231, 2078);
    hit(0, 2231, 2657);
    hit(0, 2231, 3393);
    hit(0, 2235, 3393);
    hit(0, 2393, 424);
    hit(0, 2415, 193);
    hit(0, 2575, 2694);
    hit(0, 2592, 2270);
    hit(0, 3457, 975);
    hit(0, 3472, 1933);
    hit(0, 4258, 3009);
    hit(1, 575, 2571);
    hit(1, 1994, 1751);
    hit(1, 2028, 2385);
    hit(1, 2030, 2316);
    hit(1, 2139, 2537);
    hit(1, 2151, 2602);
    hit(1, 2152, 2791);
    hit(1, 2153, 2565);
    hit(1, 2155, 2826);
    hit(1, 2155, 1238);
    hit(1, 2156, 1140);
    hit(1, 2157, 2117);
    hit(1, 2159, 952);
    hit(1, 2165, 865);
    hit(1, 2172, 2199);
    hit(1, 2172, 2201);
    hit(1, 2173, 2749);
    hit(1, 2174, 2751);
    hit(1, 2176, 1166);
    hit(1, 2180, 1723);
    hit(1, 2180, 2640);
    hit(1, 2184, 1385);
    hit(1, 2184, 1859);
    hit(1, 2184, 2217);
    hit(1, 2185, 1212);
    hit(1, 2186, 1340);
    hit(1, 2186, 1391);
    hit(1, 2186, 1449);
    hit(1, 2187, 2903);
    hit(1, 2189, 462);
    hit(1, 2189, 2800);
    hit(1, 2190, 1923);
    hit(1, 2190, 1069);
    hit(1, 2192, 2464);
    hit(1, 2192, 2605);
    hit(1, 2193, 3811);
    hit(1, 2193, 1557);
    hit(1, 2196, 1694);
    hit(1, 2204, 2543);
    hit(1, 2204, 2502);
    hit(1, 2205, 3036);
    hit(1, 2219, 2962);
    hit(1, 2223, 1824);
    hit(1, 2224, 2179);
    hit(1, 2225, 2671);
    hit(1, 2227, 3455);
    hit(1, 2235, 2791);
    hit(1, 2237, 1790);
    hit(1, 2244, 2605);
    hit(1, 2249, 2564);
    hit(1, 2268, 2007);
    hit(1, 2335, 698);
    hit(1, 2346, 1081);
    hit(1, 2352, 867);
    hit(1, 2352, 707);
    hit(1, 2372, 1803);
    hit(1, 2386, 2388);
    hit(1, 2390, 3048);
    hit(1, 2414, 2241);
    hit(1, 2649, 2703);
    hit(1, 2652, 1981);
    hit(1, 2654, 2446);
    hit(1, 3484, 1933);
    hit(1, 4233, 1008);
    hit(2, 1880, 1744);
    hit(2, 1956, 2673);
    hit(2, 1957, 1889);
    hit(2, 1959, 132);
    hit(2, 1961, 1930);
    hit(2, 1966, 609);
    hit(2, 1969, 2226);
    hit(2, 1969, 2635);
    hit(2, 1972, 612);
    hit(2, 1975, 2421);
    hit(2, 1976, 2096);
    hit(2, 1981, 2420);
    hit(2, 1986, 3872);
    hit(2, 1990, 2514);
    hit(2, 1992, 2337);
    hit(2, 1992, 2323);
    hit(2, 1993, 2716);
    hit(2, 2000, 2568);
    hit(2, 2003, 1727);
    hit(2, 2011, 2559);
    hit(2, 2020, 2117);
    hit(2, 2024, 829);
    hit(2, 2025, 2698);
    hit(2, 2025, 2257);
    hit(2, 2028, 2255);
    hit(2, 2029, 2253);
    hit(2, 2030, 2651);
    hit(2, 2031, 2648);
    hit(2, 2045, 2626);
    hit(2, 2048, 2585);
    hit(2, 2051, 1855);
    hit(2, 2062, 532);
    hit(2, 2065, 2311);
    hit(2, 2068, 2861);
    hit(2, 2069, 3090);
    hit(2, 2082, 2093);
    hit(2, 2091, 287);
    hit(2, 2093, 545);
    hit(2, 2093, 546);
    hit(2, 2095, 938);
    hit(2, 2097, 584);
    hit(2, 2099, 1257);
    hit(2, 2104, 547);
    hit(2, 2117, 1452);
    hit(2, 2138, 1721);
    hit(2, 2138, 1746);
    hit(2, 2148, 2517);
    hit(2, 2149, 1454);
    hit(2, 2154, 2350);
    hit(2, 2157, 2200);
    hit(2, 2167, 2651);
    hit(2, 2173, 2287);
    hit(2, 2176, 2384);
    hit(2, 2178, 1201);
    hit(2, 2200, 1522);
    hit(2, 2204, 2670);
    hit(2, 2251, 2048);
    hit(2, 2272, 2060);
    hit(2, 2402, 2142);
    hit(2, 2405, 2084);
    hit(2, 2415, 2141);
    hit(2, 2613, 1906);
    hit(2, 2622, 2225);
    hit(2, 3480, 1793);
    hit(3, 1978, 2500);
    hit(3, 1980, 2261);
    hit(3, 2022, 2598);
    hit(3, 2027, 2598);
    hit(3, 2071, 1832);
    hit(3, 2117, 1995);
    hit(3, 2121, 2303);
    hit(3, 2121, 2161);
    hit(3, 2169, 2340);
    hit(3, 2170, 2172);
    hit(3, 2171, 2454);
    hit(3, 2176, 3105);
    hit(3, 2186, 3098);
    hit(3, 2195, 3224);
    hit(3, 2277, 2812);
    hit(3, 2294, 2701);
    hit(3, 2297, 3066);
    hit(3, 2298, 1394);
    hit(3, 2299, 2794);
    hit(3, 2302, 1380);
    hit(3, 2303, 2526);
    hit(3, 2304, 1331);
    hit(3, 2304, 2480);
    hit(3, 2307, 2773);
    hit(3, 2308, 2508);
    hit(3, 2308, 2494);
    hit(3, 2310, 2780);
    hit(3, 2310, 2801);
    hit(3, 2312, 1687);
    hit(3, 2312, 2487);
    hit(3, 2312, 2466);
    hit(3, 2320, 2501);
    hit(3, 2351, 2842);
    hit(3, 2352, 2055);
    hit(3, 2490, 1631);
    hit(3, 2628, 2789);
    hit(3, 2975, 1940);
    hit(3, 2980, 3732);
    hit(3, 2981, 2038);
    hit(3, 2982, 3171);
    hit(3, 2982, 1645);
    hit(3, 2985, 2127);
    hit(3, 2988, 2560);
    hit(3, 2990, 447);
    hit(3, 2991, 309);
    hit(3, 2992, 1010);
    hit(3, 3004, 1972);
    hit(3, 3004, 2037);
    hit(3, 3004, 1652);
    hit(3, 3005, 3321);
    hit(3, 3007, 1989);
    hit(3, 3007, 1009);
    hit(3, 3008, 1915);
    hit(3, 3016, 1093);
    hit(3, 3027, 1610);
    hit(3, 3034, 2318);
    hit(3, 3035, 174);
    hit(3, 3036, 2272);
    hit(3, 3036, 2112);
    hit(3, 3039, 2068);
    hit(3, 3431, 711);
    hit(3, 3474, 1818);
    hit(3, 3486, 1540);
    hit(3, 4388, 980);
    sort_lanes();
    send_crossing("climbed crossing");
  endtask

  // RUN
  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    write_register(12'h104, 20);
    write_register(12'h110, 30);
    write_register(12'h11C, 30);
    write_register(12'h118, 15);
    write_register(12'h124, 15);

    late_doublets();
    spread_singles(2, 64);
    spread_singles(3, 64);
    send_crossing("late doublets");

    late_doublets();
    spread_singles(2, 64);
    spread_singles(3, 38);
    long_cluster(3, 700);
    send_crossing("late doublets, layer 4 ending on a long cluster");

    review_crossing();
    clump_crossing(490, 22);
    clump_crossing(510, 20);
    dense_crossing(490, 2);
    gap_crossing();
    chain_crossing();
    full_chain_crossing();
    late_keys_crossing();
    chain_seek_crossing();
    full_chain_seek_crossing();

    for (int n = 0; n < RANDOM_CROSSINGS; n++) random_crossing(n);
    walk_crossing();
    gap_seek_crossing();
    seek_chain_crossing();
    key_groups_crossing();
    late_heads_crossing();
    late_tail_crossing(100);
    late_tail_crossing(30);
    found_min_crossing();
    found_backpressure_crossing();
    found_worst_crossing();
    climbed_crossing();

    $display("search_bound: %0d searches, %0d over their bound, longest %0d cycles against %0d (%s)",
             searches, over, worst_time, worst_limit, worst_name);
    $display("search_worst: %0d searches, %0d over the stated worst of %0d cycles, longest %0d cycles (%s)",
             searches, over_worst, STATED_WORST, worst_time, worst_name);
    if (searches != crossings_sent) $error("search_bound: %0d crossings sent, %0d searches seen", crossings_sent, searches);
    if (over != 0) $error("search_bound: %0d searches over their bound", over);
    $finish;
  end

endmodule
