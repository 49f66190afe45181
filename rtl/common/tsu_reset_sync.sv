// Three-flop synchronizer that turns an asynchronous active-low reset into a synchronous one.
module tsu_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic [2:0] stages;

    always_ff @(posedge clk) begin
        stages <= {stages[1:0], rst_n};
    end

    assign rst = ~stages[2];

endmodule
