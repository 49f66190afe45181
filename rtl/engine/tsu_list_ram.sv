// One layer's cluster list for one buffer, shared between loading and search.
module tsu_list_ram (
    input  logic        clk,
    input  logic        search_select_next,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [27:0] write_data,
    output logic [27:0] read_data        // zero while the loader owns the macro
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

endmodule
