`timescale 1ns/1ps
`ifndef TDI_LANES
`define TDI_LANES 32
`endif

module tdi_scan_shift_tb;

  localparam int DATA_BITS  = 10 * `TDI_LANES;
  localparam int CHAINS     = 20;
  localparam int LINK_CHAIN = 19;
  localparam int MARGIN     = 16;       // bits beyond a chain's length in each half of the pattern
  localparam realtime SHIFT_PERIOD = 10.0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;

  always begin
    #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
  end

  // The link clock runs at a random phase of the seed, since the two clocks are asynchronous.
  initial begin
    #(0.01 * $urandom_range(999, 1));
    forever begin
      #(SHIFT_PERIOD / 2) clk_link = ~clk_link;
    end
  end

  // DUT PORTS
  logic                      rst_core_n = 1'b1;
  logic                      rst_link_n = 1'b1;
  logic [3:0]                samp_valid = '0;
  logic [3:0]                samp_hdr = '0;
  logic [3:0]                samp_block = '0;
  logic [3:0][8:0]           samp_column = '0;
  logic [3:0][DATA_BITS-1:0] samp_data = '0;
  logic                      line_strobe = 1'b0;
  logic                      pix_valid;
  logic                      pix_sol;
  logic [95:0]               pix_data;
  logic                      status_line_error;
  logic                      status_count_error;
  logic                      status_fifo_overflow;
  logic                      scan_en = 1'b1;
  logic                      scan_mode = 1'b1;
  logic [CHAINS-1:0]         scan_in = '0;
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

  // CHAIN TABLE
  // One word a chain from the trace of the netlist: bit 31 set where the chain inverts, length below.
  logic [31:0] chain_table [CHAINS];
  int          failed_chains;
  longint      shifted_flops;

  // A walking one into zeros, then a walking zero into ones, each a chain's length plus the margin.
  function automatic logic pattern(int bit_index, int half);
    if (bit_index < half) begin
      return bit_index == 0;
    end
    return bit_index != 2 * half - 1;
  endfunction

  task automatic shift_chain(int chain);
    int   length;
    int   half;
    int   mismatches;
    int   first_mismatch;
    logic invert;
    logic expected;
    logic observed;
    logic first_observed;
    string clock_name;

    length     = chain_table[chain][30:0];
    invert     = chain_table[chain][31];
    half       = length + MARGIN;
    clock_name = chain == LINK_CHAIN ? "clk_link" : "clk_core";
    if (length == 0) begin
      failed_chains++;
      $display("chain %2d %s: FAIL, no traced path from scan_in[%0d] to scan_out[%0d]", chain, clock_name, chain,
               chain);
      return;
    end

    // The bit driven before rising edge t leaves scan_out before rising edge t + length.
    mismatches = 0;
    for (int cycle = 0; cycle < 2 * half + length; cycle++) begin
      if (chain == LINK_CHAIN) begin
        @(negedge clk_link);
      end else begin
        @(negedge clk_core);
      end
      if (cycle >= length) begin
        expected = pattern(cycle - length, half) ^ invert;
        observed = scan_out[chain];
        if (observed !== expected) begin
          if (mismatches == 0) begin
            first_mismatch = cycle - length;
            first_observed = observed;
          end
          mismatches++;
        end
      end
      scan_in[chain] = cycle < 2 * half ? pattern(cycle, half) : 1'b0;
    end

    if (mismatches == 0) begin
      shifted_flops += length;
      $display("chain %2d %s: PASS, %0d flops, %0d bits shifted intact", chain, clock_name, length, 2 * half);
    end else begin
      failed_chains++;
      $display("chain %2d %s: FAIL, %0d flops, %0d of %0d bits wrong, first is bit %0d (%b, expected %b)", chain,
               clock_name, length, mismatches, 2 * half, first_mismatch, first_observed,
               pattern(first_mismatch, half) ^ invert);
    end
  endtask

  initial begin
    string  table_path;
    longint longest;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN_SHIFT FAIL: no +chains=FILE given");
      $fatal(1, "no chain table");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 'x;
    end
    $readmemh(table_path, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $display("SCAN_SHIFT FAIL: %s has no entry for chain %0d", table_path, chain);
        $fatal(1, "short chain table");
      end
      if (chain_table[chain][30:0] > longest) longest = chain_table[chain][30:0];
    end

    fork
      begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          fork
            automatic int index = chain;
            shift_chain(index);
          join_none
        end
        wait fork;
      end
      begin
        #((3 * longest + 2 * MARGIN + 20) * SHIFT_PERIOD);
        $display("SCAN_SHIFT FAIL: watchdog at %0.1f ns", $realtime);
        $fatal(1, "watchdog");
      end
    join_any

    if (failed_chains == 0) begin
      $display("SCAN_SHIFT PASS: %0d of %0d chains shift intact, %0d flops", CHAINS, CHAINS, shifted_flops);
    end else begin
      $display("SCAN_SHIFT FAIL: %0d of %0d chains failed, %0d flops in the chains that passed", failed_chains, CHAINS,
               shifted_flops);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
