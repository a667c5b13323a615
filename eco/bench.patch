--- a/tb/heather_tdi_tb.sv
+++ b/tb/heather_tdi_tb.sv
@@ -138,6 +138,7 @@
   int          plan_extra_strobe;         // second strobe relative to the first header beat, 0 for none
   bit          plan_header_strobe;        // a strobe in the cycle of the first header beat
   int          plan_gap_percent;          // chance of idle cycles after a sample beat
+  int          plan_gap_after;            // one idle cycle after this sample beat, -1 for none
   int          plan_packet_mode;
   int          plan_forced_count;
   logic [79:0] plan_forced [4][4];
@@ -151,6 +152,10 @@
   int          cal_pointer [4];
   int          data_mode;
   bit          bright_pairs;              // two column pairs take 1022, see sample_value
+  int          mask_percent;              // chance that a generated half is masked
+  int          cal_draws;
+  bit          fixed_pair [256];          // pairs that the CAL rewrite sequence skips
+  localparam int LEVEL_PAIR = 200;          // columns 400 to 407 take 300 in every stage
   localparam int LONG_PAIR  = 50;           // columns 100 and 101, long stages
   localparam int SHORT_PAIR = 150;          // columns 300 and 301, every stage
 
@@ -160,8 +165,10 @@
   localparam int PACKETS_LOAD   = 4;        // pairs from load_base on, with the generator's values
   int          load_base;
 
+  // The mask comes from the stimulus hash, so that $urandom draws as many values as before.
   function automatic logic [63:0] random_cal_half_pair();
     logic [31:0] half [2];
+    cal_draws++;
     for (int h = 0; h < 2; h++) begin
       int unsigned shift;
       logic [31:0] gain;
@@ -174,7 +181,7 @@
         dark = 10'($urandom);
       else
         dark = 10'($urandom % 32);
