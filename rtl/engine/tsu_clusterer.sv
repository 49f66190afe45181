// Clusters the hits of one layer and writes the records into the list of the buffer being loaded.
module tsu_clusterer (
    input  logic        clk,
    input  logic        rst,
    input  logic        word_valid,
    input  logic        word_last,
    input  logic        word_empty,
    input  logic        word_drop,
    input  logic [3:0]  word_tot,
    input  logic [11:0] word_z,
    input  logic [12:0] word_phi,
    input  logic [3:0]  tot_threshold,
    output logic        load_buffer,          // buffer taking this lane's words, 0 for A
    output logic [1:0]  write_enable,         // one per buffer
    output logic [5:0]  write_address,
    output logic [27:0] write_data,
    output logic        close_valid,
    output logic        close_buffer,
    output logic [6:0]  close_count,
    output logic        close_truncated,
    output logic        close_dropped
);

    // OPEN CLUSTER
    // The bounds are kept one step out (least phi minus one, last phi plus one, z range
    // widened by one) so that the join test compares registers against the word directly.
    // Phi never falls along a lane, so the hit that opens a cluster holds its least phi.
    logic               open;
    logic signed [13:0] phi_low;              // least phi - 1
    logic [13:0]        phi_high;             // last phi + 1
    logic signed [12:0] z_low;                // least z - 1
    logic [12:0]        z_high;               // greatest z + 1
    logic               multi;

    logic [6:0] count;
    logic       truncated;
    logic       dropped;
    logic       flush;
    logic       flush_record;
    logic       flush_buffer;

    logic        hit;
    logic        join_cluster;
    logic        store_old;
    logic        store_flush;
    logic        store;
    logic [13:0] record_phi2;
    logic [12:0] record_z2;

    // JOIN TEST
    assign hit = word_valid & ~word_empty & (word_tot >= tot_threshold);

    assign join_cluster = open
                        & ({1'b0, word_phi} <= phi_high)
                        & ($signed({1'b0, word_z}) >= z_low)
                        & ({1'b0, word_z} <= z_high);

    assign record_phi2 = phi_high + phi_low;
    assign record_z2 = z_high + z_low;

    // The open cluster is written when a hit does not join it. A last word leaves its
    // cluster for the next cycle's flush, which always falls on the first word of the next
    // crossing, so the two writes never meet.
    assign store_old = hit & ~join_cluster & open;
    assign store_flush = flush & flush_record;
    assign store = (store_old | store_flush) & ~count[6];

    // CLUSTER STATE
    always_ff @(posedge clk) begin
        if (hit) begin
            if (join_cluster) begin
                phi_high <= {1'b0, word_phi} + 14'd1;
                multi <= 1'b1;
                if ($signed({1'b0, word_z}) == z_low) begin
                    z_low <= $signed({1'b0, word_z}) - 13'sd1;
                end
                if ({1'b0, word_z} == z_high) begin
                    z_high <= {1'b0, word_z} + 13'd1;
                end
            end else begin
                phi_low <= $signed({1'b0, word_phi}) - 14'sd1;
                phi_high <= {1'b0, word_phi} + 14'd1;
                z_low <= $signed({1'b0, word_z}) - 13'sd1;
                z_high <= {1'b0, word_z} + 13'd1;
                multi <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            open <= 1'b0;
            flush <= 1'b0;
            flush_record <= 1'b0;
            flush_buffer <= 1'b0;
            load_buffer <= 1'b0;
        end else begin
            flush <= word_valid & word_last;
            if (word_valid & word_last) begin
                open <= 1'b0;
                flush_record <= open | hit;
                flush_buffer <= load_buffer;
                load_buffer <= ~load_buffer;
            end else if (hit) begin
                open <= 1'b1;
            end
        end
    end

    // RECORD COUNT AND FLAGS
    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
            truncated <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (flush) begin
                count <= '0;
                truncated <= 1'b0;
            end else if (store) begin
                count <= count + 7'd1;
            end else if (store_old) begin
                truncated <= 1'b1;
            end
            dropped <= (dropped & ~flush) | (word_valid & word_drop);
        end
    end

    // LIST WRITE
    always_ff @(posedge clk) begin
        if (rst) begin
            write_enable <= '0;
            close_valid <= 1'b0;
        end else begin
            write_enable[0] <= store & ~(flush ? flush_buffer : load_buffer);
            write_enable[1] <= store & (flush ? flush_buffer : load_buffer);
            close_valid <= flush;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= count[5:0];
        write_data <= {multi, record_z2, record_phi2};
        close_buffer <= flush_buffer;
        close_count <= count + {6'd0, store_flush & ~count[6]};
        close_truncated <= truncated | (store_flush & count[6]);
        close_dropped <= dropped;
    end

    never_both_writes : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(store_old && flush));

endmodule
