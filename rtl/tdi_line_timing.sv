// Line strobe check and line start broadcast to the four slices.
module tdi_line_timing #(
  parameter int HEADER_DELAY       = 2,  // beat on samp to hdr_valid at the slice
  parameter int LINE_START_LATENCY = 7   // line_strobe to line_start at the slice
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            line_strobe,
  input  logic            header_valid,   // hdr_valid of slice 0
  input  logic            sample_valid,   // cal_req_valid of slice 0, a sample beat
  output logic [3:0]      line_start,
  output logic [3:0][4:0] line_index,
  output logic            line_error
);

  localparam int SLICES           = 4;
  localparam int MINIMUM_LEAD     = 8;
  localparam int BROADCAST_STAGES = LINE_START_LATENCY - HEADER_DELAY - 1;

  logic [HEADER_DELAY:0] strobe_delay;
  logic                  header_seen;
  logic                  sample_seen;
  logic                  in_group;
  logic                  group_start;
  logic                  strobe_aligned;

  logic       pending;
  logic [3:0] lead;                      // cycles since the pending strobe, held at 8
  logic [4:0] line_count;
  logic       lead_met;
  logic       taken;
  logic       still_pending;
  logic       accept;

  logic [5:0] launch;
  logic [5:0] hop [BROADCAST_STAGES-1];

  // INPUT REGISTERS
  // The strobe is delayed by the header's own delay, so both are compared in
  // the cycles in which they were on the pins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_delay <= '0;
      header_seen  <= 1'b0;
      sample_seen  <= 1'b0;
    end else begin
      strobe_delay <= {strobe_delay[HEADER_DELAY-1:0], line_strobe};
      header_seen  <= header_valid;
      sample_seen  <= sample_valid;
    end
  end

  assign strobe_aligned = strobe_delay[HEADER_DELAY];

  // HEADER GROUPS
  // Only the first beat of a group can take a pending start, as in the slices. A later beat
  // of a group that began before the strobe's lead was met leaves the start pending.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_group <= 1'b0;
    end else if (header_seen) begin
      in_group <= 1'b1;
    end else if (sample_seen) begin
      in_group <= 1'b0;
    end
  end

  assign group_start = header_seen & ~in_group;

  // PENDING LINE START
  // A group start takes the pending start before a strobe of the same cycle is
  // checked, as the slices see it.
  assign lead_met      = lead >= 4'(MINIMUM_LEAD);
  assign taken         = pending & group_start & lead_met;
  assign still_pending = pending & ~taken;
  assign accept        = strobe_aligned & ~still_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending    <= 1'b0;
      lead       <= '0;
      line_count <= '0;
      line_error <= 1'b0;
    end else begin
      line_error <= strobe_aligned & still_pending;

      if (accept) begin
        pending    <= 1'b1;
        lead       <= 4'd1;
        line_count <= line_count + 5'd1;
      end else begin
        pending <= still_pending;
        if (!lead_met) begin
          lead <= lead + 4'd1;
        end
      end
    end
  end

  // BROADCAST
  // One register per slice along the band. Nearer slices add local stages so
  // that all four see line_start in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch <= '0;
    end else begin
      launch <= {accept, line_count};
    end
  end

  always_ff @(posedge clk) begin
    hop[0] <= launch;
    for (int i = 1; i < BROADCAST_STAGES - 1; i++) begin
      hop[i] <= hop[i-1];
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [5:0] tap;
    logic [5:0] equalized;

    if (k == 0) begin : g_launch
      assign tap = launch;
    end else begin : g_hop
      assign tap = hop[k-1];
    end

    tdi_delay_line #(
      .WIDTH (6),
      .DEPTH (BROADCAST_STAGES - 1 - k)
    ) u_equalize (
      .clk      (clk),
      .data_in  (tap),
      .data_out (equalized)
    );

    assign line_start[k] = equalized[5];
    assign line_index[k] = equalized[4:0];
  end

endmodule
