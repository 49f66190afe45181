// One search stage: walks its sorted list against a stream of candidates and scores each window.
module tsu_search_stage #(
    parameter int KIND = 1,               // 1 scores doublets, 2 extends by one layer
    parameter int IN_WIDTH = 28,
    parameter int OUT_WIDTH = 60,
    parameter int WINDOW_CAP = 7,
    parameter int HISTORY_DEPTH = 8,
    parameter int DOWN_DEPTH = 8,
    parameter int RATIO_WIDTH = 10,
    parameter int LIMIT_WIDTH = 11
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  start,
    input  logic [6:0]            list_count,
    input  logic                  in_valid,
    input  logic [IN_WIDTH-1:0]   in_data,
    input  logic                  in_second_valid,
    input  logic [13:0]           in_second_key,
    output logic                  in_pop,
    input  logic                  upstream_key_valid,
    input  logic [13:0]           upstream_key,     // no later candidate has a smaller key
    input  logic                  upstream_drained, // nothing more will enter the input queue
    output logic                  pending_valid,
    output logic [13:0]           pending_key,
    output logic                  drained,
    output logic                  list_read,
    output logic [5:0]            list_addr,
    input  logic [26:0]           list_data,
    input  logic [191:0]          list_position,    // jump index of the list, unused in stage 1
    input  logic [4:0]            list_last,
    input  logic [4:0]            down_used,
    output logic                  out_valid,
    output logic [OUT_WIDTH-1:0]  out_data,
    output logic                  lost,             // a retired candidate lost window records
    input  logic [13:0]           half_width,
    input  logic [RATIO_WIDTH-1:0] ratio,
    input  logic [LIMIT_WIDTH-1:0] limit,
    input  logic [255:0]          zwin
);

  localparam int AUX_WIDTH = (KIND == 1) ? 22 : 32;
  localparam int PART_WIDTH = (KIND == 1) ? 22 : 28;

  function automatic logic [13:0] window_low(input logic [13:0] key, input logic [13:0] width);
    return (key > width) ? key - width : 14'd0;
  endfunction

  function automatic logic [13:0] window_high(input logic [13:0] key, input logic [13:0] width);
    logic [14:0] sum;
    sum = {1'b0, key} + {1'b0, width};
    return sum[14] ? 14'h3fff : sum[13:0];
  endfunction

  // WINDOWS
  logic                      next_valid;
  logic [13:0]               next_lo;      // the next candidate's low bound, or the skip bound without one
  logic [13:0]               next_hi;
  logic                      head_valid;
  logic [13:0]               head_lo;
  logic [13:0]               head_hi;
  logic [HISTORY_DEPTH-1:0]  member;       // history lanes lanes_in the head window
  logic [HISTORY_DEPTH-1:0]  member_now;   // the same after the pending push
  logic [HISTORY_DEPTH-1:0]  next_member;  // lanes lanes_in the next window after the pending push
  logic                      next_empty;   // the next window can lose nothing
  logic                      next_stop;    // the next window is empty below its key window
  logic                      next_count_full;
  logic [13:0]               next_key_lo;
  logic [13:0]               head_key_lo;
  logic                      head_empty;
  logic                      count_full;
  logic                      walk_full;    // the head has taken WINDOW_CAP records below lo
  logic                      head_take;
  logic                      retire;

  assign head_take = next_valid && (!head_valid || retire);

  // POINTER
  logic        running;
  logic        data_valid;
  logic [6:0]  ptr;
  logic [6:0]  ptr_next;
  logic        end_next;
  logic        at_end;
  logic        step_ok;
  logic        below_head;
  logic        above_head;
  logic        below_next;
  logic        pass;
  logic        score_head;
  logic        score_next;
  logic        score;
  logic        advance;
  logic        cap_hit;
  logic        room;
  logic        finished;
  logic        jump;          // the head moves its pointer to its index entry this cycle
  logic [6:0]  jump_target;
  logic        seek_start;    // the head's cap filled below lo, so it searches its list for lo
  logic        seeking;       // the record read is a probe of that search
  logic        seek_end;      // the search ends this cycle
  logic        seek_move;     // the pointer moves to the next probe, or to the record found
  logic        seek_adjacent; // the probe in flight follows the last record found below lo
  logic        seek_found;    // that probe lies at or above the target, so the search ends on it
  logic        seek_pass;     // a pass starts a search for a bound that no later candidate lies below
  logic [2:0]  pass_run;      // passes in a row, up to WINDOW_CAP - 1
  logic        run_full;      // this pass is the WINDOW_CAP-th in a row
  logic [13:0] seek_pass_lo;
  logic [6:0]  seek_pass_bound;
  logic [6:0]  seek_head_bound;
  logic [6:0]  seek_target;
  logic [6:0]  seek_addr;     // the next probe, or the new pointer at the end

  // Only the window compares on the registered read data may reach the
  // address mux, because that path closes the one-cycle SRAM recurrence.
  assign below_head = list_data[13:0] < head_lo;
  assign above_head = list_data[13:0] > head_hi;
  assign below_next = list_data[13:0] < next_lo;
  // A probe that follows the last record below the target is a normal step when it lies at or above it.
  assign step_ok = data_valid && !at_end && (!seeking || seek_found);

  // A record taken from the key window is pushed into the history; in stage 1
  // that is exactly a scored record.
  logic take;
  logic take_head;
  logic take_next;
  logic scored;

  if (KIND == 1) begin : g_doublet_step
    logic above_next;
    logic next_full;
    logic head_vacant;

    // The next candidate passes or scores the record at the pointer in the cycle the head
    // leaves. The doublet pick keeps its own copy of the history lanes, since this take
    // shifts the history while the retired head is still being scored.
    assign above_next = list_data[13:0] > next_hi;
    assign next_full = next_member[WINDOW_CAP-1];
    assign head_vacant = !head_valid || retire;
    assign cap_hit = step_ok && head_valid && !below_head && !above_head && count_full;
    assign retire = head_valid && room
                 && (at_end || (data_valid && (!seeking || seek_found) && !below_head && (above_head || count_full)));
    assign pass = step_ok && ((head_valid && below_head) || (head_vacant && below_next));
    assign score_head = step_ok && head_valid && !below_head && !above_head && !count_full;
    assign score_next = step_ok && head_vacant && next_valid && !next_full && !below_next && !above_next;
    assign take_head = score_head;
    assign take_next = score_next;
    assign take = score_head || score_next;
  end else begin : g_merged
    logic above_next;
    logic next_full;
    logic head_vacant;
    logic under_head_key;
    logic under_next_key;

    // A head with its cap of scored records full retires on the record at its pointer, which
    // then lies at or above lo, with loss unless it is above the window. A head that has taken
    // WINDOW_CAP records below lo seeks lo at the next one, or retires if its window is empty.
    assign above_next = list_data[13:0] > next_hi;
    assign next_full = next_stop || next_count_full;
    assign head_vacant = !head_valid || retire;
    assign cap_hit = step_ok && head_valid && !head_empty
                  && count_full && !above_head;
    assign seek_start = step_ok && head_valid && walk_full && below_head && !head_empty;
    assign retire = head_valid && room
                 && (at_end || (data_valid && (!seeking || seek_found)
                                && (above_head || count_full
                                    || (walk_full && !seeking && head_empty))));
    // A jump comes from registers alone, so it only masks the record compares.
    assign pass = step_ok && !jump && ((head_valid && below_head && !count_full && !walk_full) || (head_vacant && below_next));
    assign score_head = step_ok && head_valid && !count_full && !below_head && !above_head;
    assign score_next = step_ok && head_vacant && next_valid && !next_full && !below_next && !above_next;

    // These compares only feed the history push, never the address.
    assign under_head_key = list_data[13:0] < head_key_lo;
    assign under_next_key = list_data[13:0] < next_key_lo;
    assign take_next = step_ok && head_vacant && next_valid && !next_full && !above_next && !under_next_key;
    assign take_head = step_ok && !jump && head_valid && !count_full && !above_head && !under_head_key
                    && !(walk_full && below_head);
    assign take = take_head || take_next;
  end
  assign score = score_head || score_next;
  assign scored = score;
  assign advance = pass || score;

  assign ptr_next = ptr + 7'd1;
  assign end_next = (ptr_next == list_count);
  assign list_addr = advance ? ptr_next[5:0] : ((seek_start || seeking) ? seek_addr[5:0] : (jump ? jump_target[5:0] : ptr[5:0]));
  assign list_read = running;
  assign finished = upstream_drained && !in_valid && !head_valid && !front_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finished) begin
      running <= 1'b0;
    end
    data_valid <= !rst && !start && running;
    if (start) begin
      ptr <= 7'd0;
      at_end <= (list_count == 7'd0);
    end else if (advance) begin
      ptr <= ptr_next;
      at_end <= end_next;
    end else if (jump) begin
      ptr <= jump_target;
      at_end <= (jump_target == list_count);
    end else if (seek_move) begin
      ptr <= seek_target;
      at_end <= (seek_target == list_count);
    end
  end

  // SEEK
  // A head whose walk filled below lo searches from the record after its pointer up to the first
  // record of the next bucket for the first record at or above lo. The WINDOW_CAP-th pass in a row
  // below a bound that no later candidate can reach starts the same search for that bound, so that
  // a seek, which can cost a cycle more than reading, follows a walk as in a head. Probes first
  // step 1, 2, 4 and so on ahead of the last record found below the target, then halve the span.
  // The pointer follows each probe, so a probe that lands on the record found is taken in its own
  // cycle. Both outcomes of a probe are formed from registers, and the record compare only selects
  // one.
  logic        seek_run;
  logic        seek_grow;         // the probes still step ahead
  logic [13:0] seek_lo;           // the target
  logic [6:0]  seek_low;          // the last position found below the target
  logic [6:0]  seek_high;         // a position at or above the target, or the bound
  logic [6:0]  seek_step;
  logic [7:0]  grow_sum;
  logic [7:0]  below_sum;
  logic [7:0]  above_sum;
  logic        below_seek;
  logic        below_done;
  logic        below_grow;
  logic [6:0]  below_step;
  logic [6:0]  above_step;

  assign below_seek = list_data[13:0] < seek_lo;
  assign grow_sum = {1'b0, ptr} + {1'b0, seek_step};
  assign below_sum = {1'b0, ptr} + {1'b0, seek_high};
  assign above_sum = {1'b0, seek_low} + {1'b0, ptr};
  assign below_done = (ptr_next == seek_high);
  assign below_grow = seek_grow && (grow_sum < {1'b0, seek_high});
  assign below_step = below_grow ? grow_sum[6:0] : below_sum[7:1];
  assign above_step = above_sum[7:1];
  assign seek_adjacent = seek_run && (seek_low + 7'd1 == ptr);
  assign seek_found = seek_adjacent && !below_seek;
  assign run_full = (pass_run == 3'(WINDOW_CAP - 1));

  always_comb begin
    if (!seek_run) begin
      seek_addr = ptr_next;
      seek_end = seek_start && (ptr_next == seek_head_bound);
    end else if (below_seek) begin
      seek_addr = below_done ? seek_high : below_step;
      seek_end = below_done;
    end else begin
      seek_addr = seek_adjacent ? ptr : above_step;
      seek_end = seek_adjacent;
    end
  end

  assign seeking = seek_run;
  assign seek_move = seek_start || (seek_run && !seek_found);
  assign seek_target = seek_addr;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      seek_run <= 1'b0;
      pass_run <= '0;
    end else begin
      seek_run <= (seek_start || seek_pass || seek_run) && !seek_end;
      if (!pass || seek_pass) begin
        pass_run <= '0;
      end else if (!run_full) begin
        pass_run <= pass_run + 3'd1;
      end
    end
    if (!seek_run) begin
      seek_grow <= 1'b1;
      seek_lo <= seek_start ? head_lo : seek_pass_lo;
      seek_low <= ptr;
      seek_high <= seek_start ? seek_head_bound : seek_pass_bound;
      seek_step <= 7'd2;
    end else if (below_seek) begin
      seek_grow <= below_grow;
      seek_low <= ptr;
      seek_step <= {seek_step[5:0], 1'b0};
    end else begin
      seek_grow <= 1'b0;
      seek_high <= ptr;
    end
  end

  // RECORD REGISTER
  logic        record_push;
  logic        record_scored;
  logic [26:0] record;

  always_ff @(posedge clk) begin
    record_push <= !rst && !start && take;
    record_scored <= scored;
    record <= list_data;
  end

  // HISTORY
  logic [HISTORY_DEPTH-1:0]       hist_valid;
  logic [HISTORY_DEPTH-1:0][13:0] hist_phi2;
  logic [HISTORY_DEPTH-1:0][12:0] hist_z;
  logic                           evicted_valid;
  logic [13:0]                    evicted;      // phi2 of the last record to leave the history
  logic                           evicting;
  logic                           evicted_valid_now;
  logic [13:0]                    evicted_now;
  logic                           next_evict_loss;
  logic                           next_skip_loss;

  assign evicting = record_push && hist_valid[HISTORY_DEPTH-1];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      hist_valid <= '0;
      evicted_valid <= 1'b0;
    end else if (record_push) begin
      hist_valid <= {hist_valid[HISTORY_DEPTH-2:0], 1'b1};
      evicted_valid <= evicted_valid || hist_valid[HISTORY_DEPTH-1];
    end
    if (record_push) begin
      hist_phi2 <= {hist_phi2[HISTORY_DEPTH-2:0], record[13:0]};
      hist_z <= {hist_z[HISTORY_DEPTH-2:0], record[26:14]};
    end
    if (evicting) begin
      evicted <= hist_phi2[HISTORY_DEPTH-1];
    end
  end

  // The next candidate sees the history after the pending push.
  assign evicted_valid_now = evicted_valid || evicting;
  assign evicted_now = evicting ? hist_phi2[HISTORY_DEPTH-1] : evicted;
  assign next_evict_loss = !next_empty && ((evicted_valid_now && evicted_now >= next_lo) || next_skip_loss);

  // WINDOW MEMBERSHIP
  // The record register is pushed in the same cycle as a head load, so both
  // masks are taken on the history after that push.
  assign member_now = record_push ? {member[HISTORY_DEPTH-2:0], record_scored} : member;

  // CANDIDATE FRONT ENDS
  logic                      retire_late;
  logic                      cap_late;
  logic                      evict_late;
  logic                      head_evict_loss;
  logic [HISTORY_DEPTH-1:0]  retire_member;
  logic [PART_WIDTH-1:0]     take_part;
  logic [IN_WIDTH-1:0]       retired_data;    // the candidate that retired a cycle ago
  logic [AUX_WIDTH-1:0]      retired_aux;
  logic [15:0]               retired_zwin;
  logic                      front_pending_valid;
  logic [13:0]               front_pending_key;
  logic                      front_busy;

  if (KIND == 1) begin : g_key_front
    // The head and next windows move on the compare of this cycle. Candidate
    // payloads follow one cycle later, so the queue pop, the products and the
    // copies stay off the list_data path.
    logic                  pop_pending;
    logic                  take_valid;
    logic [13:0]           take_key;
    logic [13:0]           skip_lo;
    logic                  next_take;
    logic                  head_take_late;
    logic [IN_WIDTH-1:0]   next_data;
    logic [PART_WIDTH-1:0] next_part;
    logic [IN_WIDTH-1:0]   head_data;
    logic [AUX_WIDTH-1:0]  head_aux;
    logic [AUX_WIDTH-1:0]  next_aux;
    logic [15:0]           head_zwin;
    logic                  next_data_valid;
    logic                  head_data_valid;
    logic [HISTORY_DEPTH-1:0] reached;

    assign take_valid = pop_pending ? in_second_valid : in_valid;
    assign take_key = pop_pending ? in_second_key : in_data[14:1];
    assign skip_lo = upstream_key_valid ? window_low(upstream_key, half_width) : 14'd0;
    assign next_take = take_valid && (!next_valid || head_take);
    assign in_pop = pop_pending;
    assign next_empty = 1'b0;
    assign next_stop = 1'b0;
    assign next_count_full = 1'b0;
    assign next_key_lo = next_lo;
    assign head_key_lo = head_lo;
    assign head_empty = 1'b0;
    assign jump = 1'b0;
    assign jump_target = ptr;
    assign seek_start = 1'b0;
    assign walk_full = 1'b0;
    assign next_skip_loss = 1'b0;

    // Every pass in stage 1 lies below the klo of the candidate that makes it, and no later klo
    // is lower, so a run of passes may end in a seek for that klo. Layer 2 has no index, so the
    // list end bounds it.
    assign seek_pass = pass && run_full && (ptr_next != list_count);
    assign seek_pass_lo = (head_valid && !retire) ? head_lo : next_lo;
    assign seek_pass_bound = list_count;
    assign seek_head_bound = list_count;

    // The history is in list order and holds only scored records, so the
    // lanes lanes_in a window are always the newest ones, and the window holds
    // WINDOW_CAP records exactly when that lane is lanes_in.
    assign count_full = member_now[WINDOW_CAP-1];

    always_comb begin
      for (int j = 0; j < HISTORY_DEPTH; j++) begin
        reached[j] = hist_valid[j] && hist_phi2[j] >= next_lo;
      end
      if (record_push) begin
        next_member = {reached[HISTORY_DEPTH-2:0], record[13:0] >= next_lo};
      end else begin
        next_member = reached;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || start) begin
        pop_pending <= 1'b0;
        next_valid <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        pop_pending <= next_take;
        next_valid <= next_take || (next_valid && !head_take);
        head_valid <= head_take || (head_valid && !retire);
      end
      if (next_take) begin
        next_lo <= window_low(take_key, half_width);
        next_hi <= window_high(take_key, half_width);
      end else if (!next_valid || head_take) begin
        next_lo <= skip_lo;
      end
      if (head_take) begin
        head_lo <= next_lo;
        head_hi <= next_hi;
        member <= next_member;
        head_evict_loss <= next_evict_loss;
      end else begin
        member <= member_now;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || start) begin
        head_take_late <= 1'b0;
        next_data_valid <= 1'b0;
        head_data_valid <= 1'b0;
      end else begin
        head_take_late <= head_take;
        next_data_valid <= next_valid;
        head_data_valid <= head_valid;
      end
      if (pop_pending) begin
        next_data <= in_data;
        next_part <= take_part;
      end
      if (head_take_late) begin
        head_data <= next_data;
        head_aux <= next_aux;
        head_zwin <= zwin[16 * next_data[27:24] +: 16];
      end
    end

    // Products are kept modulo 2^22. A compatible pair has |dz| <= 512, so
    // z0 - 4096 lies lanes_now 14 signed bits and the low 22 bits decide it.
    assign take_part = 22'({13'd0, in_data[27:15]} * {16'd0, ratio});
    assign next_aux = {next_data[27:15], 8'd0} + next_part - 22'h100000;

    // Payloads lag the windows by a cycle, so they still hold the retired head.
    assign retired_data = head_data;
    assign retired_aux = head_aux;
    assign retired_zwin = head_zwin;

    assign front_busy = next_valid || next_data_valid || head_data_valid;
    always_comb begin
      front_pending_valid = 1'b1;
      if (head_data_valid) begin
        front_pending_key = head_data[14:1];
      end else if (next_data_valid) begin
        front_pending_key = next_data[14:1];
      end else begin
        front_pending_valid = 1'b0;
        front_pending_key = next_data[14:1];
      end
    end
  end else begin : g_extension_front
    // A candidate leaves the queue with its ratio products into the prepare
    // register, and its pe and window bounds are registered in the next cycle.
    logic                  prepare_valid;
    logic [IN_WIDTH-1:0]   prepare_data;
    logic [PART_WIDTH-1:0] prepare_part;
    logic                  prepare_move;
    logic                  pop;
    logic [15:0]           pe;
    logic [15:0]           ze;
    logic [13:0]           key_lo;
    logic [13:0]           key_hi;
    logic signed [16:0]    pe_minus;
    logic signed [16:0]    pe_plus;
    logic                  empty_below;
    logic                  empty_above;
    logic [13:0]           window_lo;
    logic [13:0]           window_hi;
    logic [13:0]           skip_lo;
    logic [13:0]           oldest_key;
    logic                  oldest_valid;
    logic [IN_WIDTH-1:0]   next_data;
    logic [AUX_WIDTH-1:0]  next_aux;
    logic [IN_WIDTH-1:0]   head_data;
    logic [AUX_WIDTH-1:0]  head_aux;
    logic [15:0]           head_zwin;
    logic signed [21:0]    phi_product;
    logic signed [21:0]    z_product;
    logic [3:0]            count;
    logic [3:0]            next_count;
    logic [3:0]            count_next;
    logic [HISTORY_DEPTH-1:0] lanes_in;
    logic [IN_WIDTH-1:0]   retired_data_q;
    logic [AUX_WIDTH-1:0]  retired_aux_q;
    logic [15:0]           retired_zwin_q;
    logic [6:0]            next_target;
    logic [6:0]            head_target;
    logic [5:0]            next_bucket_after;
    logic [6:0]            next_bound;    // first record of the bucket after lo's, or the list end
    logic [6:0]            head_bound;
    logic                  head_fresh;    // the head has taken no record from the list
    logic                  next_far;
    logic                  head_far;
    logic                  jump_q;
    logic                  skip_valid;
    logic [13:0]           skip_mark;     // records below this phi2 may have been jumped over

    assign prepare_move = prepare_valid && (!next_valid || head_take);
    assign pop = in_valid && (!prepare_valid || prepare_move);
    assign in_pop = pop;

    // WINDOW BOUNDS
    // p1 * 256 has no low bits, so only the product's upper bits reach pe and ze.
    assign pe = {2'b0, prepare_data[14:1]} + {{2{prepare_part[13]}}, prepare_part[13:0]};
    assign ze = {3'b0, prepare_data[27:15]} + {{2{prepare_part[27]}}, prepare_part[27:14]};
    assign key_lo = window_low(prepare_data[14:1], half_width);
    assign key_hi = window_high(prepare_data[14:1], half_width);
    assign pe_minus = $signed({pe[15], pe}) - $signed({13'd0, limit});
    assign pe_plus = $signed({pe[15], pe}) + $signed({13'd0, limit});
    assign empty_below = pe_plus < $signed({3'b0, key_lo});
    assign empty_above = pe_minus > $signed({3'b0, key_hi});

    // Records never exceed 16382, so 16383 serves as a low bound above them all.
    always_comb begin
      window_hi = (pe_plus < $signed({3'b0, key_hi})) ? pe_plus[13:0] : key_hi;
      if (empty_below) begin
        window_lo = key_lo;
      end else if (empty_above) begin
        window_lo = (key_hi == 14'h3fff) ? key_hi : key_hi + 14'd1;
      end else if (pe_minus > $signed({3'b0, key_lo})) begin
        window_lo = pe_minus[13:0];
      end else begin
        window_lo = key_lo;
      end
    end

    // SKIP BOUND
    // The oldest key on its way is in the prepare register, the queue, or upstream.
    always_comb begin
      oldest_valid = 1'b1;
      if (prepare_valid) begin
        oldest_key = prepare_data[14:1];
      end else if (in_valid) begin
        oldest_key = in_data[14:1];
      end else begin
        oldest_valid = upstream_key_valid;
        oldest_key = upstream_key;
      end
    end

    assign skip_lo = oldest_valid ? window_low(oldest_key, half_width) : 14'd0;

    // MEMBERSHIP AND COUNT
    always_comb begin
      logic [HISTORY_DEPTH-1:0] lanes_now;
      for (int j = 0; j < HISTORY_DEPTH; j++) begin
        lanes_now[j] = hist_valid[j] && hist_phi2[j] >= next_lo && hist_phi2[j] <= next_hi;
      end
      if (record_push) begin
        lanes_in = {lanes_now[HISTORY_DEPTH-2:0], record[13:0] >= next_lo && record[13:0] <= next_hi};
      end else begin
        lanes_in = lanes_now;
      end
      next_member = next_empty ? '0 : lanes_in;
      next_count = '0;
      for (int j = 0; j < HISTORY_DEPTH; j++) begin
        next_count = next_count + 4'(next_member[j]);
      end
    end

    assign next_count_full = next_count >= 4'(WINDOW_CAP);

    // JUMP
    // An entry past the last record's bucket is not filled, and stands for the list end.
    // The test is taken in the cycle of the first take, against the pointer before it, so
    // that the jump itself is a register.
    assign next_target = (next_lo[13:9] <= list_last) ? {1'b0, list_position[6 * next_lo[13:9] +: 6]} : list_count;
    assign next_far = !next_empty && ({1'b0, next_target} > {1'b0, ptr} + 8'(WINDOW_CAP));
    assign head_far = !head_empty && ({1'b0, head_target} > {1'b0, ptr} + 8'(WINDOW_CAP));
    assign jump = jump_q;
    assign jump_target = head_target;
    assign next_bucket_after = {1'b0, next_lo[13:9]} + 6'd1;
    assign next_bound = (next_bucket_after <= {1'b0, list_last}) ? {1'b0, list_position[6 * next_bucket_after[4:0] +: 6]} : list_count;

    always_ff @(posedge clk) begin
      if (rst || start) begin
        jump_q <= 1'b0;
      end else if (head_take) begin
        jump_q <= take_next && next_far;
      end else begin
        jump_q <= head_fresh && take_head && head_far;
      end
      if (head_take) begin
        head_fresh <= !take_next;
      end else if (take_head) begin
        head_fresh <= 1'b0;
      end
    end

    // A pass with no candidate at all starts a seek for the skip bound. The target is latched,
    // since every candidate that arrives meanwhile has a klo at or above it.
    assign seek_pass = pass && run_full && !head_valid && !next_valid && (ptr_next != next_bound);
    assign seek_pass_lo = next_lo;
    assign seek_pass_bound = next_bound;
    assign seek_head_bound = head_bound;

    // SKIP MARK
    // A jump passes records below the bucket edge, a seek those below lo.
    always_ff @(posedge clk) begin
      if (rst || start) begin
        skip_valid <= 1'b0;
      end else if (jump || seek_start) begin
        skip_valid <= 1'b1;
      end
      if (jump) begin
        skip_mark <= {head_lo[13:9], 9'd0};
      end else if (seek_start) begin
        skip_mark <= head_lo;
      end
    end

    assign next_skip_loss = skip_valid && (next_lo < skip_mark);

    // COUNTS
    // The count holds the scored records, history ones included. Records taken below lo and a
    // jump are walked, and a walk of WINDOW_CAP ends in a seek.
    logic [2:0] walk;
    logic [3:0] walk_next;

    always_comb begin
      if (head_take) begin
        count_next = next_count + 4'(score_next);
        walk_next = 4'(take_next && !score_next);
      end else begin
        count_next = count + 4'(score_head);
        walk_next = {1'b0, walk} + 4'(take_head && !score_head) + 4'(jump);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || start) begin
        prepare_valid <= 1'b0;
        next_valid <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        prepare_valid <= pop || (prepare_valid && !prepare_move);
        next_valid <= prepare_move || (next_valid && !head_take);
        head_valid <= head_take || (head_valid && !retire);
      end
      if (pop) begin
        prepare_data <= in_data;
        prepare_part <= take_part;
      end
      if (prepare_move) begin
        next_data <= prepare_data;
        next_aux <= {ze, pe};
        next_lo <= window_lo;
        next_hi <= window_hi;
        next_key_lo <= key_lo;
        next_empty <= empty_below || empty_above;
        next_stop <= empty_below;
      end else if (!next_valid || head_take) begin
        next_lo <= skip_lo;
      end
      if (head_take) begin
        head_data <= next_data;
        head_aux <= next_aux;
        head_zwin <= zwin[16 * next_data[27:24] +: 16];
        head_lo <= next_lo;
        head_hi <= next_hi;
        head_key_lo <= next_key_lo;
        head_empty <= next_empty;
        head_evict_loss <= next_evict_loss;
        head_target <= next_target;
        head_bound <= next_bound;
        member <= next_member;
      end else begin
        member <= member_now;
      end
      count <= count_next;
      count_full <= (head_take && next_stop) || (!head_take && count_full) || (count_next >= 4'(WINDOW_CAP));
      walk <= walk_next[2:0];
      walk_full <= walk_next >= 4'(WINDOW_CAP);
      if (retire) begin
        retired_data_q <= head_data;
        retired_aux_q <= head_aux;
        retired_zwin_q <= head_zwin;
      end
    end

    assign phi_product = $signed(in_data[49:40]) * $signed({1'b0, ratio});
    assign z_product = $signed(in_data[59:50]) * $signed({1'b0, ratio});
    assign take_part = {14'(z_product >>> 8), 14'(phi_product >>> 8)};

    // The head's payload moves on when it retires, so scoring reads a copy.
    assign retired_data = retired_data_q;
    assign retired_aux = retired_aux_q;
    assign retired_zwin = retired_zwin_q;

    assign front_busy = prepare_valid || next_valid || retire_late;
    always_comb begin
      front_pending_valid = 1'b1;
      if (retire_late) begin
        front_pending_key = retired_data_q[14:1];
      end else if (head_valid) begin
        front_pending_key = head_data[14:1];
      end else if (next_valid) begin
        front_pending_key = next_data[14:1];
      end else if (prepare_valid) begin
        front_pending_key = prepare_data[14:1];
      end else begin
        front_pending_valid = 1'b0;
        front_pending_key = prepare_data[14:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      retire_late <= 1'b0;
    end else begin
      retire_late <= retire;
    end
    cap_late <= cap_hit;
    evict_late <= head_evict_loss;
    retire_member <= member_now;
  end

  // SCORING PIPELINE
  // Doublets take one cycle more than extensions to pick their best record.
  localparam int LATE_STAGES = (KIND == 1) ? 2 : 1;

  logic [LATE_STAGES-1:0]               late_valid;
  logic [LATE_STAGES-1:0][IN_WIDTH-1:0] late_data;
  logic [IN_WIDTH-1:0]                  out_candidate;
  logic [5:0]                           occupancy;
  logic                                 retired_loss;

  always_comb begin
    occupancy = {1'b0, down_used} + 6'(retire_late);
    for (int i = 0; i < LATE_STAGES; i++) begin
      occupancy = occupancy + 6'(late_valid[i]);
    end
  end

  assign room = occupancy < 6'(DOWN_DEPTH);
  assign out_candidate = late_data[LATE_STAGES-1];
  assign retired_loss = cap_late || evict_late;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      late_valid <= '0;
      lost <= 1'b0;
    end else begin
      late_valid[0] <= retire_late;
      for (int i = 1; i < LATE_STAGES; i++) begin
        late_valid[i] <= late_valid[i-1];
      end
      lost <= retire_late && retired_loss;
    end
    late_data[0] <= {retired_data[IN_WIDTH-1:1], retired_data[0] || retired_loss};
    for (int i = 1; i < LATE_STAGES; i++) begin
      late_data[i] <= late_data[i-1];
    end
  end

  // KIND SPECIFIC
  logic hit;

  if (KIND == 1) begin : g_doublet
    logic [HISTORY_DEPTH-1:0][21:0] hist_product;
    logic [21:0]                 record_product;

    assign record_product = 22'({13'd0, record[26:14]} * {16'd0, ratio});

    always_ff @(posedge clk) begin
      if (record_push) begin
        hist_product <= {hist_product[HISTORY_DEPTH-2:0], record_product};
      end
    end

    logic [11:0] z0;
    logic [9:0]  dphi;
    logic [9:0]  dz;

    tsu_doublet_score #(
        .HISTORY_DEPTH(HISTORY_DEPTH)
    ) u_score (
        .clk(clk),
        .member(retire_member),
        .hist_phi2(hist_phi2),
        .hist_z(hist_z),
        .hist_product(hist_product),
        .z1(retired_data[27:15]),
        .base(retired_aux),
        .lo_z(retired_zwin[7:0]),
        .hi_z(retired_zwin[15:8]),
        .z0_limit(limit),
        .late_p1(out_candidate[10:1]),
        .late_z1(out_candidate[24:15]),
        .hit(hit),
        .z0(z0),
        .dphi(dphi),
        .dz(dz)
    );

    assign out_data = {dz, dphi, z0, out_candidate};
  end else begin : g_extension
    logic [4:0] residual;

    tsu_extension_score #(
        .HISTORY_DEPTH(HISTORY_DEPTH)
    ) u_score (
        .clk(clk),
        .member(retire_member),
        .hist_phi2(hist_phi2),
        .hist_z(hist_z),
        .phi_expected(retired_aux[15:0]),
        .z_expected(retired_aux[31:16]),
        .lo_z(retired_zwin[7:0]),
        .hi_z(retired_zwin[15:8]),
        .residual_limit(limit),
        .hit(hit),
        .residual(residual)
    );

    assign out_data = {residual, out_candidate};
  end

  assign out_valid = late_valid[LATE_STAGES-1] && hit;

  // UPSTREAM VIEW FOR THE NEXT STAGE
  logic        pending_valid_d;
  logic [13:0] pending_key_d;

  always_comb begin
    pending_valid_d = front_pending_valid || in_valid || upstream_key_valid;
    if (front_pending_valid) begin
      pending_key_d = front_pending_key;
    end else if (in_valid) begin
      pending_key_d = in_data[14:1];
    end else begin
      pending_key_d = upstream_key;
    end
    for (int i = 0; i < LATE_STAGES; i++) begin
      if (late_valid[i]) begin
        pending_valid_d = 1'b1;
        pending_key_d = late_data[i][14:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending_valid <= 1'b0;
      drained <= 1'b0;
    end else begin
      pending_valid <= pending_valid_d;
      drained <= upstream_drained && !in_valid && !head_valid && !front_busy && (late_valid == '0);
    end
    pending_key <= pending_key_d;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && jump) begin
      assert (head_valid && !advance && !retire && !take && jump_target > ptr);
    end
    if (!rst && seek_start) begin
      assert (head_valid && !advance && !retire && !take && !jump);
    end
    if (!rst && seeking && !seek_found) begin
      assert (!advance && !retire && !take && !jump);
    end
    if (!rst && head_valid) begin
      for (int j = 0; j < HISTORY_DEPTH; j++) begin
        assert (member[j] == (hist_valid[j] && !head_empty && hist_phi2[j] >= head_lo
                              && (KIND == 1 || hist_phi2[j] <= head_hi)));
      end
    end
  end

endmodule
