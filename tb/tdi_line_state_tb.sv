`timescale 1ns/1ps

module tdi_line_state_tb;
  import tdi_pkg::*;
  import tdi_bench_pkg::*;

  localparam int DATA_BITS     = SAMPLE_BITS * LANES;
  localparam int RESET_CYCLES  = 30;        // of each clock, above the minimum of 24
  localparam int SETTLE_CYCLES = 24;        // idle cycles after a release
  localparam int RELEASE_CYCLES = 6;        // strobes and beats before this cycle are ignored
  localparam int MINIMUM_LEAD  = 8;         // strobe to first header beat, and packet to line
  localparam int SHORT_BEATS   = 7;         // sample beats of a short line
  localparam int SHORT_PIXELS  = 4 * ((LANES == 32) ? SHORT_BEATS : SHORT_BEATS / 2);
  localparam int CLEAR_LAG     = 16;        // CONTROL header beat to the status bit low
  localparam int MAX_ERRORS    = 200;
  localparam int SHOWN_LINES   = 12;        // wrong lines reported one by one in each phase

  // CLOCKS
  logic    clk_core;
  logic    clk_link;
  realtime core_period;
  realtime link_period;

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
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;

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

  // RUN STATE
  string  test_name;
  int     error_count;
  longint core_cycle;
  bit     model_on;
  longint pixels_checked;
  longint words_checked;

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  task automatic fail(string message);
    error_count++;
    $display("BENCH ERROR %s cycle %0d: %s", test_name, core_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // CLOCK GENERATION
  initial begin
    clk_core = 1'b0;
    wait (core_period > 0.0);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_link = 1'b0;
    wait (link_period > 0.0);
    forever begin
      #(link_period / 2.0);
      clk_link = ~clk_link;
    end
  end

  // STIMULUS
  // The four buses carry the same beats. A whole phase is scheduled at once, so that strobes can be
  // placed at any cycle before a header beat.
  typedef struct packed {
    logic                 strobe;
    logic                 valid;
    logic                 hdr;
    logic                 block;
    logic [8:0]           column;
    logic [DATA_BITS-1:0] data;
  } beat_t;

  beat_t schedule[$];
  beat_t driven_beat;
  int    sensor_line;                      // lines scheduled since the last reset
  int    sample_limit;

  function automatic logic [9:0] sample_value(int line, int column, int stage);
    return 10'(mix(unsigned'(line), unsigned'(column), unsigned'(stage), 32'd7) % unsigned'(sample_limit + 1));
  endfunction

  // Beat k of a line: column k at 32 lanes, both blocks of column k / 2 at 16 lanes.
  function automatic beat_t sample_beat_of(int k);
    beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.column = 9'((LANES == 32) ? k : k / 2);
    beat.block = (LANES == 32) ? 1'b0 : k[0];
    for (int lane = 0; lane < LANES; lane++)
      beat.data[SAMPLE_BITS * lane +: SAMPLE_BITS] =
        sample_value(sensor_line, int'(beat.column), lane + ((LANES == 32) ? 0 : LANES * int'(beat.block)));
    return beat;
  endfunction

  function automatic beat_t header_beat_of(logic [79:0] packet);
    beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.hdr = 1'b1;
    beat.data[79:0] = packet;
    return beat;
  endfunction

  // Appends a line of `cycles` cycles from its first header beat: a header group whose first beat
  // carries `packet` and the others NOP, its sample beats, then idle cycles. The line's strobe goes
  // `lead` cycles ahead of the first header beat (none for 0). Returns the first header beat's place.
  function automatic int add_line(logic [79:0] packet, int headers, int beats, int cycles, int lead);
    int header_place;
    header_place = schedule.size();
    if (lead > header_place)
      $fatal(1, "a strobe lead of %0d before the start of the schedule", lead);
    if (lead > 0)
      schedule[header_place - lead].strobe = 1'b1;
    for (int h = 0; h < headers; h++)
      schedule.push_back(header_beat_of((h == 0) ? packet : nop_packet()));
    for (int k = 0; k < beats; k++)
      schedule.push_back(sample_beat_of(k));
    while (schedule.size() < header_place + cycles)
      schedule.push_back(beat_t'(0));
    sensor_line++;
    return header_place;
  endfunction

  function automatic logic [63:0] plain_word();
    return {2{5'd0, 1'b0, 10'd0, 16'h0100}};      // gain 1.0, no dark offset, not masked
  endfunction

  task automatic add_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      schedule.push_back(beat_t'(0));
  endtask

  // REFERENCE MODEL
  logic [15:0] long_field  [COLUMNS][32];
  bit          long_known  [COLUMNS][32];
  logic [15:0] short_field [COLUMNS][4];
  bit          short_known [COLUMNS][4];
  logic [63:0] cal_word  [256];
  bit          cal_known [256];
  logic [71:0] cal_queue [$];
  logic [71:0] cal_pipe  [2];
  bit          cal_pipe_valid [2];

  typedef struct packed {
    logic [63:0] cycle;
    logic [79:0] packet;
  } arrival_t;

  arrival_t  arrivals[$];                  // knee and curve packets not yet 8 cycles old
  knee_set_t knees_due;
  curve_t    curve_due;
  knee_set_t knees_line;
  curve_t    curve_line;

  longint release_cycle;                   // first cycle with rst_core_n sampled high
  bit     pending;
  longint pending_cycle;
  bit     in_group;
  bit     line_open;
  int     accepted;
  int     line_number;
  longint line_cycle;
  int     visits [COLUMNS][2];
  int     line_cycles [int];               // first header beat to the next, by line number

  longint strobe_events[$];                // second strobes, by cycle
  longint clear_events[$];                 // CONTROL packets that clear the line bit

  task automatic model_reset();
    pending = 0;
    in_group = 0;
    line_open = 0;
    accepted = 0;
    knees_due = default_knees();
    curve_due = default_curve();
    knees_line = default_knees();
    curve_line = default_curve();
    arrivals.delete();
    cal_queue.delete();
    cal_pipe_valid[0] = 0;
    cal_pipe_valid[1] = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int s = 0; s < 32; s++)
        long_known[c][s] = 0;
      for (int s = 0; s < 4; s++)
        short_known[c][s] = 0;
    end
    line_cycles.delete();
  endtask

  task automatic calibration_cycle(beat_t beat);
    if (!(beat.valid && !beat.hdr) && cal_queue.size() > 0) begin
      logic [71:0] entry;
      entry = cal_queue.pop_front();
      cal_word[entry[71:64]] = entry[63:0];
      cal_known[entry[71:64]] = 1;
    end
    if (cal_pipe_valid[1])
      cal_queue.push_back(cal_pipe[1]);
    if (cal_queue.size() > 3)
      fail($sformatf("the calibration queue model holds %0d packets", cal_queue.size()));
    cal_pipe[1] = cal_pipe[0];
    cal_pipe_valid[1] = cal_pipe_valid[0];
    cal_pipe_valid[0] = beat.valid && beat.hdr && beat.data[79:76] == OP_CAL;
    cal_pipe[0] = {beat.data[75:68], beat.data[63:0]};
  endtask

  task automatic apply_packet(logic [79:0] packet);
    case (packet[79:76])
      OP_KNEE: begin
        knees_due.k1 = packet[14:0];
        knees_due.k2 = packet[30:16];
        knees_due.recip = packet[48:32];
      end
      OP_CURVE: begin
        curve_due.x[packet[2:0]] = packet[27:8];
        curve_due.base[packet[2:0]] = packet[43:32];
        curve_due.slope[packet[2:0]] = packet[63:48];
      end
      default: ;
    endcase
  endtask

  task automatic age_packets();
    while (arrivals.size() > 0 && longint'(arrivals[0].cycle) <= core_cycle - MINIMUM_LEAD) begin
      apply_packet(arrivals[0].packet);
      void'(arrivals.pop_front());
    end
  endtask

  // A missing column leaves the slots of its missing stages stale.
  task automatic close_line();
    int index;
    if (!line_open)
      return;
    line_open = 0;
    index = line_number % 32;
    for (int c = 0; c < COLUMNS; c++)
      for (int b = 0; b < BLOCKS; b++)
        if (visits[c][b] == 0)
          for (int lane = 0; lane < LANES; lane++) begin
            int stage;
            stage = lane + LANES * b;
            if (stage < LONG_STAGES)
              long_known[c][(index - stage) & 31] = 0;
            else
              short_known[c][(index - stage) & 3] = 0;
          end
    close_output_line();
  endtask

  task automatic model_header(beat_t beat);
    if (!in_group) begin
      if (line_open)
        line_cycles[line_number] = int'(core_cycle - line_cycle);
      close_line();
      in_group = 1;
      if (!pending)
        fail("stimulus: a header group with no pending line start");
      else if (core_cycle - pending_cycle < MINIMUM_LEAD)
        fail("stimulus: a header group less than 8 cycles after its strobe");
      else begin
        pending = 0;
        line_open = 1;
        line_number = accepted;
        accepted++;
        line_cycle = core_cycle;
        for (int c = 0; c < COLUMNS; c++) begin
          visits[c][0] = 0;
          visits[c][1] = 0;
        end
        foreach (arrivals[i])
          fail($sformatf("stimulus: a knee or curve packet %0d cycles before line %0d",
                         core_cycle - longint'(arrivals[i].cycle), line_number));
        knees_line = knees_due;
        curve_line = curve_due;
      end
    end
    if (beat.data[79:76] == OP_KNEE || beat.data[79:76] == OP_CURVE)
      arrivals.push_back({64'(core_cycle), beat.data[79:0]});
    if (beat.data[79:76] == OP_CONTROL && beat.data[0])
      clear_events.push_back(core_cycle);
  endtask

  task automatic model_sample(beat_t beat);
    int c;
    int index;
    bit completes;
    in_group = 0;
    if (!line_open)
      return;
    c = int'(beat.column);
    if (LANES == 32 && beat.block)
      return;
    visits[c][beat.block]++;
    index = line_number % 32;
    for (int lane = 0; lane < LANES; lane++) begin
      int stage;
      logic [9:0] sample;
      stage = lane + ((LANES == 32) ? 0 : LANES * int'(beat.block));
      sample = beat.data[SAMPLE_BITS * lane +: SAMPLE_BITS];
      if (stage < LONG_STAGES) begin
        int slot;
        slot = (index - stage) & 31;
        long_field[c][slot] = add_sample(long_field[c][slot], sample, stage == 0);
        if (stage == 0)
          long_known[c][slot] = 1;
      end else begin
        int slot;
        slot = (index - stage) & 3;
        short_field[c][slot] = add_sample(short_field[c][slot], sample, stage == LONG_STAGES);
        if (stage == LONG_STAGES)
          short_known[c][slot] = 1;
      end
    end
    completes = (LANES == 32) || beat.block;
    if (completes && line_number >= 31) begin
      int long_slot;
      int short_slot;
      logic [31:0] calibration;
      logic [11:0] value;
      bit known;
      long_slot = (index + 1) & 31;
      short_slot = (index + 1) & 3;
      calibration = c[0] ? cal_word[c / 2][63:32] : cal_word[c / 2][31:0];
      value = pixel(long_field[c][long_slot], short_field[c][short_slot], calibration, knees_line, curve_line);
      known = long_known[c][long_slot] && short_known[c][short_slot] && cal_known[c / 2];
      push_group(value, known);
    end
  endtask

  task automatic model_cycle(beat_t beat);
    if (core_cycle - release_cycle < RELEASE_CYCLES) begin
      if (beat.valid || beat.strobe)
        fail("stimulus: a beat or strobe before cycle 6 after the release");
      return;
    end
    calibration_cycle(beat);
    age_packets();
    if (beat.valid && beat.hdr)
      model_header(beat);
    else if (beat.valid)
      model_sample(beat);
    if (beat.strobe) begin
      if (pending)
        strobe_events.push_back(core_cycle);
      else begin
        pending = 1;
        pending_cycle = core_cycle;
      end
    end
  endtask

  // EXPECTED PIXEL STREAM
  typedef struct packed {
    logic [95:0] data;
    logic [95:0] mask;
    logic        sol;
    logic        padded;
    logic [31:0] line;
    logic [31:0] word;
    logic [63:0] deadline;
  } word_t;

  word_t       expected[$];
  bit          output_open;
  int          output_line;
  int          output_word;
  bit          half_valid;
  logic [47:0] half_data;
  logic [47:0] half_mask;
  int          line_wrong [int];           // mismatched words, by line number
  int          line_checked [int];         // words compared, by line number
  int          line_pixels [int];          // known pixels compared, by line number

  task automatic push_word(logic [95:0] data, logic [95:0] mask, bit padded, longint deadline);
    word_t word;
    word.data = data;
    word.mask = mask;
    word.sol = (output_word == 0);
    word.padded = padded;
    word.line = 32'(output_line);
    word.word = 32'(output_word);
    word.deadline = 64'(deadline);
    output_word++;
    expected.push_back(word);
  endtask

  task automatic push_group(logic [11:0] value, bit known);
    logic [47:0] group;
    logic [47:0] mask;
    group = {4{value}};
    mask = known ? {48{1'b1}} : 48'd0;
    if (!output_open) begin
      output_open = 1;
      output_line = line_number;
      output_word = 0;
      half_valid = 0;
    end
    if (!half_valid) begin
      half_valid = 1;
      half_data = group;
      half_mask = mask;
      return;
    end
    half_valid = 0;
    push_word({group, half_data}, {mask, half_mask}, 0,
              now_ps() + longint'(40.0 * core_period / 1ps + 6.0 * link_period / 1ps));
  endtask

  // The last word of an odd line leaves when the next output line starts.
  task automatic close_output_line();
    if (!output_open)
      return;
    if (half_valid)
      push_word({48'd0, half_data}, {{48{1'b1}}, half_mask}, 1, 64'h7FFF_FFFF_FFFF_FFFF);
    half_valid = 0;
    output_open = 0;
  endtask

  // DRIVER AND MODEL CLOCK
  bit     status_history [longint];
  bit     status_before;
  longint status_rises[$];

  always @(posedge clk_core) begin
    core_cycle++;
    if (model_on) begin
      model_cycle(driven_beat);
      status_history[core_cycle] = status_line_error;
      if (status_line_error && !status_before)
        status_rises.push_back(core_cycle);
      status_before = status_line_error;
    end

    if (schedule.size() > 0)
      driven_beat = schedule.pop_front();
    else
      driven_beat = beat_t'(0);
    line_strobe <= driven_beat.strobe;
    for (int k = 0; k < 4; k++) begin
      samp_valid[k] <= driven_beat.valid;
      samp_hdr[k] <= driven_beat.hdr;
      samp_block[k] <= driven_beat.block;
      samp_column[k] <= driven_beat.column;
      samp_data[k] <= driven_beat.data;
    end
  end

  // LINK CHECKER
  task automatic receive_word(logic [95:0] data, logic sol);
    word_t word;
    longint appeared;
    int line;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected word sol %b data %h", sol, data));
      return;
    end
    word = expected.pop_front();
    line = int'(word.line);
    appeared = now_ps() - longint'(link_period / 1ps);
    line_checked[line] = line_checked.exists(line) ? line_checked[line] + 1 : 1;
    if (!line_pixels.exists(line))
      line_pixels[line] = 0;
    for (int p = 0; p < (word.padded ? 4 : 8); p++)
      if (word.mask[12 * p +: 12] == 12'hFFF)
        line_pixels[line]++;
    words_checked++;
    if (sol != word.sol || (data & word.mask) != (word.data & word.mask)) begin
      int field;
      field = 0;
      for (int p = 7; p >= 0; p--)
        if ((data[12 * p +: 12] & word.mask[12 * p +: 12]) != (word.data[12 * p +: 12] & word.mask[12 * p +: 12]))
          field = p;
      if (!line_wrong.exists(line)) begin
        line_wrong[line] = 0;
        if (line_wrong.size() > SHOWN_LINES)
          error_count++;
        else if (sol != word.sol)
          fail($sformatf("line %0d of %0d cycles, word %0d: sol %b where %b is expected",
                         line, line_cycles.exists(line) ? line_cycles[line] : 0, word.word, sol, word.sol));
        else
          fail($sformatf("line %0d of %0d cycles, word %0d: pixel %0d where %0d is expected",
                         line, line_cycles.exists(line) ? line_cycles[line] : 0, word.word,
                         data[12 * field +: 12], word.data[12 * field +: 12]));
      end
      line_wrong[line]++;
      return;
    end
    if (appeared > longint'(word.deadline))
      fail($sformatf("line %0d word %0d late by %0d ps", line, word.word, appeared - longint'(word.deadline)));
    for (int p = 0; p < (word.padded ? 4 : 8); p++)
      if (word.mask[12 * p +: 12] == 12'hFFF)
        pixels_checked++;
  endtask

  always @(posedge clk_link) begin
    if (model_on && rst_link_n) begin
      if (pix_valid)
        receive_word(pix_data, pix_sol);
      if (expected.size() > 0 && !expected[0].padded
          && now_ps() - longint'(link_period / 1ps) > longint'(expected[0].deadline)) begin
        fail($sformatf("line %0d word %0d not delivered by its deadline", expected[0].line, expected[0].word));
        void'(expected.pop_front());
      end
    end
  end

  // RESETS AND PHASES
  task automatic reset_both();
    model_on = 0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    schedule.delete();
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_link);
    join
    model_reset();
    expected.delete();
    output_open = 0;
    sensor_line = 0;
    status_before = 0;
    #(link_period * 0.3);
    rst_link_n = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    release_cycle = core_cycle + 1;
    model_on = 1;
    add_idle(SETTLE_CYCLES);
  endtask

  // Runs the schedule out, then waits for every word but the last line's padded one.
  task automatic drain();
    int waited;
    while (schedule.size() > 0)
      @(posedge clk_core);
    waited = 0;
    while (waited < 400 && (expected.size() > 1 || (expected.size() == 1 && !expected[0].padded))) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (40) @(posedge clk_core);
    foreach (expected[i])
      if (!expected[i].padded) begin
        fail($sformatf("line %0d word %0d never delivered", expected[i].line, expected[i].word));
        break;
      end
  endtask

  task automatic report_wrong_lines();
    if (line_wrong.size() > SHOWN_LINES)
      $display("BENCH ERROR %s: %0d wrong lines in all, of %0d checked", test_name, line_wrong.size(), line_checked.size());
  endtask

  // STATUS CHECK
  // Every second strobe must raise status_line_error at one latency, that of the run's first, and
  // nothing else may raise it. The tests clear the bit between events.
  int line_error_latency;

  task automatic check_line_status();
    foreach (strobe_events[i]) begin
      longint event_cycle;
      longint rise;
      event_cycle = strobe_events[i];
      rise = -1;
      foreach (status_rises[j])
        if (rise < 0 && status_rises[j] > event_cycle && status_rises[j] <= event_cycle + 64)
          rise = status_rises[j];
      if (rise < 0)
        fail($sformatf("status_line_error did not rise after the second strobe of cycle %0d", event_cycle));
      else if (line_error_latency < 0) begin
        line_error_latency = int'(rise - event_cycle);
        $display("status_line_error rose %0d cycles after the run's first second strobe", line_error_latency);
      end else if (rise - event_cycle != longint'(line_error_latency))
        fail($sformatf("status_line_error rose %0d cycles after the second strobe of cycle %0d, %0d after the first",
                       rise - event_cycle, event_cycle, line_error_latency));
    end
    foreach (status_rises[j]) begin
      bit explained;
      explained = 0;
      foreach (strobe_events[i])
        if (status_rises[j] > strobe_events[i] && status_rises[j] <= strobe_events[i] + 64)
          explained = 1;
      if (!explained)
        fail($sformatf("status_line_error rose in cycle %0d with no second strobe before it", status_rises[j]));
    end
    foreach (clear_events[i])
      if (status_history.exists(clear_events[i] + CLEAR_LAG) && status_history[clear_events[i] + CLEAR_LAG])
        fail($sformatf("status_line_error still set %0d cycles after the clear of cycle %0d", CLEAR_LAG, clear_events[i]));
    strobe_events.delete();
    status_rises.delete();
    clear_events.delete();
    status_history.delete();
  endtask

  // Every line of these tests is short, so the count check fails, and the link never stops.
  task automatic check_other_status();
    if (status_count_error !== 1'b1)
      fail("status_count_error is not set after short lines");
    if (status_fifo_overflow !== 1'b0)
      fail("status_fifo_overflow is set");
  endtask

  // KNEE SETS OF SHORT LINES
  // Each header beat carries a curve packet for segment 0 with a slope of 0 and a base that differs
  // from line to line, so that every pixel of a line is the base of the set it used. Samples stay at
  // 70 or less, so every linear value is below the default X[1] of 2048. The strobe of each line
  // comes 8 cycles ahead of its header beat, which for an 8-cycle line is the previous header beat.
  function automatic logic [11:0] base_of(int line);
    return 12'(100 + (line * 389) % 3800);
  endfunction

  task automatic test_knee_short_lines();
    int lengths [6] = '{8, 9, 10, 11, 12, 16};
    int lines_of [int];
    int wrong_of [int];
    sample_limit = 70;
    reset_both();

    // 31 lines without pixels, the first four loading calibration
    for (int line = 0; line < 31; line++) begin
      logic [79:0] packet;
      packet = (line < 4) ? cal_packet(line, plain_word()) : curve_packet(0, 20'd0, base_of(line + 1), 16'd0);
      void'(add_line(packet, 1, SHORT_BEATS, 16, MINIMUM_LEAD));
    end

    // four lines of each length, then two to close the last
    foreach (lengths[i])
      for (int n = 0; n < 4; n++)
        void'(add_line(curve_packet(0, 20'd0, base_of(sensor_line + 1), 16'd0), 1, SHORT_BEATS, lengths[i],
                       MINIMUM_LEAD));
    for (int n = 0; n < 2; n++)
      void'(add_line(curve_packet(0, 20'd0, base_of(sensor_line + 1), 16'd0), 1, SHORT_BEATS, 16, MINIMUM_LEAD));
    drain();
    check_line_status();
    check_other_status();
    report_wrong_lines();

    // wrong lines by length
    foreach (line_pixels[line])
      if (line_cycles.exists(line) && line_pixels[line] == SHORT_PIXELS) begin
        int cycles;
        cycles = line_cycles[line];
        lines_of[cycles] = lines_of.exists(cycles) ? lines_of[cycles] + 1 : 1;
        if (line_wrong.exists(line))
          wrong_of[cycles] = wrong_of.exists(cycles) ? wrong_of[cycles] + 1 : 1;
      end
    foreach (lengths[i]) begin
      int cycles;
      cycles = lengths[i];
      $display("lines of %0d cycles: %0d checked, %0d wrong", cycles, lines_of.exists(cycles) ? lines_of[cycles] : 0,
               wrong_of.exists(cycles) ? wrong_of[cycles] : 0);
      if (!lines_of.exists(cycles) || lines_of[cycles] < 4)
        fail($sformatf("fewer than four lines of %0d cycles checked", cycles));
    end
  endtask

  // KNEE SETS WITH EVERY FIELD
  // Header beats alternate between a KNEE packet and a CURVE packet for segment 0, so every field of a
  // line's set differs from the set of the line two later. Knees sit among the long sums, and the slope
  // scales every pixel. Samples stay at 70 or less, so every linear value is in segment 0 and no pixel
  // reaches 4095.
  function automatic logic [79:0] set_packet(int line);
    knee_set_t knees;
    int low;
    int span;
    if (line % 2 == 1)
      return curve_packet(0, 20'd0, 12'(100 + (line * 389) % 1000), 16'(4096 + (line * 2749) % 12288));
    low = 300 + (line * 137) % 500;
    span = 600 + (line * 211) % 300;
    knees.k1 = 15'(low);
    knees.k2 = 15'(low + span);
    knees.recip = 17'(65536 / span);
    return knee_packet(knees);
  endfunction

  // The sample beats come last, so the final one is in the cycle before the next header beat. Ahead
  // of an 8-cycle line that beat reaches the compander in the cycle that the start of the line after
  // next refills its set. At 16 lanes the lone block-0 beat goes second to last, so that the final
  // beat gives a pixel.
  function automatic void add_late_line(logic [79:0] packet, int cycles);
    int header_place;
    header_place = schedule.size();
    schedule[header_place - MINIMUM_LEAD].strobe = 1'b1;
    schedule.push_back(header_beat_of(packet));
    while (schedule.size() < header_place + cycles - SHORT_BEATS)
      schedule.push_back(beat_t'(0));
    for (int k = 0; k < SHORT_BEATS; k++) begin
      int order;
      order = k;
      if (LANES == 16 && k >= SHORT_BEATS - 2)
        order = 2 * SHORT_BEATS - 3 - k;
      schedule.push_back(sample_beat_of(order));
    end
    sensor_line++;
  endfunction

  task automatic test_knee_sets_all_fields();
    int lengths [6] = '{8, 9, 10, 11, 12, 16};
    int lines_of [int];
    int wrong_of [int];
    sample_limit = 70;
    reset_both();

    // 31 lines without pixels, the first four loading calibration
    for (int line = 0; line < 31; line++)
      add_late_line((line < 4) ? cal_packet(line, plain_word()) : set_packet(sensor_line), 16);

    // each length four times, each time before an 8-cycle line
    foreach (lengths[i])
      for (int n = 0; n < 4; n++) begin
        add_late_line(set_packet(sensor_line), lengths[i]);
        add_late_line(set_packet(sensor_line), 8);
      end
    for (int n = 0; n < 2; n++)
      add_late_line(set_packet(sensor_line), 16);
    drain();
    check_line_status();
    check_other_status();
    report_wrong_lines();

    // wrong lines ahead of an 8-cycle line, by length
    foreach (line_pixels[line])
      if (line_cycles.exists(line) && line_cycles.exists(line + 1) && line_cycles[line + 1] == 8
          && line_pixels[line] == SHORT_PIXELS) begin
        int cycles;
        cycles = line_cycles[line];
        lines_of[cycles] = lines_of.exists(cycles) ? lines_of[cycles] + 1 : 1;
        if (line_wrong.exists(line))
          wrong_of[cycles] = wrong_of.exists(cycles) ? wrong_of[cycles] + 1 : 1;
      end
    foreach (lengths[i]) begin
      int cycles;
      cycles = lengths[i];
      $display("lines of %0d cycles before an 8-cycle line: %0d checked, %0d wrong", cycles,
               lines_of.exists(cycles) ? lines_of[cycles] : 0, wrong_of.exists(cycles) ? wrong_of[cycles] : 0);
      if (!lines_of.exists(cycles) || lines_of[cycles] < 4)
        fail($sformatf("fewer than four lines of %0d cycles checked before an 8-cycle line", cycles));
    end
  endtask

  // STROBE INSIDE A LONG HEADER GROUP
  // A reference line first has a second strobe while its start is pending, and a CONTROL packet then
  // clears the bit. Line a has a header group of 20 beats and a strobe in its fifth beat, which the
  // next group takes, and a second strobe later in its sample beats. Line a + 1 has no strobe of its
  // own. A second CONTROL packet clears the bit again, and no other event may set it.
  localparam int ORDINARY_CYCLES = 20;
  localparam int ORDINARY_LEAD   = 16;

  task automatic strobe_in_group(int beats, int second_strobe);
    int first_checked;
    int header_place;
    int reference_place;
    int lines_after;
    reset_both();
    for (int line = 0; line < 30; line++)
      void'(add_line((line < 4) ? cal_packet(line, plain_word()) : nop_packet(), 1, SHORT_BEATS, ORDINARY_CYCLES,
                     ORDINARY_LEAD));

    // reference second strobe, 20 cycles after the first
    void'(add_line(nop_packet(), 1, SHORT_BEATS, 48, ORDINARY_LEAD));
    reference_place = add_line(nop_packet(), 1, SHORT_BEATS, ORDINARY_CYCLES, 40);
    schedule[reference_place - 20].strobe = 1'b1;
    for (int line = 0; line < 4; line++)
      void'(add_line((line == 1) ? control_packet(4'b0001) : nop_packet(), 1, SHORT_BEATS, ORDINARY_CYCLES,
                     ORDINARY_LEAD));

    // line a and line a + 1
    first_checked = sensor_line;
    header_place = add_line(nop_packet(), 20, beats, 20 + beats, ORDINARY_LEAD);
    schedule[header_place + 4].strobe = 1'b1;
    schedule[header_place + second_strobe].strobe = 1'b1;
    void'(add_line(nop_packet(), 1, SHORT_BEATS, ORDINARY_CYCLES, 0));

    // 36 lines after, so that every object line in flight at line a has left
    lines_after = 36;
    for (int line = 0; line < lines_after; line++)
      void'(add_line((line == 2) ? control_packet(4'b0001) : nop_packet(), 1, SHORT_BEATS, ORDINARY_CYCLES,
                     ORDINARY_LEAD));
    drain();
    check_line_status();
    check_other_status();
    report_wrong_lines();
    for (int line = first_checked; line < first_checked + 1 + lines_after; line++)
      if (!line_pixels.exists(line) || line_pixels[line] < SHORT_PIXELS)
        fail($sformatf("line %0d: fewer than %0d pixels compared", line, SHORT_PIXELS));
    $display("line a with %0d sample beats and its second strobe %0d cycles after its first header beat: lines %0d to %0d checked",
             beats, second_strobe, first_checked, first_checked + lines_after);
  endtask

  task automatic test_strobe_in_group();
    sample_limit = 1022;
    strobe_in_group(512, 300);
    line_checked.delete();
    line_pixels.delete();
    line_wrong.delete();
    strobe_in_group(30, 30);
  endtask

  // MAIN
  initial begin
    real period_ns;
    realtime limit;

    error_count = 0;
    core_cycle = 0;
    model_on = 0;
    pixels_checked = 0;
    words_checked = 0;
    line_error_latency = -1;
    output_open = 0;
    half_valid = 0;
    status_before = 0;
    sensor_line = 0;
    sample_limit = 70;
    driven_beat = '0;
    for (int p = 0; p < 256; p++) begin
      cal_known[p] = 0;
      cal_word[p] = '0;
    end
    model_reset();

    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    line_strobe = 1'b0;
    samp_valid = '0;
    samp_hdr = '0;
    samp_block = '0;
    samp_column = '0;
    samp_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "knee_short_lines";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6666;
    core_period = period_ns * 1ns;
    link_period = 1.0ns;
    $display("test %s clk_core %0.4f ns clk_link 1.0 ns lanes %0d", test_name, period_ns, LANES);

    // watchdog
    limit = 30000.0 * core_period;
    fork
      begin
        #(limit);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "knee_short_lines":     test_knee_short_lines();
      "knee_sets_all_fields": test_knee_sets_all_fields();
      "strobe_in_group":      test_strobe_in_group();
      default:                fail($sformatf("unknown test %s", test_name));
    endcase

    $display("pixels checked %0d, words checked %0d", pixels_checked, words_checked);
    if (pixels_checked == 0)
      fail("no pixel checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
