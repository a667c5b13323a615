--- a/tb/tdi_bench_pkg.sv
+++ b/tb/tdi_bench_pkg.sv
@@ -110,11 +110,14 @@
     return value[11:0];
   endfunction
 
-  // A masked column gives code 0 whatever its sums, knees and curve.
+  // A masked column gives code 0 whatever its sums, knees and curve. Otherwise a saturated
+  // short sum gives code 4095.
   function automatic logic [11:0] pixel(logic [15:0] long_field, logic [15:0] short_field,
                                         logic [31:0] calibration, knee_set_t knees, curve_t curve);
     if (calibration[MASK_BIT])
       return 12'd0;
+    if (short_field[15])
+      return 12'(PIXEL_MAX);
     return compand(merge(long_field, short_field, calibration[15:0], calibration[25:16], knees), curve);
   endfunction
 
--- a/tb/heather_tdi_tb.sv
+++ b/tb/heather_tdi_tb.sv
@@ -158,6 +158,13 @@
   localparam int LEVEL_PAIR = 200;          // columns 400 to 407 take 300 in every stage
   localparam int LONG_PAIR  = 50;           // columns 100 and 101, long stages
   localparam int SHORT_PAIR = 150;          // columns 300 and 301, every stage
+  int          clip_kind [COLUMNS];       // directed samples of a clip column, see clip_sample
+  localparam int CLIP_NONE  = 0;
+  localparam int CLIP_BELOW = 1;          // long sum below K1
+  localparam int CLIP_BLEND = 2;          // long sum between the knees
+  localparam int CLIP_ABOVE = 3;          // long sum above K2
+  localparam int CLIP_LONG  = 4;          // long sum saturated
+  localparam int CLIP_NEAR  = 5;          // long sum above K2, short stages at 1022
 
   localparam int PACKETS_CAL    = 1;        // rewrite the next pair with a new value
   localparam int PACKETS_MIXED  = 2;        // CAL, KNEE, CURVE, NOP and foreign CONTROL
@@ -264,6 +271,32 @@
     endcase
   endfunction
 