-      half[h] = {6'($urandom), dark, gain[15:0]};
+      half[h] = {5'($urandom), mix(cal_draws, h, seed, 26) % 100 < mask_percent, dark, gain[15:0]};
     end
     return {half[1], half[0]};
   endfunction
@@ -217,8 +224,10 @@
     case (plan_packet_mode)
       PACKETS_CAL: begin
         int pair;
-        pair = cal_pointer[slice];
-        cal_pointer[slice] = (pair + 37) % 256;
+        do begin
+          pair = cal_pointer[slice];
+          cal_pointer[slice] = (pair + 37) % 256;
+        end while (fixed_pair[pair]);
         gen_cal[slice][pair] = random_cal_half_pair();
         return cal_packet(pair, gen_cal[slice][pair]);
       end
@@ -272,6 +281,8 @@
     noise = mix(object_line, column, slice * 32 + stage, seed + 2);
     if (bright_pairs && (column / 2 == SHORT_PAIR || column / 2 == LONG_PAIR && stage < LONG_STAGES))
       return 10'd1022;
+    if (fixed_pair[LEVEL_PAIR] && column / 2 >= LEVEL_PAIR && column / 2 < LEVEL_PAIR + 4)
+      return 10'd300;
     if (data_mode == 1 && category < 16)
       category = 16 + category;
     if (category < 8)
@@ -378,6 +389,8 @@
             sample_value(k, order_column[i], lane + (LANES < 32 ? LANES * order_block[i] : 0));
       end
       schedule.push_back(beat);
+      if (i == plan_gap_after)
+        schedule.push_back(beat_t'(0));
       if (plan_gap_percent > 0 && random_range(0, 99) < plan_gap_percent) begin
         int gap;
         gap = random_range(1, 3);
@@ -395,6 +408,7 @@
     plan_forced_count = 0;
     plan_extra_strobe = 0;
     plan_header_strobe = 0;
+    plan_gap_after = -1;
   endtask
 
   task automatic send_idle(int cycles);
@@ -473,6 +487,18 @@
       end
   endtask
 
+  // Moves a beat to a place in the order, swapping it with the beat there.
+  task automatic place_beat(int position, int column, int block);
+    for (int i = 0; i < order_column.size(); i++)
+      if (order_column[i] == column && order_block[i] == block) begin
+        order_column[i] = order_column[position];
+        order_block[i] = order_block[position];
+        order_column[position] = column;
+        order_block[position] = block;
+        return;
+      end
+  endtask
+
   // More visits of both columns of a bright pair at random places. At 1022 a stage, five more
   // push the long sums of the 27 object lines that the line adds to past 32767. Ten more in
   // three lines in a row push a short sum past it.
@@ -519,6 +545,50 @@
   int     column_sum;
   int     visits [COLUMNS][2];
   longint line_start_cycle [$];
+  int     core_resets;
+
+  // Masked cases that the reference met, and the completing beats of slice 0 on watched pairs
+  int     masked_segment [8];
+  int     masked_long_saturated;
+  int     masked_short_saturated;
+  int     masked_low_knee;
+  int     masked_high_knee;
+  int     upper_bits_unmasked;
+  longint masked_checked;
+
+  typedef struct packed {
+    logic [7:0]  epoch;
+    logic [15:0] line;
+    logic [8:0]  column;
+    logic        masked;
+    logic        known;
+  } watch_t;
+
+  watch_t watch_log [$];
+  watch_t watch_plan [$];
+  bit     watched_pair [256];
+
+  task automatic note_case(logic [15:0] long_field, logic [15:0] short_field, logic [31:0] calibration,
+                           knee_set_t knees, curve_t curve);
+    int linear;
+    int long_dark;
+    if (!calibration[MASK_BIT]) begin
+      if (calibration[31:27] == 5'h1F)
+        upper_bits_unmasked++;
+      return;
+    end
+    linear = merge(long_field, short_field, calibration[15:0], calibration[25:16], knees);
+    masked_segment[segment_of(linear, curve)]++;
+    long_dark = int'(long_field[14:0]) - 28 * int'(calibration[25:16]);
+    if (long_field[15])
+      masked_long_saturated++;
+    if (short_field[15])
+      masked_short_saturated++;
+    if (!long_field[15] && long_dark >= int'(knees.k1) - 1 && long_dark <= int'(knees.k1) + 1)
+      masked_low_knee++;
+    if (!long_field[15] && long_dark >= int'(knees.k2) - 1 && long_dark <= int'(knees.k2) + 1)
+      masked_high_knee++;
+  endtask
 
   // Status model: last set and clear cycle of each bit of the CONTROL clear mask
   longint status_set [4];
@@ -530,6 +600,7 @@
   endtask
 
   task automatic model_reset();
+    core_resets++;
     pending = 0;
     accepted = 0;
     in_header_group = 0;
@@ -657,6 +728,7 @@
     int c;
     logic [3:0][11:0] pixels;
     logic [3:0][11:0] pixel_masks;
+    logic [3:0]       masked;
     bit completes;
     in_header_group = 0;
     if (!line_open)
@@ -693,20 +765,25 @@
       if (completes && line_number >= 31) begin
         int long_slot;
         int short_slot;
-        int linear;
+        bit sums_known;
         logic [31:0] calibration;
         long_slot = (line_index + 1) & 31;
         short_slot = (line_index - 31) & 3;
         calibration = c[0] ? cal_word[k][c / 2][63:32] : cal_word[k][c / 2][31:0];
-        linear = merge(long_field[k][c][long_slot], short_field[k][c][short_slot],
-                       calibration[15:0], calibration[25:16], knees_line[k]);
-        pixels[k] = compand(linear, curve_line[k]);
-        pixel_masks[k] = (long_known[k][c][long_slot] && short_known[k][c][short_slot]
-                                    && cal_known[k][c / 2] && !knees_unsure[k]) ? 12'hFFF : 12'h000;
+        pixels[k] = pixel(long_field[k][c][long_slot], short_field[k][c][short_slot],
+                          calibration, knees_line[k], curve_line[k]);
+        masked[k] = calibration[MASK_BIT];
+        sums_known = long_known[k][c][long_slot] && short_known[k][c][short_slot] && !knees_unsure[k];
+        pixel_masks[k] = (cal_known[k][c / 2] && (sums_known || masked[k])) ? 12'hFFF : 12'h000;
+        if (cal_known[k][c / 2] && sums_known)
+          note_case(long_field[k][c][long_slot], short_field[k][c][short_slot], calibration,
+                    knees_line[k], curve_line[k]);
+        if (k == 0 && watched_pair[c / 2])
+          watch_log.push_back({8'(core_resets), 16'(line_number), 9'(c), masked[k], pixel_masks[k][0]});
       end
     end
     if (completes && line_number >= 31)
-      push_group(pixels, pixel_masks);
+      push_group(pixels, pixel_masks, masked);
   endtask
 
   // A sample beat that is dropped (before the first header, or in a dropped line) may or
@@ -830,6 +907,7 @@
   typedef struct packed {
     logic [95:0] data;
     logic [95:0] mask;
+    logic [7:0]  masked;
     logic        sol;
     logic        padded;
     logic [31:0] line_id;
@@ -844,14 +922,16 @@
   bit          half_valid;
   logic [47:0] half_data;
   logic [47:0] half_mask;
+  logic [3:0]  half_masked;
   bit          first_word;
   realtime     loss_until;
   bit          loss_active;
 
-  task automatic push_word(logic [95:0] data, logic [95:0] mask, bit padded, longint deadline);
+  task automatic push_word(logic [95:0] data, logic [95:0] mask, logic [7:0] masked, bit padded, longint deadline);
     word_t word;
     word.data = data;
     word.mask = mask;
+    word.masked = masked;
     word.padded = padded;
     word.sol = first_word;
     word.line_id = output_line;
@@ -860,7 +940,7 @@
     expected.push_back(word);
   endtask
 
-  task automatic push_group(logic [47:0] group, logic [47:0] mask);
+  task automatic push_group(logic [47:0] group, logic [47:0] mask, logic [3:0] masked);
     if (!output_open) begin
       output_open = 1;
       output_line = next_line_id;
@@ -873,10 +953,11 @@
       half_valid = 1;
       half_data = group;
       half_mask = mask;
+      half_masked = masked;
       return;
     end
     half_valid = 0;
-    push_word({group, half_data}, {mask, half_mask}, 0,
+    push_word({group, half_data}, {mask, half_mask}, {masked, half_masked}, 0,
               now_ps() + longint'(40.0 * core_period / 1ps + 6.0 * link_period / 1ps));
   endtask
 
@@ -884,7 +965,7 @@
     if (!output_open)
       return;
     if (half_valid)
-      push_word({48'd0, half_data}, {48'hFFFF_FFFF_FFFF, half_mask}, 1, 64'h7FFF_FFFF_FFFF_FFFF);
+      push_word({48'd0, half_data}, {48'hFFFF_FFFF_FFFF, half_mask}, {4'd0, half_masked}, 1, 64'h7FFF_FFFF_FFFF_FFFF);
     half_valid = 0;
     output_open = 0;
   endtask
@@ -949,8 +1030,11 @@
       if (appeared > longint'(expected[0].deadline) && !may_lose[line_id])
         fail($sformatf("line %0d word %h late by %0d ps", line_id, data, appeared - longint'(expected[0].deadline)));
       for (int p = 0; p < (expected[0].padded ? 4 : 8); p++)
-        if (expected[0].mask[12 * p +: 12] == 12'hFFF)
+        if (expected[0].mask[12 * p +: 12] == 12'hFFF) begin
           pixels_checked++;
+          if (expected[0].masked[p])
+            masked_checked++;
+        end
       words_checked++;
       awaiting_sol = 0;
       void'(expected.pop_front());
@@ -1075,6 +1159,7 @@
     plan_extra_strobe = 0;
     plan_header_strobe = 0;
     plan_gap_percent = 0;
+    plan_gap_after = -1;
     plan_packet_mode = PACKETS_CAL;
     plan_forced_count = 0;
   endtask
@@ -1360,6 +1445,12 @@
     // sums of object lines 0 to 31, and the short pair repeated in lines 29 to 34 the short sums
     // of object lines 0 to 5. The long pair stays under 40000, so that a wrapped sum falls below K1.
     bright_pairs = 1;
+    for (int k = 0; k < 4; k++) begin
+      gen_cal[k][LONG_PAIR][32 + MASK_BIT] = 1'b0;
+      gen_cal[k][LONG_PAIR][MASK_BIT] = 1'b0;
+      gen_cal[k][SHORT_PAIR][32 + MASK_BIT] = 1'b0;
+      gen_cal[k][SHORT_PAIR][MASK_BIT] = 1'b0;
+    end
     load_calibration();
     for (int line = 4; line < 35; line++) begin
       plan_defaults();
@@ -1653,6 +1744,185 @@
     normal_lines(3);
   endtask
 
+  // Directed halves have a gain of 1.0 and no dark offset.
+  function automatic logic [31:0] plain_half(bit masked, logic [4:0] upper);
+    return {upper, masked, 10'd0, 16'h0100};
+  endfunction
+
+  task automatic expect_beat(int column, bit masked);
+    watch_plan.push_back({8'(core_resets), 16'(gen_line), 9'(column), masked, 1'b1});
+  endtask
+
+  task automatic expect_fixed_pairs();
+    int columns [10] = '{40, 41, 42, 43, 44, 45, 60, 316, 100, 356};
+    bit masks [10] = '{1, 1, 1, 0, 0, 1, 1, 0, 1, 1};
+    for (int i = 0; i < 10; i++)
+      expect_beat(columns[i], masks[i]);
+  endtask
+
+  // Masked columns in steady traffic and across CAL packets and a core reset. A quarter of the
+  // generated halves are masked, so that masked columns meet every merge rule and segment.
+  task automatic test_mask();
+    realtime minimum;
+    longint reset_checked;
+    int fixed [11] = '{20, 21, 22, 30, 50, 158, 178, 200, 201, 202, 203};
+    minimum = (24.0 * link_period > 24.0 * core_period) ? 24.0 * link_period : 24.0 * core_period;
+    power_up();
+
+    // DIRECTED WORDS
+    // Pair 20 is masked in both halves, pairs 21 and 22 in one, with bits 31 to 27 set over the
+    // other. Columns 60 and 100 are masked, and of the columns 256 above them 356 is too.
+    // Odd level pairs start masked.
+    foreach (fixed[i]) begin
+      fixed_pair[fixed[i]] = 1;
+      watched_pair[fixed[i]] = 1;
+    end
+    for (int k = 0; k < 4; k++) begin
+      gen_cal[k][20] = {plain_half(1, 5'h00), plain_half(1, 5'h00)};
+      gen_cal[k][21] = {plain_half(0, 5'h1F), plain_half(1, 5'h00)};
+      gen_cal[k][22] = {plain_half(1, 5'h1F), plain_half(0, 5'h1F)};
+      gen_cal[k][30][MASK_BIT] = 1'b1;
+      gen_cal[k][158][MASK_BIT] = 1'b0;
+      gen_cal[k][50][MASK_BIT] = 1'b1;
+      gen_cal[k][178][MASK_BIT] = 1'b1;
+      for (int pair = LEVEL_PAIR; pair < LEVEL_PAIR + 4; pair++)
+        gen_cal[k][pair] = {plain_half(pair[0], 5'h00), plain_half(pair[0], 5'h1F)};
+    end
+    warm_up();
+
+    // STEADY TRAFFIC
+    expect_fixed_pairs();
+    normal_lines(2);
+    for (int swap = 0; swap < 2; swap++) begin
+      plan_defaults();
+      order_macro_pairs(swap[0]);
+      send_line();
+      plan_defaults();
+      order_partners(swap[0]);
+      send_line();
+    end
+    normal_lines(2);
+
+    // CAL IN MID-LINE
+    // The load leaves two packets in the queue, which lines without idle cycles never drain.
+    // A line of NOP packets with idle cycles empties it first.
+    plan_defaults();
+    plan_packet_mode = 0;
+    plan_gap_percent = 5;
+    order_random();
+    send_line();
+
+    // The packet waits in the queue for the idle cycle after beat 200 of the line. Column 2p
+    // completes just before it and reads the old word, column 2p + 1 just after it and reads
+    // the new one. At 16 lanes the idle cycle falls between the two blocks of column 2p + 1.
+    for (int step = 0; step < 2; step++) begin
+      int pair;
+      int gap;
+      logic [63:0] word;
+      pair = LEVEL_PAIR + step;
+      word = {plain_half(step == 0, 5'h00), plain_half(step == 0, 5'h00)};
+      plan_defaults();
+      plan_forced_count = 1;
+      for (int k = 0; k < 4; k++) begin
+        plan_forced[k][0] = cal_packet(pair, word);
+        gen_cal[k][pair] = word;
+      end
+      order_random();
+      gap = 200 * BLOCKS;
+      for (int b = 0; b < BLOCKS; b++) begin
+        place_beat(gap - 2 * (BLOCKS - 1) + b, 2 * pair, b);
+        place_beat(gap + 2 - BLOCKS + b, 2 * pair + 1, b);
+      end
+      plan_gap_after = gap;
+      expect_beat(2 * pair, step == 1);
+      expect_beat(2 * pair + 1, step == 0);
+      send_line();
+    end
+
+    // CAL AT A LINE BOUNDARY
+    // A packet in the first of four header beats is written in the fourth, so the last beat of
+    // one line reads the old word and the first beat of the next line the new one.
+    plan_defaults();
+    order_random();
+    place_beat(BEATS_PER_LINE - 1, 2 * (LEVEL_PAIR + 2), BLOCKS - 1);
+    expect_beat(2 * (LEVEL_PAIR + 2), 0);
+    send_line();
+    for (int step = 0; step < 2; step++) begin
+      int pair;
+      logic [63:0] word;
+      pair = LEVEL_PAIR + 2 + step;
+      word = {plain_half(0, 5'h00), plain_half(step == 0, 5'h00)};
+      plan_defaults();
+      plan_headers = 4;
+      plan_forced_count = 4;
+      for (int k = 0; k < 4; k++) begin
+        plan_forced[k][0] = cal_packet(pair, word);
+        for (int h = 1; h < 4; h++)
+          plan_forced[k][h] = nop_packet();
+        gen_cal[k][pair] = word;
+      end
+      order_random();
+      place_beat(0, 2 * pair, BLOCKS - 1);
+      expect_beat(2 * pair, step == 0);
+      if (step == 0) begin
+        place_beat(BEATS_PER_LINE - 1, 2 * pair + 2, BLOCKS - 1);
+        expect_beat(2 * pair + 2, 1);
+      end
+      send_line();
+    end
+    normal_lines(2);
+
+    // CORE RESET
+    // The calibration is not loaded again, so every mask comes through the reset.
+    repeat (random_range(150, 400)) @(posedge clk_core);
+    core_reset_fall();
+    mark_all_may_lose();
+    #(minimum + 0.01 * core_period);
+    core_reset_rise();
+    reset_checked = masked_checked;
+    release_traffic();
+    gen_line = 0;
+    warm_up(0);
+    expect_fixed_pairs();
+    normal_lines(3);
+    drain();
+
+    // CASES MET
+    for (int segment = 0; segment < 8; segment++)
+      if (masked_segment[segment] == 0)
+        fail($sformatf("no masked pixel in compander segment %0d", segment));
+    if (masked_long_saturated == 0 || masked_short_saturated == 0)
+      fail("no masked pixel with a saturated long or short sum");
+    if (masked_low_knee == 0 || masked_high_knee == 0)
+      fail("no masked pixel at K1 or K2");
+    if (upper_bits_unmasked == 0)
+      fail("no unmasked pixel with bits 31 to 27 set");
+    if (masked_checked - reset_checked < 1000)
+      fail($sformatf("only %0d masked pixels checked after the core reset", masked_checked - reset_checked));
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
+    $display("masked pixels checked %0d, %0d after the core reset, watched beats %0d",
+             masked_checked, masked_checked - reset_checked, watch_plan.size());
+    $display("masked pixels by segment %0d %0d %0d %0d %0d %0d %0d %0d, saturated long %0d short %0d, at K1 %0d K2 %0d",
+             masked_segment[0], masked_segment[1], masked_segment[2], masked_segment[3], masked_segment[4],
+             masked_segment[5], masked_segment[6], masked_segment[7], masked_long_saturated,
+             masked_short_saturated, masked_low_knee, masked_high_knee);
+    min_pixels = 15 * 4 * COLUMNS;
+  endtask
+
   // MODEL SELF-CHECK
   typedef struct packed {
     logic [15:0] long_field;
@@ -1665,7 +1935,7 @@
   } vector_t;
 
   // Rows printed by "python3 model/tdi_model.py vectors", with the default curve
-  localparam vector_t MODEL_VECTORS [24] = '{
+  localparam vector_t MODEL_VECTORS [27] = '{
     '{16'h8e8b, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1631},
     '{16'h6d60, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1631},
     '{16'h6d5f, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1639},
@@ -1673,36 +1943,37 @@
     '{16'h4e21, 16'h0640, 32'h00000800, 15'd20000, 15'd28000, 17'd8, 12'd1781},
     '{16'h6fe4, 16'h8ffc, 32'h0000ffff, 15'd20000, 15'd28000, 17'd8, 12'd4079},
     '{16'h134f, 16'h00c5, 32'h10221818, 15'd12982, 15'd22730, 17'd6, 12'd1185},
-    '{16'hc0f3, 16'h0160, 32'h6c1a11e2, 15'd27821, 15'd3873, 17'd32453, 12'd1222},
-    '{16'h50b8, 16'h0f29, 32'h0c2495e6, 15'd13998, 15'd15010, 17'd64, 12'd3619},
+    '{16'hc0f3, 16'h0160, 32'h681a11e2, 15'd27821, 15'd3873, 17'd32453, 12'd1222},
+    '{16'h50b8, 16'h0f29, 32'h082495e6, 15'd13998, 15'd15010, 17'd64, 12'd3619},
     '{16'h05f6, 16'h0221, 32'h481a24ed, 15'd18717, 15'd20846, 17'd30, 12'd399},
     '{16'h47b6, 16'h02e4, 32'h1825923a, 15'd21935, 15'd23674, 17'd37, 12'd1726},
-    '{16'h461c, 16'h0907, 32'h0c2734b9, 15'd28022, 15'd20587, 17'd122054, 12'd1716},
+    '{16'h461c, 16'h0907, 32'h082734b9, 15'd28022, 15'd20587, 17'd122054, 12'd1716},
     '{16'h3a01, 16'h03f9, 32'hc80bb2f1, 15'd8998, 15'd11880, 17'd22, 12'd2728},
     '{16'h4339, 16'h057e, 32'hb81c49b6, 15'd20954, 15'd21753, 17'd82, 12'd1707},
