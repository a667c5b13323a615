--- a/model/tdi_model.py
+++ b/model/tdi_model.py
@@ -12,6 +12,7 @@
 LINEAR_MAX = 1048575
 PIXEL_MAX = 4095
 QUEUE_DEPTH = 3
+MASK_BIT = 26
 
 DEFAULT_KNEES = (20000, 28000, 8)
 DEFAULT_X = (0, 2048, 8192, 32768, 131072, 262144, 524288, 786432)
@@ -69,6 +70,8 @@
 
 
 def pixel(long_field, short_field, cal_half, knees, curve):
+    if (cal_half >> MASK_BIT) & 1:
+        return 0
     gain = cal_half & 0xFFFF
     dark = (cal_half >> 16) & 0x3FF
     linear = merge(long_field, short_field, gain, dark, *knees)
@@ -165,7 +168,8 @@
     samples = [[[generator.randrange(1024) for _ in range(STAGES)] for _ in range(COLUMNS)]
                for _ in range(lines)]
     model = Slice()
-    model.calibration = [generator.getrandbits(64) for _ in range(256)]
+    unmasked = ~((1 << MASK_BIT) | (1 << (32 + MASK_BIT)))
+    model.calibration = [generator.getrandbits(64) & unmasked for _ in range(256)]
     for line in range(lines):
         order = list(range(columns))
         generator.shuffle(order)
@@ -226,6 +230,53 @@
     assert add_sample(1 << 15 | 32000, 1022, False) == 1 << 15 | SUM_MAX
 
 
+def check_mask(generator):
+    curve = (DEFAULT_X, DEFAULT_B, DEFAULT_M)
+    mask = 1 << MASK_BIT
+    # A masked half gives code 0 under every merge rule and in every segment, and bits 31 to 27
+    # change nothing.
+    long_saturated = add_sample(0, 1023, True) + 2700
+    cases = [(long_saturated, 1600, 0x0800), (28000, (1 << 15) | 4092, 0x0800), (20000, 1600, 0x0800),
+             (28000, 1600, 0x0800), (27999, 1600, 0x0800), (100, 10, 0x03FF_0800)]
+    for knee in DEFAULT_X:
+        if knee + 1 < DEFAULT_KNEES[0]:
+            cases.append((knee + 1, 0, 0x0100))
+        else:
+            cases.append((long_saturated, -(-(knee + 1) * 256 // 0xFFFF), 0xFFFF))
+    segments = set()
+    for long_field, short_field, cal_half in cases:
+        linear = merge(long_field, short_field, cal_half & 0xFFFF, (cal_half >> 16) & 0x3FF, *DEFAULT_KNEES)
+        segments.add(max(i for i in range(8) if i == 0 or linear >= DEFAULT_X[i]))
+        assert pixel(long_field, short_field, cal_half | mask, DEFAULT_KNEES, curve) == 0
+        assert pixel(long_field, short_field, cal_half | 0x1F << 27, DEFAULT_KNEES, curve) == \
+            pixel(long_field, short_field, cal_half, DEFAULT_KNEES, curve)
+    assert segments == set(range(8)), segments
+
+    # Columns 2 and 256 are masked in a random slice; their neighbours keep their own pixels.
+    lines = 34
+    samples = [[[generator.randrange(1024) for _ in range(STAGES)] for _ in range(COLUMNS)]
+               for _ in range(lines)]
+    unmasked = ~((1 << MASK_BIT) | (1 << (32 + MASK_BIT)))
+    model = Slice()
+    model.calibration = [generator.getrandbits(64) & unmasked for _ in range(256)]
+    model.calibration[1] |= mask
+    model.calibration[128] |= mask
+    columns = (2, 3, 256, 257, 258)
+    for line in range(lines):
+        pixels = model.run_line([(column, samples[line][column]) for column in columns])
+        if line < 31:
+            continue
+        for column, value in zip(columns, pixels):
+            long_field, short_field = reference_sum(samples, column, line - 31)
+            word = model.calibration[column >> 1]
+            cal_half = (word >> (32 * (column & 1))) & 0xFFFFFFFF
+            if column in (2, 256):
+                assert value == 0, (line, column, value)
+            else:
+                assert value == pixel(long_field, short_field, cal_half, model.knees, model.curve)
+                assert not cal_half & mask
+
+
 def check_queue():
     # Every header beat is a cycle without a read, so a burst of CAL packets drains as it arrives.
     worst = 0
@@ -256,12 +307,18 @@
         long_field = int(generator.random() < 0.125) << 15 | generator.randrange(28645)
         short_field = int(generator.random() < 0.125) << 15 | generator.randrange(4093)
         cal_half = generator.getrandbits(6) << 26 | generator.randrange(41) << 16 | generator.getrandbits(16)
+        cal_half &= ~(1 << MASK_BIT)
         k1 = generator.randrange(1000, 26000)
         k2 = generator.randrange(k1 + 200, 28645)
         knees = (k1, k2, 65536 // (k2 - k1))
         if len(cases) % 4 == 3:
             knees = (generator.randrange(1 << 15), generator.randrange(1 << 15), generator.randrange(1 << 17))
         cases.append((long_field, short_field, cal_half, knees))
+    cases += [
+        (add_sample(0, 1023, True) + 2700, 1600, 0x0400_0800, DEFAULT_KNEES),
+        (20000, 1600, 0xFC00_0800, DEFAULT_KNEES),
+        (20000, 1600, 0xF800_0800, DEFAULT_KNEES),
+    ]
     for long_field, short_field, cal_half, knees in cases:
         value = pixel(long_field, short_field, cal_half, knees, curve)
         rows.append(f"    '{{16'h{long_field:04x}, 16'h{short_field:04x}, 32'h{cal_half:08x}, "
@@ -278,7 +335,8 @@
     check_orders(generator)
     check_clamp()
     check_queue()
-    print("model self-test passed: merge cases, random orders, sum clamp, calibration queue depth at most 3")
+    check_mask(generator)
+    print("model self-test passed: merge cases, random orders, sum clamp, calibration queue depth at most 3, column mask")
 
 
 if __name__ == "__main__":
