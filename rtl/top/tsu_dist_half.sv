// Half of the lane distributor: two lanes with their own copy of load_ready and their counters.
module tsu_dist_half #(
    parameter int LANE_BASE = 0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [1:0]       lane_valid,
    input  logic [1:0]       lane_last,
    input  logic [1:0]       lane_empty,
    input  logic [1:0][28:0] lane_fields,
    input  logic             crossing_valid,
    input  logic [15:0]      load_ready,        // bit 8b+e is buffer b of engine e
    input  logic             count_read_valid,
    input  logic [3:0]       count_read_index,
    output logic [15:0]      buffer_ready,
    output logic [1:0]       out_valid,
    output logic [1:0]       out_last,
    output logic [1:0][2:0]  out_engine,
    output logic [1:0][31:0] out_word,
    output logic [31:0]      count_rdata
);

    // START OF TRAFFIC
    logic started_seen;
    logic started;

    always_ff @(posedge clk) begin
        if (rst) begin
            started_seen <= 1'b0;
        end else if (crossing_valid) begin
            started_seen <= 1'b1;
        end
    end

    assign started = started_seen | crossing_valid;

    // LOAD_READY COPY
    // Dispatch starts 15 cycles after the reset. The engines hold load_ready low through their
    // own, later reset, so the wait is not needed for that. It only delays the first dispatch, which
    // the lane FIFOs absorb, and is kept so that the restart timing stays as it was.
    logic [3:0] wake_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            wake_count <= '0;
            buffer_ready <= '0;
        end else begin
            if (wake_count != 4'd15) begin
                wake_count <= wake_count + 1'b1;
            end
            buffer_ready <= (wake_count == 4'd15) ? load_ready : '0;
        end
    end

    // LANES
    logic [1:0][31:0] discarded;
    logic [1:0][31:0] dropped;
    logic [1:0][31:0] waited;

    for (genvar n = 0; n < 2; n++) begin : g_lane
        tsu_lane u_lane (
            .clk          (clk),
            .rst          (rst),
            .in_valid     (lane_valid[n]),
            .in_last      (lane_last[n]),
            .in_empty     (lane_empty[n]),
            .in_fields    (lane_fields[n]),
            .started      (started),
            .buffer_ready (buffer_ready),
            .engines_up   (wake_count == 4'd15),
            .out_valid    (out_valid[n]),
            .out_last     (out_last[n]),
            .out_engine   (out_engine[n]),
            .out_word     (out_word[n]),
            .discarded    (discarded[n]),
            .dropped      (dropped[n]),
            .waited       (waited[n])
        );
    end

    // COUNTER READ
    // Index is the word offset from 0x300: 0-3 discarded, 4-7 dropped, 12-15 waited, lane in bits 1:0.
    logic       read_valid;
    logic [3:0] read_index;
    logic       read_here;
    logic       read_lane;

    always_ff @(posedge clk) begin
        read_valid <= count_read_valid;
        read_index <= count_read_index;
    end

    assign read_here = read_valid & (read_index[1] == LANE_BASE[1]) & (read_index[3:2] != 2'd2);
    assign read_lane = read_index[0];

    always_ff @(posedge clk) begin
        if (!read_here) begin
            count_rdata <= '0;
        end else if (read_index[3]) begin
            count_rdata <= waited[read_lane];
        end else if (read_index[2]) begin
            count_rdata <= dropped[read_lane];
        end else begin
            count_rdata <= discarded[read_lane];
        end
    end

endmodule
