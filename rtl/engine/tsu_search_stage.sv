// One search stage: walks its sorted list against a stream of candidates and scores each window.
module tsu_search_stage #(
    parameter int KIND = 1,               // 1 scores doublets, 2 extends by one layer
    parameter int IN_WIDTH = 28,
    parameter int OUT_WIDTH = 60,
    parameter int WINDOW_CAP = 8,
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
    input  logic [4:0]            down_used,
    output logic                  out_valid,
    output logic [OUT_WIDTH-1:0]  out_data,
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
  // The head and next windows move on the compare of this cycle. Candidate
  // payloads follow one cycle later, so the queue pop, the products and the
  // copies stay off the list_data path.
  logic                   pop_pending;
  logic                   take_valid;
  logic [13:0]            take_key;
  logic [13:0]            skip_lo;
  logic                   next_valid;
  logic [13:0]            next_lo;       // the next candidate's low bound, or the skip bound without one
  logic [13:0]            next_hi;
  logic                   head_valid;
  logic [13:0]            head_lo;
  logic [13:0]            head_hi;
  logic [WINDOW_CAP-1:0]  member;        // history lanes inside the head window
  logic [WINDOW_CAP-1:0]  member_now;    // the same after the pending push
  logic [WINDOW_CAP-1:0]  next_member;   // lanes inside the next window after the pending push
  logic                   count_full;
  logic                   head_take;
  logic                   next_take;
  logic                   retire;

  assign take_valid = pop_pending ? in_second_valid : in_valid;
  assign take_key = pop_pending ? in_second_key : in_data[14:1];
  assign skip_lo = upstream_key_valid ? window_low(upstream_key, half_width) : 14'd0;
  assign head_take = next_valid && (!head_valid || retire);
  assign next_take = take_valid && (!next_valid || head_take);
  assign in_pop = pop_pending;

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

  // Only the window compares on the registered read data may reach the
  // address mux, because that path closes the one-cycle SRAM recurrence.
  assign below_head = list_data[13:0] < head_lo;
  assign above_head = list_data[13:0] > head_hi;
  assign below_next = list_data[13:0] < next_lo;
  assign step_ok = data_valid && !at_end;
  assign cap_hit = step_ok && head_valid && !below_head && !above_head && count_full;
  assign retire = head_valid && room
               && (at_end || (data_valid && !below_head && (above_head || count_full)));

  // Extension stages also act for the next candidate in the cycle the head
  // leaves. Stage 1 does not, because its final pick still reads the history
  // a cycle after the lane checks.
  assign score_head = step_ok && head_valid && !below_head && !above_head && !count_full;
  if (KIND == 1) begin : g_head_only
    assign pass = step_ok && (head_valid ? below_head : below_next);
    assign score_next = 1'b0;
  end else begin : g_merged
    logic above_next;
    logic next_full;
    logic head_vacant;

    assign above_next = list_data[13:0] > next_hi;
    assign next_full = next_member[WINDOW_CAP-1];
    assign head_vacant = !head_valid || retire;
    assign pass = step_ok && ((head_valid && below_head) || (head_vacant && below_next));
    assign score_next = step_ok && head_vacant && next_valid && !below_next && !above_next
                     && !next_full;
  end
  assign score = score_head || score_next;
  assign advance = pass || score;

  assign ptr_next = ptr + 7'd1;
  assign end_next = (ptr_next == list_count);
  assign list_addr = advance ? ptr_next[5:0] : ptr[5:0];
  assign list_read = running;
  assign finished = upstream_drained && !in_valid && !next_valid && !head_valid;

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
    end
  end

  // WINDOW UPDATE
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
    end else begin
      member <= member_now;
    end
  end

  // RECORD REGISTER
  logic        record_push;
  logic [26:0] record;

  always_ff @(posedge clk) begin
    record_push <= !rst && !start && score;
    record <= list_data;
  end

  // HISTORY
  logic [WINDOW_CAP-1:0]       hist_valid;
  logic [WINDOW_CAP-1:0][13:0] hist_phi2;
  logic [WINDOW_CAP-1:0][12:0] hist_z;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      hist_valid <= '0;
    end else if (record_push) begin
      hist_valid <= {hist_valid[WINDOW_CAP-2:0], 1'b1};
    end
    if (record_push) begin
      hist_phi2 <= {hist_phi2[WINDOW_CAP-2:0], record[13:0]};
      hist_z <= {hist_z[WINDOW_CAP-2:0], record[26:14]};
    end
  end

  // WINDOW MEMBERSHIP
  // The history is in list order, so the lanes inside a window are always the
  // newest ones, and the window holds WINDOW_CAP records exactly when the
  // oldest lane is inside. The record register is pushed in the same cycle as
  // a head load, so both masks are taken on the history after that push.
  assign member_now = record_push ? {member[WINDOW_CAP-2:0], 1'b1} : member;
  assign count_full = member_now[WINDOW_CAP-1];

  always_comb begin
    logic [WINDOW_CAP-1:0] reached;
    for (int j = 0; j < WINDOW_CAP; j++) begin
      reached[j] = hist_valid[j] && hist_phi2[j] >= next_lo;
    end
    if (record_push) begin
      next_member = {reached[WINDOW_CAP-2:0], record[13:0] >= next_lo};
    end else begin
      next_member = reached;
    end
  end

  // CANDIDATE PAYLOADS
  logic                  head_take_late;
  logic                  retire_late;
  logic                  cap_late;
  logic [WINDOW_CAP-1:0] retire_member;
  logic [IN_WIDTH-1:0]   next_data;
  logic [PART_WIDTH-1:0] next_part;
  logic [PART_WIDTH-1:0] take_part;
  logic [IN_WIDTH-1:0]   head_data;
  logic [AUX_WIDTH-1:0]  head_aux;
  logic [AUX_WIDTH-1:0]  next_aux;
  logic [15:0]           head_zwin;
  logic                  next_data_valid;
  logic                  head_data_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      head_take_late <= 1'b0;
      retire_late <= 1'b0;
      next_data_valid <= 1'b0;
      head_data_valid <= 1'b0;
    end else begin
      head_take_late <= head_take;
      retire_late <= retire;
      next_data_valid <= next_valid;
      head_data_valid <= head_valid;
    end
    cap_late <= cap_hit;
    retire_member <= member_now;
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

  // SCORING PIPELINE
  // Doublets take one cycle more than extensions to pick their best record.
  localparam int LATE_STAGES = (KIND == 1) ? 2 : 1;

  logic [LATE_STAGES-1:0]               late_valid;
  logic [LATE_STAGES-1:0][IN_WIDTH-1:0] late_data;
  logic [IN_WIDTH-1:0]                  out_candidate;
  logic [5:0]                           occupancy;

  always_comb begin
    occupancy = {1'b0, down_used} + 6'(retire_late);
    for (int i = 0; i < LATE_STAGES; i++) begin
      occupancy = occupancy + 6'(late_valid[i]);
    end
  end

  assign room = occupancy < 6'(DOWN_DEPTH);
  assign out_candidate = late_data[LATE_STAGES-1];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      late_valid <= '0;
    end else begin
      late_valid[0] <= retire_late;
      for (int i = 1; i < LATE_STAGES; i++) begin
        late_valid[i] <= late_valid[i-1];
      end
    end
    late_data[0] <= {head_data[IN_WIDTH-1:1], head_data[0] || cap_late};
    for (int i = 1; i < LATE_STAGES; i++) begin
      late_data[i] <= late_data[i-1];
    end
  end

  // KIND SPECIFIC
  logic hit;

  if (KIND == 1) begin : g_doublet
    logic [WINDOW_CAP-1:0][21:0] hist_product;
    logic [21:0]                 record_product;

    // Products are kept modulo 2^22. A compatible pair has |dz| <= 512, so
    // z0 - 4096 lies within 14 signed bits and the low 22 bits decide it.
    assign take_part = 22'({13'd0, in_data[27:15]} * {16'd0, ratio});
    assign next_aux = {next_data[27:15], 8'd0} + next_part - 22'h100000;

    assign record_product = 22'({13'd0, record[26:14]} * {16'd0, ratio});

    always_ff @(posedge clk) begin
      if (record_push) begin
        hist_product <= {hist_product[WINDOW_CAP-2:0], record_product};
      end
    end

    logic [11:0] z0;
    logic [9:0]  dphi;
    logic [9:0]  dz;

    tsu_doublet_score #(
        .WINDOW_CAP(WINDOW_CAP)
    ) u_score (
        .clk(clk),
        .member(retire_member),
        .hist_phi2(hist_phi2),
        .hist_z(hist_z),
        .hist_product(hist_product),
        .z1(head_data[27:15]),
        .base(head_aux),
        .lo_z(head_zwin[7:0]),
        .hi_z(head_zwin[15:8]),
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
    logic signed [21:0] phi_product;
    logic signed [21:0] z_product;

    assign phi_product = $signed(in_data[49:40]) * $signed({1'b0, ratio});
    assign z_product = $signed(in_data[59:50]) * $signed({1'b0, ratio});
    assign take_part = {14'(z_product >>> 8), 14'(phi_product >>> 8)};

    // p1 * 256 has no low bits, so only the product's upper bits reach pe and ze.
    assign next_aux[15:0] = {2'b0, next_data[14:1]} + {{2{next_part[13]}}, next_part[13:0]};
    assign next_aux[31:16] = {3'b0, next_data[27:15]} + {{2{next_part[27]}}, next_part[27:14]};

    logic [4:0] residual;

    tsu_extension_score #(
        .WINDOW_CAP(WINDOW_CAP)
    ) u_score (
        .clk(clk),
        .member(retire_member),
        .hist_phi2(hist_phi2),
        .hist_z(hist_z),
        .phi_expected(head_aux[15:0]),
        .z_expected(head_aux[31:16]),
        .lo_z(head_zwin[7:0]),
        .hi_z(head_zwin[15:8]),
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
    pending_valid_d = head_data_valid || next_data_valid || in_valid || upstream_key_valid;
    if (head_data_valid) begin
      pending_key_d = head_data[14:1];
    end else if (next_data_valid) begin
      pending_key_d = next_data[14:1];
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
      drained <= upstream_drained && !in_valid && !next_valid && !head_valid
              && !next_data_valid && !head_data_valid && (late_valid == '0);
    end
    pending_key <= pending_key_d;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && head_valid) begin
      for (int j = 0; j < WINDOW_CAP; j++) begin
        assert (member[j] == (hist_valid[j] && hist_phi2[j] >= head_lo));
      end
    end
    if (!rst && retire_late) begin
      assert (head_data_valid);
    end
  end

endmodule
