// Configuration registers and status counters of one engine, with their register port.
module tsu_engine_config (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic         cfg_select,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    input  logic         sent_valid,
    input  logic         sent_last,
    input  logic         sent_empty,
    input  logic         sent_truncated,
    input  logic         sent_dropped,
    input  logic         sent_window_loss,
    output logic [3:0]   tot_threshold,
    output logic [13:0]  stage1_half_width,
    output logic [9:0]   stage1_ratio,
    output logic [10:0]  z0_limit,
    output logic [13:0]  stage2_half_width,
    output logic [11:0]  stage2_ratio,
    output logic [3:0]   stage2_residual_limit,
    output logic [13:0]  stage3_half_width,
    output logic [11:0]  stage3_ratio,
    output logic [3:0]   stage3_residual_limit,
    output logic [255:0] stage1_zwin,
    output logic [255:0] stage2_zwin,
    output logic [255:0] stage3_zwin
);

    // PORT REGISTERS
    logic        request_valid;
    logic        request_write;
    logic        request_select;
    logic [9:0]  request_addr;
    logic [15:0] request_wdata;            // no register is wider than 16 bits
    logic [15:0] unused_wdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_write <= cfg_write;
        request_select <= cfg_select;
        request_addr <= cfg_addr;
        request_wdata <= cfg_wdata[15:0];
    end

    assign unused_wdata = cfg_wdata[31:16];

    // WRITE DECODE
    // Word addresses 0x040 to 0x07F hold the configuration (byte addresses 0x100 to 0x1FC).
    logic        write_config;
    logic [9:0]  write_scalar;
    logic [15:0] write_zwin [3];

    assign write_config = request_valid & request_write & (request_addr[9:6] == 4'b0001);

    always_comb begin
        for (int r = 0; r < 10; r++) begin
            write_scalar[r] = write_config & (request_addr[5:0] == 6'(r));
        end
        for (int s = 0; s < 3; s++) begin
            for (int i = 0; i < 16; i++) begin
                write_zwin[s][i] = write_config & (request_addr[5:0] == 6'(16 * (s + 1) + i));
            end
        end
    end

    // CONFIGURATION BANKS
    tsu_config_bank #(.WIDTH(4)) u_tot_threshold (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[0]), .write_data (request_wdata[3:0]), .value (tot_threshold)
    );

    tsu_config_bank #(.WIDTH(14)) u_stage1_half_width (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[1]), .write_data (request_wdata[13:0]), .value (stage1_half_width)
    );

    tsu_config_bank #(.WIDTH(10)) u_stage1_ratio (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[2]), .write_data (request_wdata[9:0]), .value (stage1_ratio)
    );

    tsu_config_bank #(.WIDTH(11)) u_z0_limit (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[3]), .write_data (request_wdata[10:0]), .value (z0_limit)
    );

    tsu_config_bank #(.WIDTH(14)) u_stage2_half_width (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[4]), .write_data (request_wdata[13:0]), .value (stage2_half_width)
    );

    tsu_config_bank #(.WIDTH(12)) u_stage2_ratio (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[5]), .write_data (request_wdata[11:0]), .value (stage2_ratio)
    );

    tsu_config_bank #(.WIDTH(4)) u_stage2_residual_limit (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[6]), .write_data (request_wdata[3:0]), .value (stage2_residual_limit)
    );

    tsu_config_bank #(.WIDTH(14)) u_stage3_half_width (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[7]), .write_data (request_wdata[13:0]), .value (stage3_half_width)
    );

    tsu_config_bank #(.WIDTH(12)) u_stage3_ratio (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[8]), .write_data (request_wdata[11:0]), .value (stage3_ratio)
    );

    tsu_config_bank #(.WIDTH(4)) u_stage3_residual_limit (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .write (write_scalar[9]), .write_data (request_wdata[3:0]), .value (stage3_residual_limit)
    );

    logic [255:0] zwin [3];

    for (genvar s = 0; s < 3; s++) begin : g_stage
        for (genvar i = 0; i < 16; i++) begin : g_entry
            tsu_config_bank #(.WIDTH(16)) u_zwin (
                .clk (clk), .rst (rst), .scan_en (scan_en),
                .write (write_zwin[s][i]), .write_data (request_wdata[15:0]), .value (zwin[s][16*i +: 16])
            );
        end
    end

    assign stage1_zwin = zwin[0];
    assign stage2_zwin = zwin[1];
    assign stage3_zwin = zwin[2];

    // STATUS COUNTERS
    logic [31:0] crossings_count;
    logic [31:0] seeds_count;
    logic [31:0] truncated_count;
    logic [31:0] dropped_count;
    logic [31:0] window_loss_count;
    logic        truncated_seen;                // a word of the open crossing had truncated set

    always_ff @(posedge clk) begin
        if (rst) begin
            crossings_count <= '0;
            seeds_count <= '0;
            truncated_count <= '0;
            dropped_count <= '0;
            window_loss_count <= '0;
            truncated_seen <= 1'b0;
        end else if (sent_valid) begin
            if (sent_last) begin
                crossings_count <= crossings_count + 32'd1;
                truncated_seen <= 1'b0;
                if (truncated_seen | sent_truncated) begin
                    truncated_count <= truncated_count + 32'd1;
                end
                if (sent_dropped) begin
                    dropped_count <= dropped_count + 32'd1;
                end
                if (sent_window_loss) begin
                    window_loss_count <= window_loss_count + 32'd1;
                end
            end else begin
                truncated_seen <= truncated_seen | sent_truncated;
            end
            if (!sent_empty) begin
                seeds_count <= seeds_count + 32'd1;
            end
        end
    end

    // READ PATH
    // The value is selected in the first cycle after the port register and cleared or
    // passed in the second, which puts it on cfg_rdata three cycles after the request.
    logic [31:0] read_value;
    logic [31:0] read_word;
    logic        read_pending;

    always_comb begin
        read_value = '0;
        if (request_addr[9:6] == 4'b0001) begin
            case (request_addr[5:4])
                2'd0: begin
                    case (request_addr[3:0])
                        4'd0: read_value[3:0] = tot_threshold;
                        4'd1: read_value[13:0] = stage1_half_width;
                        4'd2: read_value[9:0] = stage1_ratio;
                        4'd3: read_value[10:0] = z0_limit;
                        4'd4: read_value[13:0] = stage2_half_width;
                        4'd5: read_value[11:0] = stage2_ratio;
                        4'd6: read_value[3:0] = stage2_residual_limit;
                        4'd7: read_value[13:0] = stage3_half_width;
                        4'd8: read_value[11:0] = stage3_ratio;
                        4'd9: read_value[3:0] = stage3_residual_limit;
                        default: read_value = '0;
                    endcase
                end
                2'd1: read_value[15:0] = zwin[0][16*request_addr[3:0] +: 16];
                2'd2: read_value[15:0] = zwin[1][16*request_addr[3:0] +: 16];
                default: read_value[15:0] = zwin[2][16*request_addr[3:0] +: 16];
            endcase
        end else if (request_addr[9:6] == 4'b0010) begin
            case (request_addr[2:0])
                3'd0: read_value = crossings_count;
                3'd1: read_value = seeds_count;
                3'd2: read_value = truncated_count;
                3'd3: read_value = dropped_count;
                3'd4: read_value = window_loss_count;
                default: read_value = '0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            read_pending <= request_valid & ~request_write & request_select;
            cfg_rdata <= read_pending ? read_word : '0;
        end
    end

    always_ff @(posedge clk) begin
        read_word <= read_value;
    end

endmodule
