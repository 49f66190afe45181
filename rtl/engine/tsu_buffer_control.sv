// Tracks the two list buffers from loading through search and hands them to the search in turn.
module tsu_buffer_control (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_next,             // rst in the next cycle
    input  logic [3:0]  close_valid,
    input  logic [3:0]  close_buffer,
    input  logic [27:0] close_count,          // lane l on bits 7l+6:7l
    input  logic [3:0]  close_truncated,
    input  logic [3:0]  close_dropped,
    input  logic        number_valid,
    input  logic [7:0]  number,
    input  logic        number_lost,
    output logic [1:0]  load_ready,
    output logic [1:0]  search_select_next,
    output logic        search_buffer,
    output logic        start,
    output logic [6:0]  count1,
    output logic [6:0]  count2,
    output logic [6:0]  count3,
    output logic [6:0]  count4,
    input  logic        search_done,
    output logic [7:0]  crossing_number,
    output logic        crossing_truncated,
    input  logic        output_idle,
    output logic        drop_request,
    input  logic        drop_done
);

    // BUFFER STATE
    logic [3:0] closed [2];
    logic [6:0] record_count [2][4];
    logic [7:0] buffer_number [2];
    logic [1:0] number_arrived;
    logic [1:0] truncated;
    logic [1:0] dropped;
    logic       number_buffer;

    logic [1:0] complete;
    logic [1:0] release_buffer;
    logic       searching;
    logic       launch;

    assign complete[0] = (&closed[0]) & number_arrived[0];
    assign complete[1] = (&closed[1]) & number_arrived[1];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            for (int l = 0; l < 4; l++) begin
                if (close_valid[l] && close_buffer[l] == b[0]) begin
                    record_count[b][l] <= close_count[7*l +: 7];
                end
            end
            if (number_valid && number_buffer == b[0]) begin
                buffer_number[b] <= number;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int b = 0; b < 2; b++) begin
                closed[b] <= '0;
            end
            number_arrived <= '0;
            truncated <= '0;
            dropped <= '0;
            number_buffer <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (release_buffer[b]) begin
                    closed[b] <= '0;
                    number_arrived[b] <= 1'b0;
                    truncated[b] <= 1'b0;
                    dropped[b] <= 1'b0;
                end
                for (int l = 0; l < 4; l++) begin
                    if (close_valid[l] && close_buffer[l] == b[0]) begin
                        closed[b][l] <= 1'b1;
                        if (close_truncated[l]) begin
                            truncated[b] <= 1'b1;
                        end
                        if (close_dropped[l]) begin
                            dropped[b] <= 1'b1;
                        end
                    end
                end
                if (number_valid && number_buffer == b[0]) begin
                    number_arrived[b] <= 1'b1;
                    if (number_lost) begin
                        dropped[b] <= 1'b1;
                    end
                end
            end
            if (number_valid) begin
                number_buffer <= ~number_buffer;
            end
        end
    end

    // LOAD READY
    // Follows the reset one cycle ahead, so that it is low in exactly the cycles of the reset.
    always_ff @(posedge clk) begin
        if (rst_next) begin
            load_ready <= 2'b00;
        end else if (rst) begin
            load_ready <= 2'b11;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (release_buffer[b]) begin
                    load_ready[b] <= 1'b1;
                end else if (complete[b]) begin
                    load_ready[b] <= 1'b0;
                end
            end
        end
    end

    // SEARCH TURN
    // A crossing is taken only once the seed output has closed the previous one, because
    // the output formats its words from crossing_number and crossing_truncated below.
    assign launch = ~searching & ~drop_request & output_idle & complete[search_buffer];

    assign release_buffer[0] = ~search_buffer & ((searching & search_done) | drop_done);
    assign release_buffer[1] = search_buffer & ((searching & search_done) | drop_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            searching <= 1'b0;
            drop_request <= 1'b0;
            start <= 1'b0;
            search_buffer <= 1'b0;
        end else begin
            start <= launch & ~dropped[search_buffer];
            if (launch) begin
                searching <= ~dropped[search_buffer];
                drop_request <= dropped[search_buffer];
            end else if (|release_buffer) begin
                searching <= 1'b0;
                drop_request <= 1'b0;
                search_buffer <= ~search_buffer;
            end
        end
    end

    assign search_select_next[0] = ~search_buffer & ((launch & ~dropped[0]) | (searching & ~search_done));
    assign search_select_next[1] = search_buffer & ((launch & ~dropped[1]) | (searching & ~search_done));

    // CROSSING HANDED OVER
    always_ff @(posedge clk) begin
        if (launch) begin
            count1 <= record_count[search_buffer][0];
            count2 <= record_count[search_buffer][1];
            count3 <= record_count[search_buffer][2];
            count4 <= record_count[search_buffer][3];
            crossing_number <= buffer_number[search_buffer];
            crossing_truncated <= truncated[search_buffer];
        end
    end

    drop_done_expected : assert property (@(posedge clk) disable iff (rst !== 1'b0) drop_done |-> drop_request);

    logic [3:0] close_while_busy;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            close_while_busy[l] = close_valid[l] & ~load_ready[close_buffer[l]];
        end
    end

    no_close_into_busy_buffer : assert property (@(posedge clk) disable iff (rst !== 1'b0) close_while_busy == '0);

endmodule
