// Crossing-number queue of the distributor, with lost numbers queued later in sequence.
module tsu_number_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        crossing_valid,
    input  logic [7:0]  crossing_number,
    input  logic [15:0] buffer_ready,       // bit 8b+e is buffer b of engine e
    input  logic        count_read_valid,
    input  logic [3:0]  count_read_index,
    output logic        out_valid,
    output logic        out_lost,
    output logic [2:0]  out_engine,
    output logic [7:0]  out_number,
    output logic [31:0] count_rdata
);

    logic       fifo_push;
    logic [8:0] fifo_in;
    logic       fifo_pop;
    logic [8:0] head;
    logic       fifo_empty;
    logic       fifo_full;
    logic [5:0] unused_fifo_count;

    tsu_fifo #(
        .WIDTH       (9),
        .DEPTH       (40),
        .PTR_WIDTH   (6),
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
    logic [15:0] missing;           // lost crossings not yet queued
    logic        missing_any;
    logic        lost;
    logic        push_number;
    logic        push_lost;
    logic [7:0]  last_number;

    assign missing_any = missing != '0;
    assign lost = crossing_valid & (fifo_full | missing_any);
    assign push_number = crossing_valid & ~lost;
    assign push_lost = ~push_number & missing_any & ~fifo_full;

    assign fifo_push = push_number | push_lost;
    assign fifo_in = push_number ? {1'b0, crossing_number} : {1'b1, last_number + 1'b1};

    always_ff @(posedge clk) begin
        if (rst) begin
            missing <= '0;
        end else begin
            missing <= missing + 16'(lost) - 16'(push_lost);
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            last_number <= fifo_in[7:0];
        end
    end

    // DISPATCH
    logic [3:0]  out_index;
    logic [15:0] closed;

    assign fifo_pop = ~fifo_empty & buffer_ready[out_index] & ~closed[out_index];

    always_ff @(posedge clk) begin
        if (rst) begin
            out_index <= '0;
            closed <= '0;
            out_valid <= 1'b0;
        end else begin
            if (fifo_pop) begin
                out_index <= out_index + 1'b1;
            end
            closed <= (closed & buffer_ready) | (16'(fifo_pop) << out_index);
            out_valid <= fifo_pop;
        end
    end

    always_ff @(posedge clk) begin
        out_lost <= head[8];
        out_engine <= out_index[2:0];
        out_number <= head[7:0];
    end

    // NUMBERS_LOST
    logic        lost_event;
    logic [31:0] numbers_lost;

    always_ff @(posedge clk) begin
        if (rst) begin
            lost_event <= 1'b0;
            numbers_lost <= '0;
        end else begin
            lost_event <= lost;
            if (lost_event) begin
                numbers_lost <= numbers_lost + 1'b1;
            end
        end
    end

    logic       read_valid;
    logic [3:0] read_index;

    always_ff @(posedge clk) begin
        read_valid <= count_read_valid;
        read_index <= count_read_index;
        count_rdata <= (read_valid && read_index == 4'd8) ? numbers_lost : '0;
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(lost && !push_lost && missing == '1));
        end
    end

endmodule
