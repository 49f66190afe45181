// Core half of the register bridge: decodes each access for the engines or the distributor counters.
module tsu_config_master (
    input  logic        clk,
    input  logic        rst,
    input  logic        bridge_req,       // fabric domain
    input  logic [9:0]  bridge_addr,      // fabric domain, held during the request
    input  logic        bridge_write,
    input  logic [31:0] bridge_wdata,
    output logic        bridge_ack,
    output logic [31:0] bridge_rdata,
    output logic        cfg_valid,
    output logic        cfg_write,
    output logic [7:0]  cfg_select,
    output logic [9:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic [31:0] cfg_rdata,
    output logic        count_read_valid,
    output logic [3:0]  count_read_index,
    input  logic [31:0] count_rdata
);

    // Read data is taken a fixed time after launch: center and group stages, three engine cycles,
    // then the group and center return registers.
    localparam int CAPTURE = 7;

    logic req;

    tsu_sync u_req_sync (
        .clk (clk),
        .d   (bridge_req),
        .q   (req)
    );

    // HANDSHAKE
    // After a core reset a request is taken only once req has been seen low, so that a request
    // left over from before the reset is never executed.
    logic                 armed;
    logic                 busy;
    logic                 accept;
    logic [CAPTURE:0]     progress;
    logic [3:0]           region;

    assign accept = armed & req & ~bridge_ack & ~busy;
    assign region = bridge_addr[9:6];

    always_ff @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
            busy <= 1'b0;
            bridge_ack <= 1'b0;
            progress <= '0;
            cfg_valid <= 1'b0;
            count_read_valid <= 1'b0;
        end else begin
            if (!req) begin
                armed <= 1'b1;
            end
            progress <= {progress[CAPTURE-1:0], accept};
            cfg_valid <= accept & ((region == 4'h1) | (region == 4'h2));
            if (accept) begin
                busy <= 1'b1;
                count_read_valid <= region == 4'h3;
            end else if (progress[CAPTURE]) begin
                busy <= 1'b0;
                count_read_valid <= 1'b0;
            end
            if (progress[CAPTURE]) begin
                bridge_ack <= 1'b1;
            end else if (!req) begin
                bridge_ack <= 1'b0;
            end
        end
    end

    // LAUNCH
    always_ff @(posedge clk) begin
        if (accept) begin
            cfg_write <= bridge_write;
            cfg_addr <= bridge_addr;
            cfg_wdata <= bridge_wdata;
            count_read_index <= bridge_addr[3:0];
            if (region == 4'h1 && !bridge_write) begin
                cfg_select <= 8'h01;
            end else if (region == 4'h2) begin
                cfg_select <= 8'h01 << bridge_addr[5:3];
            end else begin
                cfg_select <= 8'h00;
            end
        end
    end

    // Held for the fabric side until the next access, and not reset.
    always_ff @(posedge clk) begin
        if (progress[CAPTURE]) begin
            bridge_rdata <= cfg_rdata | count_rdata;
        end
    end

endmodule
