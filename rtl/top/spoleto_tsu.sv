// Spoleto-TSU top level: lane distributor, eight seeding engines, seed merge tree and register access.
module spoleto_tsu (
    input  logic        clk,
    input  logic        fabric_clk,
    input  logic        rst_n,
    input  logic        fabric_rst_n,
    input  logic        lane0_valid,
    input  logic        lane1_valid,
    input  logic        lane2_valid,
    input  logic        lane3_valid,
    input  logic        lane0_last,
    input  logic        lane1_last,
    input  logic        lane2_last,
    input  logic        lane3_last,
    input  logic [31:0] lane0_data,
    input  logic [31:0] lane1_data,
    input  logic [31:0] lane2_data,
    input  logic [31:0] lane3_data,
    input  logic        crossing_valid,
    input  logic [7:0]  crossing_number,
    output logic        seed_valid,
    output logic [79:0] seed_data,
    input  logic        seed_ready,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    input  logic        scan_en,
    input  logic [16:0] scan_in,
    output logic [16:0] scan_out
);

    // RESETS
    logic rst;
    logic fabric_rst;

    tsu_reset_sync u_core_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    tsu_reset_sync u_fabric_reset (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .rst   (fabric_rst)
    );

    // INPUT PIPELINE
    // Four stages without reset, the first at the ports, so that a transfer in the first cycle
    // after rst_n rises reaches the distributor once its synchronized reset has ended.
    // A lane is carried as {valid, last, empty, tot, z, phi}. Bits 30:29 are reserved and dropped.
    logic [3:0][31:0] lane_in;
    logic [1:0][31:0] lane_low;
    logic [1:0][31:0] lane_high;
    logic [3:0][1:0]  unused_reserved;

    assign lane_in[0] = {lane0_valid, lane0_last, lane0_data[31], lane0_data[28:0]};
    assign lane_in[1] = {lane1_valid, lane1_last, lane1_data[31], lane1_data[28:0]};
    assign lane_in[2] = {lane2_valid, lane2_last, lane2_data[31], lane2_data[28:0]};
    assign lane_in[3] = {lane3_valid, lane3_last, lane3_data[31], lane3_data[28:0]};
    assign unused_reserved = {lane3_data[30:29], lane2_data[30:29], lane1_data[30:29], lane0_data[30:29]};

    tsu_pipe #(
        .WIDTH (64),
        .DEPTH (4)
    ) u_lane_pipe_low (
        .clk (clk),
        .d   (lane_in[1:0]),
        .q   (lane_low)
    );

    tsu_pipe #(
        .WIDTH (64),
        .DEPTH (4)
    ) u_lane_pipe_high (
        .clk (clk),
        .d   (lane_in[3:2]),
        .q   (lane_high)
    );

    logic [8:0] crossing_port;
    logic [8:0] crossing_low;
    logic       crossing_high;

    tsu_pipe #(
        .WIDTH (9),
        .DEPTH (1)
    ) u_crossing_port (
        .clk (clk),
        .d   ({crossing_valid, crossing_number}),
        .q   (crossing_port)
    );

    tsu_pipe #(
        .WIDTH (9),
        .DEPTH (3)
    ) u_crossing_pipe_low (
        .clk (clk),
        .d   (crossing_port),
        .q   (crossing_low)
    );

    tsu_pipe #(
        .WIDTH (1),
        .DEPTH (3)
    ) u_crossing_pipe_high (
        .clk (clk),
        .d   (crossing_port[8]),
        .q   (crossing_high)
    );

    // DISTRIBUTOR
    logic [15:0]      load_ready;
    logic [15:0]      buffer_ready_low;
    logic [15:0]      unused_buffer_ready_high;
    logic             count_read_valid;
    logic [3:0]       count_read_index;
    logic [2:0][31:0] count_rdata;
    logic [3:0]       dist_valid;
    logic [3:0]       dist_last;
    logic [3:0][2:0]  dist_engine;
    logic [3:0][31:0] dist_word;

    tsu_dist_half #(
        .LANE_BASE (0)
    ) u_dist_low (
        .clk              (clk),
        .rst              (rst),
        .lane_valid       ({lane_low[1][31], lane_low[0][31]}),
        .lane_last        ({lane_low[1][30], lane_low[0][30]}),
        .lane_empty       ({lane_low[1][29], lane_low[0][29]}),
        .lane_fields      ({lane_low[1][28:0], lane_low[0][28:0]}),
        .crossing_valid   (crossing_low[8]),
        .load_ready       (load_ready),
        .count_read_valid (count_read_valid),
        .count_read_index (count_read_index),
        .buffer_ready     (buffer_ready_low),
        .out_valid        (dist_valid[1:0]),
        .out_last         (dist_last[1:0]),
        .out_engine       (dist_engine[1:0]),
        .out_word         (dist_word[1:0]),
        .count_rdata      (count_rdata[0])
    );

    tsu_dist_half #(
        .LANE_BASE (2)
    ) u_dist_high (
        .clk              (clk),
        .rst              (rst),
        .lane_valid       ({lane_high[1][31], lane_high[0][31]}),
        .lane_last        ({lane_high[1][30], lane_high[0][30]}),
        .lane_empty       ({lane_high[1][29], lane_high[0][29]}),
        .lane_fields      ({lane_high[1][28:0], lane_high[0][28:0]}),
        .crossing_valid   (crossing_high),
        .load_ready       (load_ready),
        .count_read_valid (count_read_valid),
        .count_read_index (count_read_index),
        .buffer_ready     (unused_buffer_ready_high),
        .out_valid        (dist_valid[3:2]),
        .out_last         (dist_last[3:2]),
        .out_engine       (dist_engine[3:2]),
        .out_word         (dist_word[3:2]),
        .count_rdata      (count_rdata[1])
    );

    logic       number_valid;
    logic       number_lost;
    logic [2:0] number_engine;
    logic [7:0] number;

    tsu_number_queue u_numbers (
        .clk              (clk),
        .rst              (rst),
        .crossing_valid   (crossing_low[8]),
        .crossing_number  (crossing_low[7:0]),
        .buffer_ready     (buffer_ready_low),
        .count_read_valid (count_read_valid),
        .count_read_index (count_read_index),
        .out_valid        (number_valid),
        .out_lost         (number_lost),
        .out_engine       (number_engine),
        .out_number       (number),
        .count_rdata      (count_rdata[2])
    );

    // REGISTER ACCESS
    logic        bridge_req;
    logic [9:0]  bridge_addr;
    logic        bridge_write;
    logic [31:0] bridge_wdata;
    logic        bridge_ack;
    logic [31:0] bridge_rdata;

    tsu_ahb_slave u_ahb (
        .clk          (fabric_clk),
        .rst          (fabric_rst),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .core_rst     (rst),
        .bridge_req   (bridge_req),
        .bridge_addr  (bridge_addr),
        .bridge_write (bridge_write),
        .bridge_wdata (bridge_wdata),
        .bridge_ack   (bridge_ack),
        .bridge_rdata (bridge_rdata)
    );

    logic        cfg_valid;
    logic        cfg_write;
    logic [7:0]  cfg_select;
    logic [9:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic [31:0] cfg_rdata;

    tsu_config_master u_config (
        .clk              (clk),
        .rst              (rst),
        .bridge_req       (bridge_req),
        .bridge_addr      (bridge_addr),
        .bridge_write     (bridge_write),
        .bridge_wdata     (bridge_wdata),
        .bridge_ack       (bridge_ack),
        .bridge_rdata     (bridge_rdata),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_select       (cfg_select),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata),
        .count_read_valid (count_read_valid),
        .count_read_index (count_read_index),
        .count_rdata      (count_rdata[0] | count_rdata[1] | count_rdata[2])
    );

    // BROADCAST REPEATERS
    logic [3:0]       bus_valid;
    logic [3:0]       bus_last;
    logic [3:0][2:0]  bus_engine;
    logic [3:0][31:0] bus_word;
    logic             bus_number_valid;
    logic             bus_number_lost;
    logic [2:0]       bus_number_engine;
    logic [7:0]       bus_number;
    logic             bus_cfg_valid;
    logic             bus_cfg_write;
    logic [7:0]       bus_cfg_select;
    logic [9:0]       bus_cfg_addr;
    logic [31:0]      bus_cfg_wdata;
    logic [2:0][31:0] group_rdata;

    tsu_center_stage u_center (
        .clk               (clk),
        .lane_valid        (dist_valid),
        .lane_last         (dist_last),
        .lane_engine       (dist_engine),
        .lane_word         (dist_word),
        .number_valid      (number_valid),
        .number_lost       (number_lost),
        .number_engine     (number_engine),
        .number            (number),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_select        (cfg_select),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .group_rdata       (group_rdata),
        .lane_valid_out    (bus_valid),
        .lane_last_out     (bus_last),
        .lane_engine_out   (bus_engine),
        .lane_word_out     (bus_word),
        .number_valid_out  (bus_number_valid),
        .number_lost_out   (bus_number_lost),
        .number_engine_out (bus_number_engine),
        .number_out        (bus_number),
        .cfg_valid_out     (bus_cfg_valid),
        .cfg_write_out     (bus_cfg_write),
        .cfg_select_out    (bus_cfg_select),
        .cfg_addr_out      (bus_cfg_addr),
        .cfg_wdata_out     (bus_cfg_wdata),
        .cfg_rdata         (cfg_rdata)
    );

    // ENGINE GROUPS
    // Left column holds engines 0 and 4, middle column 2 and 6, and the right column with the
    // upper row 1, 5, 3 and 7. Group signals without an engine index are shared by the group.
    logic [7:0]        engine_rst_n;
    logic [7:0][3:0]   engine_hit_valid;
    logic [7:0][3:0]   engine_hit_last;
    logic [7:0]        engine_crossing_valid;
    logic [7:0]        engine_cfg_select;
    logic [7:0][1:0]   engine_load_ready;
    logic [7:0][1:0]   returned_load_ready;
    logic [7:0][31:0]  engine_cfg_rdata;
    logic [2:0][127:0] group_hit_data;
    logic [2:0][7:0]   group_crossing_number;
    logic [2:0]        group_crossing_lost;
    logic [2:0]        group_cfg_valid;
    logic [2:0]        group_cfg_write;
    logic [2:0][9:0]   group_cfg_addr;
    logic [2:0][31:0]  group_cfg_wdata;

    tsu_engine_group #(
        .COUNT (2),
        .IDS   ({18'd0, 3'd4, 3'd0})
    ) u_group_left (
        .clk               (clk),
        .rst               (rst),
        .lane_valid        (bus_valid),
        .lane_last         (bus_last),
        .lane_engine       (bus_engine),
        .lane_word         (bus_word),
        .number_valid      (bus_number_valid),
        .number_lost       (bus_number_lost),
        .number_engine     (bus_number_engine),
        .number            (bus_number),
        .cfg_valid         (bus_cfg_valid),
        .cfg_write         (bus_cfg_write),
        .cfg_select        (bus_cfg_select),
        .cfg_addr          (bus_cfg_addr),
        .cfg_wdata         (bus_cfg_wdata),
        .engine_rst_n      ({engine_rst_n[4], engine_rst_n[0]}),
        .hit_valid         ({engine_hit_valid[4], engine_hit_valid[0]}),
        .hit_last          ({engine_hit_last[4], engine_hit_last[0]}),
        .hit_data          (group_hit_data[0]),
        .crossing_valid    ({engine_crossing_valid[4], engine_crossing_valid[0]}),
        .crossing_number   (group_crossing_number[0]),
        .crossing_lost     (group_crossing_lost[0]),
        .engine_cfg_valid  (group_cfg_valid[0]),
        .engine_cfg_write  (group_cfg_write[0]),
        .engine_cfg_select ({engine_cfg_select[4], engine_cfg_select[0]}),
        .engine_cfg_addr   (group_cfg_addr[0]),
        .engine_cfg_wdata  (group_cfg_wdata[0]),
        .engine_load_ready ({engine_load_ready[4], engine_load_ready[0]}),
        .engine_cfg_rdata  ({engine_cfg_rdata[4], engine_cfg_rdata[0]}),
        .load_ready        ({returned_load_ready[4], returned_load_ready[0]}),
        .cfg_rdata         (group_rdata[0])
    );

    tsu_engine_group #(
        .COUNT (2),
        .IDS   ({18'd0, 3'd6, 3'd2})
    ) u_group_middle (
        .clk               (clk),
        .rst               (rst),
        .lane_valid        (bus_valid),
        .lane_last         (bus_last),
        .lane_engine       (bus_engine),
        .lane_word         (bus_word),
        .number_valid      (bus_number_valid),
        .number_lost       (bus_number_lost),
        .number_engine     (bus_number_engine),
        .number            (bus_number),
        .cfg_valid         (bus_cfg_valid),
        .cfg_write         (bus_cfg_write),
        .cfg_select        (bus_cfg_select),
        .cfg_addr          (bus_cfg_addr),
        .cfg_wdata         (bus_cfg_wdata),
        .engine_rst_n      ({engine_rst_n[6], engine_rst_n[2]}),
        .hit_valid         ({engine_hit_valid[6], engine_hit_valid[2]}),
        .hit_last          ({engine_hit_last[6], engine_hit_last[2]}),
        .hit_data          (group_hit_data[1]),
        .crossing_valid    ({engine_crossing_valid[6], engine_crossing_valid[2]}),
        .crossing_number   (group_crossing_number[1]),
        .crossing_lost     (group_crossing_lost[1]),
        .engine_cfg_valid  (group_cfg_valid[1]),
        .engine_cfg_write  (group_cfg_write[1]),
        .engine_cfg_select ({engine_cfg_select[6], engine_cfg_select[2]}),
        .engine_cfg_addr   (group_cfg_addr[1]),
        .engine_cfg_wdata  (group_cfg_wdata[1]),
        .engine_load_ready ({engine_load_ready[6], engine_load_ready[2]}),
        .engine_cfg_rdata  ({engine_cfg_rdata[6], engine_cfg_rdata[2]}),
        .load_ready        ({returned_load_ready[6], returned_load_ready[2]}),
        .cfg_rdata         (group_rdata[1])
    );

    tsu_engine_group #(
        .COUNT (4),
        .IDS   ({12'd0, 3'd7, 3'd3, 3'd5, 3'd1})
    ) u_group_right (
        .clk               (clk),
        .rst               (rst),
        .lane_valid        (bus_valid),
        .lane_last         (bus_last),
        .lane_engine       (bus_engine),
        .lane_word         (bus_word),
        .number_valid      (bus_number_valid),
        .number_lost       (bus_number_lost),
        .number_engine     (bus_number_engine),
        .number            (bus_number),
        .cfg_valid         (bus_cfg_valid),
        .cfg_write         (bus_cfg_write),
        .cfg_select        (bus_cfg_select),
        .cfg_addr          (bus_cfg_addr),
        .cfg_wdata         (bus_cfg_wdata),
        .engine_rst_n      ({engine_rst_n[7], engine_rst_n[3], engine_rst_n[5], engine_rst_n[1]}),
        .hit_valid         ({engine_hit_valid[7], engine_hit_valid[3], engine_hit_valid[5], engine_hit_valid[1]}),
        .hit_last          ({engine_hit_last[7], engine_hit_last[3], engine_hit_last[5], engine_hit_last[1]}),
        .hit_data          (group_hit_data[2]),
        .crossing_valid    ({engine_crossing_valid[7], engine_crossing_valid[3], engine_crossing_valid[5], engine_crossing_valid[1]}),
        .crossing_number   (group_crossing_number[2]),
        .crossing_lost     (group_crossing_lost[2]),
        .engine_cfg_valid  (group_cfg_valid[2]),
        .engine_cfg_write  (group_cfg_write[2]),
        .engine_cfg_select ({engine_cfg_select[7], engine_cfg_select[3], engine_cfg_select[5], engine_cfg_select[1]}),
        .engine_cfg_addr   (group_cfg_addr[2]),
        .engine_cfg_wdata  (group_cfg_wdata[2]),
        .engine_load_ready ({engine_load_ready[7], engine_load_ready[3], engine_load_ready[5], engine_load_ready[1]}),
        .engine_cfg_rdata  ({engine_cfg_rdata[7], engine_cfg_rdata[3], engine_cfg_rdata[5], engine_cfg_rdata[1]}),
        .load_ready        ({returned_load_ready[7], returned_load_ready[3], returned_load_ready[5], returned_load_ready[1]}),
        .cfg_rdata         (group_rdata[2])
    );

    // Bit 8b+e of load_ready is buffer b of engine e.
    for (genvar e = 0; e < 8; e++) begin : g_load_ready
        assign load_ready[e] = returned_load_ready[e][0];
        assign load_ready[8 + e] = returned_load_ready[e][1];
    end

    // ENGINES
    logic [7:0]       engine_seed_valid;
    logic [7:0][79:0] engine_seed_data;
    logic [7:0]       engine_seed_ready;

    tsu_engine u_engine_0 (
        .clk             (clk),
        .rst_n           (engine_rst_n[0]),
        .hit_valid       (engine_hit_valid[0]),
        .hit_last        (engine_hit_last[0]),
        .hit_data        (group_hit_data[0]),
        .crossing_valid  (engine_crossing_valid[0]),
        .crossing_number (group_crossing_number[0]),
        .crossing_lost   (group_crossing_lost[0]),
        .load_ready      (engine_load_ready[0]),
        .seed_valid      (engine_seed_valid[0]),
        .seed_data       (engine_seed_data[0]),
        .seed_ready      (engine_seed_ready[0]),
        .cfg_valid       (group_cfg_valid[0]),
        .cfg_write       (group_cfg_write[0]),
        .cfg_select      (engine_cfg_select[0]),
        .cfg_addr        (group_cfg_addr[0]),
        .cfg_wdata       (group_cfg_wdata[0]),
        .cfg_rdata       (engine_cfg_rdata[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0])
    );

    tsu_engine u_engine_1 (
        .clk             (clk),
        .rst_n           (engine_rst_n[1]),
        .hit_valid       (engine_hit_valid[1]),
        .hit_last        (engine_hit_last[1]),
        .hit_data        (group_hit_data[2]),
        .crossing_valid  (engine_crossing_valid[1]),
        .crossing_number (group_crossing_number[2]),
        .crossing_lost   (group_crossing_lost[2]),
        .load_ready      (engine_load_ready[1]),
        .seed_valid      (engine_seed_valid[1]),
        .seed_data       (engine_seed_data[1]),
        .seed_ready      (engine_seed_ready[1]),
        .cfg_valid       (group_cfg_valid[2]),
        .cfg_write       (group_cfg_write[2]),
        .cfg_select      (engine_cfg_select[1]),
        .cfg_addr        (group_cfg_addr[2]),
        .cfg_wdata       (group_cfg_wdata[2]),
        .cfg_rdata       (engine_cfg_rdata[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2])
    );

    tsu_engine u_engine_2 (
        .clk             (clk),
        .rst_n           (engine_rst_n[2]),
        .hit_valid       (engine_hit_valid[2]),
        .hit_last        (engine_hit_last[2]),
        .hit_data        (group_hit_data[1]),
        .crossing_valid  (engine_crossing_valid[2]),
        .crossing_number (group_crossing_number[1]),
        .crossing_lost   (group_crossing_lost[1]),
        .load_ready      (engine_load_ready[2]),
        .seed_valid      (engine_seed_valid[2]),
        .seed_data       (engine_seed_data[2]),
        .seed_ready      (engine_seed_ready[2]),
        .cfg_valid       (group_cfg_valid[1]),
        .cfg_write       (group_cfg_write[1]),
        .cfg_select      (engine_cfg_select[2]),
        .cfg_addr        (group_cfg_addr[1]),
        .cfg_wdata       (group_cfg_wdata[1]),
        .cfg_rdata       (engine_cfg_rdata[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4])
    );

    tsu_engine u_engine_3 (
        .clk             (clk),
        .rst_n           (engine_rst_n[3]),
        .hit_valid       (engine_hit_valid[3]),
        .hit_last        (engine_hit_last[3]),
        .hit_data        (group_hit_data[2]),
        .crossing_valid  (engine_crossing_valid[3]),
        .crossing_number (group_crossing_number[2]),
        .crossing_lost   (group_crossing_lost[2]),
        .load_ready      (engine_load_ready[3]),
        .seed_valid      (engine_seed_valid[3]),
        .seed_data       (engine_seed_data[3]),
        .seed_ready      (engine_seed_ready[3]),
        .cfg_valid       (group_cfg_valid[2]),
        .cfg_write       (group_cfg_write[2]),
        .cfg_select      (engine_cfg_select[3]),
        .cfg_addr        (group_cfg_addr[2]),
        .cfg_wdata       (group_cfg_wdata[2]),
        .cfg_rdata       (engine_cfg_rdata[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6])
    );

    tsu_engine u_engine_4 (
        .clk             (clk),
        .rst_n           (engine_rst_n[4]),
        .hit_valid       (engine_hit_valid[4]),
        .hit_last        (engine_hit_last[4]),
        .hit_data        (group_hit_data[0]),
        .crossing_valid  (engine_crossing_valid[4]),
        .crossing_number (group_crossing_number[0]),
        .crossing_lost   (group_crossing_lost[0]),
        .load_ready      (engine_load_ready[4]),
        .seed_valid      (engine_seed_valid[4]),
        .seed_data       (engine_seed_data[4]),
        .seed_ready      (engine_seed_ready[4]),
        .cfg_valid       (group_cfg_valid[0]),
        .cfg_write       (group_cfg_write[0]),
        .cfg_select      (engine_cfg_select[4]),
        .cfg_addr        (group_cfg_addr[0]),
        .cfg_wdata       (group_cfg_wdata[0]),
        .cfg_rdata       (engine_cfg_rdata[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8])
    );

    tsu_engine u_engine_5 (
        .clk             (clk),
        .rst_n           (engine_rst_n[5]),
        .hit_valid       (engine_hit_valid[5]),
        .hit_last        (engine_hit_last[5]),
        .hit_data        (group_hit_data[2]),
        .crossing_valid  (engine_crossing_valid[5]),
        .crossing_number (group_crossing_number[2]),
        .crossing_lost   (group_crossing_lost[2]),
        .load_ready      (engine_load_ready[5]),
        .seed_valid      (engine_seed_valid[5]),
        .seed_data       (engine_seed_data[5]),
        .seed_ready      (engine_seed_ready[5]),
        .cfg_valid       (group_cfg_valid[2]),
        .cfg_write       (group_cfg_write[2]),
        .cfg_select      (engine_cfg_select[5]),
        .cfg_addr        (group_cfg_addr[2]),
        .cfg_wdata       (group_cfg_wdata[2]),
        .cfg_rdata       (engine_cfg_rdata[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:10]),
        .scan_out        (scan_out[11:10])
    );

    tsu_engine u_engine_6 (
        .clk             (clk),
        .rst_n           (engine_rst_n[6]),
        .hit_valid       (engine_hit_valid[6]),
        .hit_last        (engine_hit_last[6]),
        .hit_data        (group_hit_data[1]),
        .crossing_valid  (engine_crossing_valid[6]),
        .crossing_number (group_crossing_number[1]),
        .crossing_lost   (group_crossing_lost[1]),
        .load_ready      (engine_load_ready[6]),
        .seed_valid      (engine_seed_valid[6]),
        .seed_data       (engine_seed_data[6]),
        .seed_ready      (engine_seed_ready[6]),
        .cfg_valid       (group_cfg_valid[1]),
        .cfg_write       (group_cfg_write[1]),
        .cfg_select      (engine_cfg_select[6]),
        .cfg_addr        (group_cfg_addr[1]),
        .cfg_wdata       (group_cfg_wdata[1]),
        .cfg_rdata       (engine_cfg_rdata[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[13:12]),
        .scan_out        (scan_out[13:12])
    );

    tsu_engine u_engine_7 (
        .clk             (clk),
        .rst_n           (engine_rst_n[7]),
        .hit_valid       (engine_hit_valid[7]),
        .hit_last        (engine_hit_last[7]),
        .hit_data        (group_hit_data[2]),
        .crossing_valid  (engine_crossing_valid[7]),
        .crossing_number (group_crossing_number[2]),
        .crossing_lost   (group_crossing_lost[2]),
        .load_ready      (engine_load_ready[7]),
        .seed_valid      (engine_seed_valid[7]),
        .seed_data       (engine_seed_data[7]),
        .seed_ready      (engine_seed_ready[7]),
        .cfg_valid       (group_cfg_valid[2]),
        .cfg_write       (group_cfg_write[2]),
        .cfg_select      (engine_cfg_select[7]),
        .cfg_addr        (group_cfg_addr[2]),
        .cfg_wdata       (group_cfg_wdata[2]),
        .cfg_rdata       (engine_cfg_rdata[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:14]),
        .scan_out        (scan_out[15:14])
    );

    // The top's own flops are stitched into the chains by the layout scripts.
    logic unused_scan_in;

    assign unused_scan_in = scan_in[16];
    assign scan_out[16] = 1'b0;

    // CROSSING TAGS
    // A word's tag is its crossing index modulo 512: the closing words that its engine has sent since
    // the core reset, then the engine number. The seed port does not carry it.
    logic [7:0][5:0] engine_closed;
    logic [7:0][8:0] engine_seed_tag;

    for (genvar e = 0; e < 8; e++) begin : g_tag
        always_ff @(posedge clk) begin
            if (rst) begin
                engine_closed[e] <= '0;
            end else if (engine_seed_valid[e] && engine_seed_data[e][8]) begin
                engine_closed[e] <= engine_closed[e] + 1'b1;
            end
        end

        assign engine_seed_tag[e] = {engine_closed[e], 3'(e)};
    end

    // SEED MERGE TREE
    // The pairs (0,4), (2,6), (1,5) and (3,7) follow the engine columns. No node keeps crossing
    // order, so the words of different crossings may interleave at seed_data.
    logic [3:0]       leaf_valid;
    logic [3:0][79:0] leaf_data;
    logic [3:0][8:0]  leaf_tag;
    logic [3:0]       leaf_ready;
    logic [1:0]       half_valid;
    logic [1:0][79:0] half_data;
    logic [1:0][8:0]  half_tag;
    logic [1:0]       half_ready;

    tsu_merge_node u_merge_0_4 (
        .clk       (clk),
        .rst       (rst),
        .a_valid   (engine_seed_valid[0]),
        .a_data    (engine_seed_data[0]),
        .a_tag     (engine_seed_tag[0]),
        .a_ready   (engine_seed_ready[0]),
        .b_valid   (engine_seed_valid[4]),
        .b_data    (engine_seed_data[4]),
        .b_tag     (engine_seed_tag[4]),
        .b_ready   (engine_seed_ready[4]),
        .out_valid (leaf_valid[0]),
        .out_data  (leaf_data[0]),
        .out_tag   (leaf_tag[0]),
        .out_ready (leaf_ready[0])
    );

    tsu_merge_node u_merge_2_6 (
        .clk       (clk),
        .rst       (rst),
        .a_valid   (engine_seed_valid[2]),
        .a_data    (engine_seed_data[2]),
        .a_tag     (engine_seed_tag[2]),
        .a_ready   (engine_seed_ready[2]),
        .b_valid   (engine_seed_valid[6]),
        .b_data    (engine_seed_data[6]),
        .b_tag     (engine_seed_tag[6]),
        .b_ready   (engine_seed_ready[6]),
        .out_valid (leaf_valid[1]),
        .out_data  (leaf_data[1]),
        .out_tag   (leaf_tag[1]),
        .out_ready (leaf_ready[1])
    );

    tsu_merge_node u_merge_1_5 (
        .clk       (clk),
        .rst       (rst),
        .a_valid   (engine_seed_valid[1]),
        .a_data    (engine_seed_data[1]),
        .a_tag     (engine_seed_tag[1]),
        .a_ready   (engine_seed_ready[1]),
        .b_valid   (engine_seed_valid[5]),
        .b_data    (engine_seed_data[5]),
        .b_tag     (engine_seed_tag[5]),
        .b_ready   (engine_seed_ready[5]),
        .out_valid (leaf_valid[2]),
        .out_data  (leaf_data[2]),
        .out_tag   (leaf_tag[2]),
        .out_ready (leaf_ready[2])
    );

    tsu_merge_node u_merge_3_7 (
        .clk       (clk),
        .rst       (rst),
        .a_valid   (engine_seed_valid[3]),
        .a_data    (engine_seed_data[3]),
        .a_tag     (engine_seed_tag[3]),
        .a_ready   (engine_seed_ready[3]),
        .b_valid   (engine_seed_valid[7]),
        .b_data    (engine_seed_data[7]),
        .b_tag     (engine_seed_tag[7]),
        .b_ready   (engine_seed_ready[7]),
        .out_valid (leaf_valid[3]),
        .out_data  (leaf_data[3]),
        .out_tag   (leaf_tag[3]),
        .out_ready (leaf_ready[3])
    );

    tsu_merge_node u_merge_even (
        .clk       (clk),
        .rst       (rst),
        .a_valid   (leaf_valid[0]),
        .a_data    (leaf_data[0]),
        .a_tag     (leaf_tag[0]),
        .a_ready   (leaf_ready[0]),
        .b_valid   (leaf_valid[1]),
        .b_data    (leaf_data[1]),
        .b_tag     (leaf_tag[1]),
        .b_ready   (leaf_ready[1]),
        .out_valid (half_valid[0]),
        .out_data  (half_data[0]),
        .out_tag   (half_tag[0]),
        .out_ready (half_ready[0])
    );

    tsu_merge_node u_merge_odd (
        .clk       (clk),
        .rst       (rst),
        .a_valid   (leaf_valid[2]),
        .a_data    (leaf_data[2]),
        .a_tag     (leaf_tag[2]),
        .a_ready   (leaf_ready[2]),
        .b_valid   (leaf_valid[3]),
        .b_data    (leaf_data[3]),
        .b_tag     (leaf_tag[3]),
        .b_ready   (leaf_ready[3]),
        .out_valid (half_valid[1]),
        .out_data  (half_data[1]),
        .out_tag   (half_tag[1]),
        .out_ready (half_ready[1])
    );

    tsu_merge_node #(
        .ROOT (1'b1)
    ) u_merge_root (
        .clk       (clk),
        .rst       (rst),
        .a_valid   (half_valid[0]),
        .a_data    (half_data[0]),
        .a_tag     (half_tag[0]),
        .a_ready   (half_ready[0]),
        .b_valid   (half_valid[1]),
        .b_data    (half_data[1]),
        .b_tag     (half_tag[1]),
        .b_ready   (half_ready[1]),
        .out_valid (seed_valid),
        .out_data  (seed_data),
        .out_tag   (),
        .out_ready (seed_ready)
    );

endmodule
