// Holds the closed cluster records of one layer that wait for their turn, sorted by key.
module tsu_cluster_store #(
    parameter int DEPTH = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [27:0]            candidate,       // record offered for insertion
    input  logic                   insert,
    input  logic                   pop,
    output logic [27:0]            head,
    output logic [$clog2(DEPTH):0] count,
    output logic                   candidate_first  // the candidate goes ahead of every entry
);

    localparam int COUNT_BITS = $clog2(DEPTH) + 1;

    logic [27:0] entry [DEPTH];
    logic [DEPTH:0] goes_ahead;               // the candidate goes ahead of entry k
    logic [DEPTH:0] shifted;              // the same after the pop
    logic [27:0] kept [DEPTH];            // entry k after the pop
    logic [27:0] below [DEPTH];           // entry k - 1 after the pop
    logic [DEPTH - 1:0] take;             // entry k takes the candidate
    logic [DEPTH - 1:0] move;             // entry k takes the entry ahead of it

    // The key is phi2, then z2, then multi.
    function automatic logic [27:0] key(logic [27:0] record);
        return {record[13:0], record[26:14], record[27]};
    endfunction

    // INSERT POSITION
    // An empty entry counts as later than any record, so the candidate lands behind the last one.
    always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
            goes_ahead[k] = (k >= int'(count)) | (key(candidate) < key(entry[k]));
        end
        goes_ahead[DEPTH] = 1'b1;
    end

    assign candidate_first = goes_ahead[0];
    assign head = entry[0];

    // SHIFT AND INSERT
    always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
            shifted[k] = pop ? goes_ahead[k + 1] : goes_ahead[k];
            kept[k] = entry[k];
            below[k] = '0;
        end
        shifted[DEPTH] = 1'b1;
        if (pop) begin
            for (int k = 0; k < DEPTH - 1; k++) begin
                kept[k] = entry[k + 1];
            end
            kept[DEPTH - 1] = '0;
        end
        for (int k = 1; k < DEPTH; k++) begin
            below[k] = kept[k - 1];
        end
        take[0] = insert & shifted[0];
        move[0] = 1'b0;
        for (int k = 1; k < DEPTH; k++) begin
            take[k] = insert & shifted[k] & ~shifted[k - 1];
            move[k] = insert & shifted[k - 1];
        end
    end

    // ENTRIES
    always_ff @(posedge clk) begin
        for (int k = 0; k < DEPTH; k++) begin
            if (take[k]) begin
                entry[k] <= candidate;
            end else if (move[k]) begin
                entry[k] <= below[k];
            end else begin
                entry[k] <= kept[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
        end else begin
            count <= count + COUNT_BITS'(insert) - COUNT_BITS'(pop);
        end
    end

    no_insert_when_full : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        insert && !pop |-> int'(count) < DEPTH);
    no_pop_when_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        pop |-> count != '0);

endmodule
