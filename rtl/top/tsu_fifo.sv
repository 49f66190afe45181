// Flop-based FIFO whose head word is read straight from storage through a one-hot select.
module tsu_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4,
    parameter int PTR_WIDTH = 2,    // holds DEPTH - 1
    parameter int COUNT_WIDTH = 3   // holds DEPTH
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   push,
    input  logic [WIDTH-1:0]       push_data,
    input  logic                   pop,
    output logic [WIDTH-1:0]       head,
    output logic [WIDTH-1:0]       next_head,  // entry behind the head, valid when count > 1
    output logic [COUNT_WIDTH-1:0] count,
    output logic                   empty,
    output logic                   full
);

    logic [WIDTH-1:0]       storage [DEPTH];
    logic [PTR_WIDTH-1:0]   write_ptr;
    logic [DEPTH-1:0]       read_select;     // one-hot read pointer
    logic [DEPTH-1:0]       next_select;
    logic [COUNT_WIDTH-1:0] count_next;

    // STORAGE
    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_ptr] <= push_data;
        end
    end

    // The read is an AND-OR over the storage rather than a decoded index, so the head of a deep
    // FIFO spread over a channel costs no decoder in front of the mux.
    always_comb begin
        head = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            head = head | (storage[entry] & {WIDTH{read_select[entry]}});
        end
    end

    assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

    always_comb begin
        next_head = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            next_head = next_head | (storage[entry] & {WIDTH{next_select[entry]}});
        end
    end

    // POINTERS AND FLAGS
    assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= '0;
            read_select <= DEPTH'(1);
            count <= '0;
            empty <= 1'b1;
            full <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= (write_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
            end
            if (pop) begin
                read_select <= next_select;
            end
            count <= count_next;
            empty <= count_next == '0;
            full <= count_next == COUNT_WIDTH'(DEPTH);
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(pop && empty));
            assert (!(push && full && !pop));
        end
    end

endmodule
