// Engine alone on dense 64-hit crossings, with each search time read against its bound.
`timescale 1ns / 1ps

module search_bound_tb;

  localparam int RANDOM_CROSSINGS = 400;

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

  always @(posedge clk) begin
    if (dut.search_done) begin
      searches++;
      $display("search_bound: %s took %0d cycles, bound %0d", current_name, dut.search_time, dut.search_limit);
      if (dut.search_time > dut.search_limit) over++;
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

    $display("search_bound: %0d searches, %0d over their bound, longest %0d cycles against %0d (%s)",
             searches, over, worst_time, worst_limit, worst_name);
    if (searches != crossings_sent) $error("search_bound: %0d crossings sent, %0d searches seen", crossings_sent, searches);
    if (over != 0) $error("search_bound: %0d searches over their bound", over);
    $finish;
  end

endmodule
