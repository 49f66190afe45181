// One layer's cluster list for one buffer, shared between loading and search.
module tsu_list_ram #(
    parameter bit INDEXED = 1'b0          // keep the jump index of the list
) (
    input  logic        clk,
    input  logic        search_select_next,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [27:0] write_data,
    output logic [27:0] read_data,        // zero while the loader owns the macro
    output logic [191:0] index_position,  // first record of each 512-value phi2 bucket, zero likewise
    output logic [4:0]  index_last        // bucket of the last record written, zero likewise
);

    logic        search_select;
    logic        ram_enable;
    logic        ram_write;
    logic [5:0]  ram_address;
    logic [27:0] ram_data;

    always_ff @(posedge clk) begin
        search_select <= search_select_next;
    end

    // PORT SHARING
    // Keep the search address to one AND-OR level behind a registered select, because this
    // is the end of the merge recurrence. The read data is gated the same way.
    assign ram_address = ({6{search_select}} & read_address) | ({6{~search_select}} & write_address);
    assign ram_enable = (search_select & read_enable) | (~search_select & write_enable);
    assign ram_write = ~search_select & write_enable;

    fakeram7_64x28 u_ram (
        .rd_out  (ram_data),
        .addr_in (ram_address),
        .we_in   (ram_write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (ram_enable)
    );

    assign read_data = {28{search_select}} & ram_data;

    // JUMP INDEX
    if (INDEXED) begin : g_index
        logic [31:0][5:0] position;
        logic [4:0]       last_bucket;
        logic [4:0]       write_bucket;

        assign write_bucket = write_data[13:9];

        // Records arrive in phi2 order, so a write fills the buckets after the previous
        // record's up to its own. The write to position 0 starts the index afresh.
        always_ff @(posedge clk) begin
            if (ram_write) begin
                last_bucket <= write_bucket;
                for (int k = 0; k < 32; k++) begin
                    if (5'(k) <= write_bucket && (write_address == 6'd0 || 5'(k) > last_bucket)) begin
                        position[k] <= write_address;
                    end
                end
            end
        end

        assign index_position = {192{search_select}} & position;
        assign index_last = {5{search_select}} & last_bucket;
    end else begin : g_plain
        assign index_position = '0;
        assign index_last = '0;
    end

endmodule