-    '{16'hb585, 16'h0579, 32'h241f6bf4, 15'd2284, 15'd24380, 17'd2, 12'd2586},
+    '{16'hb585, 16'h0579, 32'h201f6bf4, 15'd2284, 15'd24380, 17'd2, 12'd2586},
     '{16'hc76f, 16'h0e01, 32'hd0145712, 15'd32550, 15'd29897, 17'd18025, 12'd3156},
     '{16'h228d, 16'h0aa0, 32'h1003bb2d, 15'd23986, 15'd26722, 17'd23, 12'd1547},
-    '{16'h5732, 16'h048d, 32'hb418e315, 15'd22910, 15'd25952, 17'd21, 12'd1816},
-    '{16'hbb18, 16'h09c6, 32'h1c1f0f17, 15'd8150, 15'd17768, 17'd6, 12'd2064},
-    '{16'h1fb1, 16'h0eab, 32'hdc1f14a0, 15'd26322, 15'd18208, 17'd35894, 12'd1456},
+    '{16'h5732, 16'h048d, 32'hb018e315, 15'd22910, 15'd25952, 17'd21, 12'd1816},
+    '{16'hbb18, 16'h09c6, 32'h181f0f17, 15'd8150, 15'd17768, 17'd6, 12'd2064},
+    '{16'h1fb1, 16'h0eab, 32'hd81f14a0, 15'd26322, 15'd18208, 17'd35894, 12'd1456},
     '{16'h6e97, 16'h0b4d, 32'h6816aec6, 15'd13466, 15'd17446, 17'd16, 12'd3517},
     '{16'h168e, 16'h0a89, 32'h38007c26, 15'd20304, 15'd21997, 17'd38, 12'd1334},