+  // Each object line of a clip column has one full-scale sample, in short stage
+  // 28 + (line + column) mod 4, and its long stages aim at one merge rule. Columns below 256
+  // leave out the full-scale sample in every fifth object line, so that the clip also clears.
+  function automatic logic [9:0] clip_sample(int slice, int column, int stage, int unsigned object_line);
+    logic [31:0] calibration;
+    int target;
+    int value;
+    if (stage >= LONG_STAGES) begin
+      if (clip_kind[column] == CLIP_NEAR || (column < 256 && object_line % 5 == 4))
+        return 10'd1022;
+      return (stage == LONG_STAGES + int'((object_line + unsigned'(column)) % 4)) ? 10'd1023 : 10'd200;
+    end
+    calibration = column[0] ? gen_cal[slice][column / 2][63:32] : gen_cal[slice][column / 2][31:0];
+    case (clip_kind[column])
+      CLIP_BELOW: return 10'd100;
+      CLIP_LONG:  return (stage == int'(object_line % LONG_STAGES)) ? 10'd1023 : 10'd500;
+      CLIP_BLEND: target = (int'(gen_knees[slice].k1) + int'(gen_knees[slice].k2)) / 2;
+      default:    target = int'(gen_knees[slice].k2) + 300;
+    endcase
+    target = target + 28 * int'(calibration[25:16]);
+    value = target / 28 + ((stage < target % 28) ? 1 : 0);
+    if (value > 1022)
+      value = 1022;
+    return 10'(value);
+  endfunction
+
   // Samples of one object line follow a level chosen per column, so that long and short
   // sums cover every merge rule and compander segment.
   function automatic logic [9:0] sample_value(int slice, int column, int stage);
@@ -279,6 +312,8 @@
     category = mix(object_line, column, slice, seed) % 32;
     level = mix(object_line, column, slice, seed + 1);
     noise = mix(object_line, column, slice * 32 + stage, seed + 2);
+    if (clip_kind[column] != CLIP_NONE)
+      return clip_sample(slice, column, stage, object_line);
     if (bright_pairs && (column / 2 == SHORT_PAIR || column / 2 == LONG_PAIR && stage < LONG_STAGES))
       return 10'd1022;
     if (fixed_pair[LEVEL_PAIR] && column / 2 >= LEVEL_PAIR && column / 2 < LEVEL_PAIR + 4)
@@ -519,6 +554,7 @@
   bit          long_known  [4][COLUMNS][32];
   logic [15:0] short_field [4][COLUMNS][4];
   bit          short_known [4][COLUMNS][4];
+  logic [3:0]  short_full  [4][COLUMNS][4];   // short stages that took a full-scale sample
   logic [63:0] cal_word    [4][256];
   bit          cal_known   [4][256];
   logic [71:0] cal_queue   [4][$];
@@ -568,6 +604,58 @@
   watch_t watch_plan [$];
   bit     watched_pair [256];
 
+  // Clipped cases that the reference met
+  localparam int CLIP_LOW_BASE = 64;          // last base of the programmed curve
+  int     clip_branch [4];                    // below K1, blend, at or above K2, long sum saturated
+  int     clip_stage [4];                     // one full-scale sample, in stage 28 + i
+  int     clip_masked;
+  int     clip_default_curve;                 // where the compander alone gives 4079
+  int     clip_low_base;                      // where the compander alone gives CLIP_LOW_BASE
+  int     clip_after_reset;                   // first pixel line after a core reset
+  int     clip_back_to_back;                  // the word had a beat in the cycle before
+  int     near_full;                          // short sum of 4 x 1022, not clipped
+  longint clip_checked;
+  longint last_sample_cycle;
+  int     last_sample_word;
+
+  task automatic note_clip(logic [15:0] long_field, logic [15:0] short_field, logic [3:0] full_stages,
+                           logic [31:0] calibration, knee_set_t knees, curve_t curve, bit back_to_back);
+    int long_dark;
+    logic [11:0] unclipped;
+    if (!short_field[15]) begin
+      if (short_field[14:0] == 15'd4088)
+        near_full++;
+      return;
+    end
+    if (calibration[MASK_BIT]) begin
+      clip_masked++;
+      return;
+    end
+    long_dark = int'(long_field[14:0]) - 28 * int'(calibration[25:16]);
+    if (long_dark < 0)
+      long_dark = 0;
+    if (long_field[15])
+      clip_branch[3]++;
+    else if (long_dark >= int'(knees.k2))
+      clip_branch[2]++;
+    else if (long_dark <= int'(knees.k1))
+      clip_branch[0]++;
+    else
+      clip_branch[1]++;
+    for (int i = 0; i < 4; i++)
+      if (full_stages == 4'(1 << i))
+        clip_stage[i]++;
+    unclipped = compand(merge(long_field, short_field, calibration[15:0], calibration[25:16], knees), curve);
+    if (curve == default_curve() && unclipped == 12'd4079)
+      clip_default_curve++;
+    if (curve.base[7] == 12'(CLIP_LOW_BASE) && unclipped == 12'(CLIP_LOW_BASE))
+      clip_low_base++;
+    if (core_resets > 1 && line_number == 31)
+      clip_after_reset++;
+    if (back_to_back)
+      clip_back_to_back++;
+  endtask
+
   task automatic note_case(logic [15:0] long_field, logic [15:0] short_field, logic [31:0] calibration,
                            knee_set_t knees, curve_t curve);
     int linear;
@@ -729,7 +817,9 @@
     logic [3:0][11:0] pixels;
     logic [3:0][11:0] pixel_masks;
     logic [3:0]       masked;
+    logic [3:0]       clipped;
     bit completes;
+    bit back_to_back;
     in_header_group = 0;
     if (!line_open)
       return;
@@ -740,6 +830,9 @@
     if (LANES == 32 && beat.block)
       return;
     visits[c][beat.block]++;
+    back_to_back = core_cycle == last_sample_cycle + 1 && c / 2 == last_sample_word;
+    last_sample_cycle = core_cycle;
+    last_sample_word = c / 2;
     line_index = line_number % 32;
     completes = (LANES == 32) || beat.block;
     for (int k = 0; k < 4; k++) begin
@@ -758,6 +851,8 @@
           int slot;
           slot = (line_index - stage) & 3;
           short_field[k][c][slot] = add_sample(short_field[k][c][slot], sample, stage == LONG_STAGES);
+          short_full[k][c][slot] = ((stage == LONG_STAGES) ? 4'd0 : short_full[k][c][slot]) |
+                                   ((sample == 10'd1023) ? 4'(1 << (stage - LONG_STAGES)) : 4'd0);
           if (stage == LONG_STAGES)
             short_known[k][c][slot] = 1;
         end
@@ -773,17 +868,21 @@
         pixels[k] = pixel(long_field[k][c][long_slot], short_field[k][c][short_slot],
                           calibration, knees_line[k], curve_line[k]);
         masked[k] = calibration[MASK_BIT];
+        clipped[k] = !masked[k] && short_field[k][c][short_slot][15];
         sums_known = long_known[k][c][long_slot] && short_known[k][c][short_slot] && !knees_unsure[k];
         pixel_masks[k] = (cal_known[k][c / 2] && (sums_known || masked[k])) ? 12'hFFF : 12'h000;
-        if (cal_known[k][c / 2] && sums_known)
+        if (cal_known[k][c / 2] && sums_known) begin
           note_case(long_field[k][c][long_slot], short_field[k][c][short_slot], calibration,
                     knees_line[k], curve_line[k]);
+          note_clip(long_field[k][c][long_slot], short_field[k][c][short_slot], short_full[k][c][short_slot],
+                    calibration, knees_line[k], curve_line[k], back_to_back);
+        end
         if (k == 0 && watched_pair[c / 2])
           watch_log.push_back({8'(core_resets), 16'(line_number), 9'(c), masked[k], pixel_masks[k][0]});
       end
     end
     if (completes && line_number >= 31)
-      push_group(pixels, pixel_masks, masked);
+      push_group(pixels, pixel_masks, masked, clipped);
   endtask
 
   // A sample beat that is dropped (before the first header, or in a dropped line) may or
@@ -908,6 +1007,7 @@
     logic [95:0] data;
     logic [95:0] mask;
     logic [7:0]  masked;
+    logic [7:0]  clipped;
     logic        sol;
     logic        padded;
     logic [31:0] line_id;
@@ -923,15 +1023,18 @@
   logic [47:0] half_data;
   logic [47:0] half_mask;
   logic [3:0]  half_masked;
+  logic [3:0]  half_clipped;
   bit          first_word;
   realtime     loss_until;
   bit          loss_active;
 
-  task automatic push_word(logic [95:0] data, logic [95:0] mask, logic [7:0] masked, bit padded, longint deadline);
+  task automatic push_word(logic [95:0] data, logic [95:0] mask, logic [7:0] masked, logic [7:0] clipped, bit padded,
+                           longint deadline);
     word_t word;
     word.data = data;
     word.mask = mask;
     word.masked = masked;
+    word.clipped = clipped;
     word.padded = padded;
     word.sol = first_word;
     word.line_id = output_line;
@@ -940,7 +1043,7 @@
     expected.push_back(word);
   endtask
 
-  task automatic push_group(logic [47:0] group, logic [47:0] mask, logic [3:0] masked);
+  task automatic push_group(logic [47:0] group, logic [47:0] mask, logic [3:0] masked, logic [3:0] clipped);
     if (!output_open) begin
       output_open = 1;
       output_line = next_line_id;
@@ -954,10 +1057,11 @@
       half_data = group;
       half_mask = mask;
       half_masked = masked;
+      half_clipped = clipped;
       return;
     end
     half_valid = 0;
-    push_word({group, half_data}, {mask, half_mask}, {masked, half_masked}, 0,
+    push_word({group, half_data}, {mask, half_mask}, {masked, half_masked}, {clipped, half_clipped}, 0,
               now_ps() + longint'(40.0 * core_period / 1ps + 6.0 * link_period / 1ps));
   endtask
 
@@ -965,7 +1069,8 @@
     if (!output_open)
       return;
     if (half_valid)
-      push_word({48'd0, half_data}, {48'hFFFF_FFFF_FFFF, half_mask}, {4'd0, half_masked}, 1, 64'h7FFF_FFFF_FFFF_FFFF);
+      push_word({48'd0, half_data}, {48'hFFFF_FFFF_FFFF, half_mask}, {4'd0, half_masked}, {4'd0, half_clipped}, 1,
+                64'h7FFF_FFFF_FFFF_FFFF);
     half_valid = 0;
     output_open = 0;
   endtask
@@ -983,12 +1088,18 @@
   endtask
 
   // LINK CHECKER
+  bit     scan_clip_check;            // words under scan_mode are held to the clip's hold-off
+  longint scan_cycles;
+  longint scan_words;
   int  link_reset_edges;
   int  core_fall_edges;
   bit  core_was_low;
   bit  in_line;
   bit  awaiting_sol;
 
+  always @(posedge clk_core)
+    scan_cycles = scan_mode ? scan_cycles + 1 : 0;
+
   task automatic drop_line(int line_id);
     while (expected.size() > 0 && int'(expected[0].line_id) == line_id)
       void'(expected.pop_front());
@@ -1034,6 +1145,8 @@
           pixels_checked++;
           if (expected[0].masked[p])
             masked_checked++;
+          if (expected[0].clipped[p])
+            clip_checked++;
         end
       words_checked++;
       awaiting_sol = 0;
@@ -1086,6 +1199,16 @@
 
     if (judging && (rst_link_n || link_reset_edges < 5) && (rst_core_n || core_fall_edges < 5) && valid_seen)
       receive_word(data_seen, sol_seen);
+
+    // Under scan_mode the sums are not specified, but the clip is held off, and the default
+    // curve's highest code is 4079. The check starts 64 cycles in, when every word in flight had
+    // its merge under scan_mode.
+    if (scan_clip_check && scan_cycles >= 64 && valid_seen) begin
+      scan_words++;
+      for (int p = 0; p < 8; p++)
+        if (data_seen[12 * p +: 12] === 12'hFFF)
+          fail($sformatf("pixel code 4095 in word %h under scan_mode", data_seen));
+    end
     if (judging)
       check_deadlines();
   end
@@ -1699,6 +1822,11 @@
     @(posedge clk_core);
     judging = 0;
     #(core_period * 0.3);
+    scan_clip_check = 1;
+    for (int k = 0; k < 4; k++)
+      if (curve_now[k] != default_curve())
+        fail("the scan round needs the default curve to judge the clip");
+    scan_words = 0;
     scan_mode = 1'b1;
 
     // pairs far along each slice's rewrite sequence, so that the lines after the exit keep them
@@ -1722,6 +1850,10 @@
 
     // exit: scan_en is low already, then scan_mode, then both resets
     #(core_period * 0.4);
+    scan_clip_check = 0;
+    $display("pixel words under scan_mode %0d", scan_words);
+    if (scan_words < 100)
+      fail($sformatf("only %0d pixel words seen under scan_mode", scan_words));
     scan_mode = 1'b0;
     repeat (2) @(posedge clk_core);
     fork
@@ -1753,6 +1885,24 @@
     watch_plan.push_back({8'(core_resets), 16'(gen_line), 9'(column), masked, 1'b1});
   endtask
 
+  task automatic check_watch_plan();
+    foreach (watch_plan[i]) begin
+      int found;
+      found = 0;
+      foreach (watch_log[j])
+        if (watch_log[j][34:2] == watch_plan[i][34:2]) begin
+          found++;
+          if (watch_log[j][1:0] != watch_plan[i][1:0])
+            fail($sformatf("line %0d column %0d after reset %0d: beat read mask %b known %b, planned mask %b",
+                           watch_plan[i].line, watch_plan[i].column, watch_plan[i].epoch,
+                           watch_log[j].masked, watch_log[j].known, watch_plan[i].masked));
+        end
+      if (found != 1)
+        fail($sformatf("line %0d column %0d after reset %0d: %0d completing beats, planned one",
+                       watch_plan[i].line, watch_plan[i].column, watch_plan[i].epoch, found));
+    end
+  endtask
+
   task automatic expect_fixed_pairs();
     int columns [10] = '{40, 41, 42, 43, 44, 45, 60, 316, 100, 356};
     bit masks [10] = '{1, 1, 1, 0, 0, 1, 1, 0, 1, 1};
@@ -1899,21 +2049,7 @@
       fail("no unmasked pixel with bits 31 to 27 set");
     if (masked_checked - reset_checked < 1000)
       fail($sformatf("only %0d masked pixels checked after the core reset", masked_checked - reset_checked));
-    foreach (watch_plan[i]) begin
-      int found;
-      found = 0;
-      foreach (watch_log[j])
-        if (watch_log[j][34:2] == watch_plan[i][34:2]) begin
-          found++;
-          if (watch_log[j][1:0] != watch_plan[i][1:0])
-            fail($sformatf("line %0d column %0d after reset %0d: beat read mask %b known %b, planned mask %b",
-                           watch_plan[i].line, watch_plan[i].column, watch_plan[i].epoch,
-                           watch_log[j].masked, watch_log[j].known, watch_plan[i].masked));
-        end
-      if (found != 1)
-        fail($sformatf("line %0d column %0d after reset %0d: %0d completing beats, planned one",
-                       watch_plan[i].line, watch_plan[i].column, watch_plan[i].epoch, found));
-    end
+    check_watch_plan();
     $display("masked pixels checked %0d, %0d after the core reset, watched beats %0d",
              masked_checked, masked_checked - reset_checked, watch_plan.size());
     $display("masked pixels by segment %0d %0d %0d %0d %0d %0d %0d %0d, saturated long %0d short %0d, at K1 %0d K2 %0d",
@@ -1923,6 +2059,184 @@
     min_pixels = 15 * 4 * COLUMNS;
   endtask
 
+  // Clip columns in steady traffic, on back-to-back visits of one word, with the mask set and
+  // cleared in mid-line, under programmed knees and a curve with a low last base, and in the
+  // first pixel line after a core reset.
+  localparam int CLIP_TOGGLE_PAIR = 190;
+
+  function automatic logic [31:0] clip_half(logic [15:0] gain, logic [9:0] dark, bit masked);
+    return {5'd0, masked, dark, gain};
+  endfunction
+
+  task automatic test_clip();
+    realtime minimum;
+    longint reset_clipped;
+    int position;
+    int pairs [7] = '{60, 61, 62, 63, CLIP_TOGGLE_PAIR, 191, 192};
+    int kinds [14] = '{CLIP_BELOW, CLIP_NEAR, CLIP_BLEND, CLIP_ABOVE, CLIP_LONG, CLIP_BELOW, CLIP_ABOVE, CLIP_BLEND,
+                       CLIP_BELOW, CLIP_BLEND, CLIP_ABOVE, CLIP_LONG, CLIP_NEAR, CLIP_BLEND};
+    logic [31:0] halves [14];
+    minimum = (24.0 * link_period > 24.0 * core_period) ? 24.0 * link_period : 24.0 * core_period;
+    power_up();
+
+    // DIRECTED WORDS
+    // Gains and dark offsets differ from pair to pair, and columns 126 and 385 are masked.
+    halves = '{clip_half(16'h0100, 10'd0, 0), clip_half(16'h0100, 10'd0, 0),
+               clip_half(16'hFFFF, 10'd5, 0), clip_half(16'h0001, 10'd20, 0),
+               clip_half(16'h0800, 10'd31, 0), clip_half(16'h0100, 10'd1023, 0),
+               clip_half(16'h0100, 10'd0, 1), clip_half(16'h0100, 10'd0, 0),
+               clip_half(16'h0100, 10'd0, 0), clip_half(16'h0100, 10'd0, 0),
+               clip_half(16'h0400, 10'd10, 0), clip_half(16'h0100, 10'd0, 0),
+               clip_half(16'h0100, 10'd0, 0), clip_half(16'h0100, 10'd0, 1)};
+    foreach (pairs[i]) begin
+      fixed_pair[pairs[i]] = 1;
+      for (int half = 0; half < 2; half++)
+        clip_kind[2 * pairs[i] + half] = kinds[2 * i + half];
+      for (int k = 0; k < 4; k++)
+        gen_cal[k][pairs[i]] = {halves[2 * i + 1], halves[2 * i]};
+    end
+    watched_pair[CLIP_TOGGLE_PAIR] = 1;
+    warm_up();
+
+    // DEFAULT KNEES AND CURVE
+    normal_lines(4);
+
+    // BACK-TO-BACK VISITS
+    // Partners 1 to 4 beats apart, then every beat of the clip pairs in a row.
+    for (int swap = 0; swap < 2; swap++) begin
+      plan_defaults();
+      order_partners(swap[0]);
+      send_line();
+    end
+    plan_defaults();
+    order_random();
+    position = 40;
+    foreach (pairs[i])
+      for (int half = 0; half < 2; half++)
+        for (int b = 0; b < BLOCKS; b++) begin
+          place_beat(position, 2 * pairs[i] + half, b);
+          position++;
+        end
+    send_line();
+
+    // Column 122 twice in consecutive beats, in place of column 10, then a clear of the count
+    // error. A missing clip column would leave its pixels unspecified for 31 lines.
+    if (LANES == 32) begin
+      plan_defaults();
+      order_random();
+      place_beat(301, 10, 0);
+      place_beat(300, 122, 0);
+      order_column[301] = 122;
+      send_line();
+      plan_defaults();
+      plan_forced_count = 1;
+      for (int k = 0; k < 4; k++)
+        plan_forced[k][0] = control_packet(4'b0010);
+      order_random();
+      send_line();
+    end
+
+    // MASK SET AND CLEARED IN MID-LINE
+    // As in the mask test: a line of NOP packets with idle cycles empties the queue, and the
+    // packet then waits for the idle cycle after beat 200, between the two columns of the pair.
+    plan_defaults();
+    plan_packet_mode = 0;
+    plan_gap_percent = 5;
+    order_random();
+    send_line();
+    for (int step = 0; step < 2; step++) begin
+      int gap;
+      logic [63:0] word;
+      word = {clip_half(16'h0100, 10'd0, step == 0), clip_half(16'h0100, 10'd0, step == 0)};
+      plan_defaults();
+      plan_forced_count = 1;
+      for (int k = 0; k < 4; k++) begin
+        plan_forced[k][0] = cal_packet(CLIP_TOGGLE_PAIR, word);
+        gen_cal[k][CLIP_TOGGLE_PAIR] = word;
+      end
+      order_random();
+      gap = 200 * BLOCKS;
+      for (int b = 0; b < BLOCKS; b++) begin
+        place_beat(gap - 2 * (BLOCKS - 1) + b, 2 * CLIP_TOGGLE_PAIR, b);
+        place_beat(gap + 2 - BLOCKS + b, 2 * CLIP_TOGGLE_PAIR + 1, b);
+      end
+      plan_gap_after = gap;
+      expect_beat(2 * CLIP_TOGGLE_PAIR, step == 1);
+      expect_beat(2 * CLIP_TOGGLE_PAIR + 1, step == 0);
+      send_line();
+    end
+    normal_lines(2);
+
+    // PROGRAMMED KNEES AND A CURVE WITH A LOW LAST BASE
+    for (int k = 0; k < 4; k++) begin
+      gen_knees[k].k1 = 15'd9000;
+      gen_knees[k].k2 = 15'd16000;
+      gen_knees[k].recip = 17'd9;
+    end
+    plan_defaults();
+    plan_headers = 2;
+    plan_forced_count = 2;
+    for (int k = 0; k < 4; k++) begin
+      plan_forced[k][0] = knee_packet(gen_knees[k]);
+      plan_forced[k][1] = curve_packet(7, 20'd786432, 12'(CLIP_LOW_BASE), 16'd0);
+    end
+    order_random();
+    send_line();
+    normal_lines(4);
+
+    // CORE RESET
+    // Knees and curve return to their defaults, and the calibration comes through.
+    repeat (random_range(150, 400)) @(posedge clk_core);
+    core_reset_fall();
+    mark_all_may_lose();
+    #(minimum + 0.01 * core_period);
+    core_reset_rise();
+    reset_clipped = clip_checked;
+    release_traffic();
+    gen_line = 0;
+    for (int k = 0; k < 4; k++)
+      gen_knees[k] = default_knees();
+    warm_up(0);
+    normal_lines(2);
+    drain();
+
+    // CASES MET
+    if (clip_branch[0] == 0)
+      fail("no clipped pixel with the long sum below K1");
+    if (clip_branch[1] == 0)
+      fail("no clipped pixel with the long sum between the knees");
+    if (clip_branch[2] == 0)
+      fail("no clipped pixel with the long sum at or above K2");
+    if (clip_branch[3] == 0)
+      fail("no clipped pixel with the long sum saturated");
+    for (int i = 0; i < 4; i++)
+      if (clip_stage[i] == 0)
+        fail($sformatf("no clipped pixel whose only full-scale sample is in stage %0d", LONG_STAGES + i));
+    if (clip_masked == 0)
+      fail("no masked pixel with a saturated short sum");
+    if (clip_default_curve == 0)
+      fail("no clipped pixel where the default curve gives 4079");
+    if (clip_low_base == 0)
+      fail($sformatf("no clipped pixel where the programmed curve gives %0d", CLIP_LOW_BASE));
+    if (clip_after_reset == 0)
+      fail("no clipped pixel in the first pixel line after the core reset");
+    if (clip_back_to_back == 0)
+      fail("no clipped pixel on a word visited in the cycle before");
+    if (near_full == 0)
+      fail("no pixel with a short sum of 4 x 1022");
+    if (clip_checked - reset_clipped < 200)
+      fail($sformatf("only %0d clipped pixels checked after the core reset", clip_checked - reset_clipped));
+    check_watch_plan();
+    $display("clipped pixels checked %0d, %0d after the core reset, %0d in its first pixel line, masked %0d",
+             clip_checked, clip_checked - reset_clipped, clip_after_reset, clip_masked);
+    $display("clipped pixels below K1 %0d, blend %0d, above K2 %0d, long saturated %0d; one full-scale stage 28 %0d 29 %0d 30 %0d 31 %0d",
+             clip_branch[0], clip_branch[1], clip_branch[2], clip_branch[3],
+             clip_stage[0], clip_stage[1], clip_stage[2], clip_stage[3]);
+    $display("clipped pixels at 4079 on the default curve %0d, at %0d on the programmed curve %0d, back to back %0d; near full %0d",
+             clip_default_curve, CLIP_LOW_BASE, clip_low_base, clip_back_to_back, near_full);
+    min_pixels = 15 * 4 * COLUMNS;
+  endtask
+
   // MODEL SELF-CHECK
   typedef struct packed {
     logic [15:0] long_field;
@@ -1935,13 +2249,13 @@
   } vector_t;
 
   // Rows printed by "python3 model/tdi_model.py vectors", with the default curve
-  localparam vector_t MODEL_VECTORS [27] = '{
+  localparam vector_t MODEL_VECTORS [31] = '{
     '{16'h8e8b, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1631},
     '{16'h6d60, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1631},
     '{16'h6d5f, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1639},
     '{16'h4e20, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1781},
     '{16'h4e21, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1781},
-    '{16'h6fe4, 16'h8ffc, 32'h0000ffff, 15'd20000, 15'd28000, 17'd8, 12'd4079},
+    '{16'h6fe4, 16'h8ffc, 32'h0000ffff, 15'd20000, 15'd28000, 17'd8, 12'd4095},
     '{16'h134f, 16'h00c5, 32'h10221818, 15'd12982, 15'd22730, 17'd6, 12'd1185},
     '{16'hc0f3, 16'h0160, 32'h681a11e2, 15'd27821, 15'd3873, 17'd32453, 12'd1222},
     '{16'h50b8, 16'h0f29, 32'h082495e6, 15'd13998, 15'd15010, 17'd64, 12'd3619},
@@ -1962,7 +2276,11 @@
     '{16'h41fb, 16'h0a7a, 32'ha80374e6, 15'd25714, 15'd26087, 17'd104589, 12'd1715},
     '{16'h8e8b, 16'h0640, 32'h04000800, 15'd20000, 15'd28000, 17'd8, 12'd0},
     '{16'h4e20, 16'h0640, 32'hfc000800, 15'd20000, 15'd28000, 17'd8, 12'd0},
-    '{16'h4e20, 16'h0640, 32'hf8000800, 15'd20000, 15'd28000, 17'd8, 12'd1781}
+    '{16'h4e20, 16'h0640, 32'hf8000800, 15'd20000, 15'd28000, 17'd8, 12'd1781},
+    '{16'h0af0, 16'h8657, 32'h00000100, 15'd20000, 15'd28000, 17'd8, 12'd4095},
+    '{16'h5dc0, 16'h8657, 32'h00000100, 15'd20000, 15'd28000, 17'd8, 12'd4095},
+    '{16'h6e28, 16'h8657, 32'h03ffffff, 15'd20000, 15'd28000, 17'd8, 12'd4095},
+    '{16'h5dc0, 16'h8657, 32'h04000100, 15'd20000, 15'd28000, 17'd8, 12'd0}
   };
 
   task automatic check_model();
@@ -2006,6 +2324,22 @@
     data_mode = 0;
     bright_pairs = 0;
     masked_checked = 0;
+    clip_checked = 0;
+    clip_masked = 0;
+    clip_default_curve = 0;
+    clip_low_base = 0;
+    clip_after_reset = 0;
+    clip_back_to_back = 0;
+    near_full = 0;
+    for (int i = 0; i < 4; i++) begin
+      clip_branch[i] = 0;
+      clip_stage[i] = 0;
+    end
+    last_sample_cycle = -10;
+    last_sample_word = -1;
+    scan_clip_check = 0;
+    scan_cycles = 0;
+    scan_words = 0;
     masked_long_saturated = 0;
     masked_short_saturated = 0;
     masked_low_knee = 0;
@@ -2043,6 +2377,8 @@
       fixed_pair[p] = 0;
       watched_pair[p] = 0;
     end
+    for (int c = 0; c < COLUMNS; c++)
+      clip_kind[c] = CLIP_NONE;
 
     rst_core_n = 1'b0;
     rst_link_n = 1'b0;
@@ -2096,6 +2432,7 @@
       "reset_link":  test_reset_link();
       "reset_both":  test_reset_both();
       "mask":        test_mask();
+      "clip":        test_clip();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
