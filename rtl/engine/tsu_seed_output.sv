// Queues the search results, closes every crossing with its last word, and drives the seed port.
module tsu_seed_output #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        result_valid,
    output logic        result_ready,
    input  logic [69:0] result,
    input  logic        search_done,
    input  logic        window_loss,          // with search_done: the crossing lost window records
    input  logic [7:0]  crossing_number,
    input  logic        crossing_truncated,
    input  logic        drop_request,
    output logic        drop_done,
    output logic        idle,                 // the previous crossing is closed in the queue
    output logic        stall,                // a push waits on a full queue
    input  logic        seed_ready,
    output logic        seed_valid,
    output logic [79:0] seed_data,
    output logic        seed_dropped,         // with seed_valid: a dropped-crossing word
    output logic        seed_window_loss      // with seed_valid: the last word of a crossing with window loss
);

    localparam int POINTER_WIDTH = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;

    // SEED QUEUE
    logic [81:0]              entry [QUEUE_DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   fill;
    logic                     room;
    logic                     push;
    logic                     pop;
    logic [81:0]              push_entry;

    // HELD RESULT
    // The newest result is held back until the next one or the end of the search shows
    // whether it closes its crossing.
    logic        hold_valid;
    logic [69:0] hold_result;
    logic        end_pending;
    logic        loss_pending;
    logic        seed_ready_q;

    logic accept;
    logic push_held;
    logic push_last;
    logic push_empty;
    logic push_drop;

    assign room = fill < (POINTER_WIDTH + 1)'(QUEUE_DEPTH);
    assign result_ready = room & ~end_pending;
    assign accept = result_valid & result_ready;

    assign push_held = accept & hold_valid;
    assign push_last = end_pending & hold_valid & room;
    assign push_empty = end_pending & ~hold_valid & room;
    assign push_drop = drop_request & ~end_pending & ~hold_valid & room;
    assign push = push_held | push_last | push_empty | push_drop;

    assign drop_done = push_drop;
    assign idle = ~end_pending & ~hold_valid;
    assign stall = ~room & (result_valid | end_pending | drop_request);

    // WORD FORMAT
    always_comb begin
        push_entry = '0;
        push_entry[7:0] = crossing_number;
        if (push_held | push_last) begin
            push_entry[79:11] = hold_result[69:1];
            push_entry[10] = hold_result[0] | crossing_truncated | (push_last & loss_pending);
            push_entry[8] = push_last;
            push_entry[81] = push_last & loss_pending;
        end else begin
            push_entry[10] = crossing_truncated | push_drop | (push_empty & loss_pending);
            push_entry[9] = 1'b1;
            push_entry[8] = 1'b1;
            push_entry[80] = push_drop;
            push_entry[81] = push_empty & loss_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
            end_pending <= 1'b0;
        end else begin
            if (accept) begin
                hold_valid <= 1'b1;
            end else if (push_last) begin
                hold_valid <= 1'b0;
            end
            if (search_done) begin
                end_pending <= 1'b1;
            end else if (push_last | push_empty) begin
                end_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            hold_result <= result;
        end
        if (search_done) begin
            loss_pending <= window_loss;
        end
    end

    // QUEUE POINTERS
    assign pop = seed_ready_q & (fill != '0);

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fill <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            fill <= fill + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
        end
    end

    // SEED PORT
    // A word leaves two cycles after seed_ready was seen high at the port, so every cycle
    // with seed_valid is a transfer.
    always_ff @(posedge clk) begin
        if (rst) begin
            seed_ready_q <= 1'b0;
            seed_valid <= 1'b0;
        end else begin
            seed_ready_q <= seed_ready;
            seed_valid <= pop;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            seed_data <= entry[read_pointer][79:0];
            seed_dropped <= entry[read_pointer][80];
            seed_window_loss <= entry[read_pointer][81];
        end
    end

    done_after_results : assert property (@(posedge clk) disable iff (rst !== 1'b0) search_done |-> !end_pending);
    drop_between_crossings : assert property (@(posedge clk) disable iff (rst !== 1'b0) drop_request |-> !result_valid);

endmodule
