// Sticky status bits of the block.
module tdi_status #(
  parameter int TRANSPORT_STAGES = 2   // event source to the status registers
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       strobe_error,
  input  logic [3:0] slice_line_error,
  input  logic [3:0] slice_count_error,
  input  logic       fifo_overflow,
  input  logic [3:0] clear,               // line, count, unused, FIFO
  output logic       status_line_error,
  output logic       status_count_error,
  output logic       status_fifo_overflow
);

  logic       strobe_error_seen;
  logic [3:0] line_error_seen;
  logic [3:0] count_error_seen;
  logic       fifo_overflow_seen;
  logic [2:0] clear_seen;                // line, count, FIFO
  logic [2:0] set;
  logic [2:0] status;

  // TRANSPORT
  tdi_delay_line #(
    .WIDTH (13),
    .DEPTH (TRANSPORT_STAGES)
  ) u_events (
    .clk      (clk),
    .data_in  ({strobe_error, slice_line_error, slice_count_error, fifo_overflow, clear[3], clear[1:0]}),
    .data_out ({strobe_error_seen, line_error_seen, count_error_seen, fifo_overflow_seen, clear_seen})
  );

  // STICKY BITS
  // A set in the cycle of a clear wins.
  assign set[0] = strobe_error_seen | (|line_error_seen);
  assign set[1] = |count_error_seen;
  assign set[2] = fifo_overflow_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status <= (status & ~clear_seen) | set;
    end
  end

  assign status_line_error    = status[0];
  assign status_count_error   = status[1];
  assign status_fifo_overflow = status[2];

endmodule
