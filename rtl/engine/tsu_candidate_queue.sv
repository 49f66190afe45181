// First-in first-out queue of search candidates between two stages.
module tsu_candidate_queue #(
    parameter int WIDTH = 60,
    parameter int DEPTH = 8
) (
    input  logic                         clk,
    input  logic                         rst,
    input  logic                         push,
    input  logic [WIDTH-1:0]             push_data,
    input  logic                         pop,
    output logic                         front_valid,
    output logic [WIDTH-1:0]             front_data,
    output logic                         second_valid,
    output logic [13:0]                  second_key,     // bits 14:1 of the entry behind the front
    output logic [$clog2(DEPTH+1)-1:0]   used
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int USED_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]       slots [DEPTH];
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] second_index;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      used <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (push && !pop) begin
        used <= used + 1'b1;
      end else if (pop && !push) begin
        used <= used - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_index] <= push_data;
    end
  end

  assign front_valid = (used != '0);
  assign front_data = slots[read_index];
  assign second_index = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
  assign second_valid = (used > USED_WIDTH'(1));
  assign second_key = slots[second_index][14:1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pop || front_valid);
      assert (!push || pop || used != USED_WIDTH'(DEPTH));
    end
  end

endmodule
