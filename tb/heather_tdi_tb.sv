module heather_tdi_tb;
  import tdi_pkg::*;
  import tdi_bench_pkg::*;

  localparam int DATA_BITS   = SAMPLE_BITS * LANES;
  localparam int STATUS_LAG  = 32;          // core cycles allowed for a status event to show
  localparam int MAX_ERRORS  = 20;

  // CLOCKS
  logic    clk_core;
  logic    clk_link;
  realtime core_period;
  realtime link_period;
  bit      link_running;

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
  bit      judging;                    // outputs are judged once the first reset has acted
  longint  core_cycle;
  string   test_name;
  int      seed;
  int      error_count;
  longint  pixels_checked;
  longint  words_checked;
  longint  min_pixels;

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  task automatic fail(string message);
    error_count++;
    $display("BENCH ERROR %s cycle %0d time %0d ps: %s", test_name, core_cycle, now_ps(), message);
    if (error_count >= MAX_ERRORS) begin
      $display("pixels checked %0d, words checked %0d", pixels_checked, words_checked);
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
      clk_link = link_running ? ~clk_link : 1'b0;
    end
  end

  // STIMULUS SCHEDULE

  typedef struct packed {
    logic                      strobe;
    logic                      valid;
    logic                      hdr;
    logic                      block;
    logic [8:0]                column;
    logic [3:0][DATA_BITS-1:0] data;
  } beat_t;

  beat_t schedule[$];
  beat_t driven_beat;

  // Line plan, filled by the tests before send_line
  int          plan_headers;
  int          plan_lead;                 // strobe lead over the first header beat, 0 for none
  int          plan_extra_strobe;         // second strobe relative to the first header beat, 0 for none
  bit          plan_header_strobe;        // a strobe in the cycle of the first header beat
  int          plan_gap_percent;          // chance of idle cycles after a sample beat
  int          plan_gap_after;            // one idle cycle after this sample beat, -1 for none
  int          plan_packet_mode;
  int          plan_forced_count;
  logic [79:0] plan_forced [4][4];
  int          order_column[$];
  int          order_block[$];

  // Generator's own view of calibration and knees, to aim samples at the knees
  logic [63:0] gen_cal [4][256];
  knee_set_t   gen_knees [4];
  int          gen_line;
  int          cal_pointer [4];
  int          data_mode;
  bit          bright_pairs;              // two column pairs take 1022, see sample_value
  int          mask_percent;              // chance that a generated half is masked
  int          cal_draws;
  bit          fixed_pair [256];          // pairs that the CAL rewrite sequence skips
  localparam int LEVEL_PAIR = 200;          // columns 400 to 407 take 300 in every stage
  localparam int LONG_PAIR  = 50;           // columns 100 and 101, long stages
  localparam int SHORT_PAIR = 150;          // columns 300 and 301, every stage
  int          clip_kind [COLUMNS];       // directed samples of a clip column, see clip_sample
  localparam int CLIP_NONE  = 0;
  localparam int CLIP_BELOW = 1;          // long sum below K1
  localparam int CLIP_BLEND = 2;          // long sum between the knees
  localparam int CLIP_ABOVE = 3;          // long sum above K2
  localparam int CLIP_LONG  = 4;          // long sum saturated
  localparam int CLIP_NEAR  = 5;          // long sum above K2, short stages at 1022

  localparam int PACKETS_CAL    = 1;        // rewrite the next pair with a new value
  localparam int PACKETS_MIXED  = 2;        // CAL, KNEE, CURVE, NOP and foreign CONTROL
  localparam int PACKETS_KNEES  = 3;        // new knee set, then a curve segment in each later beat
  localparam int PACKETS_LOAD   = 4;        // pairs from load_base on, with the generator's values
  int          load_base;

  // The mask comes from the stimulus hash, so that $urandom draws as many values as before.
  function automatic logic [63:0] random_cal_half_pair();
    logic [31:0] half [2];
    cal_draws++;
    for (int h = 0; h < 2; h++) begin
      int unsigned shift;
      logic [31:0] gain;
      logic [9:0]  dark;
      shift = $urandom % 9;
      gain = (32'h80 + ($urandom & 32'h7F)) << shift;
      if (gain > 32'hFFFF)
        gain = 32'hFFFF;
      if ($urandom % 16 == 0)
        dark = 10'($urandom);
      else
        dark = 10'($urandom % 32);
      half[h] = {5'($urandom), mix(cal_draws, h, seed, 26) % 100 < mask_percent, dark, gain[15:0]};
    end
    return {half[1], half[0]};
  endfunction

  function automatic knee_set_t random_knees();
    knee_set_t knees;
    int k1;
    int k2;
    k1 = random_range(1000, 26000);
    k2 = random_range(k1 + 200, 28644);
    knees.k1 = 15'(k1);
    knees.k2 = 15'(k2);
    knees.recip = 17'(65536 / (k2 - k1) + random_range(-1, 1));
    if ($urandom % 8 == 0) begin
      knees.k1 = 15'($urandom);
      knees.k2 = 15'($urandom);
      knees.recip = 17'($urandom);
    end
    return knees;
  endfunction

  function automatic logic [79:0] random_curve_packet();
    int segment;
    logic [19:0] x;
    curve_t defaults;
    defaults = default_curve();
    segment = random_range(0, 7);
    x = defaults.x[segment] + 20'(random_range(-1000, 1000));
    if (segment == 0)
      x = 20'd0;
    if ($urandom % 8 == 0)
      x = 20'($urandom);
    return curve_packet(segment, x, 12'($urandom), 16'($urandom % 16384));
  endfunction

  function automatic logic [79:0] make_packet(int slice, int header);
    int choice;
    if (header < plan_forced_count)
      return plan_forced[slice][header];
    case (plan_packet_mode)
      PACKETS_CAL: begin
        int pair;
        do begin
          pair = cal_pointer[slice];
          cal_pointer[slice] = (pair + 37) % 256;
        end while (fixed_pair[pair]);
        gen_cal[slice][pair] = random_cal_half_pair();
        return cal_packet(pair, gen_cal[slice][pair]);
      end
      PACKETS_MIXED: begin
        choice = random_range(0, 15);
        if (choice < 8) begin
          int pair;
          pair = random_range(0, 255);
          gen_cal[slice][pair] = random_cal_half_pair();
          return cal_packet(pair, gen_cal[slice][pair]);
        end
        if (choice < 10) begin
          gen_knees[slice] = random_knees();
          return knee_packet(gen_knees[slice]);
        end
        if (choice < 12)
          return random_curve_packet();
        if (choice == 12 && slice != 0)
          return control_packet(4'hF);
        if (choice == 13)
          return {4'(5 + $urandom % 11), 76'($urandom)};
        return {4'd0, 76'($urandom)};
      end
      PACKETS_LOAD:
        return cal_packet(load_base + header, gen_cal[slice][load_base + header]);
      PACKETS_KNEES: begin
        if (header > 0)
          return random_curve_packet();
        gen_knees[slice] = random_knees();
        return knee_packet(gen_knees[slice]);
      end
      default:
        return nop_packet();
    endcase
  endfunction

  // Each object line of a clip column has one full-scale sample, in short stage
  // 28 + (line + column) mod 4, and its long stages aim at one merge rule. Columns below 256
  // leave out the full-scale sample in every fifth object line, so that the clip also clears.
  function automatic logic [9:0] clip_sample(int slice, int column, int stage, int unsigned object_line);
    logic [31:0] calibration;
    int target;
    int value;
    if (stage >= LONG_STAGES) begin
      if (clip_kind[column] == CLIP_NEAR || (column < 256 && object_line % 5 == 4))
        return 10'd1022;
      return (stage == LONG_STAGES + int'((object_line + unsigned'(column)) % 4)) ? 10'd1023 : 10'd200;
    end
    calibration = column[0] ? gen_cal[slice][column / 2][63:32] : gen_cal[slice][column / 2][31:0];
    case (clip_kind[column])
      CLIP_BELOW: return 10'd100;
      CLIP_LONG:  return (stage == int'(object_line % LONG_STAGES)) ? 10'd1023 : 10'd500;
      CLIP_BLEND: target = (int'(gen_knees[slice].k1) + int'(gen_knees[slice].k2)) / 2;
      default:    target = int'(gen_knees[slice].k2) + 300;
    endcase
    target = target + 28 * int'(calibration[25:16]);
    value = target / 28 + ((stage < target % 28) ? 1 : 0);
    if (value > 1022)
      value = 1022;
    return 10'(value);
  endfunction

  // Samples of one object line follow a level chosen per column, so that long and short
  // sums cover every merge rule and compander segment.
  function automatic logic [9:0] sample_value(int slice, int column, int stage);
    int unsigned object_line;
    int unsigned category;
    int unsigned level;
    int unsigned noise;
    int value;
    logic [31:0] calibration;
    int dark;
    int target;
    object_line = unsigned'(gen_line - stage) & 32'hFFFF;
    category = mix(object_line, column, slice, seed) % 32;
    level = mix(object_line, column, slice, seed + 1);
    noise = mix(object_line, column, slice * 32 + stage, seed + 2);
    if (clip_kind[column] != CLIP_NONE)
      return clip_sample(slice, column, stage, object_line);
    if (bright_pairs && (column / 2 == SHORT_PAIR || column / 2 == LONG_PAIR && stage < LONG_STAGES))
      return 10'd1022;
    if (fixed_pair[LEVEL_PAIR] && column / 2 >= LEVEL_PAIR && column / 2 < LEVEL_PAIR + 4)
      return 10'd300;
    if (data_mode == 1 && category < 16)
      category = 16 + category;
    if (category < 8)
      value = int'(level % 64);
    else if (category < 16)
      value = 64 + int'(level % 640);
    else if (category < 20)
      value = 700 + int'(level % 322);
    else if (category < 24) begin
      if (stage == 3)
        return 10'd1023;
      value = 800 + int'(level % 200);
    end
    else if (category < 26)
      return 10'd1023;
    else if (category == 26)
      return (stage == 5) ? 10'd1023 : 10'd100;
    else if (category == 27)
      return 10'd1000;
    else begin
      if (stage >= LONG_STAGES)
        return 10'(level % 1023);
      calibration = column[0] ? gen_cal[slice][column / 2][63:32] : gen_cal[slice][column / 2][31:0];
      dark = int'(calibration[25:16]);
      target = (category < 30) ? int'(gen_knees[slice].k1) : int'(gen_knees[slice].k2);
      target = target + 28 * dark + int'(level % 3) - 1;
      value = target / 28 + ((stage < target % 28) ? 1 : 0);
      if (value > 1022)
        value = 1022;
      if (value < 0)
        value = 0;
      return 10'(value);
    end
    value = value + int'(noise % 16) - 8;
    if (value < 0)
      value = 0;
    if (value > 1022)
      value = 1022;
    return 10'(value);
  endfunction

  task automatic wait_room();
    while (schedule.size() > 200)
      @(posedge clk_core);
  endtask

  // Lines are built by one process, so that the build is not expanded at every call
  bit line_requested;

  task automatic send_line();
    line_requested = 1;
    wait (!line_requested);
  endtask

  initial begin
    line_requested = 0;
    forever begin
      wait (line_requested);
      build_line();
      line_requested = 0;
    end
  end

  task automatic build_line();
    int header_index;
    wait_room();
    while (schedule.size() < plan_lead + 1)
      schedule.push_back(beat_t'(0));
    header_index = schedule.size();

    // strobes
    if (plan_lead > 0)
      schedule[header_index - plan_lead].strobe = 1'b1;

    // header group
    for (int h = 0; h < plan_headers; h++) begin
      beat_t beat;
      beat = '0;
      beat.valid = 1'b1;
      beat.hdr = 1'b1;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int bit_index = 0; bit_index < DATA_BITS; bit_index += 32)
          beat.data[k][bit_index +: 32] = $urandom;
        beat.data[k][79:0] = make_packet(k, h);
      end
      schedule.push_back(beat);
    end

    // sample beats
    for (int i = 0; i < order_column.size(); i++) begin
      beat_t beat;
      beat = '0;
      beat.valid = 1'b1;
      beat.column = 9'(order_column[i]);
      beat.block = order_block[i][0];
      // Keep the lane loops rolled, so that the simulator's build stays small.
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++)
          beat.data[k][SAMPLE_BITS * lane +: SAMPLE_BITS] =
            sample_value(k, order_column[i], lane + (LANES < 32 ? LANES * order_block[i] : 0));
      end
      schedule.push_back(beat);
      if (i == plan_gap_after)
        schedule.push_back(beat_t'(0));
      if (plan_gap_percent > 0 && random_range(0, 99) < plan_gap_percent) begin
        int gap;
        gap = random_range(1, 3);
        for (int g = 0; g < gap; g++)
          schedule.push_back(beat_t'(0));
      end
    end

    if (plan_extra_strobe != 0)
      schedule[header_index + plan_extra_strobe].strobe = 1'b1;
    if (plan_header_strobe)
      schedule[header_index].strobe = 1'b1;
    if (plan_lead > 0)
      gen_line++;
    plan_forced_count = 0;
    plan_extra_strobe = 0;
    plan_header_strobe = 0;
    plan_gap_after = -1;
  endtask

  task automatic send_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      schedule.push_back(beat_t'(0));
  endtask

  // ORDERS
  task automatic order_random();
    order_column.delete();
    order_block.delete();
    for (int c = 0; c < COLUMNS; c++)
      for (int b = 0; b < BLOCKS; b++) begin
        order_column.push_back(c);
        order_block.push_back(b);
      end
    for (int i = order_column.size() - 1; i > 0; i--) begin
      int j;
      int swap_column;
      int swap_block;
      j = random_range(0, i);
      swap_column = order_column[i];
      swap_block = order_block[i];
      order_column[i] = order_column[j];
      order_block[i] = order_block[j];
      order_column[j] = swap_column;
      order_block[j] = swap_block;
    end
  endtask

  // Pairs of beats on one memory word, in chunks of d pairs so that partners are d beats
  // apart: the two columns of a word at 32 lanes, the two blocks of a column at 16 lanes.
  task automatic order_partners(bit swap_halves);
    int units[$];
    int position;
    int distance;
    order_column.delete();
    order_block.delete();
    for (int u = 0; u < 256 * BLOCKS; u++)
      units.push_back(u);
    units.shuffle();
    position = 0;
    distance = 1;
    while (position < units.size()) begin
      int count;
      count = (units.size() - position < distance) ? units.size() - position : distance;
      for (int half = 0; half < 2; half++)
        for (int i = 0; i < count; i++) begin
          int unit;
          int second;
          unit = units[position + i];
          second = half ^ int'(swap_halves) ^ (i % 2);
          if (BLOCKS == 1) begin
            order_column.push_back(unit * 2 + second);
            order_block.push_back(0);
          end else begin
            order_column.push_back(unit % COLUMNS);
            order_block.push_back(second);
          end
        end
      position += count;
      distance = distance % 4 + 1;
    end
  endtask

  // Columns 0, 256, 1, 257 and so on, which share a word address in different macros.
  task automatic order_macro_pairs(bit high_first);
    order_column.delete();
    order_block.delete();
    for (int c = 0; c < 256; c++)
      for (int b = 0; b < BLOCKS; b++) begin
        order_column.push_back(high_first ? c + 256 : c);
        order_block.push_back(b);
        order_column.push_back(high_first ? c : c + 256);
        order_block.push_back(b);
      end
  endtask

  // Moves a beat to a place in the order, swapping it with the beat there.
  task automatic place_beat(int position, int column, int block);
    for (int i = 0; i < order_column.size(); i++)
      if (order_column[i] == column && order_block[i] == block) begin
        order_column[i] = order_column[position];
        order_block[i] = order_block[position];
        order_column[position] = column;
        order_block[position] = block;
        return;
      end
  endtask

  // More visits of both columns of a bright pair at random places. At 1022 a stage, five more
  // push the long sums of the 27 object lines that the line adds to past 32767. Ten more in
  // three lines in a row push a short sum past it.
  task automatic repeat_pair(int pair, int visits);
    for (int visit = 0; visit < visits; visit++)
      for (int half = 0; half < 2; half++)
        for (int b = 0; b < BLOCKS; b++) begin
          int position;
          position = random_range(0, order_column.size());
          order_column.insert(position, 2 * pair + half);
          order_block.insert(position, b);
        end
  endtask

  // REFERENCE MODEL

  logic [15:0] long_field  [4][COLUMNS][32];
  bit          long_known  [4][COLUMNS][32];
  logic [15:0] short_field [4][COLUMNS][4];
  bit          short_known [4][COLUMNS][4];
  logic [3:0]  short_full  [4][COLUMNS][4];   // short stages that took a full-scale sample
  logic [63:0] cal_word    [4][256];
  bit          cal_known   [4][256];
  logic [71:0] cal_queue   [4][$];
  logic [71:0] cal_pipe    [4][2];
  bit          cal_pipe_valid [4][2];
  bit          cal_uncertain [4];
  knee_set_t   knees_now  [4];
  knee_set_t   knees_line [4];
  curve_t      curve_now  [4];
  curve_t      curve_line [4];
  longint      knee_packet_cycle [4];
  bit          knees_unsure [4];     // a knee or curve packet came less than 8 cycles before the line

  int     release_count;              // edges since rst_core_n was sampled high, -1 in reset
  int     reset_edges;                // edges since rst_core_n was sampled low
  bit     pending;
  longint pending_cycle;
  int     accepted;
  bit     in_header_group;
  bit     line_open;                  // an accepted line is collecting sample beats
  bit     header_seen;
  int     line_number;
  int     beat_count;
  int     column_sum;
  int     visits [COLUMNS][2];
  longint line_start_cycle [$];
  int     core_resets;

  // Masked cases that the reference met, and the completing beats of slice 0 on watched pairs
  int     masked_segment [8];
  int     masked_long_saturated;
  int     masked_short_saturated;
  int     masked_low_knee;
  int     masked_high_knee;
  int     upper_bits_unmasked;
  longint masked_checked;

  typedef struct packed {
    logic [7:0]  epoch;
    logic [15:0] line;
    logic [8:0]  column;
    logic        masked;
    logic        known;
  } watch_t;

  watch_t watch_log [$];
  watch_t watch_plan [$];
  bit     watched_pair [256];

  // Clipped cases that the reference met
  localparam int CLIP_LOW_BASE = 64;          // last base of the programmed curve
  int     clip_branch [4];                    // below K1, blend, at or above K2, long sum saturated
  int     clip_stage [4];                     // one full-scale sample, in stage 28 + i
  int     clip_masked;
  int     clip_default_curve;                 // where the compander alone gives 4079
  int     clip_low_base;                      // where the compander alone gives CLIP_LOW_BASE
  int     clip_after_reset;                   // first pixel line after a core reset
  int     clip_back_to_back;                  // the word had a beat in the cycle before
  int     near_full;                          // short sum of 4 x 1022, not clipped
  longint clip_checked;
  longint last_sample_cycle;
  int     last_sample_word;

  task automatic note_clip(logic [15:0] long_field, logic [15:0] short_field, logic [3:0] full_stages,
                           logic [31:0] calibration, knee_set_t knees, curve_t curve, bit back_to_back);
    int long_dark;
    logic [11:0] unclipped;
    if (!short_field[15]) begin
      if (short_field[14:0] == 15'd4088)
        near_full++;
      return;
    end
    if (calibration[MASK_BIT]) begin
      clip_masked++;
      return;
    end
    long_dark = int'(long_field[14:0]) - 28 * int'(calibration[25:16]);
    if (long_dark < 0)
      long_dark = 0;
    if (long_field[15])
      clip_branch[3]++;
    else if (long_dark >= int'(knees.k2))
      clip_branch[2]++;
    else if (long_dark <= int'(knees.k1))
      clip_branch[0]++;
    else
      clip_branch[1]++;
    for (int i = 0; i < 4; i++)
      if (full_stages == 4'(1 << i))
        clip_stage[i]++;
    unclipped = compand(merge(long_field, short_field, calibration[15:0], calibration[25:16], knees), curve);
    if (curve == default_curve() && unclipped == 12'd4079)
      clip_default_curve++;
    if (curve.base[7] == 12'(CLIP_LOW_BASE) && unclipped == 12'(CLIP_LOW_BASE))
      clip_low_base++;
    if (core_resets > 1 && line_number == 31)
      clip_after_reset++;
    if (back_to_back)
      clip_back_to_back++;
  endtask

  task automatic note_case(logic [15:0] long_field, logic [15:0] short_field, logic [31:0] calibration,
                           knee_set_t knees, curve_t curve);
    int linear;
    int long_dark;
    if (!calibration[MASK_BIT]) begin
      if (calibration[31:27] == 5'h1F)
        upper_bits_unmasked++;
      return;
    end
    linear = merge(long_field, short_field, calibration[15:0], calibration[25:16], knees);
    masked_segment[segment_of(linear, curve)]++;
    long_dark = int'(long_field[14:0]) - 28 * int'(calibration[25:16]);
    if (long_field[15])
      masked_long_saturated++;
    if (short_field[15])
      masked_short_saturated++;
    if (!long_field[15] && long_dark >= int'(knees.k1) - 1 && long_dark <= int'(knees.k1) + 1)
      masked_low_knee++;
    if (!long_field[15] && long_dark >= int'(knees.k2) - 1 && long_dark <= int'(knees.k2) + 1)
      masked_high_knee++;
  endtask

  // Status model: last set and clear cycle of each bit of the CONTROL clear mask
  longint status_set [4];
  longint status_clear [4];
  bit     status_unsure [4];

  task automatic status_event(int index);
    status_set[index] = core_cycle;
  endtask

  task automatic model_reset();
    core_resets++;
    pending = 0;
    accepted = 0;
    in_header_group = 0;
    line_open = 0;
    header_seen = 0;
    for (int k = 0; k < 4; k++) begin
      knees_now[k] = default_knees();
      knees_line[k] = default_knees();
      curve_now[k] = default_curve();
      curve_line[k] = default_curve();
      knee_packet_cycle[k] = -1000;
      knees_unsure[k] = 0;
      for (int i = 0; i < cal_queue[k].size(); i++)
        cal_known[k][cal_queue[k][i][71:64]] = 0;
      for (int p = 0; p < 2; p++)
        if (cal_pipe_valid[k][p])
          cal_known[k][cal_pipe[k][p][71:64]] = 0;
      cal_queue[k].delete();
      cal_uncertain[k] = 0;
      cal_pipe_valid[k][0] = 0;
      cal_pipe_valid[k][1] = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        for (int s = 0; s < 32; s++)
          long_known[k][c][s] = 0;
        for (int s = 0; s < 4; s++)
          short_known[k][c][s] = 0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      status_clear[b] = core_cycle;
      status_set[b] = -1000;
    end
    close_output_line();
    line_start_cycle.delete();
  endtask

  // Beats that arrive while the synchronizer has not yet acted may still write calibration.
  task automatic model_reset_window(beat_t beat);
    if (beat.valid && beat.hdr)
      for (int k = 0; k < 4; k++)
        if (beat.data[k][79:76] == OP_CAL)
          cal_known[k][beat.data[k][75:68]] = 0;
  endtask

  task automatic close_line();
    int line_index;
    if (!line_open)
      return;
    line_open = 0;
    if (beat_count != BEATS_PER_LINE || column_sum != COLUMN_SUM)
      status_event(1);
    line_index = line_number % 32;

    // A missing column leaves its slots stale: their pixels are not specified
    for (int c = 0; c < COLUMNS; c++)
      for (int b = 0; b < BLOCKS; b++)
        if (visits[c][b] == 0)
          for (int lane = 0; lane < LANES; lane++) begin
            int stage;
            stage = lane + LANES * b;
            for (int k = 0; k < 4; k++)
              if (stage < LONG_STAGES)
                long_known[k][c][(line_index - stage) & 31] = 0;
              else
                short_known[k][c][(line_index - stage) & 3] = 0;
          end
    close_output_line();
  endtask

  task automatic header_beat(beat_t beat);
    if (!in_header_group) begin
      close_line();
      in_header_group = 1;
      if (pending && core_cycle - pending_cycle >= 8) begin
        pending = 0;
        line_open = 1;
        line_number = accepted;
        accepted++;
        beat_count = 0;
        column_sum = 0;
        for (int c = 0; c < COLUMNS; c++) begin
          visits[c][0] = 0;
          visits[c][1] = 0;
        end
        for (int k = 0; k < 4; k++) begin
          knees_line[k] = knees_now[k];
          curve_line[k] = curve_now[k];
          knees_unsure[k] = core_cycle - knee_packet_cycle[k] < 8;
        end
        line_start_cycle.push_back(core_cycle);
      end else
        status_event(0);
    end
    header_seen = 1;

    // packets
    for (int k = 0; k < 4; k++) begin
      logic [79:0] packet;
      packet = beat.data[k][79:0];
      case (packet[79:76])
        OP_KNEE: begin
          knee_packet_cycle[k] = core_cycle;
          knees_now[k].k1 = packet[14:0];
          knees_now[k].k2 = packet[30:16];
          knees_now[k].recip = packet[48:32];
        end
        OP_CURVE: begin
          knee_packet_cycle[k] = core_cycle;
          curve_now[k].x[packet[2:0]] = packet[27:8];
          curve_now[k].base[packet[2:0]] = packet[43:32];
          curve_now[k].slope[packet[2:0]] = packet[63:48];
        end
        OP_CONTROL:
          if (k == 0)
            for (int b = 0; b < 4; b++)
              if (packet[b])
                status_clear[b] = core_cycle;
        default: ;
      endcase
    end
  endtask

  task automatic sample_beat(beat_t beat);
    int line_index;
    int c;
    logic [3:0][11:0] pixels;
    logic [3:0][11:0] pixel_masks;
    logic [3:0]       masked;
    logic [3:0]       clipped;
    bit completes;
    bit back_to_back;
    in_header_group = 0;
    if (!line_open)
      return;
    beat_count++;
    c = int'(beat.column);
    if (!beat.block)
      column_sum += c;
    if (LANES == 32 && beat.block)
      return;
    visits[c][beat.block]++;
    back_to_back = core_cycle == last_sample_cycle + 1 && c / 2 == last_sample_word;
    last_sample_cycle = core_cycle;
    last_sample_word = c / 2;
    line_index = line_number % 32;
    completes = (LANES == 32) || beat.block;
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int stage;
        logic [9:0] sample;
        stage = lane + (LANES < 32 ? LANES * int'(beat.block) : 0);
        sample = beat.data[k][SAMPLE_BITS * lane +: SAMPLE_BITS];
        if (stage < LONG_STAGES) begin
          int slot;
          slot = (line_index - stage) & 31;
          long_field[k][c][slot] = add_sample(long_field[k][c][slot], sample, stage == 0);
          if (stage == 0)
            long_known[k][c][slot] = 1;
        end else begin
          int slot;
          slot = (line_index - stage) & 3;
          short_field[k][c][slot] = add_sample(short_field[k][c][slot], sample, stage == LONG_STAGES);
          short_full[k][c][slot] = ((stage == LONG_STAGES) ? 4'd0 : short_full[k][c][slot]) |
                                   ((sample == 10'd1023) ? 4'(1 << (stage - LONG_STAGES)) : 4'd0);
          if (stage == LONG_STAGES)
            short_known[k][c][slot] = 1;
        end
      end
      if (completes && line_number >= 31) begin
        int long_slot;
        int short_slot;
        bit sums_known;
        logic [31:0] calibration;
        long_slot = (line_index + 1) & 31;
        short_slot = (line_index - 31) & 3;
        calibration = c[0] ? cal_word[k][c / 2][63:32] : cal_word[k][c / 2][31:0];
        pixels[k] = pixel(long_field[k][c][long_slot], short_field[k][c][short_slot],
                          calibration, knees_line[k], curve_line[k]);
        masked[k] = calibration[MASK_BIT];
        clipped[k] = !masked[k] && short_field[k][c][short_slot][15];
        sums_known = long_known[k][c][long_slot] && short_known[k][c][short_slot] && !knees_unsure[k];
        pixel_masks[k] = (cal_known[k][c / 2] && (sums_known || masked[k])) ? 12'hFFF : 12'h000;
        if (cal_known[k][c / 2] && sums_known) begin
          note_case(long_field[k][c][long_slot], short_field[k][c][short_slot], calibration,
                    knees_line[k], curve_line[k]);
          note_clip(long_field[k][c][long_slot], short_field[k][c][short_slot], short_full[k][c][short_slot],
                    calibration, knees_line[k], curve_line[k], back_to_back);
        end
        if (k == 0 && watched_pair[c / 2])
          watch_log.push_back({8'(core_resets), 16'(line_number), 9'(c), masked[k], pixel_masks[k][0]});
      end
    end
    if (completes && line_number >= 31)
      push_group(pixels, pixel_masks, masked, clipped);
  endtask

  // A sample beat that is dropped (before the first header, or in a dropped line) may or
  // may not count as a read. Until the queue empties, queued pairs are then not checked.
  task automatic calibration_cycle(beat_t beat);
    bit sample_cycle;
    bit dropped_sample;
    sample_cycle = beat.valid && !beat.hdr;
    dropped_sample = sample_cycle && !(header_seen && line_open);
    for (int k = 0; k < 4; k++) begin
      if (dropped_sample && cal_queue[k].size() > 0) begin
        cal_uncertain[k] = 1;
        for (int i = 0; i < cal_queue[k].size(); i++)
          cal_known[k][cal_queue[k][i][71:64]] = 0;
      end
      if (!sample_cycle && cal_queue[k].size() > 0) begin
        logic [71:0] entry;
        entry = cal_queue[k].pop_front();
        cal_word[k][entry[71:64]] = entry[63:0];
        cal_known[k][entry[71:64]] = 1;
      end
      if (cal_queue[k].size() == 0)
        cal_uncertain[k] = 0;
      if (cal_pipe_valid[k][1]) begin
        cal_queue[k].push_back(cal_pipe[k][1]);
        if (cal_uncertain[k])
          cal_known[k][cal_pipe[k][1][71:64]] = 0;
      end
      if (cal_queue[k].size() > 3)
        fail($sformatf("bench queue model of slice %0d holds %0d packets", k, cal_queue[k].size()));
      cal_pipe[k][1] = cal_pipe[k][0];
      cal_pipe_valid[k][1] = cal_pipe_valid[k][0];
      cal_pipe_valid[k][0] = beat.valid && beat.hdr && beat.data[k][79:76] == OP_CAL;
      cal_pipe[k][0] = {beat.data[k][75:68], beat.data[k][63:0]};
    end
  endtask

  task automatic model_cycle(beat_t beat);
    calibration_cycle(beat);
    if (beat.valid && beat.hdr)
      header_beat(beat);
    else if (beat.valid && header_seen)
      sample_beat(beat);
    if (beat.strobe) begin
      if (pending)
        status_event(0);
      else begin
        pending = 1;
        pending_cycle = core_cycle;
      end
    end
  endtask

  // DRIVER AND MODEL CLOCK
  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      if (reset_edges == 0)
        model_reset();
      release_count = -1;
      reset_edges++;
      if (reset_edges <= 8)
        model_reset_window(driven_beat);
    end else begin
      release_count++;
      reset_edges = 0;
      if (release_count >= 6 && judging)
        model_cycle(driven_beat);
    end
    if (judging)
      check_status();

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
      samp_data[k] <= driven_beat.data[k];
    end
  end

  // STATUS CHECK

  task automatic check_status();
    logic [3:0] actual;
    actual = {status_fifo_overflow, 1'b0, status_count_error, status_line_error};
    if (release_count < 0) begin
      if (reset_edges >= 9 && actual != 4'd0)
        fail($sformatf("status %b during core reset", actual));
      return;
    end
    for (int b = 0; b < 4; b++) begin
      longint last;
      bit expected;
      if (b == 2)
        continue;
      last = (status_set[b] > status_clear[b]) ? status_set[b] : status_clear[b];
      if (status_unsure[b] || core_cycle < last + STATUS_LAG)
        continue;
      if (status_set[b] >= status_clear[b] + STATUS_LAG)
        expected = 1;
      else if (status_clear[b] >= status_set[b] + STATUS_LAG)
        expected = 0;
      else
        continue;
      if (actual[b] != expected) begin
        fail($sformatf("status bit %0d of the clear mask is %b, expected %b", b, actual[b], expected));
        status_set[b] = actual[b] ? core_cycle : -1000;
        status_clear[b] = actual[b] ? -1000 : core_cycle;
      end
    end
  endtask

  // EXPECTED PIXEL STREAM

  typedef struct packed {
    logic [95:0] data;
    logic [95:0] mask;
    logic [7:0]  masked;
    logic [7:0]  clipped;
    logic        sol;
    logic        padded;
    logic [31:0] line_id;
    logic [63:0] deadline;
  } word_t;

  word_t       expected[$];
  bit          may_lose [int];
  int          next_line_id;
  bit          output_open;
  int          output_line;
  bit          half_valid;
  logic [47:0] half_data;
  logic [47:0] half_mask;
  logic [3:0]  half_masked;
  logic [3:0]  half_clipped;
  bit          first_word;
  realtime     loss_until;
  bit          loss_active;

  task automatic push_word(logic [95:0] data, logic [95:0] mask, logic [7:0] masked, logic [7:0] clipped, bit padded,
                           longint deadline);
    word_t word;
    word.data = data;
    word.mask = mask;
    word.masked = masked;
    word.clipped = clipped;
    word.padded = padded;
    word.sol = first_word;
    word.line_id = output_line;
    word.deadline = deadline;
    first_word = 0;
    expected.push_back(word);
  endtask

  task automatic push_group(logic [47:0] group, logic [47:0] mask, logic [3:0] masked, logic [3:0] clipped);
    if (!output_open) begin
      output_open = 1;
      output_line = next_line_id;
      next_line_id++;
      first_word = 1;
      half_valid = 0;
      may_lose[output_line] = loss_active || ($realtime < loss_until);
    end
    if (!half_valid) begin
      half_valid = 1;
      half_data = group;
      half_mask = mask;
      half_masked = masked;
      half_clipped = clipped;
      return;
    end
    half_valid = 0;
    push_word({group, half_data}, {mask, half_mask}, {masked, half_masked}, {clipped, half_clipped}, 0,
              now_ps() + longint'(40.0 * core_period / 1ps + 6.0 * link_period / 1ps));
  endtask

  task automatic close_output_line();
    if (!output_open)
      return;
    if (half_valid)
      push_word({48'd0, half_data}, {48'hFFFF_FFFF_FFFF, half_mask}, {4'd0, half_masked}, {4'd0, half_clipped}, 1,
                64'h7FFF_FFFF_FFFF_FFFF);
    half_valid = 0;
    output_open = 0;
  endtask

  // Words that can be lost to a reset or a stopped link clock
  task automatic mark_all_may_lose();
    foreach (expected[i])
      may_lose[expected[i].line_id] = 1;
    if (output_open)
      may_lose[output_line] = 1;
  endtask

  task automatic flush_expected();
    expected.delete();
  endtask

  // LINK CHECKER
  bit     scan_clip_check;            // words under scan_mode are held to the clip's hold-off
  longint scan_cycles;
  longint scan_words;
  int  link_reset_edges;
  int  core_fall_edges;
  bit  core_was_low;
  bit  in_line;
  bit  awaiting_sol;

  always @(posedge clk_core)
    scan_cycles = scan_mode ? scan_cycles + 1 : 0;

  task automatic drop_line(int line_id);
    while (expected.size() > 0 && int'(expected[0].line_id) == line_id)
      void'(expected.pop_front());
  endtask

  task automatic receive_word(logic [95:0] data, logic sol);
    longint appeared;
    int line_id;
    appeared = now_ps() - longint'(link_period / 1ps);
    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word sol %b data %h", sol, data));
        return;
      end
      line_id = int'(expected[0].line_id);
      if (expected[0].sol && !sol) begin
        if (awaiting_sol)
          fail($sformatf("word without sol after a loss, data %h", data));
        else
          fail($sformatf("line %0d: expected sol word %h, got continuation %h", line_id, expected[0].data, data));
        return;
      end
      if (!expected[0].sol && sol) begin
        if (!may_lose[line_id])
          fail($sformatf("line %0d cut short: sol word %h where %h was due", line_id, data, expected[0].data));
        drop_line(line_id);
        continue;
      end
      if ((data & expected[0].mask) != (expected[0].data & expected[0].mask)) begin
        if (expected[0].sol && may_lose[line_id]) begin
          drop_line(line_id);
          continue;
        end
        fail($sformatf("line %0d word mismatch: expected %h mask %h, got %h (diff %h)", line_id,
                       expected[0].data, expected[0].mask, data, (data ^ expected[0].data) & expected[0].mask));
        void'(expected.pop_front());
        return;
      end
      if (appeared > longint'(expected[0].deadline) && !may_lose[line_id])
        fail($sformatf("line %0d word %h late by %0d ps", line_id, data, appeared - longint'(expected[0].deadline)));
      for (int p = 0; p < (expected[0].padded ? 4 : 8); p++)
        if (expected[0].mask[12 * p +: 12] == 12'hFFF) begin
          pixels_checked++;
          if (expected[0].masked[p])
            masked_checked++;
          if (expected[0].clipped[p])
            clip_checked++;
        end
      words_checked++;
      awaiting_sol = 0;
      void'(expected.pop_front());
      return;
    end
  endtask

  task automatic check_deadlines();
    foreach (expected[i]) begin
      if (may_lose[int'(expected[i].line_id)])
        continue;
      if (now_ps() - longint'(link_period / 1ps) > longint'(expected[i].deadline)) begin
        fail($sformatf("line %0d word %h not delivered by its deadline", expected[i].line_id, expected[i].data));
        drop_line(int'(expected[i].line_id));
      end
      return;
    end
  endtask

  always @(posedge clk_link) begin
    logic       valid_seen;
    logic       sol_seen;
    logic [95:0] data_seen;
    valid_seen = pix_valid;
    sol_seen = pix_sol;
    data_seen = pix_data;

    if (!rst_link_n) begin
      link_reset_edges++;
      if (link_reset_edges == 5 && judging) begin
        flush_expected();
        awaiting_sol = 1;
      end
      if (link_reset_edges >= 5 && judging && (valid_seen || sol_seen || data_seen != 96'd0))
        fail("link outputs not low during link reset");
    end else
      link_reset_edges = 0;

    if (!rst_core_n) begin
      core_fall_edges++;
      if (core_fall_edges == 5 && judging) begin
        flush_expected();
        awaiting_sol = 1;
      end
      if (core_fall_edges >= 5 && judging && valid_seen)
        fail("pix_valid high during core reset");
    end else
      core_fall_edges = 0;

    if (judging && (rst_link_n || link_reset_edges < 5) && (rst_core_n || core_fall_edges < 5) && valid_seen)
      receive_word(data_seen, sol_seen);

    // Under scan_mode the sums are not specified, but the clip is held off, and the default
    // curve's highest code is 4079. The check starts 64 cycles in, when every word in flight had
    // its merge under scan_mode.
    if (scan_clip_check && scan_cycles >= 64 && valid_seen) begin
      scan_words++;
      for (int p = 0; p < 8; p++)
        if (data_seen[12 * p +: 12] === 12'hFFF)
          fail($sformatf("pixel code 4095 in word %h under scan_mode", data_seen));
    end
    if (judging)
      check_deadlines();
  end

  // Outputs must change only on clk_link rising edges
  logic [97:0] link_sample;
  always @(posedge clk_link) begin
    #(link_period / 8.0);
    link_sample = {pix_valid, pix_sol, pix_data};
  end

  always @(negedge clk_link) begin
    if (link_running && judging && link_sample !== {pix_valid, pix_sol, pix_data})
      fail("pixel outputs changed between clk_link edges");
  end

  // RESETS AND CLOCK EVENTS

  // Lower rst_core_n part way into a cycle, away from both clock edges.
  task automatic core_reset_fall();
    @(posedge clk_core);
    #(core_period * (0.15 + 0.6 * real'($urandom % 1000) / 1000.0));
    rst_core_n = 1'b0;
  endtask

  // Raise rst_core_n inside a cycle; returns with the schedule's head in cycle 1.
  task automatic core_reset_rise();
    @(posedge clk_core);
    #(core_period * (0.15 + 0.6 * real'($urandom % 1000) / 1000.0));
    rst_core_n = 1'b1;
    schedule.delete();
  endtask

  task automatic link_reset_pulse(realtime length);
    mark_all_may_lose();
    loss_active = 1;
    rst_link_n = 1'b0;
    #(length);
    rst_link_n = 1'b1;
    loss_active = 0;
    loss_until = $realtime + 30.0 * link_period + 80.0 * core_period;
  endtask

  task automatic stop_link_clock(realtime length);
    mark_all_may_lose();
    loss_active = 1;
    link_running = 0;
    status_unsure[3] = 1;
    #(length);
    link_running = 1;
    loss_active = 0;
    loss_until = $realtime + 40.0 * link_period + 80.0 * core_period;
  endtask

  // Hold clk_link for a few words, so that a reset that follows finds them in the FIFO
  task automatic pause_link(realtime length);
    mark_all_may_lose();
    loss_active = 1;
    link_running = 0;
    #(length);
    link_running = 1;
    loss_active = 0;
    loss_until = $realtime + 40.0 * link_period + 80.0 * core_period;
  endtask

  // LINE SEQUENCES

  task automatic plan_defaults();
    plan_headers = 1;
    plan_lead = random_range(8, 64);
    plan_extra_strobe = 0;
    plan_header_strobe = 0;
    plan_gap_percent = 0;
    plan_gap_after = -1;
    plan_packet_mode = PACKETS_CAL;
    plan_forced_count = 0;
  endtask

  // Long header groups of CAL packets load every pair of every slice.
  task automatic load_calibration();
    for (int part = 0; part < 4; part++) begin
      plan_defaults();
      plan_headers = 64;
      plan_packet_mode = PACKETS_LOAD;
      load_base = part * 64;
      order_random();
      send_line();
    end
  endtask

  task automatic warm_up(bit load = 1);
    if (load)
      load_calibration();
    for (int line = load ? 4 : 0; line < 31; line++) begin
      plan_defaults();
      order_random();
      send_line();
    end
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (30) @(posedge clk_link);
    judging = 1;
    #(link_period * real'($urandom % 1000) / 1000.0);
    rst_link_n = 1'b1;
    core_reset_rise();
    send_idle(80);
    gen_line = 0;
  endtask

  // Run the design out of reset on random beats and strobes, so that the first reset
  // starts from an arbitrary state. Nothing is judged until that reset has acted.
  task automatic random_start();
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    for (int i = 0; i < 300; i++) begin
      beat_t beat;
      beat = '0;
      beat.valid = ($urandom % 4) != 0;
      beat.hdr = ($urandom % 8) == 0;
      beat.block = 1'b0;
      beat.column = 9'($urandom);
      beat.strobe = ($urandom % 64) == 0;
      for (int k = 0; k < 4; k++)
        for (int bit_index = 0; bit_index < DATA_BITS; bit_index += 32)
          beat.data[k][bit_index +: 32] = $urandom;
      schedule.push_back(beat);
    end
    while (schedule.size() > 0)
      @(posedge clk_core);
    #(core_period * real'($urandom % 1000) / 1000.0);
  endtask

  task automatic drain();
    send_idle(400);
    while (schedule.size() > 0)
      @(posedge clk_core);
    repeat (100) @(posedge clk_core);
  endtask

  task automatic normal_lines(int count);
    for (int line = 0; line < count; line++) begin
      plan_defaults();
      order_random();
      send_line();
    end
  endtask

  // TESTS
  task automatic test_workload();
    longint first;
    longint last;
    int lines;
    int start_index;
    power_up();
    warm_up();
    start_index = line_start_cycle.size();
    normal_lines(40);
    drain();
    lines = line_start_cycle.size() - start_index;
    first = line_start_cycle[start_index];
    last = line_start_cycle[line_start_cycle.size() - 1];
    $display("FIGURE line_cycles %0d", (last - first + lines - 2) / (lines - 1));
    min_pixels = 30 * 4 * COLUMNS;
  endtask

  task automatic test_random();
    power_up();
    warm_up();
    for (int line = 0; line < 30; line++) begin
      plan_defaults();
      plan_headers = random_range(1, 4);
      plan_gap_percent = random_range(0, 20);
      plan_packet_mode = PACKETS_MIXED;
      if (line == 12)
        plan_lead = 0;
      order_random();
      send_line();
    end
    drain();
    min_pixels = 20 * 4 * COLUMNS;
  endtask

  task automatic test_orders();
    power_up();
    warm_up();
    for (int round = 0; round < 2; round++) begin
      for (int swap = 0; swap < 2; swap++) begin
        plan_defaults();
        order_partners(swap[0]);
        send_line();
        plan_defaults();
        order_macro_pairs(swap[0]);
        send_line();
      end

      // one column ends a line and starts the next, with 1 to 4 header beats between
      for (int headers = 1; headers <= 4; headers++) begin
        int last_column;
        plan_defaults();
        order_random();
        last_column = order_column[order_column.size() - 1];
        send_line();
        plan_defaults();
        plan_headers = headers;
        plan_lead = 8;
        order_random();
        for (int i = 0; i < order_column.size(); i++)
          if (order_column[i] == last_column && order_block[i] == BLOCKS - 1) begin
            order_column[i] = order_column[0];
            order_block[i] = order_block[0];
            order_column[0] = last_column;
            order_block[0] = BLOCKS - 1;
          end
        send_line();
      end
    end

    // one column twice in a line, 1 to 4 beats apart, with four columns missing
    if (LANES == 32) begin
      plan_defaults();
      order_random();
      for (int d = 1; d <= 4; d++)
        order_column[100 * d + d] = order_column[100 * d];
      send_line();
      plan_defaults();
      plan_forced_count = 1;
      for (int k = 0; k < 4; k++)
        plan_forced[k][0] = control_packet(4'b0010);
      order_random();
      send_line();
    end
    normal_lines(6);
    drain();
    min_pixels = 20 * 4 * COLUMNS;
  endtask

  task automatic test_knees();
    data_mode = 1;
    power_up();
    warm_up();
    normal_lines(4);
    for (int k = 0; k < 4; k++) begin
      gen_knees[k].k1 = 15'd9000;
      gen_knees[k].k2 = 15'd16000;
      gen_knees[k].recip = 17'd9;
    end
    plan_defaults();
    plan_forced_count = 1;
    for (int k = 0; k < 4; k++)
      plan_forced[k][0] = knee_packet(gen_knees[k]);
    order_random();
    send_line();
    normal_lines(3);

    // a new knee set, and curve segments, in every header group of back-to-back lines
    for (int line = 0; line < 16; line++) begin
      plan_defaults();
      plan_packet_mode = PACKETS_KNEES;
      plan_headers = (line % 4 == 3) ? 1 : 3;
      order_random();
      send_line();
    end
    normal_lines(3);
    drain();
    min_pixels = 20 * 4 * COLUMNS;
  endtask

  task automatic test_calibration();
    power_up();
    warm_up();
    for (int line = 0; line < 24; line++) begin
      plan_defaults();
      plan_headers = (line % 6 == 5) ? 64 : random_range(1, 8);
      plan_gap_percent = (line % 2) ? 10 : 0;
      order_random();
      send_line();
    end
    drain();
    min_pixels = 20 * 4 * COLUMNS;
  endtask

  task automatic test_strobe();
    int leads [2] = '{8, 64};
    int headers [3] = '{1, 3, 8};
    power_up();
    warm_up();
    for (int l = 0; l < 2; l++)
      for (int h = 0; h < 3; h++) begin
        plan_defaults();
        plan_lead = leads[l];
        plan_headers = headers[h];
        order_random();
        send_line();
      end

    // a missing strobe drops its line
    plan_defaults();
    plan_lead = 0;
    plan_headers = 2;
    order_random();
    send_line();
    normal_lines(2);

    // a second strobe while one is pending
    plan_defaults();
    plan_lead = 40;
    plan_extra_strobe = -20;
    order_random();
    send_line();
    normal_lines(2);

    // a strobe after the header group, then the line's own strobe while it is pending
    plan_defaults();
    plan_extra_strobe = 30;
    order_random();
    send_line();
    plan_defaults();
    plan_lead = 0;
    plan_extra_strobe = 0;
    schedule[schedule.size() - 40].strobe = 1'b1;
    gen_line++;
    order_random();
    send_line();
    normal_lines(3);

    // a strobe in the cycle of the header beat that takes the pending start is a new strobe
    plan_defaults();
    plan_header_strobe = 1;
    order_random();
    send_line();
    plan_defaults();
    plan_lead = 0;
    gen_line++;
    order_random();
    send_line();
    normal_lines(2);

    plan_defaults();
    plan_forced_count = 1;
    for (int k = 0; k < 4; k++)
      plan_forced[k][0] = control_packet(4'b0001);
    order_random();
    send_line();
    normal_lines(4);
    drain();
    min_pixels = 15 * 4 * COLUMNS;
  endtask

  task automatic test_lines();
    int position;
    power_up();

    // Sums past 32767 in every slot: the long pair repeated in lines 27 and 32 clamps the long
    // sums of object lines 0 to 31, and the short pair repeated in lines 29 to 34 the short sums
    // of object lines 0 to 5. The long pair stays under 40000, so that a wrapped sum falls below K1.
    bright_pairs = 1;
    for (int k = 0; k < 4; k++) begin
      gen_cal[k][LONG_PAIR][32 + MASK_BIT] = 1'b0;
      gen_cal[k][LONG_PAIR][MASK_BIT] = 1'b0;
      gen_cal[k][SHORT_PAIR][32 + MASK_BIT] = 1'b0;
      gen_cal[k][SHORT_PAIR][MASK_BIT] = 1'b0;
    end
    load_calibration();
    for (int line = 4; line < 35; line++) begin
      plan_defaults();
      order_random();
      if (line == 27 || line == 32)
        repeat_pair(LONG_PAIR, 5);
      if (line >= 29)
        repeat_pair(SHORT_PAIR, 10);
      send_line();
    end

    // short line: one beat missing
    plan_defaults();
    order_random();
    void'(order_column.pop_back());
    void'(order_block.pop_back());
    send_line();
    normal_lines(1);

    // clear the count error, then a long line with one column twice
    plan_defaults();
    plan_forced_count = 1;
    for (int k = 0; k < 4; k++)
      plan_forced[k][0] = control_packet(4'b0010);
    order_random();
    order_column.push_back(order_column[3]);
    order_block.push_back(order_block[3]);
    send_line();
    normal_lines(1);

    // a CONTROL packet in slice 1 only must not clear
    plan_defaults();
    plan_forced_count = 1;
    plan_forced[0][0] = nop_packet();
    for (int k = 1; k < 4; k++)
      plan_forced[k][0] = control_packet(4'hF);
    order_random();
    send_line();
    normal_lines(1);

    // one column twice and one missing
    plan_defaults();
    plan_forced_count = 1;
    for (int k = 0; k < 4; k++)
      plan_forced[k][0] = control_packet(4'b0010);
    order_random();
    order_column[10] = order_column[200];
    order_block[10] = order_block[200];
    send_line();
    normal_lines(1);

    // a block-1 beat at 32 lanes is counted but not added
    if (LANES == 32) begin
      plan_defaults();
      plan_forced_count = 1;
      for (int k = 0; k < 4; k++)
        plan_forced[k][0] = control_packet(4'b0010);
      order_random();
      order_column.push_back(order_column[7]);
      order_block.push_back(1);
      send_line();
      normal_lines(1);

      // a block-high beat in place of a column: the count is right and the column sum is short
      plan_defaults();
      plan_forced_count = 1;
      for (int k = 0; k < 4; k++)
        plan_forced[k][0] = control_packet(4'b0010);
      order_random();
      position = random_range(0, COLUMNS - 1);
      if (order_column[position] == 0)
        position = (position + 1) % COLUMNS;
      order_block[position] = 1;
      send_line();
      normal_lines(1);
    end

    // a clear in the header beat that also finds the previous line bad
    plan_defaults();
    order_random();
    void'(order_column.pop_back());
    void'(order_block.pop_back());
    send_line();
    plan_defaults();
    plan_forced_count = 1;
    for (int k = 0; k < 4; k++)
      plan_forced[k][0] = control_packet(4'b0011);
    order_random();
    send_line();
    normal_lines(2);
    plan_defaults();
    plan_forced_count = 1;
    for (int k = 0; k < 4; k++)
      plan_forced[k][0] = control_packet(4'b1111);
    order_random();
    send_line();
    normal_lines(12);
    drain();
    min_pixels = 12 * 4 * COLUMNS;
  endtask

  // After release: a strobe and a CAL header in cycle 5, which are ignored, then a strobe
  // and a CAL header in cycle 6, which are taken.
  task automatic release_traffic();
    beat_t beat;
    for (int i = 0; i < 4; i++)
      schedule.push_back(beat_t'(0));
    for (int cycle = 5; cycle <= 6; cycle++) begin
      beat = '0;
      beat.valid = 1'b1;
      beat.hdr = 1'b1;
      beat.strobe = 1'b1;
      for (int k = 0; k < 4; k++) begin
        int pair;
        pair = (cycle == 5) ? 11 : 12;
        if (cycle == 6)
          gen_cal[k][pair] = random_cal_half_pair();
        beat.data[k][79:0] = cal_packet(pair, (cycle == 5) ? ~gen_cal[k][pair] : gen_cal[k][pair]);
      end
      schedule.push_back(beat);
    end

    // a sample beat closes the dropped header group, so the next group takes the strobe
    beat = '0;
    beat.valid = 1'b1;
    schedule.push_back(beat);
    send_idle(8);
  endtask

  task automatic test_reset_core();
    realtime minimum;
    minimum = (24.0 * link_period > 24.0 * core_period) ? 24.0 * link_period : 24.0 * core_period;
    random_start();
    power_up();
    warm_up();
    normal_lines(4);
    for (int round = 0; round < 2; round++) begin
      // wait until words are in flight, then reset in the middle of a line
      repeat (random_range(150, 400)) @(posedge clk_core);
      if (round == 0)
        pause_link(14.0 * link_period);
      core_reset_fall();
      mark_all_may_lose();
      #(round == 0 ? minimum + 0.01 * core_period : minimum * real'(random_range(11, 30)) / 10.0);
      core_reset_rise();
      release_traffic();
      gen_line = 0;
      warm_up(round == 1);
      normal_lines(round == 0 ? 4 : 6);
    end
    drain();
    min_pixels = 10 * 4 * COLUMNS;
  endtask

  task automatic test_reset_link();
    realtime minimum;
    minimum = (24.0 * link_period > 24.0 * core_period) ? 24.0 * link_period : 24.0 * core_period;
    random_start();
    power_up();
    warm_up();
    normal_lines(2);
    for (int round = 0; round < 10; round++) begin
      realtime offset;
      repeat (random_range(100, 500)) @(posedge clk_core);
      offset = link_period * real'(round) / 10.0 + 0.013 * link_period;
      if (round % 2 == 0)
        pause_link(14.0 * link_period);
      @(posedge clk_link);
      #(offset);
      link_reset_pulse(round % 3 == 2 ? 2.0 * minimum : minimum + 0.01 * link_period);
      repeat (random_range(10, 700)) @(posedge clk_core);
    end
    normal_lines(2);

    // a stopped link clock fills the FIFO
    repeat (200) @(posedge clk_core);
    stop_link_clock(400.0 * link_period);
    repeat (600) @(posedge clk_core);
    status_unsure[3] = 0;
    status_set[3] = core_cycle;
    normal_lines(2);
    plan_defaults();
    plan_forced_count = 1;
    for (int k = 0; k < 4; k++)
      plan_forced[k][0] = control_packet(4'b1000);
    order_random();
    send_line();
    normal_lines(3);
    drain();
    min_pixels = 8 * 4 * COLUMNS;
  endtask

  task automatic test_reset_both();
    realtime minimum;
    minimum = (24.0 * link_period > 24.0 * core_period) ? 24.0 * link_period : 24.0 * core_period;
    random_start();
    power_up();
    warm_up();
    normal_lines(3);
    for (int round = 0; round < 2; round++) begin
      repeat (random_range(100, 450)) @(posedge clk_core);
      if (round == 1)
        pause_link(14.0 * link_period);
      fork
        begin
          core_reset_fall();
          #(minimum + 0.02 * link_period);
          core_reset_rise();
          release_traffic();
        end
        begin
          #(core_period * real'($urandom % 1000) / 1000.0);
          link_reset_pulse(minimum + (round == 0 ? 0.03 * link_period : 3.0 * link_period));
        end
      join
      mark_all_may_lose();
      gen_line = 0;
      warm_up(round == 1);
      normal_lines(3);

      // a link reset alone, at a different phase, before the next core reset
      repeat (random_range(100, 400)) @(posedge clk_core);
      #(link_period * real'($urandom % 1000) / 1000.0);
      link_reset_pulse(minimum + 0.01 * link_period);
      normal_lines(2);
    end
    scan_round();
    drain();
    min_pixels = 6 * 4 * COLUMNS;
  endtask

  // Scan mode in mid-traffic with scan_en low, then the exit sequence. CAL packets sent under
  // scan_mode carry the complement of the stored word and must not land, so the pixels after
  // the exit are checked against the calibration loaded before it.
  task automatic scan_round();
    realtime minimum;
    realtime fallen;
    minimum = (24.0 * link_period > 24.0 * core_period) ? 24.0 * link_period : 24.0 * core_period;

    // no calibration write may be pending at entry
    plan_defaults();
    plan_packet_mode = 0;
    order_random();
    send_line();
    wait (schedule.size() < 250);
    @(posedge clk_core);
    judging = 0;
    #(core_period * 0.3);
    scan_clip_check = 1;
    for (int k = 0; k < 4; k++)
      if (curve_now[k] != default_curve())
        fail("the scan round needs the default curve to judge the clip");
    scan_words = 0;
    scan_mode = 1'b1;

    // pairs far along each slice's rewrite sequence, so that the lines after the exit keep them
    for (int line = 0; line < 2; line++) begin
      plan_defaults();
      plan_headers = 4;
      plan_forced_count = 4;
      for (int k = 0; k < 4; k++)
        for (int h = 0; h < 4; h++) begin
          int pair;
          pair = (cal_pointer[k] + 37 * (128 + 4 * line + h)) % 256;
          plan_forced[k][h] = cal_packet(pair, ~cal_word[k][pair]);
        end
      plan_gap_percent = 5;
      order_random();
      send_line();
    end
    send_idle(40);
    while (schedule.size() > 0)
      @(posedge clk_core);

    // exit: scan_en is low already, then scan_mode, then both resets
    #(core_period * 0.4);
    scan_clip_check = 0;
    $display("pixel words under scan_mode %0d", scan_words);
    if (scan_words < 100)
      fail($sformatf("only %0d pixel words seen under scan_mode", scan_words));
    scan_mode = 1'b0;
    repeat (2) @(posedge clk_core);
    fork
      link_reset_pulse(minimum + 0.03 * link_period);
      begin
        core_reset_fall();
        fallen = $realtime;
        wait (link_reset_edges >= 5 && core_fall_edges >= 5);
        flush_expected();
        awaiting_sol = 1;
        judging = 1;
        #(fallen + minimum + 0.02 * link_period - $realtime);
        core_reset_rise();
        release_traffic();
      end
    join
    mark_all_may_lose();
    gen_line = 0;
    warm_up(0);
    normal_lines(3);
  endtask

  // Directed halves have a gain of 1.0 and no dark offset.
  function automatic logic [31:0] plain_half(bit masked, logic [4:0] upper);
    return {upper, masked, 10'd0, 16'h0100};
  endfunction

  task automatic expect_beat(int column, bit masked);
    watch_plan.push_back({8'(core_resets), 16'(gen_line), 9'(column), masked, 1'b1});
  endtask

  task automatic check_watch_plan();
    foreach (watch_plan[i]) begin
      int found;
      found = 0;
      foreach (watch_log[j])
        if (watch_log[j][34:2] == watch_plan[i][34:2]) begin
          found++;
          if (watch_log[j][1:0] != watch_plan[i][1:0])
            fail($sformatf("line %0d column %0d after reset %0d: beat read mask %b known %b, planned mask %b",
                           watch_plan[i].line, watch_plan[i].column, watch_plan[i].epoch,
                           watch_log[j].masked, watch_log[j].known, watch_plan[i].masked));
        end
      if (found != 1)
        fail($sformatf("line %0d column %0d after reset %0d: %0d completing beats, planned one",
                       watch_plan[i].line, watch_plan[i].column, watch_plan[i].epoch, found));
    end
  endtask

  task automatic expect_fixed_pairs();
    int columns [10] = '{40, 41, 42, 43, 44, 45, 60, 316, 100, 356};
    bit masks [10] = '{1, 1, 1, 0, 0, 1, 1, 0, 1, 1};
    for (int i = 0; i < 10; i++)
      expect_beat(columns[i], masks[i]);
  endtask

  // Masked columns in steady traffic and across CAL packets and a core reset. A quarter of the
  // generated halves are masked, so that masked columns meet every merge rule and segment.
  task automatic test_mask();
    realtime minimum;
    longint reset_checked;
    int fixed [11] = '{20, 21, 22, 30, 50, 158, 178, 200, 201, 202, 203};
    minimum = (24.0 * link_period > 24.0 * core_period) ? 24.0 * link_period : 24.0 * core_period;
    power_up();

    // DIRECTED WORDS
    // Pair 20 is masked in both halves, pairs 21 and 22 in one, with bits 31 to 27 set over the
    // other. Columns 60 and 100 are masked, and of the columns 256 above them 356 is too.
    // Odd level pairs start masked.
    foreach (fixed[i]) begin
      fixed_pair[fixed[i]] = 1;
      watched_pair[fixed[i]] = 1;
    end
    for (int k = 0; k < 4; k++) begin
      gen_cal[k][20] = {plain_half(1, 5'h00), plain_half(1, 5'h00)};
      gen_cal[k][21] = {plain_half(0, 5'h1F), plain_half(1, 5'h00)};
      gen_cal[k][22] = {plain_half(1, 5'h1F), plain_half(0, 5'h1F)};
      gen_cal[k][30][MASK_BIT] = 1'b1;
      gen_cal[k][158][MASK_BIT] = 1'b0;
      gen_cal[k][50][MASK_BIT] = 1'b1;
      gen_cal[k][178][MASK_BIT] = 1'b1;
      for (int pair = LEVEL_PAIR; pair < LEVEL_PAIR + 4; pair++)
        gen_cal[k][pair] = {plain_half(pair[0], 5'h00), plain_half(pair[0], 5'h1F)};
    end
    warm_up();

    // STEADY TRAFFIC
    expect_fixed_pairs();
    normal_lines(2);
    for (int swap = 0; swap < 2; swap++) begin
      plan_defaults();
      order_macro_pairs(swap[0]);
      send_line();
      plan_defaults();
      order_partners(swap[0]);
      send_line();
    end
    normal_lines(2);

    // CAL IN MID-LINE
    // The load leaves two packets in the queue, which lines without idle cycles never drain.
    // A line of NOP packets with idle cycles empties it first.
    plan_defaults();
    plan_packet_mode = 0;
    plan_gap_percent = 5;
    order_random();
    send_line();

    // The packet waits in the queue for the idle cycle after beat 200 of the line. Column 2p
    // completes just before it and reads the old word, column 2p + 1 just after it and reads
    // the new one. At 16 lanes the idle cycle falls between the two blocks of column 2p + 1.
    for (int step = 0; step < 2; step++) begin
      int pair;
      int gap;
      logic [63:0] word;
      pair = LEVEL_PAIR + step;
      word = {plain_half(step == 0, 5'h00), plain_half(step == 0, 5'h00)};
      plan_defaults();
      plan_forced_count = 1;
      for (int k = 0; k < 4; k++) begin
        plan_forced[k][0] = cal_packet(pair, word);
        gen_cal[k][pair] = word;
      end
      order_random();
      gap = 200 * BLOCKS;
      for (int b = 0; b < BLOCKS; b++) begin
        place_beat(gap - 2 * (BLOCKS - 1) + b, 2 * pair, b);
        place_beat(gap + 2 - BLOCKS + b, 2 * pair + 1, b);
      end
      plan_gap_after = gap;
      expect_beat(2 * pair, step == 1);
      expect_beat(2 * pair + 1, step == 0);
      send_line();
    end

    // CAL AT A LINE BOUNDARY
    // A packet in the first of four header beats is written in the fourth, so the last beat of
    // one line reads the old word and the first beat of the next line the new one.
    plan_defaults();
    order_random();
    place_beat(BEATS_PER_LINE - 1, 2 * (LEVEL_PAIR + 2), BLOCKS - 1);
    expect_beat(2 * (LEVEL_PAIR + 2), 0);
    send_line();
    for (int step = 0; step < 2; step++) begin
      int pair;
      logic [63:0] word;
      pair = LEVEL_PAIR + 2 + step;
      word = {plain_half(0, 5'h00), plain_half(step == 0, 5'h00)};
      plan_defaults();
      plan_headers = 4;
      plan_forced_count = 4;
      for (int k = 0; k < 4; k++) begin
        plan_forced[k][0] = cal_packet(pair, word);
        for (int h = 1; h < 4; h++)
          plan_forced[k][h] = nop_packet();
        gen_cal[k][pair] = word;
      end
      order_random();
      place_beat(0, 2 * pair, BLOCKS - 1);
      expect_beat(2 * pair, step == 0);
      if (step == 0) begin
        place_beat(BEATS_PER_LINE - 1, 2 * pair + 2, BLOCKS - 1);
        expect_beat(2 * pair + 2, 1);
      end
      send_line();
    end
    normal_lines(2);

    // CORE RESET
    // The calibration is not loaded again, so every mask comes through the reset.
    repeat (random_range(150, 400)) @(posedge clk_core);
    core_reset_fall();
    mark_all_may_lose();
    #(minimum + 0.01 * core_period);
    core_reset_rise();
    reset_checked = masked_checked;
    release_traffic();
    gen_line = 0;
    warm_up(0);
    expect_fixed_pairs();
    normal_lines(3);
    drain();

    // CASES MET
    for (int segment = 0; segment < 8; segment++)
      if (masked_segment[segment] == 0)
        fail($sformatf("no masked pixel in compander segment %0d", segment));
    if (masked_long_saturated == 0 || masked_short_saturated == 0)
      fail("no masked pixel with a saturated long or short sum");
    if (masked_low_knee == 0 || masked_high_knee == 0)
      fail("no masked pixel at K1 or K2");
    if (upper_bits_unmasked == 0)
      fail("no unmasked pixel with bits 31 to 27 set");
    if (masked_checked - reset_checked < 1000)
      fail($sformatf("only %0d masked pixels checked after the core reset", masked_checked - reset_checked));
    check_watch_plan();
    $display("masked pixels checked %0d, %0d after the core reset, watched beats %0d",
             masked_checked, masked_checked - reset_checked, watch_plan.size());
    $display("masked pixels by segment %0d %0d %0d %0d %0d %0d %0d %0d, saturated long %0d short %0d, at K1 %0d K2 %0d",
             masked_segment[0], masked_segment[1], masked_segment[2], masked_segment[3], masked_segment[4],
             masked_segment[5], masked_segment[6], masked_segment[7], masked_long_saturated,
             masked_short_saturated, masked_low_knee, masked_high_knee);
    min_pixels = 15 * 4 * COLUMNS;
  endtask

  // Clip columns in steady traffic, on back-to-back visits of one word, with the mask set and
  // cleared in mid-line, under programmed knees and a curve with a low last base, and in the
  // first pixel line after a core reset.
  localparam int CLIP_TOGGLE_PAIR = 190;

  function automatic logic [31:0] clip_half(logic [15:0] gain, logic [9:0] dark, bit masked);
    return {5'd0, masked, dark, gain};
  endfunction

  task automatic test_clip();
    realtime minimum;
    longint reset_clipped;
    int position;
    int pairs [7] = '{60, 61, 62, 63, CLIP_TOGGLE_PAIR, 191, 192};
    int kinds [14] = '{CLIP_BELOW, CLIP_NEAR, CLIP_BLEND, CLIP_ABOVE, CLIP_LONG, CLIP_BELOW, CLIP_ABOVE, CLIP_BLEND,
                       CLIP_BELOW, CLIP_BLEND, CLIP_ABOVE, CLIP_LONG, CLIP_NEAR, CLIP_BLEND};
    logic [31:0] halves [14];
    minimum = (24.0 * link_period > 24.0 * core_period) ? 24.0 * link_period : 24.0 * core_period;
    power_up();

    // DIRECTED WORDS
    // Gains and dark offsets differ from pair to pair, and columns 126 and 385 are masked.
    halves = '{clip_half(16'h0100, 10'd0, 0), clip_half(16'h0100, 10'd0, 0),
               clip_half(16'hFFFF, 10'd5, 0), clip_half(16'h0001, 10'd20, 0),
               clip_half(16'h0800, 10'd31, 0), clip_half(16'h0100, 10'd1023, 0),
               clip_half(16'h0100, 10'd0, 1), clip_half(16'h0100, 10'd0, 0),
               clip_half(16'h0100, 10'd0, 0), clip_half(16'h0100, 10'd0, 0),
               clip_half(16'h0400, 10'd10, 0), clip_half(16'h0100, 10'd0, 0),
               clip_half(16'h0100, 10'd0, 0), clip_half(16'h0100, 10'd0, 1)};
    foreach (pairs[i]) begin
      fixed_pair[pairs[i]] = 1;
      for (int half = 0; half < 2; half++)
        clip_kind[2 * pairs[i] + half] = kinds[2 * i + half];
      for (int k = 0; k < 4; k++)
        gen_cal[k][pairs[i]] = {halves[2 * i + 1], halves[2 * i]};
    end
    watched_pair[CLIP_TOGGLE_PAIR] = 1;
    warm_up();

    // DEFAULT KNEES AND CURVE
    normal_lines(4);

    // BACK-TO-BACK VISITS
    // Partners 1 to 4 beats apart, then every beat of the clip pairs in a row.
    for (int swap = 0; swap < 2; swap++) begin
      plan_defaults();
      order_partners(swap[0]);
      send_line();
    end
    plan_defaults();
    order_random();
    position = 40;
    foreach (pairs[i])
      for (int half = 0; half < 2; half++)
        for (int b = 0; b < BLOCKS; b++) begin
          place_beat(position, 2 * pairs[i] + half, b);
          position++;
        end
    send_line();

    // Column 122 twice in consecutive beats, in place of column 10, then a clear of the count
    // error. A missing clip column would leave its pixels unspecified for 31 lines.
    if (LANES == 32) begin
      plan_defaults();
      order_random();
      place_beat(301, 10, 0);
      place_beat(300, 122, 0);
      order_column[301] = 122;
      send_line();
      plan_defaults();
      plan_forced_count = 1;
      for (int k = 0; k < 4; k++)
        plan_forced[k][0] = control_packet(4'b0010);
      order_random();
      send_line();
    end

    // MASK SET AND CLEARED IN MID-LINE
    // As in the mask test: a line of NOP packets with idle cycles empties the queue, and the
    // packet then waits for the idle cycle after beat 200, between the two columns of the pair.
    plan_defaults();
    plan_packet_mode = 0;
    plan_gap_percent = 5;
    order_random();
    send_line();
    for (int step = 0; step < 2; step++) begin
      int gap;
      logic [63:0] word;
      word = {clip_half(16'h0100, 10'd0, step == 0), clip_half(16'h0100, 10'd0, step == 0)};
      plan_defaults();
      plan_forced_count = 1;
      for (int k = 0; k < 4; k++) begin
        plan_forced[k][0] = cal_packet(CLIP_TOGGLE_PAIR, word);
        gen_cal[k][CLIP_TOGGLE_PAIR] = word;
      end
      order_random();
      gap = 200 * BLOCKS;
      for (int b = 0; b < BLOCKS; b++) begin
        place_beat(gap - 2 * (BLOCKS - 1) + b, 2 * CLIP_TOGGLE_PAIR, b);
        place_beat(gap + 2 - BLOCKS + b, 2 * CLIP_TOGGLE_PAIR + 1, b);
      end
      plan_gap_after = gap;
      expect_beat(2 * CLIP_TOGGLE_PAIR, step == 1);
      expect_beat(2 * CLIP_TOGGLE_PAIR + 1, step == 0);
      send_line();
    end
    normal_lines(2);

    // PROGRAMMED KNEES AND A CURVE WITH A LOW LAST BASE
    for (int k = 0; k < 4; k++) begin
      gen_knees[k].k1 = 15'd9000;
      gen_knees[k].k2 = 15'd16000;
      gen_knees[k].recip = 17'd9;
    end
    plan_defaults();
    plan_headers = 2;
    plan_forced_count = 2;
    for (int k = 0; k < 4; k++) begin
      plan_forced[k][0] = knee_packet(gen_knees[k]);
      plan_forced[k][1] = curve_packet(7, 20'd786432, 12'(CLIP_LOW_BASE), 16'd0);
    end
    order_random();
    send_line();
    normal_lines(4);

    // CORE RESET
    // Knees and curve return to their defaults, and the calibration comes through.
    repeat (random_range(150, 400)) @(posedge clk_core);
    core_reset_fall();
    mark_all_may_lose();
    #(minimum + 0.01 * core_period);
    core_reset_rise();
    reset_clipped = clip_checked;
    release_traffic();
    gen_line = 0;
    for (int k = 0; k < 4; k++)
      gen_knees[k] = default_knees();
    warm_up(0);
    normal_lines(2);
    drain();

    // CASES MET
    if (clip_branch[0] == 0)
      fail("no clipped pixel with the long sum below K1");
    if (clip_branch[1] == 0)
      fail("no clipped pixel with the long sum between the knees");
    if (clip_branch[2] == 0)
      fail("no clipped pixel with the long sum at or above K2");
    if (clip_branch[3] == 0)
      fail("no clipped pixel with the long sum saturated");
    for (int i = 0; i < 4; i++)
      if (clip_stage[i] == 0)
        fail($sformatf("no clipped pixel whose only full-scale sample is in stage %0d", LONG_STAGES + i));
    if (clip_masked == 0)
      fail("no masked pixel with a saturated short sum");
    if (clip_default_curve == 0)
      fail("no clipped pixel where the default curve gives 4079");
    if (clip_low_base == 0)
      fail($sformatf("no clipped pixel where the programmed curve gives %0d", CLIP_LOW_BASE));
    if (clip_after_reset == 0)
      fail("no clipped pixel in the first pixel line after the core reset");
    if (clip_back_to_back == 0)
      fail("no clipped pixel on a word visited in the cycle before");
    if (near_full == 0)
      fail("no pixel with a short sum of 4 x 1022");
    if (clip_checked - reset_clipped < 200)
      fail($sformatf("only %0d clipped pixels checked after the core reset", clip_checked - reset_clipped));
    check_watch_plan();
    $display("clipped pixels checked %0d, %0d after the core reset, %0d in its first pixel line, masked %0d",
             clip_checked, clip_checked - reset_clipped, clip_after_reset, clip_masked);
    $display("clipped pixels below K1 %0d, blend %0d, above K2 %0d, long saturated %0d; one full-scale stage 28 %0d 29 %0d 30 %0d 31 %0d",
             clip_branch[0], clip_branch[1], clip_branch[2], clip_branch[3],
             clip_stage[0], clip_stage[1], clip_stage[2], clip_stage[3]);
    $display("clipped pixels at 4079 on the default curve %0d, at %0d on the programmed curve %0d, back to back %0d; near full %0d",
             clip_default_curve, CLIP_LOW_BASE, clip_low_base, clip_back_to_back, near_full);
    min_pixels = 15 * 4 * COLUMNS;
  endtask

  // MODEL SELF-CHECK
  typedef struct packed {
    logic [15:0] long_field;
    logic [15:0] short_field;
    logic [31:0] calibration;
    logic [14:0] k1;
    logic [14:0] k2;
    logic [16:0] recip;
    logic [11:0] pixel;
  } vector_t;

  // Rows printed by "python3 model/tdi_model.py vectors", with the default curve
  localparam vector_t MODEL_VECTORS [31] = '{
    '{16'h8e8b, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1631},
    '{16'h6d60, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1631},
    '{16'h6d5f, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1639},
    '{16'h4e20, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1781},
    '{16'h4e21, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1781},
    '{16'h6fe4, 16'h8ffc, 32'h0000ffff, 15'd20000, 15'd28000, 17'd8, 12'd4095},
    '{16'h134f, 16'h00c5, 32'h10221818, 15'd12982, 15'd22730, 17'd6, 12'd1185},
    '{16'hc0f3, 16'h0160, 32'h681a11e2, 15'd27821, 15'd3873, 17'd32453, 12'd1222},
    '{16'h50b8, 16'h0f29, 32'h082495e6, 15'd13998, 15'd15010, 17'd64, 12'd3619},
    '{16'h05f6, 16'h0221, 32'h481a24ed, 15'd18717, 15'd20846, 17'd30, 12'd399},
    '{16'h47b6, 16'h02e4, 32'h1825923a, 15'd21935, 15'd23674, 17'd37, 12'd1726},
    '{16'h461c, 16'h0907, 32'h082734b9, 15'd28022, 15'd20587, 17'd122054, 12'd1716},
    '{16'h3a01, 16'h03f9, 32'hc80bb2f1, 15'd8998, 15'd11880, 17'd22, 12'd2728},
    '{16'h4339, 16'h057e, 32'hb81c49b6, 15'd20954, 15'd21753, 17'd82, 12'd1707},
    '{16'hb585, 16'h0579, 32'h201f6bf4, 15'd2284, 15'd24380, 17'd2, 12'd2586},
    '{16'hc76f, 16'h0e01, 32'hd0145712, 15'd32550, 15'd29897, 17'd18025, 12'd3156},
    '{16'h228d, 16'h0aa0, 32'h1003bb2d, 15'd23986, 15'd26722, 17'd23, 12'd1547},
    '{16'h5732, 16'h048d, 32'hb018e315, 15'd22910, 15'd25952, 17'd21, 12'd1816},
    '{16'hbb18, 16'h09c6, 32'h181f0f17, 15'd8150, 15'd17768, 17'd6, 12'd2064},
    '{16'h1fb1, 16'h0eab, 32'hd81f14a0, 15'd26322, 15'd18208, 17'd35894, 12'd1456},
    '{16'h6e97, 16'h0b4d, 32'h6816aec6, 15'd13466, 15'd17446, 17'd16, 12'd3517},
    '{16'h168e, 16'h0a89, 32'h38007c26, 15'd20304, 15'd21997, 17'd38, 12'd1334},
    '{16'h0086, 16'h088d, 32'h582790fb, 15'd11440, 15'd15752, 17'd15, 12'd0},
    '{16'h41fb, 16'h0a7a, 32'ha80374e6, 15'd25714, 15'd26087, 17'd104589, 12'd1715},
    '{16'h8e8b, 16'h0640, 32'h04000800, 15'd20000, 15'd28000, 17'd8, 12'd0},
    '{16'h4e20, 16'h0640, 32'hfc000800, 15'd20000, 15'd28000, 17'd8, 12'd0},
    '{16'h4e20, 16'h0640, 32'hf8000800, 15'd20000, 15'd28000, 17'd8, 12'd1781},
    '{16'h0af0, 16'h8657, 32'h00000100, 15'd20000, 15'd28000, 17'd8, 12'd4095},
    '{16'h5dc0, 16'h8657, 32'h00000100, 15'd20000, 15'd28000, 17'd8, 12'd4095},
    '{16'h6e28, 16'h8657, 32'h03ffffff, 15'd20000, 15'd28000, 17'd8, 12'd4095},
    '{16'h5dc0, 16'h8657, 32'h04000100, 15'd20000, 15'd28000, 17'd8, 12'd0}
  };

  task automatic check_model();
    knee_set_t knees;
    logic [11:0] value;
    foreach (MODEL_VECTORS[i]) begin
      knees.k1 = MODEL_VECTORS[i].k1;
      knees.k2 = MODEL_VECTORS[i].k2;
      knees.recip = MODEL_VECTORS[i].recip;
      value = pixel(MODEL_VECTORS[i].long_field, MODEL_VECTORS[i].short_field,
                    MODEL_VECTORS[i].calibration, knees, default_curve());
      if (value != MODEL_VECTORS[i].pixel)
        fail($sformatf("bench model gives %0d for vector %0d, the reference model %0d", value, i, MODEL_VECTORS[i].pixel));
    end
  endtask

  // MAIN

  initial begin
    real period_ns;
    realtime limit;

    // bench state before any clock edge
    error_count = 0;
    pixels_checked = 0;
    words_checked = 0;
    min_pixels = 1;
    core_cycle = 0;
    release_count = -1;
    reset_edges = 0;
    link_running = 1;
    next_line_id = 0;
    output_open = 0;
    half_valid = 0;
    loss_until = 0;
    loss_active = 0;
    link_reset_edges = 0;
    core_fall_edges = 0;
    awaiting_sol = 0;
    driven_beat = '0;
    data_mode = 0;
    bright_pairs = 0;
    masked_checked = 0;
    clip_checked = 0;
    clip_masked = 0;
    clip_default_curve = 0;
    clip_low_base = 0;
    clip_after_reset = 0;
    clip_back_to_back = 0;
    near_full = 0;
    for (int i = 0; i < 4; i++) begin
      clip_branch[i] = 0;
      clip_stage[i] = 0;
    end
    last_sample_cycle = -10;
    last_sample_word = -1;
    scan_clip_check = 0;
    scan_cycles = 0;
    scan_words = 0;
    masked_long_saturated = 0;
    masked_short_saturated = 0;
    masked_low_knee = 0;
    masked_high_knee = 0;
    upper_bits_unmasked = 0;
    for (int segment = 0; segment < 8; segment++)
      masked_segment[segment] = 0;
    core_resets = 0;
    gen_line = 0;
    plan_forced_count = 0;
    plan_extra_strobe = 0;
    plan_header_strobe = 0;
    plan_gap_after = -1;
    line_start_cycle.delete();
    judging = 0;
    for (int b = 0; b < 4; b++) begin
      status_set[b] = -1000;
      status_clear[b] = 0;
      status_unsure[b] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      cal_pointer[k] = k * 64;
      knee_packet_cycle[k] = -1000;
      knees_unsure[k] = 0;
      gen_knees[k] = default_knees();
      cal_pipe_valid[k][0] = 0;
      cal_pipe_valid[k][1] = 0;
      cal_uncertain[k] = 0;
      for (int p = 0; p < 256; p++) begin
        cal_known[k][p] = 0;
        cal_word[k][p] = '0;
      end
    end
    for (int p = 0; p < 256; p++) begin
      fixed_pair[p] = 0;
      watched_pair[p] = 0;
    end
    for (int c = 0; c < COLUMNS; c++)
      clip_kind[c] = CLIP_NONE;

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
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    core_period = period_ns * 1ns;
    link_period = 1.0ns;
    void'($urandom(seed));
    mask_percent = (test_name == "mask") ? 25 : 6;
    cal_draws = 0;
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 256; p++)
        gen_cal[k][p] = random_cal_half_pair();
    $display("test %s seed %0d clk_core %0.4f ns clk_link 1.0 ns lanes %0d", test_name, seed, period_ns, LANES);
    check_model();

    // watchdog
    limit = 200000.0 * core_period * real'(BLOCKS);
    fork
      begin
        #(limit);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "orders":      test_orders();
      "knees":       test_knees();
      "calibration": test_calibration();
      "strobe":      test_strobe();
      "lines":       test_lines();
      "reset_core":  test_reset_core();
      "reset_link":  test_reset_link();
      "reset_both":  test_reset_both();
      "mask":        test_mask();
      "clip":        test_clip();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (expected[i])
      if (!may_lose[int'(expected[i].line_id)] && !expected[i].padded) begin
        fail($sformatf("line %0d word %h never delivered", expected[i].line_id, expected[i].data));
        break;
      end
    $display("pixels checked %0d, words checked %0d, lines accepted %0d", pixels_checked, words_checked, accepted);
    if (pixels_checked < min_pixels)
      fail($sformatf("only %0d pixels checked, %0d needed", pixels_checked, min_pixels));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
