// Central repeater between the distributor and the engine groups, both ways.
module tsu_center_stage (
    input  logic             clk,
    input  logic [3:0]       lane_valid,
    input  logic [3:0]       lane_last,
    input  logic [3:0][2:0]  lane_engine,
    input  logic [3:0][31:0] lane_word,
    input  logic             number_valid,
    input  logic             number_lost,
    input  logic [2:0]       number_engine,
    input  logic [7:0]       number,
    input  logic             cfg_valid,
    input  logic             cfg_write,
    input  logic [7:0]       cfg_select,
    input  logic [9:0]       cfg_addr,
    input  logic [31:0]      cfg_wdata,
    input  logic [2:0][31:0] group_rdata,
    output logic [3:0]       lane_valid_out,
    output logic [3:0]       lane_last_out,
    output logic [3:0][2:0]  lane_engine_out,
    output logic [3:0][31:0] lane_word_out,
    output logic             number_valid_out,
    output logic             number_lost_out,
    output logic [2:0]       number_engine_out,
    output logic [7:0]       number_out,
    output logic             cfg_valid_out,
    output logic             cfg_write_out,
    output logic [7:0]       cfg_select_out,
    output logic [9:0]       cfg_addr_out,
    output logic [31:0]      cfg_wdata_out,
    output logic [31:0]      cfg_rdata
);

    // Valid bits are not reset here. The distributor and the register master are, and every core
    // reset lasts longer than this pipeline.

    // TOWARD THE ENGINES
    always_ff @(posedge clk) begin
        lane_valid_out <= lane_valid;
        lane_last_out <= lane_last;
        lane_engine_out <= lane_engine;
        lane_word_out <= lane_word;
        number_valid_out <= number_valid;
        number_lost_out <= number_lost;
        number_engine_out <= number_engine;
        number_out <= number;
        cfg_valid_out <= cfg_valid;
        cfg_write_out <= cfg_write;
        cfg_select_out <= cfg_select;
        cfg_addr_out <= cfg_addr;
        cfg_wdata_out <= cfg_wdata;
    end

    // READ RETURN
    always_ff @(posedge clk) begin
        cfg_rdata <= group_rdata[0] | group_rdata[1] | group_rdata[2];
    end

endmodule
