// One hit lane of the distributor: start filter, FIFO with crossing drops, and dispatch to the engines.
module tsu_lane (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic        in_last,
    input  logic        in_empty,
    input  logic [28:0] in_fields,       // phi, z and tot
    input  logic        started,         // first crossing_valid seen, this cycle included
    input  logic [15:0] buffer_ready,    // bit 8b+e is buffer b of engine e
    input  logic        engines_up,      // the engines have left the core reset
    output logic        out_valid,
    output logic        out_last,
    output logic [2:0]  out_engine,
    output logic [31:0] out_word,
    output logic [31:0] discarded,
    output logic [31:0] dropped,
    output logic [31:0] waited
);

    // A FIFO entry is {last, empty, fields}. A drop marker is an empty entry with field bit 0 set,
    // so plain empty words are stored with their fields cleared.
    localparam logic [30:0] MARKER = {1'b1, 1'b1, 29'd1};

    logic        fifo_push;
    logic [30:0] fifo_in;
    logic        fifo_pop;
    logic [30:0] head;
    logic        fifo_empty;
    logic        fifo_full;
    logic [5:0]  unused_fifo_count;

    tsu_fifo #(
        .WIDTH       (31),
        .DEPTH       (32),
        .PTR_WIDTH   (5),
        .COUNT_WIDTH (6)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .push      (fifo_push),
        .push_data (fifo_in),
        .pop       (fifo_pop),
        .head      (head),
        .next_head (),
        .count     (unused_fifo_count),
        .empty     (fifo_empty),
        .full      (fifo_full)
    );

    // INPUT SIDE
    logic        accept;
    logic        first;
    logic        open_crossing;    // a crossing is open on the input
    logic        dropping;         // the open crossing is being discarded
    logic [15:0] pending;          // drop markers waiting for room
    logic        pending_any;
    logic        drop_word;
    logic        push_word;
    logic        new_marker;
    logic        push_marker;
    logic [3:0]  in_index;
    logic [15:0] closed;

    assign accept = in_valid & started;
    assign first = accept & ~open_crossing;
    assign pending_any = pending != '0;
    assign drop_word = accept & (dropping | fifo_full | (first & pending_any));
    assign push_word = accept & ~drop_word;
    assign new_marker = drop_word & in_last;
    assign push_marker = ~push_word & pending_any & ~fifo_full;

    assign fifo_push = push_word | push_marker;
    assign fifo_in = push_word ? {in_last, in_empty, in_empty ? 29'd0 : in_fields} : MARKER;

    always_ff @(posedge clk) begin
        if (rst) begin
            open_crossing <= 1'b0;
            dropping <= 1'b0;
            pending <= '0;
            in_index <= '0;
        end else begin
            if (accept) begin
                open_crossing <= ~in_last;
                dropping <= drop_word & ~in_last;
            end
            if (accept && in_last) begin
                in_index <= in_index + 1'b1;
            end
            pending <= pending + 16'(new_marker) - 16'(push_marker);
        end
    end

    // DISPATCH
    logic [3:0] out_index;
    logic       target_ok;

    assign target_ok = buffer_ready[out_index] & ~closed[out_index];
    assign fifo_pop = ~fifo_empty & target_ok;

    // A closed flag blocks its buffer from the lane's last word until load_ready is seen low,
    // because the copy of load_ready lags the engine by several cycles.
    always_ff @(posedge clk) begin
        if (rst) begin
            out_index <= '0;
            closed <= '0;
            out_valid <= 1'b0;
        end else begin
            if (fifo_pop && head[30]) begin
                out_index <= out_index + 1'b1;
            end
            closed <= (closed & buffer_ready) | (16'(fifo_pop & head[30]) << out_index);
            out_valid <= fifo_pop;
        end
    end

    always_ff @(posedge clk) begin
        out_last <= head[30];
        out_engine <= out_index[2:0];
        out_word <= {head[29], head[29] & head[0], 1'b0, head[28:0]};
    end

    // COUNTERS
    logic discard_event;
    logic drop_event;
    logic wait_event;

    always_ff @(posedge clk) begin
        if (rst) begin
            discard_event <= 1'b0;
            drop_event <= 1'b0;
            wait_event <= 1'b0;
            discarded <= '0;
            dropped <= '0;
            waited <= '0;
        end else begin
            discard_event <= in_valid & ~started;
            drop_event <= new_marker;
            wait_event <= first & engines_up & (~buffer_ready[in_index] | closed[in_index]);
            if (discard_event) begin
                discarded <= discarded + 1'b1;
            end
            if (drop_event) begin
                dropped <= dropped + 1'b1;
            end
            if (wait_event) begin
                waited <= waited + 1'b1;
            end
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(accept && open_crossing && !dropping && pending_any));
            assert (!(new_marker && !push_marker && pending == '1));
        end
    end

endmodule
