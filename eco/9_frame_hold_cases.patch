--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -292,13 +292,14 @@
     return changed
 
 
-def check_outputs_differ(raw, cfg, others, label, rows=None):
+def check_outputs_differ(raw, cfg, others, label, rows=None, columns=None):
     """The frame's Bayer samples on `cfg` must differ from those on each of `others` in at least an eighth of the
-    pixels of `rows` (default: all)."""
+    pixels of `rows` and `columns` (default: all)."""
     rows = slice(None) if rows is None else rows
-    bayer = model.process_frame(raw, cfg)[0][rows]
+    columns = slice(None) if columns is None else columns
+    bayer = model.process_frame(raw, cfg)[0][rows, columns]
     for name, other in others:
-        changed = np.count_nonzero(bayer != model.process_frame(raw, other)[0][rows])
+        changed = np.count_nonzero(bayer != model.process_frame(raw, other)[0][rows, columns])
         if changed < bayer.size // 8:
             raise ValueError(f"{label}: {changed} of {bayer.size} samples tell it from {name}")
 
@@ -517,10 +518,12 @@
 
     # frames
     def frame(self, raw, hblank=32, vblank=None, kind=NORMAL, error_row=0, error_param=0,
-              strict=True, alternative=False, flags=0, note="", last_gap=0):
+              strict=True, alternative=False, flags=0, note="", last_gap=0, tuser_after=0):
         """Append a frame whose TUSER samples the registers as they stand after the operations so far. Line H-1
         comes last_gap clocks later than the others, which lengthens the period T of the flush rows. A FRAME_SHORT
-        frame ends after error_row lines, or with error_param set, after error_param beats of line error_row."""
+        frame ends after error_row lines, or with error_param set, after error_param beats of line error_row. With
+        tuser_after set, a frame with a line error ends in line error_row, where the next TUSER comes tuser_after
+        clocks after the line's first pixel and cuts whatever the line still carries."""
         raw = np.asarray(raw, dtype=np.int64)
         height, width = raw.shape
         period = width + hblank + last_gap
@@ -588,7 +591,11 @@
             if kind in (ERR_LINE_SHORT, ERR_LINE_LONG, ERR_GAP):
                 self.registers.lose()
 
-        if kind in (NORMAL, ERR_FRAME_LONG, ERR_LINE_SHORT, ERR_LINE_LONG, ERR_GAP) and vblank < 4 * period:
+        if tuser_after:
+            error_column = width - 1 if kind == ERR_LINE_LONG else error_param
+            if kind not in (ERR_LINE_SHORT, ERR_LINE_LONG, ERR_GAP) or tuser_after <= error_column:
+                raise ValueError(f"{self.name}: a TUSER inside a line must come after that line's error")
+        elif kind in (NORMAL, ERR_FRAME_LONG, ERR_LINE_SHORT, ERR_LINE_LONG, ERR_GAP) and vblank < 4 * period:
             raise ValueError(f"{self.name}: vertical blanking below 4T")
         if kind == ERR_BLANKING and vblank >= 4 * period:
             raise ValueError(f"{self.name}: BLANKING frame with legal blanking")
@@ -612,6 +619,7 @@
             "slots": [],
             "output_width": output_width,
             "last_gap": last_gap,
+            "tuser_after": tuser_after,
         })
         text = f"{width}x{lines} {KIND_NAMES[kind]}"
         if kind != NORMAL:
@@ -666,7 +674,7 @@
                 *slots,
                 record["output_width"],
                 record["last_gap"],
-                0,
+                record["tuser_after"],
                 0,
             ])
         if len(words) != lists_at:
@@ -1356,6 +1364,60 @@
     run.geometry(32, 8, 2, 256)
     run.frame(random_mosaic(rng, 8, 32), note="after the error")
     check_status(LINE_SHORT)
+
+    # A BLANKING TUSER on the clock after the last sample of mirrored row H+1 (2T+W after the first pixel of line
+    # H-1), and two clocks later. Output row H-2 is built from that row, so it comes out whole on the EPSILON of
+    # its own frame, while the next frame takes the EPSILON written after line H-1.
+    width = 32
+    height = 8
+    last_gap = 39
+    period = width + 32 + last_gap
+    ys, xs = np.mgrid[0:height, 0:width]
+    raw = (1123 * xs + 2731 * ys + 17 * xs * xs) % (model.PIXEL_MAX + 1)
+    for delay in (0, 2):
+        run.at(2)
+        run.geometry(width, height, 0, 4000)
+        run.frame(raw, kind=ERR_BLANKING, vblank=2 * period + width + delay, last_gap=last_gap,
+                  note=f"T = {period}, TUSER at 2T+{width + delay}")
+        cut = run.registers.config()
+
+        # The wait puts the write's access cycle 43 to 63 clocks after the first pixel of line H-1, after its
+        # TLAST and well before the TUSER
+        run.at(height - 1)
+        run.wait(40)
+        run.write(EPSILON, 16)
+        check_outputs_differ(raw, cut, [("the next frame's EPSILON", run.registers.config())],
+                             f"{run.name}: cut frame", rows=slice(height - 2, height - 1))
+        run.frame(raw, last_gap=last_gap, note="started by the early TUSER, EPSILON 16")
+        check_status(BLANKING)
+
+    # A line error in line 3, where column W-1 has no TLAST or is missing, with the next TUSER on the clock after
+    # column W-1. Output row 0 is built from line 3 and comes out whole after the next frame has started. Its
+    # columns 0 to W-9 use no sample at or past the cut and must show the CONTROL of their own frame, while the
+    # next frame takes the value written during lines 0 to 2.
+    height = 8
+    plans = (
+        (16, ERR_LINE_LONG, 1, 3, LINE_LONG),
+        (16, ERR_LINE_LONG, 1, forced(3), LINE_LONG),
+        (16, ERR_GAP, 15, 3, GAP),
+        (32, ERR_LINE_LONG, 1, 3, LINE_LONG),
+    )
+    for width, kind, param, control, flag in plans:
+        ys, xs = np.mgrid[0:height, 0:width]
+        level = np.vectorize(PLANE_LEVEL.get)(planes(height, width))
+        raw = level + (1123 * xs + 2731 * ys + 17 * xs * xs) % 401 - 200
+        run.at(2)
+        run.geometry(width, height, 0, 256)
+        run.frame(raw, kind=kind, error_row=3, error_param=param, tuser_after=width,
+                  note=f"TUSER {width} clocks after the first pixel of line 3")
+        cut = run.registers.config()
+        run.at(1)
+        run.write(CONTROL, control)
+        check_outputs_differ(raw, cut, [("the next frame's CONTROL", run.registers.config())],
+                             f"{run.name}: cut frame", rows=slice(0, 1), columns=slice(0, width - 8))
+        run.frame(raw, note=f"CONTROL 0x{control:04x}, started right after the cut")
+        check_status(flag)
+
     run.at(END_OF_FRAME)
     run.wait(1000)
     run.read(STATUS, expect=0)
