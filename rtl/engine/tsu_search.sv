// Three-stage seed search over the four sorted cluster lists of one crossing.
module tsu_search #(
    parameter int QUEUE_DEPTH = 8,
    parameter int WINDOW_CAP = 7,
    parameter int HISTORY_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    input  logic [6:0]   count1,
    input  logic [6:0]   count2,
    input  logic [6:0]   count3,
    input  logic [6:0]   count4,
    output logic         busy,
    output logic         done,
    output logic [3:0]   list_read,
    output logic [5:0]   list_addr1,
    output logic [5:0]   list_addr2,
    output logic [5:0]   list_addr3,
    output logic [5:0]   list_addr4,
    // The multi flag (bit 27) of a record takes no part in the search.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [27:0]  list_data1,
    input  logic [27:0]  list_data2,
    input  logic [27:0]  list_data3,
    input  logic [27:0]  list_data4,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [191:0] list_position3,
    input  logic [191:0] list_position4,
    input  logic [4:0]   list_last3,
    input  logic [4:0]   list_last4,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [69:0]  result,
    output logic         window_loss,       // a candidate of this search lost window records
    input  logic [13:0]  stage1_half_width,
    input  logic [13:0]  stage2_half_width,
    input  logic [13:0]  stage3_half_width,
    input  logic [9:0]   stage1_ratio,
    input  logic [11:0]  stage2_ratio,
    input  logic [11:0]  stage3_ratio,
    input  logic [10:0]  z0_limit,
    input  logic [3:0]   stage2_residual_limit,
    input  logic [3:0]   stage3_residual_limit,
    input  logic [255:0] stage1_zwin,
    input  logic [255:0] stage2_zwin,
    input  logic [255:0] stage3_zwin
);

  localparam int PREFETCH_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 4;
  localparam int QUEUE_USED_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int OUTPUT_USED_WIDTH = $clog2(OUTPUT_DEPTH + 1);

  // SEARCH CONTROL
  logic stage3_drained;

  assign done = busy && !start && stage3_drained && !result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // WINDOW LOSS
  logic [2:0] stage_lost;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      window_loss <= 1'b0;
    end else if (|stage_lost) begin
      window_loss <= 1'b1;
    end
  end

  // LAYER-1 FETCH
  // A key whose window lies wholly between stage 1's newest history record and the record at its
  // pointer can give nothing, and neither can any key after it whose window ends below that record.
  // Such a key is not queued, and the fetch probes the list for the first key that reaches the
  // record: 1, 3, 7 and so on positions on, then halving, one probe a cycle.
  logic [6:0]  fetch_ptr;
  logic        fetch_inflight;
  logic [6:0]  fetch_pos;
  logic        fetch_issue;
  logic        fetch_drained;
  logic        fetch_push;
  logic [2:0]  prefetch_used;
  logic        prefetch_valid;
  logic [27:0] prefetch_data;
  logic        prefetch_pop;
  logic        prefetch_second_valid;
  logic [13:0] prefetch_second_key;
  logic        clear_valid;
  logic        clear_end;
  logic [13:0] clear_hi;
  logic        clear_lo_valid;
  logic [13:0] clear_lo;
  logic [13:0] fetched_key;
  logic        key_clear;
  logic        skip_start;
  logic        skip_run;
  logic        skip_first;
  logic        skip_grow;
  logic [13:0] skip_key;        // the first key to keep lies at or above this
  logic [6:0]  skip_low;        // a position below the target
  logic [6:0]  skip_high;       // a position at or above it, or the list end
  logic [6:0]  skip_probe;
  logic [6:0]  skip_step;
  logic        skip_below;
  logic        skip_done;
  logic [6:0]  skip_addr;
  logic [7:0]  skip_grow_addr;
  logic [7:0]  skip_mid_below;
  logic [7:0]  skip_mid_above;
  logic        skip_grow_next;

  function automatic logic [13:0] key_low(input logic [13:0] key, input logic [13:0] width);
    return (key > width) ? key - width : 14'd0;
  endfunction

  function automatic logic [13:0] key_high(input logic [13:0] key, input logic [13:0] width);
    logic [14:0] sum;
    sum = {1'b0, key} + {1'b0, width};
    return sum[14] ? 14'h3fff : sum[13:0];
  endfunction

  assign fetch_issue = busy && !start && !skip_run && (fetch_ptr != count1)
                    && (prefetch_used + 3'(fetch_inflight) < 3'(PREFETCH_DEPTH));
  assign fetch_drained = busy && !start && (fetch_ptr == count1) && !fetch_inflight && !skip_run;

  assign fetched_key = list_data1[13:0];
  assign key_clear = clear_valid && (clear_end || key_high(fetched_key, stage1_half_width) < clear_hi)
                  && (!clear_lo_valid || key_low(fetched_key, stage1_half_width) > clear_lo);
  assign skip_start = fetch_inflight && !skip_run && key_clear;
  assign fetch_push = fetch_inflight && !skip_run && !key_clear;

  assign skip_below = list_data1[13:0] < skip_key;
  assign skip_grow_addr = {1'b0, skip_probe} + {1'b0, skip_step};
  assign skip_mid_below = {1'b0, skip_probe} + {1'b0, skip_high};
  assign skip_mid_above = {1'b0, skip_low} + {1'b0, skip_probe};
  assign skip_grow_next = skip_grow && skip_below && (skip_grow_addr < {1'b0, skip_high});

  always_comb begin
    if (skip_first) begin
      skip_done = (skip_low + 7'd1 == skip_high);
      skip_addr = skip_low + 7'd1;
    end else if (skip_below) begin
      skip_done = (skip_probe + 7'd1 == skip_high);
      skip_addr = skip_grow_next ? skip_grow_addr[6:0] : skip_mid_below[7:1];
    end else begin
      skip_done = (skip_low + 7'd1 == skip_probe);
      skip_addr = skip_mid_above[7:1];
    end
    skip_done = skip_done && skip_run;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      skip_run <= 1'b0;
    end else begin
      skip_run <= skip_start || (skip_run && !skip_done);
    end
    if (!skip_run) begin
      skip_first <= 1'b1;
      skip_grow <= 1'b1;
      skip_step <= 7'd2;
      skip_key <= clear_end ? 14'h3fff : (clear_hi > stage1_half_width ? clear_hi - stage1_half_width : 14'd0);
      skip_low <= fetch_pos;
      skip_high <= count1;
    end else begin
      skip_first <= 1'b0;
      if (!skip_first) begin
        skip_grow <= skip_grow_next;
        skip_low <= skip_below ? skip_probe : skip_low;
        skip_high <= skip_below ? skip_high : skip_probe;
        if (skip_grow_next) begin
          skip_step <= {skip_step[5:0], 1'b0};
        end
      end
    end
    skip_probe <= skip_addr;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_ptr <= 7'd0;
    end else if (skip_done) begin
      fetch_ptr <= (skip_first || !skip_below) ? (skip_first ? skip_high : skip_probe) : skip_high;
    end else if (fetch_issue) begin
      fetch_ptr <= fetch_ptr + 7'd1;
    end
    fetch_inflight <= !rst && !start && fetch_issue;
    fetch_pos <= fetch_ptr;
  end

  assign list_read[0] = fetch_issue || skip_run;
  assign list_addr1 = skip_run ? skip_addr[5:0] : fetch_ptr[5:0];

  tsu_candidate_queue #(
      .WIDTH(28),
      .DEPTH(PREFETCH_DEPTH)
  ) u_prefetch (
      .clk(clk),
      .rst(rst || start),
      .push(fetch_push),
      .push_data({list_data1[26:0], 1'b0}),
      .pop(prefetch_pop),
      .front_valid(prefetch_valid),
      .front_data(prefetch_data),
      .second_valid(prefetch_second_valid),
      .second_key(prefetch_second_key),
      .used(prefetch_used)
  );

  // STAGE 1: DOUBLETS AGAINST LAYER 2
  logic                        stage1_pending_valid;
  logic [13:0]                 stage1_pending_key;
  logic                        stage1_drained;
  logic                        stage1_out_valid;
  logic [59:0]                 stage1_out_data;
  logic                        queue2_valid;
  logic [59:0]                 queue2_data;
  logic                        queue2_pop;
  logic                        queue2_second_valid;
  logic [13:0]                 queue2_second_key;
  logic [QUEUE_USED_WIDTH-1:0] queue2_used;

  tsu_search_stage #(
      .KIND(1),
      .IN_WIDTH(28),
      .OUT_WIDTH(60),
      .WINDOW_CAP(WINDOW_CAP),
      .HISTORY_DEPTH(HISTORY_DEPTH),
      .DOWN_DEPTH(QUEUE_DEPTH),
      .RATIO_WIDTH(10),
      .LIMIT_WIDTH(11),
      .AHEAD_DEPTH(32)
  ) u_stage1 (
      .clk(clk),
      .rst(rst),
      .start(start),
      .list_count(count2),
      .in_valid(prefetch_valid),
      .in_data(prefetch_data),
      .in_second_valid(prefetch_second_valid),
      .in_second_key(prefetch_second_key),
      .in_pop(prefetch_pop),
      .upstream_key_valid(1'b0),
      .upstream_key(14'd0),
      .upstream_drained(fetch_drained),
      .pending_valid(stage1_pending_valid),
      .pending_key(stage1_pending_key),
      .drained(stage1_drained),
      .list_read(list_read[1]),
      .list_addr(list_addr2),
      .list_data(list_data2[26:0]),
      .list_position(192'd0),
      .list_last(5'd0),
      .down_used(5'(queue2_used)),
      .lost(stage_lost[0]),
      .clear_valid(clear_valid),
      .clear_end(clear_end),
      .clear_hi(clear_hi),
      .clear_lo_valid(clear_lo_valid),
      .clear_lo(clear_lo),
      .out_valid(stage1_out_valid),
      .out_data(stage1_out_data),
      .half_width(stage1_half_width),
      .ratio(stage1_ratio),
      .limit(z0_limit),
      .zwin(stage1_zwin)
  );

  tsu_candidate_queue #(
      .WIDTH(60),
      .DEPTH(QUEUE_DEPTH)
  ) u_queue2 (
      .clk(clk),
      .rst(rst || start),
      .push(stage1_out_valid),
      .push_data(stage1_out_data),
      .pop(queue2_pop),
      .front_valid(queue2_valid),
      .front_data(queue2_data),
      .second_valid(queue2_second_valid),
      .second_key(queue2_second_key),
      .used(queue2_used)
  );

  // STAGE 2: TRIPLETS AGAINST LAYER 3
  logic                        stage2_pending_valid;
  logic [13:0]                 stage2_pending_key;
  logic                        stage2_drained;
  logic                        stage2_out_valid;
  logic [64:0]                 stage2_out_data;
  logic                        queue3_valid;
  logic [64:0]                 queue3_data;
  logic                        queue3_pop;
  logic                        queue3_second_valid;
  logic [13:0]                 queue3_second_key;
  logic [QUEUE_USED_WIDTH-1:0] queue3_used;

  tsu_search_stage #(
      .KIND(2),
      .IN_WIDTH(60),
      .OUT_WIDTH(65),
      .WINDOW_CAP(WINDOW_CAP),
      .HISTORY_DEPTH(HISTORY_DEPTH),
      .DOWN_DEPTH(QUEUE_DEPTH),
      .RATIO_WIDTH(12),
      .LIMIT_WIDTH(4),
      .AHEAD_DEPTH(32)
  ) u_stage2 (
      .clk(clk),
      .rst(rst),
      .start(start),
      .list_count(count3),
      .in_valid(queue2_valid),
      .in_data(queue2_data),
      .in_second_valid(queue2_second_valid),
      .in_second_key(queue2_second_key),
      .in_pop(queue2_pop),
      .upstream_key_valid(stage1_pending_valid),
      .upstream_key(stage1_pending_key),
      .upstream_drained(stage1_drained),
      .pending_valid(stage2_pending_valid),
      .pending_key(stage2_pending_key),
      .drained(stage2_drained),
      .list_read(list_read[2]),
      .list_addr(list_addr3),
      .list_data(list_data3[26:0]),
      .list_position(list_position3),
      .list_last(list_last3),
      .down_used(5'(queue3_used)),
      .lost(stage_lost[1]),
      /* verilator lint_off PINCONNECTEMPTY */
      .clear_valid(),
      .clear_end(),
      .clear_hi(),
      .clear_lo_valid(),
      .clear_lo(),
      /* verilator lint_on PINCONNECTEMPTY */
      .out_valid(stage2_out_valid),
      .out_data(stage2_out_data),
      .half_width(stage2_half_width),
      .ratio(stage2_ratio),
      .limit(stage2_residual_limit),
      .zwin(stage2_zwin)
  );

  tsu_candidate_queue #(
      .WIDTH(65),
      .DEPTH(QUEUE_DEPTH)
  ) u_queue3 (
      .clk(clk),
      .rst(rst || start),
      .push(stage2_out_valid),
      .push_data(stage2_out_data),
      .pop(queue3_pop),
      .front_valid(queue3_valid),
      .front_data(queue3_data),
      .second_valid(queue3_second_valid),
      .second_key(queue3_second_key),
      .used(queue3_used)
  );

  // STAGE 3: SEEDS AGAINST LAYER 4
  logic                         stage3_out_valid;
  logic [69:0]                  stage3_out_data;
  logic [OUTPUT_USED_WIDTH-1:0] output_used;

  tsu_search_stage #(
      .KIND(2),
      .IN_WIDTH(65),
      .OUT_WIDTH(70),
      .WINDOW_CAP(WINDOW_CAP),
      .HISTORY_DEPTH(HISTORY_DEPTH),
      .DOWN_DEPTH(OUTPUT_DEPTH),
      .RATIO_WIDTH(12),
      .LIMIT_WIDTH(4),
      .AHEAD_DEPTH(32)
  ) u_stage3 (
      .clk(clk),
      .rst(rst),
      .start(start),
      .list_count(count4),
      .in_valid(queue3_valid),
      .in_data(queue3_data),
      .in_second_valid(queue3_second_valid),
      .in_second_key(queue3_second_key),
      .in_pop(queue3_pop),
      .upstream_key_valid(stage2_pending_valid),
      .upstream_key(stage2_pending_key),
      .upstream_drained(stage2_drained),
      /* verilator lint_off PINCONNECTEMPTY */
      .pending_valid(),
      .pending_key(),
      /* verilator lint_on PINCONNECTEMPTY */
      .drained(stage3_drained),
      .list_read(list_read[3]),
      .list_addr(list_addr4),
      .list_data(list_data4[26:0]),
      .list_position(list_position4),
      .list_last(list_last4),
      .down_used(5'(output_used)),
      .lost(stage_lost[2]),
      /* verilator lint_off PINCONNECTEMPTY */
      .clear_valid(),
      .clear_end(),
      .clear_hi(),
      .clear_lo_valid(),
      .clear_lo(),
      /* verilator lint_on PINCONNECTEMPTY */
      .out_valid(stage3_out_valid),
      .out_data(stage3_out_data),
      .half_width(stage3_half_width),
      .ratio(stage3_ratio),
      .limit(stage3_residual_limit),
      .zwin(stage3_zwin)
  );

  // RESULT BUFFER
  tsu_candidate_queue #(
      .WIDTH(70),
      .DEPTH(OUTPUT_DEPTH)
  ) u_output (
      .clk(clk),
      .rst(rst || start),
      .push(stage3_out_valid),
      .push_data(stage3_out_data),
      .pop(result_valid && result_ready),
      .front_valid(result_valid),
      .front_data(result),
      /* verilator lint_off PINCONNECTEMPTY */
      .second_valid(),
      .second_key(),
      /* verilator lint_on PINCONNECTEMPTY */
      .used(output_used)
  );

  // CYCLE BOUND
  logic [7:0] elapsed;
  logic [6:0] longest12;
  logic [6:0] longest34;
  logic [6:0] longest;
  logic [8:0] bound;

  assign longest12 = (count1 > count2) ? count1 : count2;
  assign longest34 = (count3 > count4) ? count3 : count4;
  assign longest = (longest12 > longest34) ? longest12 : longest34;
  assign bound = {1'b0, longest, 1'b0} + 9'd34;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      elapsed <= 8'd0;
    end else if (busy && !(result_valid && !result_ready) && elapsed != 8'hff) begin
      elapsed <= elapsed + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !start && busy) begin
      assert ({1'b0, elapsed} < bound);
    end
  end

endmodule