-    '{16'h0086, 16'h088d, 32'h5c2790fb, 15'd11440, 15'd15752, 17'd15, 12'd0},
-    '{16'h41fb, 16'h0a7a, 32'hac0374e6, 15'd25714, 15'd26087, 17'd104589, 12'd1715}
+    '{16'h0086, 16'h088d, 32'h582790fb, 15'd11440, 15'd15752, 17'd15, 12'd0},
+    '{16'h41fb, 16'h0a7a, 32'ha80374e6, 15'd25714, 15'd26087, 17'd104589, 12'd1715},
+    '{16'h8e8b, 16'h0640, 32'h04000800, 15'd20000, 15'd28000, 17'd8, 12'd0},
+    '{16'h4e20, 16'h0640, 32'hfc000800, 15'd20000, 15'd28000, 17'd8, 12'd0},
+    '{16'h4e20, 16'h0640, 32'hf8000800, 15'd20000, 15'd28000, 17'd8, 12'd1781}
   };
 
   task automatic check_model();
     knee_set_t knees;
-    int linear;
     logic [11:0] value;
     foreach (MODEL_VECTORS[i]) begin
       knees.k1 = MODEL_VECTORS[i].k1;
       knees.k2 = MODEL_VECTORS[i].k2;
       knees.recip = MODEL_VECTORS[i].recip;
