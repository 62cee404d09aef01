--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -31,6 +31,7 @@
 COMMIT = 0x06
 STATUS = 0x07
 FRAME_COUNT = 0x08
+DROPPED_COUNT = 0x09
 THRESHOLD = 0x10
 MATRIX = 0x20
 
@@ -44,6 +45,7 @@
 CONFIG = 0x0040
 FLAGS = 0x007F
 FRAME_ACTIVE = 0x8000
+DROPPED_MAX = 255
 
 # frame kinds, as the bench drives them
 NORMAL = 0
@@ -299,6 +301,7 @@
         self.active_matrices = [list(matrix) for matrix in self.staging_matrices]
         self.status = 0
         self.frame_count = 0
+        self.dropped_count = 0
 
     def decode(self, address):
         if THRESHOLD <= address < THRESHOLD + self.num_matrices - 1:
@@ -325,6 +328,8 @@
                 self.pending = True
         elif address == STATUS:
             self.status &= ~data & FLAGS
+        elif address == DROPPED_COUNT:
+            self.dropped_count = 0
         elif kind == "threshold":
             self.staging_thresholds[index] = data
             self.pending = False
@@ -337,7 +342,7 @@
         if address == ID:
             return 0x4B52
         if address == VERSION:
-            return 0x0100 + self.num_matrices
+            return 0x0200 + self.num_matrices
         if address == WIDTH:
             return self.width
         if address == HEIGHT:
@@ -352,12 +357,17 @@
             return self.status
         if address == FRAME_COUNT:
             return self.frame_count & 0xFFFF
+        if address == DROPPED_COUNT:
+            return self.dropped_count
         if kind == "threshold":
             return self.staging_thresholds[index]
         if kind == "matrix":
             return self.staging_matrices[index][coefficient] & 0xFFFF
         return 0
 
+    def lose(self, frames=1):
+        self.dropped_count = min(DROPPED_MAX, self.dropped_count + frames)
+
     def geometry_valid(self):
         return model.geometry_valid(self.width, self.height)
 
