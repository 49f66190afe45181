// Node of the seed merge tree: passes one word a cycle from its two children, the earlier crossing's first.
module tsu_merge_node #(
    parameter bit ROOT = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        a_valid,
    input  logic [79:0] a_data,
    input  logic [8:0]  a_tag,
    output logic        a_ready,
    input  logic        b_valid,
    input  logic [79:0] b_data,
    input  logic [8:0]  b_tag,
    output logic        b_ready,
    output logic        out_valid,
    output logic [79:0] out_data,
    output logic [8:0]  out_tag,       // not used at the root
    input  logic        out_ready
);

    // A child may send a word in cycle c when ready was high in c - 2, so each skid buffer must hold
    // the two words in flight and one more for a full rate. The root holds one extra word because
    // its ready does not count the pop of the same cycle, which depends on seed_ready.
    localparam int DEPTH = ROOT ? 4 : 3;
    localparam int COUNT_WIDTH = ROOT ? 3 : 2;

    logic [1:0]                  in_valid;
    logic [1:0][88:0]            in_entry;     // {tag, word}
    logic [1:0]                  in_ready;
    logic [1:0]                  skid_pop;
    logic [1:0][88:0]            skid_head;
    logic [1:0][88:0]            skid_next;
    logic [1:0][COUNT_WIDTH-1:0] skid_count;
    logic [1:0]                  skid_empty;
    logic [1:0]                  skid_full;
    logic [1:0]                  holding;
    logic [1:0][8:0]             kept;         // tag at the head in the next cycle if no pop
    logic [1:0][8:0]             popped;       // the same if this child pops
    logic                        order_none;   // B earlier, for each outcome of this cycle
    logic                        order_a;
    logic                        order_b;
    logic                        b_first;      // registered for the heads of this cycle
    logic                        select;       // child whose word passes this cycle
    logic [8:0]                  head_distance;
    logic                        take;

    // Tag b is earlier than tag a when (a - b) mod 512 lies from 1 to 255. Tags in the tree lie within
    // 176 crossings of each other and differ in their engine bits, so the test needs only the sign bit.
    function automatic logic b_earlier(input logic [8:0] a, input logic [8:0] b);
        logic [8:0] distance;
        distance = b - a;
        return distance[8];
    endfunction

    assign in_valid = {b_valid, a_valid};
    assign in_entry = {b_tag, b_data, a_tag, a_data};
    assign a_ready = in_ready[0];
    assign b_ready = in_ready[1];

    // SKID BUFFERS
    for (genvar i = 0; i < 2; i++) begin : g_input
        logic                   ready_1;
        logic                   ready_2;
        logic [COUNT_WIDTH+1:0] committed;

        tsu_fifo #(
            .WIDTH       (89),
            .DEPTH       (DEPTH),
            .PTR_WIDTH   (2),
            .COUNT_WIDTH (COUNT_WIDTH)
        ) u_skid (
            .clk       (clk),
            .rst       (rst),
            .push      (in_valid[i]),
            .push_data (in_entry[i]),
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

    // CROSSING ORDER
    // The decision is registered for the heads of the next cycle, so the select that drives the parent's
    // skid buffer comes from flops. It is formed for each outcome of this cycle (no pop, A pops, B pops)
    // and the pop only picks one, which keeps seed_ready and the select off the subtraction. A word that
    // arrives into an empty buffer enters the comparison from its input tag.
    for (genvar i = 0; i < 2; i++) begin : g_next
        assign kept[i] = skid_empty[i] ? in_entry[i][88:80] : skid_head[i][88:80];
        assign popped[i] = skid_count[i] > (COUNT_WIDTH)'(1) ? skid_next[i][88:80] : in_entry[i][88:80];
    end

    assign order_none = b_earlier(kept[0], kept[1]);
    assign order_a = b_earlier(popped[0], kept[1]);
    assign order_b = b_earlier(kept[0], popped[1]);

    always_ff @(posedge clk) begin
        if (skid_pop[0]) begin
            b_first <= order_a;
        end else if (skid_pop[1]) begin
            b_first <= order_b;
        end else begin
            b_first <= order_none;
        end
    end

    assign holding = ~skid_empty;
    assign select = holding[1] & (~holding[0] | b_first);
    assign skid_pop = {take & select, take & ~select};

    // The registered decision must pass the earlier of the two heads, which never tie.
    assign head_distance = skid_head[1][88:80] - skid_head[0][88:80];

    always_ff @(posedge clk) begin
        if (!rst && take && (&holding)) begin
            assert (select == b_earlier(skid_head[0][88:80], skid_head[1][88:80]));
            assert (head_distance[7:0] != 8'd0);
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
                out_data <= skid_head[select][79:0];
            end
        end

        assign out_tag = skid_head[select][88:80];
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
        assign out_data = skid_head[select][79:0];
        assign out_tag = skid_head[select][88:80];
    end

endmodule
