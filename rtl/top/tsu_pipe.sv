// Register pipeline without reset.
module tsu_pipe #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
        stages[0] <= d;
        for (int i = 1; i < DEPTH; i++) begin
            stages[i] <= stages[i-1];
        end
    end

    assign q = stages[DEPTH-1];

endmodule
