// Column pipeline of the sum ports and its word comparators.
module tdi_forward
  import tdi_pkg::*;
(
  input  logic                   clk,
  input  logic [COLUMN_BITS-1:0] column,

  output logic                   read_select,
  output logic                   half,
  output logic [COLUMN_BITS-1:0] sum_column,
  output logic [4:1]             word_match
);

  // COLUMN OF EACH STAGE
  logic [COLUMN_BITS-1:0] issue_column;
  logic [COLUMN_BITS-1:0] read_column;
  logic [COLUMN_BITS-1:0] add_column;
  logic [COLUMN_BITS-1:1] write_column;
  logic [COLUMN_BITS-1:1] written_column;

  always_ff @(posedge clk) begin
    issue_column   <= column;
    read_column    <= issue_column;
    add_column     <= read_column;
    sum_column     <= add_column;
    write_column   <= sum_column[COLUMN_BITS-1:1];
    written_column <= write_column;
  end

  // WORD COMPARE
  // The word is column bits 8 to 1. Bit 8 selects the macro and must take part.
  assign word_match[1] = read_column[COLUMN_BITS-1:1] == add_column[COLUMN_BITS-1:1];
  assign word_match[2] = read_column[COLUMN_BITS-1:1] == sum_column[COLUMN_BITS-1:1];
  assign word_match[3] = read_column[COLUMN_BITS-1:1] == write_column;
  assign word_match[4] = read_column[COLUMN_BITS-1:1] == written_column;

  assign read_select = read_column[COLUMN_BITS-1];
  assign half        = add_column[0];

endmodule
