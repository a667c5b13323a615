// Read-modify-write sum port over two register-file macros.
module tdi_sum_port
  import tdi_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_core_n,
  input  logic                                 scan_mode,

  // STEERED ACCESS
  input  logic                                 access,
  input  logic [1:0]                           update,
  input  logic [1:0]                           first,
  input  logic [1:0][SAMPLE_BITS-1:0]          sample,
  input  logic [COLUMN_BITS-1:0]               column,

  // SHARED WORD PIPELINE
  input  logic                                 read_select,
  input  logic                                 half,
  input  logic [COLUMN_BITS-1:0]               sum_column,
  input  logic [4:1]                           word_match,

  output logic [WORD_BITS-1:0]                 sum_word
);

  localparam int MACROS     = 2;
  localparam int FULL_SCALE = (1 << SAMPLE_BITS) - 1;
  localparam int SUM_LIMIT  = (1 << SUM_BITS) - 1;

  // READ ISSUE
  logic [MACROS-1:0]               read_enable;
  logic [RF_ADDR_BITS-1:0]         read_address;
  logic [1:0]                      issue_update;
  logic [1:0]                      issue_first;
  logic [1:0][SAMPLE_BITS-1:0]     issue_sample;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_enable <= '0;
    end else begin
      read_enable[0] <= access & ~column[COLUMN_BITS-1];
      read_enable[1] <= access & column[COLUMN_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    read_address <= column[COLUMN_BITS-2:1];
    issue_update <= update;
    issue_first  <= first;
    issue_sample <= sample;
  end

  // MACROS
  logic [MACROS-1:0][WORD_BITS-1:0] macro_data;
  logic [MACROS-1:0]                write_enable;
  logic [RF_ADDR_BITS-1:0]          write_address;
  logic [WORD_BITS-1:0]             write_word;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    tdi_rf_128x64 u_rf (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .read_enable   (read_enable[m]),
      .read_address  (read_address),
      .read_data     (macro_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address),
      .write_data    (write_word)
    );
  end

  // MACRO READ CYCLE
  logic                            read_access;
  logic [1:0]                      read_update;
  logic [1:0]                      read_first;
  logic [1:0][SAMPLE_BITS-1:0]     read_sample;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_access <= 1'b0;
    end else begin
      read_access <= |read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_update <= issue_update;
    read_first  <= issue_first;
    read_sample <= issue_sample;
  end

  // FORWARD SELECT
  // Updates issued two to four cycles before this read are not yet in the macro, and the
  // oldest of them lands on the edge of the read, which the macro leaves undefined. The
  // youngest match wins. An update one cycle ahead is taken from the add loop instead.
  logic                            add_access;
  logic                            sum_access;
  logic                            write_access;
  logic                            written_access;
  logic [WORD_BITS-1:0]            written_word;
  logic                            from_sum;
  logic                            from_write;
  logic                            from_written;

  assign from_sum     = word_match[2] & sum_access;
  assign from_write   = word_match[3] & write_access;
  assign from_written = word_match[4] & written_access;

  // READ DATA AND FORWARDED WORD
  logic [WORD_BITS-1:0]            read_word;
  logic [WORD_BITS-1:0]            forward_word;
  logic                            forward_valid;
  logic                            loop_match;
  logic [1:0]                      add_update;
  logic [1:0]                      add_first;
  logic [1:0][SAMPLE_BITS-1:0]     add_sample;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      add_access    <= 1'b0;
      forward_valid <= 1'b0;
      loop_match    <= 1'b0;
    end else begin
      add_access    <= read_access;
      forward_valid <= from_sum | from_write | from_written;
      loop_match    <= word_match[1] & add_access;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= read_select ? macro_data[1] : macro_data[0];
    if (from_sum) begin
      forward_word <= sum_word;
    end else if (from_write) begin
      forward_word <= write_word;
    end else begin
      forward_word <= written_word;
    end
    add_update <= read_update;
    add_first  <= read_first;
    add_sample <= read_sample;
  end

  // FORWARDED ADD
  logic [WORD_BITS-1:0]            base_word;
  logic [WORD_BITS-1:0]            operand_word;
  logic [WORD_BITS-1:0]            next_word;

  assign base_word    = forward_valid ? forward_word : read_word;
  assign operand_word = loop_match ? sum_word : base_word;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < 2; k++) begin : g_field
      localparam int OFFSET = HALF_BITS * h + FIELD_BITS * k;

      logic [FIELD_BITS-1:0]  operand;
      logic [SAMPLE_BITS-1:0] value;
      logic                   enable;
      logic                   full;
      logic [SUM_BITS:0]      total;
      logic [SUM_BITS-1:0]    clamped;

      assign operand = operand_word[OFFSET +: FIELD_BITS];
      assign value   = add_sample[k];
      assign enable  = add_update[k] & (half == 1'(h));
      assign full    = value == SAMPLE_BITS'(FULL_SCALE);
      assign total   = {1'b0, operand[SUM_BITS-1:0]} + (SUM_BITS+1)'(value);
      assign clamped = total[SUM_BITS] ? SUM_BITS'(SUM_LIMIT) : total[SUM_BITS-1:0];

      always_comb begin
        if (!enable) begin
          next_word[OFFSET +: FIELD_BITS] = operand;
        end else if (add_first[k]) begin
          next_word[OFFSET +: FIELD_BITS] = {full, SUM_BITS'(value)};
        end else begin
          next_word[OFFSET +: FIELD_BITS] = {operand[SUM_BITS] | full, clamped};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sum_access <= 1'b0;
    end else begin
      sum_access <= add_access;
    end
  end

  always_ff @(posedge clk) begin
    sum_word <= next_word;
  end

  // WRITE ISSUE
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_enable   <= '0;
      written_access <= 1'b0;
    end else begin
      write_enable[0] <= sum_access & ~sum_column[COLUMN_BITS-1];
      write_enable[1] <= sum_access & sum_column[COLUMN_BITS-1];
      written_access  <= write_access;
    end
  end

  assign write_access = |write_enable;

  always_ff @(posedge clk) begin
    write_address <= sum_column[COLUMN_BITS-2:1];
    write_word    <= sum_word;
    written_word  <= write_word;
  end

endmodule