@@ -451,7 +461,8 @@
     def frame(self, raw, hblank=32, vblank=None, kind=NORMAL, error_row=0, error_param=0,
               strict=True, alternative=False, flags=0, note="", last_gap=0):
         """Append a frame whose TUSER samples the registers as they stand after the operations so far. Line H-1
-        comes last_gap clocks later than the others, which lengthens the period T of the flush rows."""
+        comes last_gap clocks later than the others, which lengthens the period T of the flush rows. A FRAME_SHORT
+        frame ends after error_row lines, or with error_param set, after error_param beats of line error_row."""
         raw = np.asarray(raw, dtype=np.int64)
         height, width = raw.shape
         period = width + hblank + last_gap
@@ -466,8 +477,10 @@
         previous = self.records[-1]["kind"] if self.records else NORMAL
         if kind != STRAY and previous == ERR_FRAME_SHORT:
             self.registers.status |= FRAME_SHORT
+            self.registers.lose()
         if kind != STRAY and previous == ERR_BLANKING:
             self.registers.status |= BLANKING
+            self.registers.lose()
 
         if kind == STRAY:
             pass
@@ -478,6 +491,7 @@
             if self.registers.pending:
                 self.registers.commit()
             self.registers.status |= CONFIG
+            self.registers.lose()
         else:
             if kind == ERR_CONFIG:
                 raise ValueError(f"{self.name}: CONFIG frame with valid registers")
@@ -485,6 +499,8 @@
                 lines = self.registers.height
                 if error_row >= lines or error_row > height:
                     raise ValueError(f"{self.name}: FRAME_SHORT row beyond the frame")
+                if error_param and (error_row == height or error_param >= width):
+                    raise ValueError(f"{self.name}: FRAME_SHORT cut beyond the frame")
             elif (height, width) != (self.registers.height, self.registers.width):
                 raise ValueError(f"{self.name}: frame {width}x{height} against registers "
                                  f"{self.registers.width}x{self.registers.height}")
@@ -507,6 +523,8 @@
                 ERR_GAP: GAP,
                 ERR_FRAME_LONG: FRAME_LONG,
             }.get(kind, 0)
+            if kind in (ERR_LINE_SHORT, ERR_LINE_LONG, ERR_GAP):
+                self.registers.lose()
 
         if kind in (NORMAL, ERR_FRAME_LONG, ERR_LINE_SHORT, ERR_LINE_LONG, ERR_GAP) and vblank < 4 * period:
             raise ValueError(f"{self.name}: vertical blanking below 4T")
@@ -699,6 +717,7 @@
     run.read(STATUS)
     run.read(COMMIT)
     run.read(FRAME_COUNT)
+    run.read(DROPPED_COUNT)
     run.write(STATUS, CONFIG | FRAME_ACTIVE)
     run.read(STATUS)
     run.write(WIDTH, 16)
@@ -708,6 +727,16 @@
     run.at(END_OF_FRAME)
     run.wait(1200)
     run.read(STATUS)
+    run.read(DROPPED_COUNT)
+    run.read(DROPPED_COUNT)
+
+    # only a write of DROPPED_COUNT itself clears the count, whatever the value
+    for bit in range(8):
+        address = DROPPED_COUNT ^ (1 << bit)
+        run.write(address, run.registers.read(address))
+    run.read(DROPPED_COUNT)
+    run.write(DROPPED_COUNT, 0xA5F0)
+    run.read(DROPPED_COUNT)
     run.write(STATUS, 0)
     run.read(STATUS)
     run.write(STATUS, LINE_SHORT)
@@ -986,6 +1015,7 @@
         run.read(STATUS, mask=FLAGS, expect=flags)
         run.write(STATUS, flags)
         run.read(STATUS, mask=FLAGS, expect=0)
+        run.read(DROPPED_COUNT)
 
     run.frame(random_mosaic(rng, 2, 32), kind=STRAY, note="lines before the first TUSER")
     run.frame(scene(rng, 8, 32), note="first frame")
@@ -1009,6 +1039,8 @@
         check_status(flag)
 
     # frame errors: the next TUSER comes early, or a line too many
+    run.write(DROPPED_COUNT, 0)
+    run.read(DROPPED_COUNT)
     run.write(HEIGHT, 12)
     run.frame(scene(rng, 8, 32), kind=ERR_FRAME_SHORT, error_row=7, note="7 of 12 lines")
     run.at(0)
@@ -1041,6 +1073,55 @@
     run.frame(random_mosaic(rng, 8, 32), note="started by the early TUSER")
     check_status(BLANKING)
 
+    # a TUSER inside mirrored row H+1 ends output row H-2 after 13 beats
+    run.frame(scene(rng, 8, 32), kind=ERR_BLANKING, vblank=2 * period + 13, note="TUSER at 2T+13")
+    run.frame(random_mosaic(rng, 8, 32), note="started by the early TUSER")
+    check_status(BLANKING)
+
+    # Overlapping conditions: a TUSER in mid-line, with no TLAST or idle clock before it, cuts the open frame
+    # without a line error. The flags are cleared and the count read as the cut frame starts, and both are read
+    # again in the next frame.
+    def before_cut(width=None):
+        run.at(0)
+        run.write(STATUS, FLAGS)
+        run.read(STATUS, mask=FLAGS, expect=0)
+        run.read(DROPPED_COUNT)
+        if width is not None:
+            run.write(WIDTH, width)
+        return run.registers.dropped_count
+
+    def after_cut(flags, count, lost):
+        if run.registers.dropped_count != count + lost:
+            raise ValueError(f"{run.name}: {run.registers.dropped_count - count} frames lost at a cut, not {lost}")
+        check_status(flags)
+        run.read(DROPPED_COUNT)
+
+    # inner line, then line H-1 before its TLAST: FRAME_SHORT alone
+    for row, column in ((2, 13), (7, 20)):
+        run.frame(scene(rng, 8, 32), hblank=64, kind=ERR_FRAME_SHORT, error_row=row, error_param=column,
+                  note=f"TUSER at column {column} of line {row}")
+        count = before_cut()
+        run.frame(random_mosaic(rng, 8, 32), note="started by the TUSER in mid-line")
+        after_cut(FRAME_SHORT, count, 1)
+
+    # WIDTH out of range and TLAST on the TUSER beat: FRAME_SHORT and CONFIG, but no LINE_SHORT
+    run.frame(scene(rng, 8, 32), hblank=64, kind=ERR_FRAME_SHORT, error_row=2, error_param=9,
+              note="WIDTH 8 written, TUSER at column 9 of line 2")
+    count = before_cut(width=8)
+    run.frame(random_mosaic(rng, 1, 1), kind=ERR_CONFIG, note="TUSER and TLAST on one beat")
+    run.at(0)
+    run.write(WIDTH, 32)
+    run.frame(random_mosaic(rng, 8, 32))
+    after_cut(FRAME_SHORT | CONFIG, count, 2)
+
+    # a wider frame, cut in line 4 after its output row 1 has started
+    run.write(WIDTH, 64)
+    run.frame(scene(rng, 8, 64), kind=ERR_FRAME_SHORT, error_row=4, error_param=52,
+              note="TUSER at column 52 of line 4")
+    count = before_cut(width=32)
+    run.frame(random_mosaic(rng, 8, 32), note="started by the TUSER in mid-line")
+    after_cut(FRAME_SHORT, count, 1)
+
     # geometry out of range at TUSER
     for address, value in ((WIDTH, 8), (WIDTH, 1288), (HEIGHT, 6), (HEIGHT, 0)):
         run.write(address, value)
@@ -1063,6 +1144,7 @@
     run.wait(1000)
     run.read(STATUS, expect=0)
     run.read(FRAME_COUNT)
+    run.read(DROPPED_COUNT)
     return run
 
 
@@ -1095,6 +1177,7 @@
     run.write(COMMIT, 1)
     run.geometry(64, 12, 1, 500)
     normal()
+    run.frame(scene(rng, 12, 64), kind=ERR_LINE_SHORT, error_row=6, error_param=20, note="lost before the pix reset")
     normal(PIX_RESET_DURING)
     after_pix_reset()
     normal()
@@ -1102,14 +1185,18 @@
     run.read(STATUS, mask=FLAGS, expect=FRAME_SHORT)
     run.write(STATUS, FRAME_SHORT)
     run.read(COMMIT)
+    run.read(DROPPED_COUNT)
     normal(CFG_RESET_DURING)
     normal()
+    run.at(1)
+    run.read(DROPPED_COUNT)
     normal(PIX_RESET_DURING | CFG_RESET_DURING)
     after_pix_reset()
     normal()
     run.at(1)
     run.read(STATUS, mask=FLAGS, expect=FRAME_SHORT)
     run.write(STATUS, FRAME_SHORT)
+    run.read(DROPPED_COUNT)
     normal()
     return run
 
