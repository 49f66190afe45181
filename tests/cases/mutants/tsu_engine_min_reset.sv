// The engine behind a reset filter that stretches every low pulse of rst_n to at least 31 cycles.
module tsu_engine_min_reset (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   hit_valid,
    input  logic [3:0]   hit_last,
    input  logic [127:0] hit_data,
    input  logic         crossing_valid,
    input  logic [7:0]   crossing_number,
    input  logic         crossing_lost,
    output logic [1:0]   load_ready,
    output logic         seed_valid,
    output logic [79:0]  seed_data,
    input  logic         seed_ready,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic         cfg_select,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    // The interface asks for a core reset pulse of 32 cycles at the top's pin, which reaches the
    // engine as at least 31. A shorter pulse here is one that the design never sees.
    logic [4:0] hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= 5'd30;
        end else if (hold != 5'd0) begin
            hold <= hold - 5'd1;
        end
    end

    tsu_engine u_engine (
        .clk             (clk),
        .rst_n           (rst_n && hold == 5'd0),
        .hit_valid       (hit_valid),
        .hit_last        (hit_last),
        .hit_data        (hit_data),
        .crossing_valid  (crossing_valid),
        .crossing_number (crossing_number),
        .crossing_lost   (crossing_lost),
        .load_ready      (load_ready),
        .seed_valid      (seed_valid),
        .seed_data       (seed_data),
        .seed_ready      (seed_ready),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_select      (cfg_select),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

endmodule