-      linear = merge(MODEL_VECTORS[i].long_field, MODEL_VECTORS[i].short_field,
-                     MODEL_VECTORS[i].calibration[15:0], MODEL_VECTORS[i].calibration[25:16], knees);
-      value = compand(linear, default_curve());
+      value = pixel(MODEL_VECTORS[i].long_field, MODEL_VECTORS[i].short_field,
+                    MODEL_VECTORS[i].calibration, knees, default_curve());
       if (value != MODEL_VECTORS[i].pixel)
         fail($sformatf("bench model gives %0d for vector %0d, the reference model %0d", value, i, MODEL_VECTORS[i].pixel));
     end
@@ -1734,10 +2005,20 @@
     driven_beat = '0;
     data_mode = 0;
     bright_pairs = 0;
+    masked_checked = 0;
+    masked_long_saturated = 0;
+    masked_short_saturated = 0;
+    masked_low_knee = 0;
+    masked_high_knee = 0;
+    upper_bits_unmasked = 0;
+    for (int segment = 0; segment < 8; segment++)
+      masked_segment[segment] = 0;
+    core_resets = 0;
     gen_line = 0;
     plan_forced_count = 0;
     plan_extra_strobe = 0;
     plan_header_strobe = 0;
+    plan_gap_after = -1;
     line_start_cycle.delete();
     judging = 0;
     for (int b = 0; b < 4; b++) begin
