`timescale 1ns/1ps
`ifndef TDI_LANES
`define TDI_LANES 32
`endif

module tdi_xcheck_tb;

  localparam int DATA_BITS      = 10 * `TDI_LANES;
  localparam int CHAINS         = 20;
  localparam int RESET_CYCLES   = 24;   // minimum length of either reset, in cycles of each clock
  localparam int STATUS_LATENCY = 8;    // clk_core cycles from rst_core_n low to the status bits low
  localparam int LINK_LATENCY   = 4;    // clk_link cycles from a reset to the link outputs low
  localparam int IDLE_CYCLES    = 200;  // clk_core cycles judged after the release
  localparam int SHIFT_CYCLES   = 64;
  localparam int REPORT_LIMIT   = 10;
  localparam realtime CORE_PERIOD  = 0.6666;
  localparam realtime LINK_PERIOD  = 1.0;
  localparam realtime SHIFT_PERIOD = 10.0;

  // CLOCKS
  logic    clk_core = 1'b0;
  logic    clk_link = 1'b0;
  realtime core_period = CORE_PERIOD;
  realtime link_period = LINK_PERIOD;

  // DUT PORTS
  logic                      rst_core_n;
  logic                      rst_link_n;
  logic [3:0]                samp_valid;
  logic [3:0]                samp_hdr;
  logic [3:0]                samp_block;
  logic [3:0][8:0]           samp_column;
  logic [3:0][DATA_BITS-1:0] samp_data;
  logic                      line_strobe;
  logic                      pix_valid;
  logic                      pix_sol;
  logic [95:0]               pix_data;
  logic                      status_line_error;
  logic                      status_count_error;
  logic                      status_fifo_overflow;
  logic                      scan_en;
  logic                      scan_mode;
  logic [CHAINS-1:0]         scan_in;
  logic [CHAINS-1:0]         scan_out;

  heather_tdi dut (
    .clk_core             (clk_core),
    .clk_link             (clk_link),
    .rst_core_n           (rst_core_n),
    .rst_link_n           (rst_link_n),
    .samp0_valid          (samp_valid[0]),
    .samp0_hdr            (samp_hdr[0]),
    .samp0_block          (samp_block[0]),
    .samp0_column         (samp_column[0]),
    .samp0_data           (samp_data[0]),
    .samp1_valid          (samp_valid[1]),
    .samp1_hdr            (samp_hdr[1]),
    .samp1_block          (samp_block[1]),
    .samp1_column         (samp_column[1]),
    .samp1_data           (samp_data[1]),
    .samp2_valid          (samp_valid[2]),
    .samp2_hdr            (samp_hdr[2]),
    .samp2_block          (samp_block[2]),
    .samp2_column         (samp_column[2]),
    .samp2_data           (samp_data[2]),
    .samp3_valid          (samp_valid[3]),
    .samp3_hdr            (samp_hdr[3]),
    .samp3_block          (samp_block[3]),
    .samp3_column         (samp_column[3]),
    .samp3_data           (samp_data[3]),
    .line_strobe          (line_strobe),
    .pix_valid            (pix_valid),
    .pix_sol              (pix_sol),
    .pix_data             (pix_data),
    .status_line_error    (status_line_error),
    .status_count_error   (status_count_error),
    .status_fifo_overflow (status_fifo_overflow),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  always begin
    #(core_period / 2) clk_core = ~clk_core;
  end

  // The link clock starts at a random phase of the seed.
  initial begin
    #(0.001 * $urandom_range(999, 1));
    forever begin
      #(link_period / 2) clk_link = ~clk_link;
    end
  end

  // JUDGING
  // Each output is judged from the cycle in which the interface first defines it.
  bit     judge_status;       // status bits low during reset, known and low after it
  bit     judge_link;         // link outputs low during reset, control bits known and low after it
  bit     link_in_reset;
  int     failures;
  longint samples;
  string  scenario;
  string  design_name;

  function automatic void report(string signal, logic [95:0] value, string expected);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%s: %s is %0h at %0.3f ns, expected %s", scenario, signal, value, $realtime, expected);
    end
  endfunction

  function automatic void expect_low(string signal, logic [95:0] value);
    samples++;
    if ($isunknown(value)) begin
      report(signal, value, "known and low");
    end else if (value != '0) begin
      report(signal, value, "low");
    end
  endfunction

  always @(negedge clk_core) begin
    if (judge_status) begin
      expect_low("status_line_error", status_line_error);
      expect_low("status_count_error", status_count_error);
      expect_low("status_fifo_overflow", status_fifo_overflow);
    end
  end

  always @(negedge clk_link) begin
    if (judge_link) begin
      expect_low("pix_valid", pix_valid);
      expect_low("pix_sol", pix_sol);
      if (link_in_reset) begin
        expect_low("pix_data", pix_data);
      end
    end
  end

  // SEQUENCES
  task automatic idle_inputs();
    samp_valid  = '0;
    samp_hdr    = '0;
    samp_block  = '0;
    samp_column = '0;
    samp_data   = '0;
    line_strobe = 1'b0;
  endtask

  // Both resets low for their minimum length, with each output judged from its stated latency.
  task automatic reset_both();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    fork
      begin
        repeat (STATUS_LATENCY) @(posedge clk_core);
        judge_status = 1'b1;
        repeat (RESET_CYCLES - STATUS_LATENCY) @(posedge clk_core);
      end
      begin
        link_in_reset = 1'b1;
        repeat (LINK_LATENCY) @(posedge clk_link);
        judge_link = 1'b1;
        repeat (RESET_CYCLES - LINK_LATENCY) @(posedge clk_link);
      end
    join
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    link_in_reset = 1'b0;
  endtask

  // Outside scan mode a stitched scan_out shows the last flop of its chain, which need not be a reset
  // flop, so scan_out is not judged here. The scan shift check covers it.
  task automatic judge_release();
    repeat (IDLE_CYCLES) @(posedge clk_core);
  endtask

  // The exit sequence of the interface: scan_en low, then both resets low while scan_mode stays high, then
  // scan_mode low with both resets held for their minimum length.
  task automatic scan_exit();
    core_period = SHIFT_PERIOD;
    link_period = SHIFT_PERIOD;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_core);
      scan_in = 'x;
    end
    @(negedge clk_core);
    scan_en = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (8) @(negedge clk_core);
    scan_mode = 1'b0;
    scan_in   = '0;
    repeat (2) @(negedge clk_core);
    core_period = CORE_PERIOD;
    link_period = LINK_PERIOD;
    repeat (4) @(negedge clk_core);
    reset_both();
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "power_up";
    if (!$value$plusargs("design=%s", design_name)) design_name = "rtl";

    idle_inputs();
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    rst_core_n = scenario == "scan_exit";
    rst_link_n = scenario == "scan_exit";

    case (scenario)
      "power_up": reset_both();
      "scan_exit": scan_exit();
      default: begin
        $display("XCHECK FAIL %s %s: unknown scenario", design_name, scenario);
        $fatal(1, "unknown scenario %s", scenario);
      end
    endcase
    judge_release();

    if (failures == 0 && samples > 0) begin
      $display("XCHECK PASS %s %s: 0 unknown or wrong control output samples of %0d judged", design_name, scenario, samples);
    end else begin
      $display("XCHECK FAIL %s %s: %0d unknown or wrong control output samples of %0d judged", design_name, scenario,
               failures, samples);
    end
    $finish;
  end

  initial begin
    #5us;
    $display("XCHECK FAIL %s %s: watchdog at %0.1f ns", design_name, scenario, $realtime);
    $fatal(1, "watchdog");
  end

endmodule
