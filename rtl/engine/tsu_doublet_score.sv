// Scores the stage-1 history of layer-2 records against one retired layer-1 candidate.
module tsu_doublet_score #(
    parameter int HISTORY_DEPTH = 8
) (
    input  logic                            clk,
    input  logic [HISTORY_DEPTH-1:0]           member,         // lane inside the window, lane 0 newest
    input  logic [HISTORY_DEPTH-1:0][13:0]     hist_phi2,
    input  logic [HISTORY_DEPTH-1:0][12:0]     hist_z,
    input  logic [HISTORY_DEPTH-1:0][21:0]     hist_product,   // z2 * R1, modulo 2^22
    input  logic [12:0]                     z1,
    input  logic [21:0]                     base,           // z1 * (256 + R1) - 4096 * 256, modulo 2^22
    input  logic [7:0]                      lo_z,
    input  logic [7:0]                      hi_z,
    input  logic [10:0]                     z0_limit,
    input  logic [9:0]                      late_p1,        // same candidate, two cycles later
    input  logic [9:0]                      late_z1,
    output logic                            hit,
    output logic [11:0]                     z0,
    output logic [9:0]                      dphi,
    output logic [9:0]                      dz
);

  localparam int HALF = HISTORY_DEPTH / 2;

  // Only the low ten bits of dphi and dz reach the seed, so the finalists carry
  // ten bits of phi2 and z.
  typedef struct packed {
    logic        ok;
    logic [10:0] score;
    logic [11:0] z0;
    logic [9:0]  phi2;
    logic [9:0]  z;
  } pick_t;

  function automatic pick_t better(input pick_t older, input pick_t newer);
    if (newer.ok && (!older.ok || newer.score < older.score)) begin
      return newer;
    end
    return older;
  endfunction

  // LANE CHECKS
  logic [HISTORY_DEPTH-1:0]       lane_ok_d;
  logic [HISTORY_DEPTH-1:0][11:0] lane_z0_d;

  always_comb begin
    logic signed [13:0] dz_full;
    logic signed [13:0] dz_low;
    logic signed [13:0] dz_high;
    logic [21:0]        offset;
    logic signed [13:0] z0_full;
    logic signed [13:0] limit_pos;
    logic signed [13:0] limit_neg;
    dz_low = $signed({{4{lo_z[7]}}, lo_z, 2'b00});
    dz_high = $signed({{4{hi_z[7]}}, hi_z, 2'b00});
    limit_pos = $signed({3'b0, z0_limit});
    limit_neg = -limit_pos;
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      dz_full = $signed({1'b0, hist_z[j]}) - $signed({1'b0, z1});
      offset = base - hist_product[j];
      z0_full = $signed(14'(offset >> 8));
      lane_ok_d[j] = member[j]
                   && (dz_full >= dz_low)
                   && (dz_full <= dz_high)
                   && (z0_full <= limit_pos)
                   && (z0_full >= limit_neg);
      lane_z0_d[j] = z0_full[11:0];
    end
  end

  logic [HISTORY_DEPTH-1:0]       lane_ok;
  logic [HISTORY_DEPTH-1:0][11:0] lane_z0;
  logic [HISTORY_DEPTH-1:0][9:0]  lane_phi2;
  logic [HISTORY_DEPTH-1:0][9:0]  lane_z;

  // The history can shift under the half trees, so the lanes' coordinates are copied here.
  always_ff @(posedge clk) begin
    lane_ok <= lane_ok_d;
    lane_z0 <= lane_z0_d;
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      lane_phi2[j] <= hist_phi2[j][9:0];
      lane_z[j] <= hist_z[j][9:0];
    end
  end

  // HALF TREES
  pick_t older_best_d;
  pick_t newer_best_d;

  always_comb begin
    pick_t lanes [HISTORY_DEPTH];
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      lanes[j].ok = lane_ok[j];
      lanes[j].score = lane_z0[j][11] ? 11'(-lane_z0[j]) : lane_z0[j][10:0];
      lanes[j].z0 = lane_z0[j];
      lanes[j].phi2 = lane_phi2[j];
      lanes[j].z = lane_z[j];
    end
    for (int width = HALF; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        lanes[i] = better(lanes[2 * i + 1], lanes[2 * i]);
        lanes[HALF + i] = better(lanes[HALF + 2 * i + 1], lanes[HALF + 2 * i]);
      end
    end
    newer_best_d = lanes[0];
    older_best_d = lanes[HALF];
  end

  pick_t older_best;
  pick_t newer_best;

  always_ff @(posedge clk) begin
    older_best <= older_best_d;
    newer_best <= newer_best_d;
  end

  // FINAL PICK
  logic        take_newer;
  logic [9:0]  best_phi2;
  logic [9:0]  best_z;

  assign take_newer = newer_best.ok && (!older_best.ok || newer_best.score < older_best.score);
  assign best_phi2 = take_newer ? newer_best.phi2 : older_best.phi2;
  assign best_z = take_newer ? newer_best.z : older_best.z;

  assign hit = newer_best.ok || older_best.ok;
  assign z0 = take_newer ? newer_best.z0 : older_best.z0;
  assign dphi = best_phi2 - late_p1;
  assign dz = best_z - late_z1;

endmodule
