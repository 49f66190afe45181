// AHB-Lite slave on the fabric clock, with the fabric half of the register bridge.
module tsu_ahb_slave (
    input  logic        clk,
    input  logic        rst,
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
    input  logic        core_rst,        // core domain
    output logic        bridge_req,
    output logic [9:0]  bridge_addr,
    output logic        bridge_write,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_ack,      // core domain
    input  logic [31:0] bridge_rdata     // core domain, held while acknowledged
);

    localparam logic [31:0] ID_VALUE = 32'h5453_5501;

    // CROSSINGS INTO THIS DOMAIN
    logic core_rst_seen;
    logic ack;

    tsu_sync u_core_rst_sync (
        .clk (clk),
        .d   (core_rst),
        .q   (core_rst_seen)
    );

    tsu_sync u_ack_sync (
        .clk (clk),
        .d   (bridge_ack),
        .q   (ack)
    );

    // ADDRESS PHASE
    // Not reset, so that an address phase in the first cycle after fabric_rst_n rises is kept
    // until the synchronized reset ends. The age counts the cycles a phase has waited, so a phase
    // captured before fabric_rst_n fell is already three cycles old when the synchronized reset
    // acts, and hreadyout returns high at once.
    logic        phase_valid;
    logic [11:0] phase_addr;
    logic        phase_write;
    logic        phase_word;
    logic [1:0]  phase_age;

    always_ff @(posedge clk) begin
        if (hready) begin
            phase_valid <= hsel & (htrans == 2'b10 || htrans == 2'b11);
            phase_addr <= haddr;
            phase_write <= hwrite;
            phase_word <= hsize == 3'd2;
            phase_age <= '0;
        end else if (phase_age != 2'd3) begin
            phase_age <= phase_age + 1'b1;
        end
    end

    // DECODE
    logic core_down;
    logic fabric_reg;
    logic config_reg;
    logic engine_reg;
    logic lane_reg;
    logic core_reg;
    logic writable;
    logic refused;

    assign fabric_reg = (phase_addr[11:4] == 8'h00) & (phase_addr[3:2] != 2'd3);
    assign config_reg = (phase_addr[11:8] == 4'h1) & ((phase_addr[7:6] != 2'd0) | (phase_addr[5:2] <= 4'd9));
    assign engine_reg = (phase_addr[11:8] == 4'h2) & (~phase_addr[4] | (phase_addr[3:2] == 2'd0));
    assign lane_reg = (phase_addr[11:6] == 6'b0011_00) & ((phase_addr[5:4] != 2'd2) | (phase_addr[3:2] == 2'd0));
    assign core_reg = config_reg | engine_reg | lane_reg;
    assign writable = config_reg | (phase_addr[11:2] == 10'd2);
    assign refused = ~phase_word
                   | (phase_addr[1:0] != 2'd0)
                   | ~(fabric_reg | core_reg)
                   | (phase_write & ~writable)
                   | (core_reg & core_down);

    // FABRIC REGISTERS
    logic [31:0] scratch;
    logic [31:0] fabric_rdata;

    always_comb begin
        case (phase_addr[3:2])
            2'd0: fabric_rdata = ID_VALUE;
            2'd1: fabric_rdata = {31'd0, core_down};
            default: fabric_rdata = scratch;
        endcase
    end

    // TRANSFER STATE
    typedef enum logic [2:0] {
        IDLE,
        CORE,
        DONE,
        ERROR_FIRST,
        ERROR_SECOND
    } state_t;

    state_t      state;
    logic [31:0] core_rdata;
    logic        captured;       // the held registers carry this access
    logic [1:0]  captured_age;   // cycles since the capture, up to 3
    logic        capture;
    logic        request;

    // A write's request waits until its data has been held for four edges. A fabric reset that
    // fell before the capture has then passed the three-flop synchronizer and cleared the state,
    // so data driven in reset never reaches the core. A read carries no data and goes at once.
    assign capture = (state == CORE) & ~captured & ~bridge_req & ~ack;
    assign request = phase_write ? (captured & (captured_age == 2'd3) & ~bridge_req) : capture;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            bridge_req <= 1'b0;
            captured <= 1'b0;
            scratch <= '0;
        end else begin
            if (state != CORE) begin
                captured <= 1'b0;
            end else if (capture) begin
                captured <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (phase_valid && refused) begin
                        state <= ERROR_SECOND;
                    end else if (phase_valid && core_reg) begin
                        state <= CORE;
                    end else if (phase_valid && phase_write) begin
                        scratch <= hwdata;
                    end
                end
                CORE: begin
                    if (core_down) begin
                        state <= ERROR_FIRST;
                        bridge_req <= 1'b0;
                    end else if (bridge_req && ack) begin
                        state <= DONE;
                        bridge_req <= 1'b0;
                    end else if (request) begin
                        bridge_req <= 1'b1;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_SECOND;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Held for the core side from the request until the acknowledge, and not reset.
    always_ff @(posedge clk) begin
        if (capture) begin
            bridge_addr <= phase_addr[11:2];
            bridge_write <= phase_write;
            bridge_wdata <= hwdata;
            captured_age <= '0;
        end else if (captured_age != 2'd3) begin
            captured_age <= captured_age + 1'b1;
        end
        if (state == CORE && bridge_req && ack) begin
            core_rdata <= bridge_rdata;
        end
    end

    // CORE RESET AS SEEN HERE
    // Core registers stay refused until the bridge is idle again, so that a request from before
    // the core reset is never answered late.
    always_ff @(posedge clk) begin
        core_down <= core_rst_seen | (core_down & (bridge_req | ack));
    end

    // RESPONSE
    always_comb begin
        hreadyout = 1'b1;
        hresp = 1'b0;
        hrdata = '0;
        if (rst) begin
            hreadyout = ~phase_valid | (phase_age == 2'd3);
        end else begin
            case (state)
                IDLE: begin
                    if (phase_valid && refused) begin
                        hreadyout = 1'b0;
                        hresp = 1'b1;
                    end else if (phase_valid && core_reg) begin
                        hreadyout = 1'b0;
                    end else if (phase_valid && !phase_write) begin
                        hrdata = fabric_rdata;
                    end
                end
                CORE: begin
                    hreadyout = 1'b0;
                end
                DONE: begin
                    hrdata = core_rdata;
                end
                ERROR_FIRST: begin
                    hreadyout = 1'b0;
                    hresp = 1'b1;
                end
                default: begin
                    hresp = 1'b1;
                end
            endcase
        end
    end

endmodule
