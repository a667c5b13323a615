// Calibration RAM of one slice with its packet write queue.
module tdi_calibration #(
  parameter int PUSH_DELAY = 0   // decoder output to the queue's push cycle
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        request_valid,
  input  logic [7:0]  request_address,
  output logic [63:0] response_data,
  input  logic        packet_valid,
  input  logic [7:0]  packet_pair,
  input  logic [63:0] packet_word
);

  localparam int QUEUE_DEPTH = 3;   // the most that the port-cycle rule can queue

  logic        push_valid;
  logic [7:0]  push_pair;
  logic [63:0] push_word;

  logic [7:0]  queue_pair [QUEUE_DEPTH];
  logic [63:0] queue_word [QUEUE_DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        pop;
  logic        push;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // PUSH ALIGNMENT
  tdi_delay_line #(
    .WIDTH (73),
    .DEPTH (PUSH_DELAY)
  ) u_align (
    .clk      (clk),
    .data_in  ({packet_valid, packet_pair, packet_word}),
    .data_out ({push_valid, push_pair, push_word})
  );

  // WRITE QUEUE
  // A cycle without a read first writes the oldest entry. A header beat is
  // itself such a cycle, so at most three packets can ever wait.
  assign pop  = ~request_valid & (count != 3'd0);
  assign push = push_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
      if (push) begin
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      end
      count <= count - {2'b00, pop} + {2'b00, push};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_pair[tail] <= push_pair;
      queue_word[tail] <= push_word;
    end
  end

  // RAM PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= request_valid | pop;
      ram_write  <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      ram_address <= request_address;
    end else if (pop) begin
      ram_address <= queue_pair[head];
    end
  end

  // The write word follows the queue head in every cycle, so that the read
  // request only steers the address and the enables.
  always_ff @(posedge clk) begin
    ram_write_data <= queue_word[head];
  end

  tdi_ram_256x64 u_ram (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    response_data <= ram_read_data;
  end

endmodule
