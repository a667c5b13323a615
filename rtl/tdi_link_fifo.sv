// Link FIFO from clk_core to clk_link with its reset handshake.
module tdi_link_fifo (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,     // pins, seen across the domains
  input  logic        rst_link_n,
  input  logic        core_reset_n,   // write side
  input  logic        link_reset_n,   // read side
  input  logic        word_valid,
  input  logic        word_sol,
  input  logic [95:0] word_data,
  output logic        overflow,
  output logic        pix_valid,
  output logic        pix_sol,
  output logic [95:0] pix_data
);

  localparam int DEPTH        = 16;
  localparam int ADDRESS_BITS = 4;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  logic [96:0] memory [DEPTH];

  logic     link_seen_n;
  logic     link_flushing_core;
  pointer_t read_gray_core;
  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t write_next;
  pointer_t full_gray;
  logic     full;
  logic     empty_core;
  logic     link_ok;
  logic     accepting;
  logic     resync;
  logic     start;
  logic     write;

  logic     core_seen_n;
  logic     in_reset;
  logic     link_flushing;
  pointer_t write_gray_link;
  pointer_t read_binary;
  pointer_t read_gray;
  pointer_t read_next;
  logic     empty;
  logic     discard;
  logic [96:0] entry;

  // CORE SIDE
  // The other domain's reset is only observed here, through a plain synchronizer even under
  // scan, so that no reset pin reaches a register of the other clock.
  tdi_sync u_link_seen (
    .clk      (clk_core),
    .data_in  (rst_link_n),
    .data_out (link_seen_n)
  );

  tdi_sync u_flushing_sync (
    .clk      (clk_core),
    .data_in  (link_flushing),
    .data_out (link_flushing_core)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_sync
    tdi_sync u_sync (
      .clk      (clk_core),
      .data_in  (read_gray[i]),
      .data_out (read_gray_core[i])
    );
  end

  assign full_gray  = read_gray_core ^ {2'b11, {(POINTER_BITS-2){1'b0}}};
  assign full       = write_gray == full_gray;
  assign empty_core = write_gray == read_gray_core;
  assign link_ok    = link_seen_n & ~link_flushing_core;

  // After a reset of either side, writing resumes at a line start once the link
  // side runs with the FIFO drained. After an overflow it resumes at the next
  // line start that finds room.
  assign start = word_sol & link_ok & ~full & (~resync | empty_core);
  assign write = core_reset_n & word_valid & ~full & link_ok & (accepting | start);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      accepting <= 1'b0;
      resync    <= 1'b1;
      overflow  <= 1'b0;
    end else begin
      overflow <= word_valid & link_ok & ~resync & ~write;
      if (!link_ok) begin
        accepting <= 1'b0;
        resync    <= 1'b1;
      end else if (word_valid) begin
        accepting <= write;
        if (write) begin
          resync <= 1'b0;
        end
      end
    end
  end

  // The pointer is cleared only while both resets are low, so that neither
  // side ever sees the other's pointer jump.
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n && !link_seen_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray   <= to_gray(write_next);
    end
  end

  // Any word fills the free entry at the write pointer. Only an accepted word
  // moves the pointer and becomes visible to the link side.
  always_ff @(posedge clk_core) begin
    if (word_valid && !full) begin
      memory[write_binary[ADDRESS_BITS-1:0]] <= {word_sol, word_data};
    end
  end

  // LINK SIDE
  tdi_sync u_core_seen (
    .clk      (clk_link),
    .data_in  (rst_core_n),
    .data_out (core_seen_n)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_sync
    tdi_sync u_sync (
      .clk      (clk_link),
      .data_in  (write_gray[i]),
      .data_out (write_gray_link[i])
    );
  end

  assign in_reset  = ~link_reset_n | ~core_seen_n;
  assign empty     = read_gray == write_gray_link;
  assign discard   = in_reset | link_flushing;
  assign read_next = read_binary + 1'b1;
  assign entry     = memory[read_binary[ADDRESS_BITS-1:0]];

  // Flushing lasts past both resets until the FIFO is empty. The write side
  // waits for it to end.
  always_ff @(posedge clk_link) begin
    link_flushing <= in_reset | (link_flushing & ~empty);
  end

  always_ff @(posedge clk_link) begin
    if (!link_reset_n && !core_seen_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!empty) begin
      read_binary <= read_next;
      read_gray   <= to_gray(read_next);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_link) begin
    if (discard) begin
      pix_valid <= 1'b0;
      pix_sol   <= 1'b0;
      pix_data  <= '0;
    end else begin
      pix_valid <= ~empty;
      pix_sol   <= ~empty & entry[96];
      if (!empty) begin
        pix_data <= entry[95:0];
      end
    end
  end

endmodule
