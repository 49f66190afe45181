// One search stage: reads its sorted list ahead of the candidates and scores each window.
module tsu_search_stage #(
    parameter int KIND = 1,               // 1 scores doublets, 2 extends by one layer
    parameter int IN_WIDTH = 28,
    parameter int OUT_WIDTH = 60,
    parameter int WINDOW_CAP = 7,
    parameter int HISTORY_DEPTH = 8,
    parameter int DOWN_DEPTH = 8,
    parameter int RATIO_WIDTH = 10,
    parameter int LIMIT_WIDTH = 11,
    parameter int AHEAD_DEPTH = 32        // records held ahead of the pointer, a power of two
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
    output logic                  clear_valid,      // the record at the pointer is known
    output logic                  clear_end,        // the pointer stands at the list end
    output logic [13:0]           clear_hi,         // phi2 of the record at the pointer
    output logic                  clear_lo_valid,
    output logic [13:0]           clear_lo,         // phi2 of the newest history record
    input  logic [13:0]           half_width,
    input  logic [RATIO_WIDTH-1:0] ratio,
    input  logic [LIMIT_WIDTH-1:0] limit,
    input  logic [255:0]          zwin
);

  localparam int AUX_WIDTH = (KIND == 1) ? 22 : 32;
  localparam int PART_WIDTH = (KIND == 1) ? 22 : 28;
  localparam int DECIDE = 4;              // records decided in one cycle
  localparam int SLOT_BITS = $clog2(AHEAD_DEPTH);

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
  logic [13:0]               next_key_lo;
  logic                      next_empty;   // the next window can lose nothing
  logic                      next_skip_loss;
  logic                      head_valid;
  logic [13:0]               head_lo;
  logic [13:0]               head_hi;
  logic [13:0]               head_key_lo;
  logic                      head_empty;
  logic                      head_stop;    // the head's window lies below its key window, so it retires at once
  logic [6:0]                head_target;  // index entry of lo's bucket
  logic [6:0]                head_bound;   // index entry of the bucket after lo's, or the list end
  logic                      head_take;
  logic                      retire;
  logic                      room;
  logic                      running;
  logic                      finished;
  logic                      front_busy;

  assign head_take = next_valid && (!head_valid || retire);

  // READ AHEAD
  // Records are read in list order into slots indexed by position, as far as AHEAD_DEPTH past the
  // pointer. A read that returns for a position other than the next one expected is dropped,
  // which discards reads in flight when the pointer moves past the records held.
  logic [AHEAD_DEPTH-1:0][26:0] slot_data;
  logic [6:0]  ptr;
  logic [6:0]  filled;          // records from ptr up to here are in the slots
  logic [6:0]  read_pos;        // next position to read in sequence
  logic        fetch;
  logic        fetch_late;
  logic [6:0]  fetch_pos;
  logic        arrive;
  logic [6:0]  filled_arrive;
  logic        gallop_run;
  logic [6:0]  probe_addr;

  assign fetch = running && !start && !gallop_run && (read_pos != list_count)
              && ({1'b0, read_pos} < {1'b0, ptr} + 8'(AHEAD_DEPTH));
  assign arrive = fetch_late && (fetch_pos == filled);
  assign filled_arrive = filled + 7'(arrive);
  assign list_read = fetch || gallop_run;
  assign list_addr = gallop_run ? probe_addr[5:0] : read_pos[5:0];

  always_ff @(posedge clk) begin
    fetch_late <= !rst && !start && fetch;
    fetch_pos <= read_pos;
    if (arrive) begin
      slot_data[fetch_pos[SLOT_BITS-1:0]] <= list_data;
    end
  end

  // WINDOW REGISTERS
  // The records at ptr to ptr + 3 are kept in registers, so the decision reads no slot mux. After
  // the pointer moves to a new place the registers are stale for a cycle and load from the slots.
  logic [DECIDE-1:0][26:0]   window;
  logic [DECIDE-1:0]         window_valid;
  logic                      stale;
  logic [DECIDE-1:0][26:0]   slot_read;
  logic [2*DECIDE-1:0][26:0] view;          // records at ptr to ptr + 7 after this cycle's return
  logic [2*DECIDE-1:0]       view_valid;
  logic [DECIDE-1:0][26:0]   stale_view;
  logic [DECIDE-1:0]         stale_valid;
  logic [DECIDE-1:0]         window_end;    // the list ends at this entry

  // The four positions read lie in four different banks of slots (position modulo 4), so each
  // bank needs one narrow multiplexer and the outputs are rotated by the pointer.
  logic [DECIDE-1:0][26:0] bank_read;

  always_comb begin
    for (int b = 0; b < DECIDE; b++) begin
      logic [7:0] read_at;
      read_at = {1'b0, ptr} + (stale ? 8'd0 : 8'(DECIDE)) + 8'(2'(b - ptr[1:0]));
      bank_read[b] = slot_data[{read_at[SLOT_BITS-1:2], 2'(b)}];
    end
    for (int k = 0; k < DECIDE; k++) begin
      slot_read[k] = bank_read[2'(ptr[1:0] + k)];
      window_end[k] = ({1'b0, ptr} + 8'(k) == {1'b0, list_count});
    end
    for (int k = 0; k < 2 * DECIDE; k++) begin
      logic [7:0] position;
      position = {1'b0, ptr} + 8'(k);
      view_valid[k] = position < {1'b0, filled_arrive};
      if (arrive && {1'b0, fetch_pos} == position) begin
        view[k] = list_data;
      end else if (k < DECIDE) begin
        view[k] = window[k];
      end else begin
        view[k] = slot_read[k-DECIDE];
      end
    end
    for (int k = 0; k < DECIDE; k++) begin
      logic [7:0] position;
      position = {1'b0, ptr} + 8'(k);
      stale_valid[k] = position < {1'b0, filled_arrive};
      stale_view[k] = (arrive && {1'b0, fetch_pos} == position) ? list_data : slot_read[k];
    end
  end

  // DECISION
  // The head works through the window in list order as one record a cycle would: records below
  // its key window are passed, records below lo are walked and pushed, records from lo to hi are
  // scored and pushed, and it stops on a record above hi, the list end, the cap, a full walk or a
  // jump. Passes all come before the first push, so the records pushed are contiguous.
  logic [3:0]              count;        // scored records, history members included
  logic [3:0]              walk;         // records taken below lo, a jump counting one
  logic                    head_fresh;   // the head has pushed no record
  logic [DECIDE-1:0]       below_key;
  logic [DECIDE-1:0]       below_lo;
  logic [DECIDE-1:0]       above_hi;
  logic [DECIDE-1:0]       far;          // a first push here leaves the index entry a walk away
  logic [DECIDE-1:0]       below_skip;
  logic [2:0]              head_used;
  logic [2:0]              idle_used;
  logic [2:0]              used;         // records leaving the window
  logic [2:0]              pushed;       // the last of them, pushed into the history
  logic [DECIDE-1:0]       scored_entry;
  logic [3:0]              count_after;
  logic [3:0]              walk_after;
  logic                    fresh_after;
  logic                    cap_loss;
  logic                    seek_start;
  logic                    jump;
  logic                    seek_hit;
  logic [6:0]              found_pos;
  logic                    starved;      // the window ran out of records read

  always_comb begin
    for (int i = 0; i < DECIDE; i++) begin
      below_key[i] = window[i][13:0] < head_key_lo;
      below_lo[i] = window[i][13:0] < head_lo;
      above_hi[i] = head_stop || window[i][13:0] > head_hi;
      far[i] = {1'b0, head_target} >= {1'b0, ptr} + 8'(i + 1 + WINDOW_CAP);
      below_skip[i] = window[i][13:0] < next_lo;
    end
  end

  always_comb begin
    logic stop;
    count_after = count;
    walk_after = walk;
    fresh_after = head_fresh;
    stop = !head_valid || stale || gallop_run;
    starved = 1'b0;
    head_used = 3'd0;
    pushed = 3'd0;
    scored_entry = '0;
    retire = 1'b0;
    cap_loss = 1'b0;
    seek_start = 1'b0;
    jump = 1'b0;
    for (int i = 0; i < DECIDE; i++) begin
      if (!stop) begin
        if (window_end[i]) begin
          retire = room;
          stop = 1'b1;
        end else if (!window_valid[i]) begin
          starved = 1'b1;
          stop = 1'b1;
        end else if (above_hi[i]) begin
          retire = room;
          stop = 1'b1;
        end else if (below_key[i]) begin
          head_used = head_used + 3'd1;
        end else if (!below_lo[i]) begin
          if (count_after >= 4'(WINDOW_CAP)) begin
            retire = room;
            cap_loss = !head_empty;
            stop = 1'b1;
          end else begin
            count_after = count_after + 4'd1;
            head_used = head_used + 3'd1;
            pushed = pushed + 3'd1;
            scored_entry[i] = 1'b1;
            fresh_after = 1'b0;
          end
        end else if (walk_after >= 4'(WINDOW_CAP)) begin
          retire = head_empty && room;
          seek_start = !head_empty;
          stop = 1'b1;
        end else begin
          walk_after = walk_after + 4'd1;
          head_used = head_used + 3'd1;
          pushed = pushed + 3'd1;
          if (KIND != 1 && fresh_after && !head_empty && far[i]) begin
            jump = 1'b1;
            stop = 1'b1;
          end
          fresh_after = 1'b0;
        end
      end
    end

    // A stage with no candidate passes what lies below its skip bound.
    stop = head_valid || next_valid || stale || gallop_run;
    idle_used = 3'd0;
    for (int i = 0; i < DECIDE; i++) begin
      if (!stop && !window_end[i] && window_valid[i] && below_skip[i]) begin
        idle_used = idle_used + 3'd1;
      end else begin
        starved = starved || (!stop && !window_end[i] && !window_valid[i]);
        stop = 1'b1;
      end
    end
    used = head_valid ? head_used : idle_used;
  end

  // PASS SEEK
  // A run of WINDOW_CAP passes that empties the window goes on as a probe search for the first
  // record at or above a bound that no later candidate lies below: the head's klo, or the skip
  // bound of a stage with no candidate. Passes push nothing, so the records sought over enter no
  // history and set no skip mark. A record that returns at or above the bound ends the run instead.
  logic [2:0]  pass_run;       // passes in a row, up to WINDOW_CAP
  logic [3:0]  pass_total;
  logic        pass_seek;
  logic [13:0] pass_lo;
  logic [7:0]  pass_end;

  assign pass_total = {1'b0, pass_run} + {1'b0, used};
  assign pass_lo = head_valid ? head_key_lo : next_lo;
  assign pass_end = {1'b0, ptr} + 8'(used);
  assign pass_seek = starved && (pushed == 3'd0) && (used != 3'd0) && (pass_total >= 4'(WINDOW_CAP))
                  && (head_valid || !next_valid) && (pass_end < {1'b0, list_count})
                  && !(arrive && list_data[13:0] >= pass_lo);

  always_ff @(posedge clk) begin
    if (rst || start || pushed != 3'd0 || head_take) begin
      pass_run <= '0;
    end else if (pass_total >= 4'(WINDOW_CAP)) begin
      pass_run <= 3'(WINDOW_CAP);
    end else begin
      pass_run <= pass_total[2:0];
    end
  end

  // SEEK
  // A head whose walk is full with a record below lo still at the pointer looks for the first
  // record at or above lo. When the slots hold it, or hold every record up to the index entry of
  // the bucket after lo's, the pointer moves there at once. Otherwise the search probes the list
  // from the last record held, stepping 1, 2, 4 and so on ahead, then halving the span. Both
  // outcomes of a probe are formed from registers, and the compare of the read only selects one.
  logic               gallop_first;
  logic               gallop_grow;
  logic [13:0]        gallop_lo;
  logic [6:0]         gallop_low;   // a position below the target
  logic [6:0]         gallop_high;  // a position at or above the target, or the bound
  logic [6:0]         gallop_probe; // the position read last cycle
  logic [6:0]         gallop_step;
  logic               gallop_below;
  logic               gallop_done;
  logic [6:0]         gallop_result;
  logic [6:0]         gallop_low_next;
  logic [6:0]         gallop_high_next;
  logic               gallop_grow_next;
  logic [7:0]         grow_addr;
  logic [7:0]         mid_below;
  logic [7:0]         mid_above;

  if (KIND == 1) begin : g_no_seek
    assign found_pos = ptr;
    assign seek_hit = 1'b0;
  end else begin : g_seek
    // Held records are in list order from the pointer, so those below lo end at one slot. That
    // slot is found by its edge, which is faster than counting them.
    logic [AHEAD_DEPTH-1:0] slot_low;
    logic [AHEAD_DEPTH-1:0] slot_edge;
    logic [SLOT_BITS-1:0]   edge_slot;
    logic [SLOT_BITS-1:0]   edge_offset;
    logic [6:0]             held;

    assign held = filled - ptr;

    always_comb begin
      for (int s = 0; s < AHEAD_DEPTH; s++) begin
        logic [SLOT_BITS-1:0] offset;
        offset = SLOT_BITS'(s) - ptr[SLOT_BITS-1:0];
        slot_low[s] = ({2'b0, offset} < held) && slot_data[s][13:0] < head_lo;
      end
      edge_slot = '0;
      for (int s = 0; s < AHEAD_DEPTH; s++) begin
        slot_edge[s] = slot_low[s] && !slot_low[(s + 1) % AHEAD_DEPTH];
        if (slot_edge[s]) begin
          edge_slot = edge_slot | SLOT_BITS'(s);
        end
      end
    end

    assign edge_offset = edge_slot - ptr[SLOT_BITS-1:0];

    always_comb begin
      if (slot_edge != '0) begin
        found_pos = ptr + 7'(edge_offset) + 7'd1;
      end else if (slot_low[ptr[SLOT_BITS-1:0]]) begin
        found_pos = filled;
      end else begin
        found_pos = ptr;
      end
    end

    assign seek_hit = (found_pos < filled) || (found_pos >= head_bound);
  end

  assign gallop_below = list_data[13:0] < gallop_lo;
  assign grow_addr = {1'b0, gallop_probe} + {1'b0, gallop_step};
  assign mid_below = {1'b0, gallop_probe} + {1'b0, gallop_high};
  assign mid_above = {1'b0, gallop_low} + {1'b0, gallop_probe};
  assign gallop_low_next = gallop_below ? gallop_probe : gallop_low;
  assign gallop_high_next = gallop_below ? gallop_high : gallop_probe;
  assign gallop_grow_next = gallop_grow && gallop_below && (grow_addr < {1'b0, gallop_high});
  assign gallop_result = gallop_high_next;

  always_comb begin
    if (gallop_first) begin
      gallop_done = 1'b0;
      probe_addr = gallop_low + 7'd1;
    end else if (gallop_below) begin
      gallop_done = (gallop_probe + 7'd1 == gallop_high);
      probe_addr = gallop_grow_next ? grow_addr[6:0] : mid_below[7:1];
    end else begin
      gallop_done = (gallop_low + 7'd1 == gallop_probe);
      probe_addr = mid_above[7:1];
    end
    gallop_done = gallop_done && gallop_run;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      gallop_run <= 1'b0;
    end else begin
      gallop_run <= (seek_start && !seek_hit) || pass_seek || (gallop_run && !gallop_done);
    end
    if (!gallop_run) begin
      gallop_first <= 1'b1;
      gallop_grow <= 1'b1;
      gallop_step <= 7'd2;
      if (pass_seek) begin
        gallop_lo <= pass_lo;
        gallop_low <= pass_end[6:0] - 7'd1;
        gallop_high <= list_count;
      end else begin
        gallop_lo <= head_lo;
        gallop_low <= filled - 7'd1;
        gallop_high <= head_bound;
      end
    end else begin
      gallop_first <= 1'b0;
      if (!gallop_first) begin
        gallop_grow <= gallop_grow_next;
        gallop_low <= gallop_low_next;
        gallop_high <= gallop_high_next;
        if (gallop_grow_next) begin
          gallop_step <= {gallop_step[5:0], 1'b0};
        end
      end
    end
    gallop_probe <= probe_addr;
  end

  // POINTER
  // A jump, a seek and the end of a probe search move the pointer to a new place. Records held
  // from there on stay, and past them reading starts afresh.
  logic       restart;
  logic [6:0] restart_pos;
  logic [7:0] step_pos;

  assign restart = jump || (seek_start && seek_hit) || gallop_done;
  assign restart_pos = gallop_done ? gallop_result : (jump ? head_target : found_pos);
  assign step_pos = {1'b0, ptr} + 8'(used);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (finished) begin
      running <= 1'b0;
    end
    if (start) begin
      ptr <= 7'd0;
      filled <= 7'd0;
      read_pos <= 7'd0;
    end else if (restart) begin
      ptr <= restart_pos;
      if (restart_pos <= filled_arrive) begin
        filled <= filled_arrive;
        read_pos <= read_pos + 7'(fetch);
      end else begin
        filled <= restart_pos;
        read_pos <= (fetch && read_pos == restart_pos) ? restart_pos + 7'd1 : restart_pos;
      end
    end else begin
      ptr <= step_pos[6:0];
      filled <= filled_arrive;
      read_pos <= read_pos + 7'(fetch);
    end
  end

  always_ff @(posedge clk) begin
    stale <= rst || start || restart;
    for (int i = 0; i < DECIDE; i++) begin
      if (rst || start || restart) begin
        window_valid[i] <= 1'b0;
      end else if (stale) begin
        window_valid[i] <= stale_valid[i];
      end else begin
        window_valid[i] <= view_valid[32'(used) + i];
      end
      if (stale) begin
        window[i] <= stale_view[i];
      end else begin
        window[i] <= view[32'(used) + i];
      end
    end
  end

  // HISTORY
  // The newest pushes go to lane 0. The last record to leave the history is the newest of those
  // pushed out.
  logic [HISTORY_DEPTH-1:0]       hist_valid;
  logic [HISTORY_DEPTH-1:0][13:0] hist_phi2;
  logic [HISTORY_DEPTH-1:0][12:0] hist_z;
  logic [HISTORY_DEPTH-1:0]       member;        // lanes inside the head window
  logic [HISTORY_DEPTH-1:0]       member_after;
  logic [HISTORY_DEPTH-1:0]       next_member;   // lanes inside the next window after this cycle's pushes
  logic [3:0]                     next_count;
  logic                           evicted_valid;
  logic [13:0]                    evicted;
  logic                           evicted_valid_after;
  logic [13:0]                    evicted_after;
  logic                           next_evict_loss;
  logic                           head_evict_loss;
  logic [HISTORY_DEPTH-1:0]       next_in_hist;
  logic [DECIDE-1:0]              next_in_window;
  logic [HISTORY_DEPTH-1:0]       evicted_reach;

  always_comb begin
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      next_in_hist[j] = hist_valid[j] && hist_phi2[j] >= next_lo && hist_phi2[j] <= next_hi;
      evicted_reach[j] = hist_phi2[j] >= next_lo;
    end
    for (int i = 0; i < DECIDE; i++) begin
      next_in_window[i] = window[i][13:0] >= next_lo && window[i][13:0] <= next_hi;
    end
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      if (j < 32'(pushed)) begin
        next_member[j] = next_in_window[32'(used) - 1 - j];
        member_after[j] = scored_entry[32'(used) - 1 - j];
      end else begin
        next_member[j] = next_in_hist[j - 32'(pushed)];
        member_after[j] = member[j - 32'(pushed)];
      end
    end
    if (next_empty) begin
      next_member = '0;
    end
    next_count = '0;
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      next_count = next_count + 4'(next_member[j]);
    end
    evicted_valid_after = evicted_valid;
    evicted_after = evicted;
    next_evict_loss = evicted_valid && evicted >= next_lo;
    if (pushed != 3'd0 && hist_valid[HISTORY_DEPTH - 32'(pushed)]) begin
      evicted_valid_after = 1'b1;
      evicted_after = hist_phi2[HISTORY_DEPTH - 32'(pushed)];
      next_evict_loss = evicted_reach[HISTORY_DEPTH - 32'(pushed)];
    end
    next_evict_loss = !next_empty && (next_evict_loss || next_skip_loss);
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      hist_valid <= '0;
      evicted_valid <= 1'b0;
    end else begin
      for (int j = 0; j < HISTORY_DEPTH; j++) begin
        hist_valid[j] <= (j < 32'(pushed)) ? 1'b1 : hist_valid[j - 32'(pushed)];
      end
      evicted_valid <= evicted_valid_after;
    end
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      if (j < 32'(pushed)) begin
        hist_phi2[j] <= window[32'(used) - 1 - j][13:0];
        hist_z[j] <= window[32'(used) - 1 - j][26:14];
      end else begin
        hist_phi2[j] <= hist_phi2[j - 32'(pushed)];
        hist_z[j] <= hist_z[j - 32'(pushed)];
      end
    end
    evicted <= evicted_after;
  end

  // HEAD COUNTS
  always_ff @(posedge clk) begin
    if (head_take) begin
      count <= next_count;
      walk <= 4'd0;
      head_fresh <= 1'b1;
      member <= next_member;
      head_evict_loss <= next_evict_loss;
    end else begin
      count <= count_after;
      walk <= walk_after + 4'(jump);
      head_fresh <= fresh_after;
      member <= member_after;
    end
  end

  // CANDIDATE FRONT ENDS
  logic                      retire_late;
  logic                      cap_late;
  logic                      evict_late;
  logic [HISTORY_DEPTH-1:0]  retire_member;
  logic [PART_WIDTH-1:0]     take_part;
  logic [IN_WIDTH-1:0]       retired_data;    // the candidate that retired a cycle ago
  logic [AUX_WIDTH-1:0]      retired_aux;
  logic [15:0]               retired_zwin;
  logic                      front_pending_valid;
  logic [13:0]               front_pending_key;

  if (KIND == 1) begin : g_key_front
    // Candidate payloads follow the windows one cycle later, so the queue pop, the products and
    // the copies stay off the decision.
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

    assign take_valid = pop_pending ? in_second_valid : in_valid;
    assign take_key = pop_pending ? in_second_key : in_data[14:1];
    assign skip_lo = upstream_key_valid ? window_low(upstream_key, half_width) : 14'd0;
    assign next_take = take_valid && (!next_valid || head_take);
    assign in_pop = pop_pending;
    assign next_empty = 1'b0;
    assign next_key_lo = next_lo;
    assign next_skip_loss = 1'b0;
    assign head_key_lo = head_lo;
    assign head_empty = 1'b0;
    assign head_stop = 1'b0;
    assign head_target = 7'd0;
    assign head_bound = 7'd0;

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
    // z0 - 4096 lies in 14 signed bits and the low 22 bits decide it.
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
    logic [IN_WIDTH-1:0]   retired_data_q;
    logic [AUX_WIDTH-1:0]  retired_aux_q;
    logic [15:0]           retired_zwin_q;
    logic [6:0]            next_target;
    logic [5:0]            next_bucket_after;
    logic [6:0]            next_bound;
    logic                  next_stop;
    logic                  skip_valid;
    logic [13:0]           skip_mark;     // records below this phi2 may have been jumped or sought over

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

    // JUMP INDEX
    // An entry past the last record's bucket is not filled, and stands for the list end.
    assign next_target = (next_lo[13:9] <= list_last) ? {1'b0, list_position[6 * next_lo[13:9] +: 6]} : list_count;
    assign next_bucket_after = {1'b0, next_lo[13:9]} + 6'd1;
    assign next_bound = (next_bucket_after <= {1'b0, list_last}) ? {1'b0, list_position[6 * next_bucket_after[4:0] +: 6]} : list_count;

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
        head_stop <= next_stop;
        head_target <= next_target;
        head_bound <= next_bound;
      end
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

  assign finished = upstream_drained && !in_valid && !head_valid && !front_busy;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      retire_late <= 1'b0;
    end else begin
      retire_late <= retire;
    end
    cap_late <= cap_loss;
    evict_late <= head_evict_loss;
    retire_member <= member_after;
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
    logic [DECIDE-1:0][21:0]        window_product;

    always_comb begin
      for (int i = 0; i < DECIDE; i++) begin
        window_product[i] = 22'({13'd0, window[i][26:14]} * {16'd0, ratio});
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < HISTORY_DEPTH; j++) begin
        if (j < 32'(pushed)) begin
          hist_product[j] <= window_product[32'(used) - 1 - j];
        end else begin
          hist_product[j] <= hist_product[j - 32'(pushed)];
        end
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

  // CANDIDATES WITH NOTHING IN REACH
  // Every record between the newest history record and the record at the pointer was passed below
  // an earlier candidate's klo, so a later candidate whose window lies wholly between the two scores
  // nothing and loses nothing.
  assign clear_valid = !stale && !gallop_run && (window_valid[0] || window_end[0]);
  assign clear_end = window_end[0];
  assign clear_hi = window[0][13:0];
  assign clear_lo_valid = hist_valid[0];
  assign clear_lo = hist_phi2[0];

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
    if (!rst && !start && running) begin
      assert ({1'b0, filled} <= {1'b0, ptr} + 8'(AHEAD_DEPTH));
      assert (filled <= list_count);
    end
    if (!rst && seek_start) begin
      assert (head_valid && !retire && !jump && !pass_seek);
    end
    if (!rst && gallop_run) begin
      assert (!retire && !jump && used == 3'd0);
    end
    if (!rst && !start && !stale) begin
      for (int i = 0; i < DECIDE; i++) begin
        if (window_valid[i]) begin
          assert (window[i] == slot_data[SLOT_BITS'({1'b0, ptr} + 8'(i))]);
        end
      end
    end
    if (!rst && head_valid) begin
      for (int j = 0; j < HISTORY_DEPTH; j++) begin
        assert (member[j] == (hist_valid[j] && !head_empty && hist_phi2[j] >= head_lo && hist_phi2[j] <= head_hi));
      end
    end
  end

endmodule
