--- a/model/tdi_model.py
+++ b/model/tdi_model.py
@@ -72,6 +72,8 @@
 def pixel(long_field, short_field, cal_half, knees, curve):
     if (cal_half >> MASK_BIT) & 1:
         return 0
+    if short_field >> 15:
+        return PIXEL_MAX
     gain = cal_half & 0xFFFF
     dark = (cal_half >> 16) & 0x3FF
     linear = merge(long_field, short_field, gain, dark, *knees)
@@ -277,6 +279,32 @@
                 assert not cal_half & mask
 
 
+def check_clip(generator):
+    default = (DEFAULT_X, DEFAULT_B, DEFAULT_M)
+    low_last = (DEFAULT_X, DEFAULT_B[:7] + (64,), DEFAULT_M[:7] + (0,))
+    mask = 1 << MASK_BIT
+    # One full-scale sample in one short stage clips the pixel in every merge rule, where the
+    # compander alone gives 4079 on the default curve and 64 on a curve with a low last base.
+    for stage in range(LONG_STAGES, STAGES):
+        short_field = 0
+        for s in range(LONG_STAGES, STAGES):
+            short_field = add_sample(short_field, FULL_SCALE if s == stage else 200, s == LONG_STAGES)
+        assert short_field >> 15
+        for long_field in (2800, 24000, 28200, add_sample(0, 1023, True) + 2700):
+            cal_half = generator.getrandbits(10) << 16 | generator.getrandbits(16)
+            linear = merge(long_field, short_field, cal_half & 0xFFFF, cal_half >> 16, *DEFAULT_KNEES)
+            for curve in (default, low_last):
+                assert pixel(long_field, short_field, cal_half, DEFAULT_KNEES, curve) == PIXEL_MAX
+                assert pixel(long_field, short_field, cal_half | mask, DEFAULT_KNEES, curve) == 0
+                assert compand(linear, *curve) < PIXEL_MAX
+    assert compand(LINEAR_MAX, *default) == 4079
+    assert compand(LINEAR_MAX, *low_last) == 64
+    # A short sum of 4 x 1022 is not saturated and keeps the compander's code.
+    short_field = 4 * 1022
+    assert pixel(28200, short_field, 0x0100, DEFAULT_KNEES, default) == \
+        compand(merge(28200, short_field, 0x0100, 0, *DEFAULT_KNEES), *default)
+
+
 def check_queue():
     # Every header beat is a cycle without a read, so a burst of CAL packets drains as it arrives.
     worst = 0
@@ -318,6 +346,10 @@
         (add_sample(0, 1023, True) + 2700, 1600, 0x0400_0800, DEFAULT_KNEES),
         (20000, 1600, 0xFC00_0800, DEFAULT_KNEES),
         (20000, 1600, 0xF800_0800, DEFAULT_KNEES),
+        (2800, (1 << 15) | 1623, 0x0000_0100, DEFAULT_KNEES),
+        (24000, (1 << 15) | 1623, 0x0000_0100, DEFAULT_KNEES),
+        (28200, (1 << 15) | 1623, 0x03FF_FFFF, DEFAULT_KNEES),
+        (24000, (1 << 15) | 1623, 0x0400_0100, DEFAULT_KNEES),
     ]
     for long_field, short_field, cal_half, knees in cases:
         value = pixel(long_field, short_field, cal_half, knees, curve)
@@ -336,7 +368,9 @@
     check_clamp()
     check_queue()
     check_mask(generator)
-    print("model self-test passed: merge cases, random orders, sum clamp, calibration queue depth at most 3, column mask")
+    check_clip(generator)
+    print("model self-test passed: merge cases, random orders, sum clamp, calibration queue depth at most 3, column mask, "
+          "short sum clip")
 
 
 if __name__ == "__main__":
