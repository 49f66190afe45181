// Seeding engine: clusters one crossing's hits per layer, searches the lists and returns the seeds.
module tsu_engine #(
    parameter int QUEUE_DEPTH = 8,
    parameter int WINDOW_CAP = 7
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   hit_valid,
    input  logic [3:0]   hit_last,
    input  logic [127:0] hit_data,
    input  logic         crossing_valid,
    input  logic [7:0]   crossing_number,
    input  logic         crossing_lost,
    output logic [1:0]   load_ready,
    output logic         seed_valid,
    output logic [79:0]  seed_data,
    input  logic         seed_ready,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic         cfg_select,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    // RESET
    logic reset_stage;
    logic rst;

    always_ff @(posedge clk) begin
        reset_stage <= rst_n;
        rst <= ~reset_stage;
    end

    // SCAN
    // The chains are stitched after placement, so the ports are only placeholders here.
    logic unused_scan_in;

    assign unused_scan_in = ^scan_in;
    assign scan_out = '0;

    // LANE INPUT
    logic [3:0]  lane_valid;
    logic [3:0]  lane_last;
    logic [3:0]  lane_empty;
    logic [3:0]  lane_drop;
    logic [3:0]  lane_tot [4];
    logic [11:0] lane_z [4];
    logic [12:0] lane_phi [4];
    logic        number_valid;
    logic [7:0]  number;
    logic        number_lost;
    logic [3:0]  unused_reserved;

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_valid <= '0;
            number_valid <= 1'b0;
        end else begin
            lane_valid <= hit_valid;
            number_valid <= crossing_valid;
        end
    end

    always_ff @(posedge clk) begin
        lane_last <= hit_last;
        number <= crossing_number;
        number_lost <= crossing_lost;
        for (int l = 0; l < 4; l++) begin
            lane_empty[l] <= hit_data[32*l + 31];
            lane_drop[l] <= hit_data[32*l + 31] & hit_data[32*l + 30];
            lane_tot[l] <= hit_data[32*l + 25 +: 4];
            lane_z[l] <= hit_data[32*l + 13 +: 12];
            lane_phi[l] <= hit_data[32*l +: 13];
        end
    end

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            unused_reserved[l] = hit_data[32*l + 29];
        end
    end

    // CONFIGURATION
    logic [3:0]   tot_threshold;
    logic [13:0]  stage1_half_width;
    logic [9:0]   stage1_ratio;
    logic [10:0]  z0_limit;
    logic [13:0]  stage2_half_width;
    logic [11:0]  stage2_ratio;
    logic [3:0]   stage2_residual_limit;
    logic [13:0]  stage3_half_width;
    logic [11:0]  stage3_ratio;
    logic [3:0]   stage3_residual_limit;
    logic [255:0] stage1_zwin;
    logic [255:0] stage2_zwin;
    logic [255:0] stage3_zwin;
    logic         seed_dropped;
    logic         seed_window_loss;

    tsu_engine_config u_config (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .cfg_valid             (cfg_valid),
        .cfg_write             (cfg_write),
        .cfg_select            (cfg_select),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata),
        .cfg_rdata             (cfg_rdata),
        .sent_valid            (seed_valid),
        .sent_last             (seed_data[8]),
        .sent_empty            (seed_data[9]),
        .sent_truncated        (seed_data[10]),
        .sent_dropped          (seed_dropped),
        .sent_window_loss      (seed_window_loss),
        .tot_threshold         (tot_threshold),
        .stage1_half_width     (stage1_half_width),
        .stage1_ratio          (stage1_ratio),
        .z0_limit              (z0_limit),
        .stage2_half_width     (stage2_half_width),
        .stage2_ratio          (stage2_ratio),
        .stage2_residual_limit (stage2_residual_limit),
        .stage3_half_width     (stage3_half_width),
        .stage3_ratio          (stage3_ratio),
        .stage3_residual_limit (stage3_residual_limit),
        .stage1_zwin           (stage1_zwin),
        .stage2_zwin           (stage2_zwin),
        .stage3_zwin           (stage3_zwin)
    );

    // CLUSTERERS
    logic [3:0]  lane_buffer;
    logic [3:0]  lane_threshold [4];
    logic [1:0]  cluster_write [4];
    logic [5:0]  cluster_address [4];
    logic [27:0] cluster_data [4];
    logic [3:0]  close_valid;
    logic [3:0]  close_buffer;
    logic [27:0] close_count;
    logic [3:0]  close_truncated;
    logic [3:0]  close_dropped;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        tsu_clusterer u_clusterer (
            .clk             (clk),
            .rst             (rst),
            .word_valid      (lane_valid[l]),
            .word_last       (lane_last[l]),
            .word_empty      (lane_empty[l]),
            .word_drop       (lane_drop[l]),
            .word_tot        (lane_tot[l]),
            .word_z          (lane_z[l]),
            .word_phi        (lane_phi[l]),
            .tot_threshold   (lane_threshold[l]),
            .load_buffer     (lane_buffer[l]),
            .write_enable    (cluster_write[l]),
            .write_address   (cluster_address[l]),
            .write_data      (cluster_data[l]),
            .close_valid     (close_valid[l]),
            .close_buffer    (close_buffer[l]),
            .close_count     (close_count[7*l +: 7]),
            .close_truncated (close_truncated[l]),
            .close_dropped   (close_dropped[l])
        );
    end

    // THRESHOLD PER CROSSING
    // Each buffer keeps TOT_THRESHOLD as it stood in the cycle before the first word of its
    // crossing reached a clusterer, so a write during loading never splits a crossing. The
    // lane's copy is registered from the next cycle's values to keep a mux out of the hit test.
    logic [1:0] buffer_waiting;               // no word of the buffer's next crossing yet
    logic [1:0] buffer_entered;
    logic [3:0] buffer_threshold [2];
    logic [3:0] buffer_threshold_next [2];
    logic [3:0] lane_buffer_next;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            buffer_entered[b] = 1'b0;
            for (int l = 0; l < 4; l++) begin
                if (lane_valid[l] && lane_buffer[l] == b[0]) begin
                    buffer_entered[b] = 1'b1;
                end
            end
            buffer_threshold_next[b] = buffer_threshold[b];
            if (buffer_waiting[b] && !buffer_entered[b]) begin
                buffer_threshold_next[b] = tot_threshold;
            end
        end
        for (int l = 0; l < 4; l++) begin
            lane_buffer_next[l] = lane_buffer[l] ^ (lane_valid[l] & lane_last[l]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_waiting <= 2'b11;
        end else begin
            buffer_waiting <= (buffer_waiting | ~load_ready) & ~buffer_entered;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            buffer_threshold[b] <= buffer_threshold_next[b];
        end
        for (int l = 0; l < 4; l++) begin
            lane_threshold[l] <= buffer_threshold_next[lane_buffer_next[l]];
        end
    end

    // BUFFER CONTROL
    logic [1:0] search_select_next;
    logic       search_buffer;
    logic       search_start;
    logic [6:0] search_count [4];
    logic       search_done;
    logic [7:0] output_number;
    logic       output_truncated;
    logic       output_idle;
    logic       output_stall;
    logic       drop_request;
    logic       drop_done;

    tsu_buffer_control u_buffer_control (
        .clk                (clk),
        .rst                (rst),
        .rst_next           (~reset_stage),
        .close_valid        (close_valid),
        .close_buffer       (close_buffer),
        .close_count        (close_count),
        .close_truncated    (close_truncated),
        .close_dropped      (close_dropped),
        .number_valid       (number_valid),
        .number             (number),
        .number_lost        (number_lost),
        .load_ready         (load_ready),
        .search_select_next (search_select_next),
        .search_buffer      (search_buffer),
        .start              (search_start),
        .count1             (search_count[0]),
        .count2             (search_count[1]),
        .count3             (search_count[2]),
        .count4             (search_count[3]),
        .search_done        (search_done),
        .crossing_number    (output_number),
        .crossing_truncated (output_truncated),
        .output_idle        (output_idle),
        .drop_request       (drop_request),
        .drop_done          (drop_done)
    );

    // LIST RAMS
    logic [3:0]  list_read;
    logic [5:0]  list_addr [4];
    logic [27:0] list_data [4];
    logic [27:0] ram_data [4][2];
    logic [191:0] list_position [4];
    logic [4:0]   list_last [4];
    logic [191:0] ram_position [4][2];
    logic [4:0]   ram_last [4][2];

    // Only the lists of stages 2 and 3 keep a jump index.
    for (genvar l = 0; l < 4; l++) begin : g_layer
        for (genvar b = 0; b < 2; b++) begin : g_buffer
            tsu_list_ram #(
                .INDEXED (l >= 2)
            ) u_list_ram (
                .clk                (clk),
                .search_select_next (search_select_next[b]),
                .read_enable        (list_read[l]),
                .read_address       (list_addr[l]),
                .write_enable       (cluster_write[l][b]),
                .write_address      (cluster_address[l]),
                .write_data         (cluster_data[l]),
                .read_data          (ram_data[l][b]),
                .index_position     (ram_position[l][b]),
                .index_last         (ram_last[l][b])
            );
        end

        assign list_data[l] = ram_data[l][0] | ram_data[l][1];
        assign list_position[l] = ram_position[l][0] | ram_position[l][1];
        assign list_last[l] = ram_last[l][0] | ram_last[l][1];
    end

    // SEARCH
    logic        search_busy;
    logic        result_valid;
    logic        result_ready;
    logic [69:0] result;
    logic        window_loss;

    tsu_search #(
        .QUEUE_DEPTH (QUEUE_DEPTH),
        .WINDOW_CAP  (WINDOW_CAP)
    ) u_search (
        .clk                   (clk),
        .rst                   (rst),
        .start                 (search_start),
        .count1                (search_count[0]),
        .count2                (search_count[1]),
        .count3                (search_count[2]),
        .count4                (search_count[3]),
        .busy                  (search_busy),
        .done                  (search_done),
        .list_read             (list_read),
        .list_addr1            (list_addr[0]),
        .list_addr2            (list_addr[1]),
        .list_addr3            (list_addr[2]),
        .list_addr4            (list_addr[3]),
        .list_data1            (list_data[0]),
        .list_data2            (list_data[1]),
        .list_data3            (list_data[2]),
        .list_data4            (list_data[3]),
        .list_position3        (list_position[2]),
        .list_position4        (list_position[3]),
        .list_last3            (list_last[2]),
        .list_last4            (list_last[3]),
        .result_valid          (result_valid),
        .result_ready          (result_ready),
        .result                (result),
        .window_loss           (window_loss),
        .stage1_half_width     (stage1_half_width),
        .stage2_half_width     (stage2_half_width),
        .stage3_half_width     (stage3_half_width),
        .stage1_ratio          (stage1_ratio),
        .stage2_ratio          (stage2_ratio),
        .stage3_ratio          (stage3_ratio),
        .z0_limit              (z0_limit),
        .stage2_residual_limit (stage2_residual_limit),
        .stage3_residual_limit (stage3_residual_limit),
        .stage1_zwin           (stage1_zwin),
        .stage2_zwin           (stage2_zwin),
        .stage3_zwin           (stage3_zwin)
    );

    // SEED OUTPUT
    tsu_seed_output #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_seed_output (
        .clk                (clk),
        .rst                (rst),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result             (result),
        .search_done        (search_done),
        .window_loss        (window_loss),
        .crossing_number    (output_number),
        .crossing_truncated (output_truncated),
        .drop_request       (drop_request),
        .drop_done          (drop_done),
        .idle               (output_idle),
        .stall              (output_stall),
        .seed_ready         (seed_ready),
        .seed_valid         (seed_valid),
        .seed_data          (seed_data),
        .seed_dropped       (seed_dropped),
        .seed_window_loss   (seed_window_loss)
    );

    // SEARCH TIME BOUND
    // A search must end within 2N + 40 cycles of the later of its crossing's last lane word
    // at the port and the end of the previous search, not counting cycles stalled on a full
    // seed queue. The ages count from the port cycle, one before the lane registers.
    logic [7:0] word_age [2];
    logic [7:0] end_age;
    logic [7:0] search_time;
    logic [7:0] search_origin;
    logic [7:0] search_limit;
    logic [6:0] search_larger;
    logic [6:0] larger12;
    logic [6:0] larger34;
    logic [1:0] last_word_into;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            last_word_into[b] = |(lane_valid & lane_last & (b[0] ? lane_buffer : ~lane_buffer));
        end
    end

    assign search_origin = (word_age[search_buffer] < end_age) ? word_age[search_buffer] : end_age;
    assign larger12 = (search_count[0] > search_count[1]) ? search_count[0] : search_count[1];
    assign larger34 = (search_count[2] > search_count[3]) ? search_count[2] : search_count[3];
    assign search_larger = (larger12 > larger34) ? larger12 : larger34;
    assign search_limit = 8'd40 + {search_larger, 1'b0};

    always_ff @(posedge clk) begin
        if (rst) begin
            word_age[0] <= '1;
            word_age[1] <= '1;
            end_age <= '1;
            search_time <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (last_word_into[b]) begin
                    word_age[b] <= 8'd2;
                end else if (!output_stall && word_age[b] != '1) begin
                    word_age[b] <= word_age[b] + 8'd1;
                end
            end
            if (search_done) begin
                end_age <= 8'd1;
            end else if (!output_stall && end_age != '1) begin
                end_age <= end_age + 8'd1;
            end
            if (search_start) begin
                search_time <= search_origin + {7'd0, ~output_stall};
            end else if (!output_stall && search_time != '1) begin
                search_time <= search_time + 8'd1;
            end
        end
    end

    search_within_bound : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        search_done |-> search_time <= search_limit);
    busy_until_done : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        search_busy |-> !search_start);

endmodule