@@ -1758,6 +2039,10 @@
         cal_word[k][p] = '0;
       end
     end
+    for (int p = 0; p < 256; p++) begin
+      fixed_pair[p] = 0;
+      watched_pair[p] = 0;
+    end
 
     rst_core_n = 1'b0;
     rst_link_n = 1'b0;
@@ -1780,6 +2065,8 @@
     core_period = period_ns * 1ns;
     link_period = 1.0ns;
     void'($urandom(seed));
+    mask_percent = (test_name == "mask") ? 25 : 6;
+    cal_draws = 0;
     for (int k = 0; k < 4; k++)
       for (int p = 0; p < 256; p++)
         gen_cal[k][p] = random_cal_half_pair();
@@ -1808,6 +2095,7 @@
       "reset_core":  test_reset_core();
       "reset_link":  test_reset_link();
       "reset_both":  test_reset_both();
+      "mask":        test_mask();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/tdi_bench_pkg.sv
+++ b/tb/tdi_bench_pkg.sv
@@ -4,6 +4,7 @@
   localparam int LINEAR_MAX = 1048575;
   localparam int PIXEL_MAX  = 4095;
   localparam int SUM_MAX    = 32767;
+  localparam int MASK_BIT   = 26;           // column mask in each calibration half
 
   typedef struct packed {
     logic [14:0] k1;
@@ -86,14 +87,20 @@
     return int'(blend);
   endfunction
 
-  function automatic logic [11:0] compand(int linear, curve_t curve);
+  function automatic int segment_of(int linear, curve_t curve);
     int segment;
-    longint delta;
-    longint value;
     segment = 0;
     for (int i = 1; i < 8; i++)
       if (longint'(linear) >= longint'(curve.x[i]))
         segment = i;
+    return segment;
+  endfunction
+
+  function automatic logic [11:0] compand(int linear, curve_t curve);
+    int segment;
+    longint delta;
+    longint value;
+    segment = segment_of(linear, curve);
     delta = longint'(linear) - longint'(curve.x[segment]);
     if (delta < 0)
       delta = 0;
@@ -103,6 +110,14 @@
     return value[11:0];
   endfunction
 
+  // A masked column gives code 0 whatever its sums, knees and curve.
+  function automatic logic [11:0] pixel(logic [15:0] long_field, logic [15:0] short_field,
+                                        logic [31:0] calibration, knee_set_t knees, curve_t curve);
+    if (calibration[MASK_BIT])
+      return 12'd0;
+    return compand(merge(long_field, short_field, calibration[15:0], calibration[25:16], knees), curve);
+  endfunction
+
   // HEADER PACKETS
   function automatic logic [79:0] nop_packet();
     return 80'd0;
