// One configuration register on its own gated clock.
module tsu_config_bank #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] value
);

    logic gated_clk;

    // The gate also opens during reset, which is what clears the register.
    tsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        value <= rst ? '0 : write_data;
    end

endmodule
