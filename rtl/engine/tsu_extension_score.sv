// Scores a stage history of layer-3 or layer-4 records against one retired candidate.
module tsu_extension_score #(
    parameter int HISTORY_DEPTH = 8
) (
    input  logic                            clk,
    input  logic [HISTORY_DEPTH-1:0]           member,         // lane inside the window, lane 0 newest
    input  logic [HISTORY_DEPTH-1:0][13:0]     hist_phi2,
    input  logic [HISTORY_DEPTH-1:0][12:0]     hist_z,
    input  logic [15:0]                     phi_expected,   // pe, two's complement
    input  logic [15:0]                     z_expected,     // ze, two's complement
    input  logic [7:0]                      lo_z,
    input  logic [7:0]                      hi_z,
    input  logic [3:0]                      residual_limit,
    output logic                            hit,
    output logic [4:0]                      residual
);

  typedef struct packed {
    logic       ok;
    logic [3:0] score;
    logic [4:0] residual;
  } pick_t;

  function automatic pick_t better(input pick_t older, input pick_t newer);
    if (newer.ok && (!older.ok || newer.score < older.score)) begin
      return newer;
    end
    return older;
  endfunction

  // LANE CHECKS
  logic [HISTORY_DEPTH-1:0]      lane_ok_d;
  logic [HISTORY_DEPTH-1:0][4:0] lane_residual_d;

  always_comb begin
    logic signed [16:0] phi_residual;
    logic signed [16:0] z_residual;
    logic signed [16:0] z_low;
    logic signed [16:0] z_high;
    logic signed [16:0] limit_pos;
    logic signed [16:0] limit_neg;
    z_low = $signed({{7{lo_z[7]}}, lo_z, 2'b00});
    z_high = $signed({{7{hi_z[7]}}, hi_z, 2'b00});
    limit_pos = $signed({13'b0, residual_limit});
    limit_neg = -limit_pos;
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      phi_residual = $signed({3'b0, hist_phi2[j]}) - $signed({phi_expected[15], phi_expected});
      z_residual = $signed({4'b0, hist_z[j]}) - $signed({z_expected[15], z_expected});
      lane_ok_d[j] = member[j]
                   && (phi_residual <= limit_pos)
                   && (phi_residual >= limit_neg)
                   && (z_residual >= z_low)
                   && (z_residual <= z_high);
      lane_residual_d[j] = phi_residual[4:0];
    end
  end

  logic [HISTORY_DEPTH-1:0]      lane_ok;
  logic [HISTORY_DEPTH-1:0][4:0] lane_residual;

  always_ff @(posedge clk) begin
    lane_ok <= lane_ok_d;
    lane_residual <= lane_residual_d;
  end

  // TREE
  always_comb begin
    pick_t lanes [HISTORY_DEPTH];
    for (int j = 0; j < HISTORY_DEPTH; j++) begin
      lanes[j].ok = lane_ok[j];
      lanes[j].score = lane_residual[j][4] ? 4'(-lane_residual[j]) : lane_residual[j][3:0];
      lanes[j].residual = lane_residual[j];
    end
    for (int width = HISTORY_DEPTH; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        lanes[i] = better(lanes[2 * i + 1], lanes[2 * i]);
      end
    end
    hit = lanes[0].ok;
    residual = lanes[0].residual;
  end

endmodule
