// Last repeater stage in front of a group of engines, with their reset flops and return registers.
module tsu_engine_group #(
    parameter int          COUNT = 2,
    parameter logic [23:0] IDS = 24'd0     // engine number of slot i in bits 3i+2:3i
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [3:0]             lane_valid,
    input  logic [3:0]             lane_last,
    input  logic [3:0][2:0]        lane_engine,
    input  logic [3:0][31:0]       lane_word,
    input  logic                   number_valid,
    input  logic                   number_lost,
    input  logic [2:0]             number_engine,
    input  logic [7:0]             number,
    input  logic                   cfg_valid,
    input  logic                   cfg_write,
    input  logic [7:0]             cfg_select,
    input  logic [9:0]             cfg_addr,
    input  logic [31:0]            cfg_wdata,
    output logic [COUNT-1:0]       engine_rst_n,
    output logic [COUNT-1:0][3:0]  hit_valid,
    output logic [COUNT-1:0][3:0]  hit_last,
    output logic [127:0]           hit_data,
    output logic [COUNT-1:0]       crossing_valid,
    output logic [7:0]             crossing_number,
    output logic                   crossing_lost,
    output logic                   engine_cfg_valid,
    output logic                   engine_cfg_write,
    output logic [COUNT-1:0]       engine_cfg_select,
    output logic [9:0]             engine_cfg_addr,
    output logic [31:0]            engine_cfg_wdata,
    input  logic [COUNT-1:0][1:0]  engine_load_ready,
    input  logic [COUNT-1:0][31:0] engine_cfg_rdata,
    output logic [COUNT-1:0][1:0]  load_ready,
    output logic [31:0]            cfg_rdata
);

    // PER ENGINE
    for (genvar i = 0; i < COUNT; i++) begin : g_slot
        localparam logic [2:0] ID = IDS[3*i +: 3];

        always_ff @(posedge clk) begin
            engine_rst_n[i] <= ~rst;
            for (int l = 0; l < 4; l++) begin
                hit_valid[i][l] <= lane_valid[l] & (lane_engine[l] == ID);
                hit_last[i][l] <= lane_valid[l] & lane_last[l] & (lane_engine[l] == ID);
            end
            crossing_valid[i] <= number_valid & (number_engine == ID);
            engine_cfg_select[i] <= cfg_select[ID];
            load_ready[i] <= engine_load_ready[i];
        end
    end

    // SHARED
    always_ff @(posedge clk) begin
        hit_data <= lane_word;
        crossing_number <= number;
        crossing_lost <= number_lost;
        engine_cfg_valid <= cfg_valid;
        engine_cfg_write <= cfg_write;
        engine_cfg_addr <= cfg_addr;
        engine_cfg_wdata <= cfg_wdata;
    end

    // READ RETURN
    logic [31:0] rdata_any;

    always_comb begin
        rdata_any = '0;
        for (int i = 0; i < COUNT; i++) begin
            rdata_any = rdata_any | engine_cfg_rdata[i];
        end
    end

    always_ff @(posedge clk) begin
        cfg_rdata <= rdata_any;
    end

endmodule
