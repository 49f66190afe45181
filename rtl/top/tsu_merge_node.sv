// Node of the seed merge tree: passes one word a cycle from its two children, the older crossing's first.
module tsu_merge_node #(
    parameter bit ROOT = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        a_valid,
    input  logic [79:0] a_data,
    output logic        a_ready,
    input  logic        b_valid,
    input  logic [79:0] b_data,
    output logic        b_ready,
    output logic        out_valid,
    output logic [79:0] out_data,
    input  logic        out_ready
);

    // A child may send a word in cycle c when ready was high in c - 2, so each skid buffer must hold
    // the two words in flight and one more for a full rate. The root holds one extra word because
    // its ready does not count the pop of the same cycle, which depends on seed_ready.
    localparam int DEPTH = ROOT ? 4 : 3;
    localparam int COUNT_WIDTH = ROOT ? 3 : 2;

    logic [1:0]                  in_valid;
    logic [1:0][79:0]            in_data;
    logic [1:0]                  in_ready;
    logic [1:0]                  skid_pop;
    logic [1:0][79:0]            skid_head;
    logic [1:0][79:0]            skid_next;
    logic [1:0][COUNT_WIDTH-1:0] skid_count;
    logic [1:0]                  skid_empty;
    logic [1:0]                  skid_full;
    logic [1:0]                  holding;
    logic [1:0][7:0]             kept;         // crossing at the head in the next cycle if no pop
    logic [1:0][7:0]             popped;       // the same if this child pops
    logic [1:0]                  order_none;   // {b older, a older} for each outcome of this cycle
    logic [1:0]                  order_a;
    logic [1:0]                  order_b;
    logic [1:0]                  order_now;
    logic                        a_older;      // registered for the heads of this cycle
    logic                        b_older;
    logic                        turn;         // child B goes first when neither is older
    logic                        select;       // child whose word passes this cycle
    logic                        take;

    // Returns {b older, a older} for the crossing fields a and b. Crossing a is older when (b - a) mod 256
    // lies from 1 to 127, and b when it lies from 129 to 255.
    function automatic logic [1:0] age_order(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] distance;
        distance = b - a;
        return {distance[7] && distance[6:0] != 7'd0, !distance[7] && distance[6:0] != 7'd0};
    endfunction

    assign in_valid = {b_valid, a_valid};
    assign in_data = {b_data, a_data};
    assign a_ready = in_ready[0];
    assign b_ready = in_ready[1];

    // SKID BUFFERS
    for (genvar i = 0; i < 2; i++) begin : g_input
        logic                   ready_1;
        logic                   ready_2;
        logic [COUNT_WIDTH+1:0] committed;

        tsu_fifo #(
            .WIDTH       (80),
            .DEPTH       (DEPTH),
            .PTR_WIDTH   (2),
            .COUNT_WIDTH (COUNT_WIDTH)
        ) u_skid (
            .clk       (clk),
            .rst       (rst),
            .push      (in_valid[i]),
            .push_data (in_data[i]),
            .pop       (skid_pop[i]),
            .head      (skid_head[i]),
            .next_head (skid_next[i]),
            .count     (skid_count[i]),
            .empty     (skid_empty[i]),
            .full      (skid_full[i])
        );

        always_ff @(posedge clk) begin
            if (rst) begin
                ready_1 <= 1'b0;
                ready_2 <= 1'b0;
            end else begin
                ready_1 <= in_ready[i];
                ready_2 <= ready_1;
            end
        end

        // Words held, plus those that the last two ready cycles may still bring, plus this one.
        if (ROOT) begin : g_plain
            assign committed = (COUNT_WIDTH+2)'(skid_count[i]) + (COUNT_WIDTH+2)'(ready_1)
                             + (COUNT_WIDTH+2)'(ready_2) + 1'b1;
        end else begin : g_credit
            assign committed = (COUNT_WIDTH+2)'(skid_count[i]) - (COUNT_WIDTH+2)'(skid_pop[i])
                             + (COUNT_WIDTH+2)'(ready_1) + (COUNT_WIDTH+2)'(ready_2) + 1'b1;
        end

        assign in_ready[i] = committed <= (COUNT_WIDTH+2)'(DEPTH);

        always_ff @(posedge clk) begin
            if (!rst) begin
                assert (!(in_valid[i] && skid_full[i] && !skid_pop[i]));
            end
        end
    end

    // AGE ORDER
    // The decision is registered for the heads of the next cycle, so the select that drives the parent's
    // skid buffer comes from flops. It is formed for each outcome of this cycle (no pop, A pops, B pops)
    // and the pop only picks one, which keeps seed_ready and the select off the subtraction. A word that
    // arrives into an empty buffer enters the comparison from in_data.
    for (genvar i = 0; i < 2; i++) begin : g_next
        assign kept[i] = skid_empty[i] ? in_data[i][7:0] : skid_head[i][7:0];
        assign popped[i] = skid_count[i] > (COUNT_WIDTH)'(1) ? skid_next[i][7:0] : in_data[i][7:0];
    end

    assign order_none = age_order(kept[0], kept[1]);
    assign order_a = age_order(popped[0], kept[1]);
    assign order_b = age_order(kept[0], popped[1]);

    always_ff @(posedge clk) begin
        if (skid_pop[0]) begin
            {b_older, a_older} <= order_a;
        end else if (skid_pop[1]) begin
            {b_older, a_older} <= order_b;
        end else begin
            {b_older, a_older} <= order_none;
        end
    end

    assign holding = ~skid_empty;
    assign select = holding[1] & (~holding[0] | b_older | (~a_older & turn));
    assign skid_pop = {take & select, take & ~select};

    always_ff @(posedge clk) begin
        if (rst) begin
            turn <= 1'b0;
        end else if (take) begin
            turn <= ~select;
        end
    end

    // The registered decision must match the heads it is used with.
    assign order_now = age_order(skid_head[0][7:0], skid_head[1][7:0]);

    always_ff @(posedge clk) begin
        if (!rst && take && (&holding)) begin
            assert (!(order_now[0] && select));
            assert (!(order_now[1] && !select));
            assert ((|order_now) || select == turn);
        end
    end

    // OUTPUT
    if (ROOT) begin : g_stream
        // seed_ready reaches only this output stage, never the ready of the children.
        assign take = (|holding) & (~out_valid | out_ready);

        always_ff @(posedge clk) begin
            if (rst) begin
                out_valid <= 1'b0;
            end else if (take) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (take) begin
                out_data <= skid_head[select];
            end
        end
    end else begin : g_port
        logic parent_ready_1;
        logic parent_ready_2;

        always_ff @(posedge clk) begin
            if (rst) begin
                parent_ready_1 <= 1'b0;
                parent_ready_2 <= 1'b0;
            end else begin
                parent_ready_1 <= out_ready;
                parent_ready_2 <= parent_ready_1;
            end
        end

        assign take = parent_ready_2 & (|holding);
        assign out_valid = take;
        assign out_data = skid_head[select];
    end

endmodule
