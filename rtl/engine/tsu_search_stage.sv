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

  localparam int AUX_WIDTH = (KIND == 1) ? 25 : 32;
  localparam int COUNT_WIDTH = $clog2(WINDOW_CAP + 1);
  localparam logic [COUNT_WIDTH-1:0] CAP = COUNT_WIDTH'(WINDOW_CAP);

  function automatic logic [13:0] window_low(input logic [13:0] key, input logic [13:0] width);
    return (key > width) ? key - width : 14'd0;
  endfunction

  function automatic logic [13:0] window_high(input logic [13:0] key, input logic [13:0] width);
    logic [14:0] sum;
    sum = {1'b0, key} + {1'b0, width};
    return sum[14] ? 14'h3fff : sum[13:0];
  endfunction

  // CANDIDATE SLOT
  logic                 cand_valid;
  logic [IN_WIDTH-1:0]  cand_data;
  logic [13:0]          cand_lo;
  logic [13:0]          cand_hi;
  logic [AUX_WIDTH-1:0] cand_aux;
  logic [15:0]          cand_zwin;
  logic                 cand_load;
  logic                 head_load;
  logic [13:0]          front_key;

  assign front_key = in_data[14:1];
  assign cand_load = in_valid && (!cand_valid || head_load);
  assign in_pop = cand_load;
  assign cand_zwin = zwin[16 * cand_data[27:24] +: 16];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= cand_load || (cand_valid && !head_load);
    end
    if (cand_load) begin
      cand_data <= in_data;
      cand_lo <= window_low(front_key, half_width);
      cand_hi <= window_high(front_key, half_width);
    end
  end

  // HEAD CANDIDATE
  logic                   head_valid;
  logic [IN_WIDTH-1:0]    head_data;
  logic [AUX_WIDTH-1:0]   head_aux;
  logic [15:0]            head_zwin;
  logic [13:0]            window_lo;        // the head's low bound, or the skip bound without a head
  logic [13:0]            window_hi;
  logic [COUNT_WIDTH-1:0] count;
  logic                   count_full;

  // POINTER
  logic        running;
  logic        data_valid;
  logic [5:0]  ptr;
  logic [6:0]  ptr_plus;
  logic        at_end;
  logic        below;
  logic        above;
  logic        step_ok;
  logic        pass;
  logic        score;
  logic        advance;
  logic        retire_want;
  logic        retire;
  logic        room;
  logic        cap_hit;
  logic        finished;

  // The address mux is the end of the one-cycle SRAM recurrence. Only the window
  // compare on the registered read data may feed its select.
  assign below = list_data[13:0] < window_lo;
  assign above = list_data[13:0] > window_hi;
  assign step_ok = data_valid && !at_end;
  assign pass = step_ok && below;
  assign score = step_ok && head_valid && !below && !above && !count_full;
  assign advance = pass || score;
  assign cap_hit = step_ok && !below && !above && count_full;
  assign retire_want = head_valid && (at_end || (data_valid && !below && (above || count_full)));
  assign retire = retire_want && room;
  assign list_addr = advance ? ptr_plus[5:0] : ptr;
  assign list_read = running;
  assign finished = upstream_drained && !in_valid && !cand_valid && !head_valid;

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
      ptr <= 6'd0;
      ptr_plus <= 7'd1;
      at_end <= (list_count == 7'd0);
    end else if (advance) begin
      ptr <= ptr_plus[5:0];
      ptr_plus <= ptr_plus + 7'd1;
      at_end <= (ptr_plus == list_count);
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

  // The count for the next head is taken on the history as it will stand once
  // the record register has been pushed, because that push lands in the same
  // cycle as the head load.
  logic [COUNT_WIDTH-1:0] settled_count;

  always_comb begin
    logic        lane_valid;
    logic [13:0] lane_phi2;
    settled_count = '0;
    for (int j = 0; j < WINDOW_CAP; j++) begin
      if (record_push) begin
        lane_valid = (j == 0) ? 1'b1 : hist_valid[(j == 0) ? 0 : j - 1];
        lane_phi2 = (j == 0) ? record[13:0] : hist_phi2[(j == 0) ? 0 : j - 1];
      end else begin
        lane_valid = hist_valid[j];
        lane_phi2 = hist_phi2[j];
      end
      if (lane_valid && lane_phi2 >= cand_lo) begin
        settled_count = settled_count + 1'b1;
      end
    end
  end

  // SKIP BOUND
  logic        skip_key_valid;
  logic [13:0] skip_key;
  logic [13:0] skip_lo;

  assign skip_key_valid = in_valid || upstream_key_valid;
  assign skip_key = in_valid ? front_key : upstream_key;
  assign skip_lo = skip_key_valid ? window_low(skip_key, half_width) : 14'd0;

  // HEAD UPDATE
  assign head_load = cand_valid && (!head_valid || retire);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !retire);
    end
    if (head_load) begin
      head_data <= cand_data;
      head_aux <= cand_aux;
      head_zwin <= cand_zwin;
      window_lo <= cand_lo;
      window_hi <= cand_hi;
      count <= settled_count;
      count_full <= (settled_count == CAP);
    end else begin
      if (!head_valid || retire) begin
        window_lo <= skip_lo;
      end
      if (score) begin
        count <= count + 1'b1;
        count_full <= (count == CAP - 1'b1);
      end
    end
  end

  // SCORING PIPELINE
  logic                 retire_valid;
  logic [IN_WIDTH-1:0]  retire_data;
  logic [AUX_WIDTH-1:0] retire_aux;
  logic [15:0]          retire_zwin;
  logic [13:0]          retire_lo;
  logic                 a_valid;
  logic [IN_WIDTH-1:0]  a_data;
  logic                 b_valid;
  logic [IN_WIDTH-1:0]  b_data;
  logic [5:0]           occupancy;

  assign occupancy = {1'b0, down_used} + 6'(retire_valid) + 6'(a_valid) + 6'(b_valid);
  assign room = occupancy < 6'(DOWN_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      retire_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
      a_valid <= retire_valid;
      b_valid <= a_valid;
    end
    retire_data <= {head_data[IN_WIDTH-1:1], head_data[0] || cap_hit};
    retire_aux <= head_aux;
    retire_zwin <= head_zwin;
    retire_lo <= window_lo;
    a_data <= retire_data;
    b_data <= a_data;
  end

  // KIND SPECIFIC
  logic hit;

  if (KIND == 1) begin : g_doublet
    logic [WINDOW_CAP-1:0][22:0] hist_product;
    logic [22:0]                 record_product;
    logic [23:0]                 base_product;

    assign base_product = {11'd0, cand_data[27:15]} * (24'd256 + 24'(ratio));
    assign cand_aux = {1'b0, base_product} - 25'd1048576;

    assign record_product = {10'd0, record[26:14]} * 23'(ratio);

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
        .hist_valid(hist_valid),
        .hist_phi2(hist_phi2),
        .hist_z(hist_z),
        .hist_product(hist_product),
        .lo(retire_lo),
        .z1(retire_data[27:15]),
        .base(retire_aux),
        .lo_z(retire_zwin[7:0]),
        .hi_z(retire_zwin[15:8]),
        .z0_limit(limit),
        .late_p1(b_data[10:1]),
        .late_z1(b_data[24:15]),
        .hit(hit),
        .z0(z0),
        .dphi(dphi),
        .dz(dz)
    );

    assign out_data = {dz, dphi, z0, b_data};
  end else begin : g_extension
    logic signed [12:0] ratio_signed;
    logic signed [23:0] phi_sum;
    logic signed [23:0] z_sum;

    assign ratio_signed = $signed({1'b0, ratio});
    assign phi_sum = $signed({2'b0, cand_data[14:1], 8'b0}) + $signed(cand_data[49:40]) * ratio_signed;
    assign z_sum = $signed({3'b0, cand_data[27:15], 8'b0}) + $signed(cand_data[59:50]) * ratio_signed;
    assign cand_aux = {16'(z_sum >>> 8), 16'(phi_sum >>> 8)};

    logic [4:0] residual;

    tsu_extension_score #(
        .WINDOW_CAP(WINDOW_CAP)
    ) u_score (
        .clk(clk),
        .hist_valid(hist_valid),
        .hist_phi2(hist_phi2),
        .hist_z(hist_z),
        .lo(retire_lo),
        .phi_expected(retire_aux[15:0]),
        .z_expected(retire_aux[31:16]),
        .lo_z(retire_zwin[7:0]),
        .hi_z(retire_zwin[15:8]),
        .residual_limit(limit),
        .hit(hit),
        .residual(residual)
    );

    assign out_data = {residual, b_data};
  end

  assign out_valid = b_valid && hit;

  // UPSTREAM VIEW FOR THE NEXT STAGE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending_valid <= 1'b0;
      drained <= 1'b0;
    end else begin
      pending_valid <= b_valid || a_valid || retire_valid || head_valid || cand_valid
                    || in_valid || upstream_key_valid;
      drained <= upstream_drained && !in_valid && !cand_valid && !head_valid
              && !retire_valid && !a_valid && !b_valid;
    end
    if (b_valid) begin
      pending_key <= b_data[14:1];
    end else if (a_valid) begin
      pending_key <= a_data[14:1];
    end else if (retire_valid) begin
      pending_key <= retire_data[14:1];
    end else if (head_valid) begin
      pending_key <= head_data[14:1];
    end else if (cand_valid) begin
      pending_key <= cand_data[14:1];
    end else if (in_valid) begin
      pending_key <= front_key;
    end else begin
      pending_key <= upstream_key;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && head_valid) begin
      assert (count <= CAP);
      assert (count_full == (count == CAP));
    end
  end

endmodule
