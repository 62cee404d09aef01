--- a/model/kiowa_model.py
+++ b/model/kiowa_model.py
@@ -9,6 +9,7 @@
 EPS_MIN = 16
 EPS_REGISTER_MAX = 0xFFFF
 THRESHOLD_RESET = 0xFFFF
+MATRIX_INDEX_MAX = 15
 
 # column-sum fields: name, fraction bits, width
 FIELDS = (
@@ -364,9 +365,10 @@
 
 
 class Config:
-    """Frame configuration: geometry, phase, epsilon and the active matrix set."""
+    """Frame configuration: geometry, phase, epsilon, the forced matrix and the active matrix set."""
 
-    def __init__(self, width, height, phase, epsilon, thresholds, matrices, num_matrices):
+    def __init__(self, width, height, phase, epsilon, thresholds, matrices, num_matrices, matrix_force=False,
+                 matrix_index=0):
         self.width = width
         self.height = height
         self.phase = phase
@@ -374,6 +376,8 @@
         self.thresholds = list(thresholds)
         self.matrices = [list(matrix) for matrix in matrices]
         self.num_matrices = num_matrices
+        self.matrix_force = bool(matrix_force)
+        self.matrix_index = matrix_index
         self.check()
 
     @classmethod
@@ -406,6 +410,8 @@
                     raise ValueError("coefficients are signed 12-bit")
         if not 0 <= self.phase <= 3:
             raise ValueError("phase is 0 to 3")
+        if not 0 <= self.matrix_index <= MATRIX_INDEX_MAX:
+            raise ValueError("matrix index is 0 to 15")
 
 
 def bayer_colour(height, width, phase):
@@ -424,9 +430,17 @@
     return index
 
 
+def selected_matrix(i_t, g_t, cfg):
+    """Matrix of every pixel: the forced one for the whole frame, an index beyond the set taking the last matrix,
+    or else the one that the ratio chooses."""
+    if cfg.matrix_force:
+        return np.full(g_t.shape, min(cfg.matrix_index, cfg.num_matrices - 1), dtype=np.int64)
+    return matrix_index(i_t, g_t, cfg.thresholds)
+
+
 def unmix(r_f, g_t, b_f, i_f, i_t, cfg):
     height, width = g_t.shape
-    selected = matrix_index(i_t, g_t, cfg.thresholds)
+    selected = selected_matrix(i_t, g_t, cfg)
     colour = bayer_colour(height, width, cfg.phase)
     table = np.array(cfg.matrices, dtype=np.int64).reshape(cfg.num_matrices, 3, 4)
     row = table[selected, colour]
@@ -723,6 +737,34 @@
     index = matrix_index(i_t, g_t, [128, 256, 512, THRESHOLD_RESET])
     checks.expect(index.tolist() == [[0, 2, 3, 4]], "threshold count, G_t = 0 takes the last matrix")
 
+    # forced matrix: one index for every pixel whatever the ratio, indices beyond the set on the last matrix
+    raw = rng.integers(0, 4096, (16, 32))
+    tent = tentative(raw)
+    r_f, b_f, i_f = guided(raw, 64, tent)
+    cfg = Config.reset(8)
+    cfg.width, cfg.height, cfg.epsilon = 32, 16, 64
+    cfg.thresholds = [40 + 60 * j for j in range(7)]
+    cfg.matrices = [[1000 + 8 * m + k for k in range(12)] for m in range(8)]
+    ratio_choice = matrix_index(tent["I_t"], tent["G_t"], cfg.thresholds)
+    checks.expect(len(np.unique(ratio_choice)) > 4, "the ratio chooses among several matrices")
+    ratio_bayer, _ = process_frame(raw, cfg)
+    cfg.matrix_index = 15
+    bayer, _ = process_frame(raw, cfg)
+    checks.expect((bayer == ratio_bayer).all(), "MATRIX_INDEX has no effect without MATRIX_FORCE")
+    cfg.matrix_force = True
+    for index in range(16):
+        cfg.matrix_index = index
+        used = min(index, 7)
+        forced = Config.reset(8)
+        forced.width, forced.height, forced.epsilon = 32, 16, 64
+        forced.thresholds = [0] * used + [THRESHOLD_RESET] * (7 - used)
+        forced.matrices = cfg.matrices
+        bayer, _ = process_frame(raw, cfg)
+        checks.expect((selected_matrix(tent["I_t"], tent["G_t"], cfg) == used).all(),
+                      f"forced index {index} selects matrix {used}")
+        checks.expect((bayer == process_frame(raw, forced)[0]).all(),
+                      f"forced index {index} gives the output of thresholds that choose matrix {used}")
+
     # whole-frame run at full size
     cfg = Config.reset(8)
     bayer, ir = process_frame(rng.integers(0, 4096, (960, 1280)), cfg)
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -35,6 +35,11 @@
 THRESHOLD = 0x10
 MATRIX = 0x20
 
+# CONTROL fields; bit 3 and bits 15 to 8 hold nothing
+MATRIX_FORCE = 0x0004
+MATRIX_INDEX_SHIFT = 4
+CONTROL_BITS = 0x00F7
+
 # STATUS bits
 LINE_SHORT = 0x0001
 LINE_LONG = 0x0002
@@ -66,6 +71,7 @@
 OP_READ = 2
 OP_WAIT = 3
 OP_ACTIVE = 4
+OP_TIMED_WRITE = 5
 
 # script layout
 HEADER_WORDS = 8
@@ -279,6 +285,42 @@
                 raise ValueError(f"threshold {j} = 0x{threshold:04x}: bit {bit} changes no output")
 
 
+def config_with(cfg, **changes):
+    changed = copy.copy(cfg)
+    for name, value in changes.items():
+        setattr(changed, name, value)
+    return changed
+
+
+def check_outputs_differ(raw, cfg, others, label, rows=None):
+    """The frame's Bayer samples on `cfg` must differ from those on each of `others` in at least an eighth of the
+    pixels of `rows` (default: all)."""
+    rows = slice(None) if rows is None else rows
+    bayer = model.process_frame(raw, cfg)[0][rows]
+    for name, other in others:
+        changed = np.count_nonzero(bayer != model.process_frame(raw, other)[0][rows])
+        if changed < bayer.size // 8:
+            raise ValueError(f"{label}: {changed} of {bayer.size} samples tell it from {name}")
+
+
+def forced(index, phase=0, ignored=0):
+    """CONTROL with the force on."""
+    return phase | MATRIX_FORCE | index << MATRIX_INDEX_SHIFT | ignored
+
+
+def force_variants(cfg):
+    """The frame on the ratio's choice and on every forced index that takes another matrix."""
+    last = cfg.num_matrices - 1
+    used = min(cfg.matrix_index, last) if cfg.matrix_force else None
+    variants = []
+    if cfg.matrix_force:
+        variants.append(("the ratio's choice", config_with(cfg, matrix_force=False)))
+    for index in range(model.MATRIX_INDEX_MAX + 1):
+        if min(index, last) != used:
+            variants.append((f"forced index {index}", config_with(cfg, matrix_force=True, matrix_index=index)))
+    return variants
+
+
 # register model
 
 class Registers:
@@ -320,7 +362,7 @@
         elif address == HEIGHT:
             self.height = data & 0x7FE
         elif address == CONTROL:
-            self.control = data & 0x3
+            self.control = data & CONTROL_BITS
         elif address == EPSILON:
             self.epsilon = data
         elif address == COMMIT:
@@ -342,7 +384,7 @@
         if address == ID:
             return 0x4B52
         if address == VERSION:
-            return 0x0200 + self.num_matrices
+            return 0x0300 + self.num_matrices
         if address == WIDTH:
             return self.width
         if address == HEIGHT:
@@ -376,6 +418,8 @@
             width=self.width,
             height=self.height if height is None else height,
             phase=self.control & 3,
+            matrix_force=bool(self.control & MATRIX_FORCE),
+            matrix_index=self.control >> MATRIX_INDEX_SHIFT,
             epsilon=self.epsilon,
             thresholds=self.active_thresholds,
             matrices=self.active_matrices,
@@ -439,6 +483,20 @@
         self.current.append((OP_ACTIVE << 28) | target)
         self.current.append(fall)
 
+    def timed_write(self, address, data, offset):
+        """A write whose access cycle ends `offset` pix_clk edges after the edge that registers the next TUSER, so
+        that offsets up to 0 come before the frame start edge. The bench holds that TUSER back as far as the
+        write's timing needs. The list must run in the background from the last line of a normal frame."""
+        record = self.records[-1]
+        trigger = record["slots"][-1][1]
+        if not trigger & BACKGROUND or trigger & 0xFFFF != record["lines"] - 1 or record["kind"] != NORMAL \
+                or record["last_gap"] or not -128 <= offset < 128:
+            raise ValueError(f"{self.name}: a timed write belongs in a background list on the last line of a normal "
+                             "frame")
+        self.current.append((OP_TIMED_WRITE << 28) | (address << 16) | (data & 0xFFFF))
+        self.current.append(((offset & 0xFF) << 24) | record["vblank"])
+        self.registers.write(address, data & 0xFFFF)
+
     def geometry(self, width, height, phase=0, epsilon=256):
         self.write(WIDTH, width)
         self.write(HEIGHT, height)
@@ -510,8 +568,12 @@
             expect_offset = self.add_expect(raw, self.registers.config(height))
             output_rows = height
             if alternative:
-                # registers as they stood before the background list that races this TUSER
-                old = self.before_background.config(height)
+                # registers as they stood before the background list that races this TUSER, with a commit
+                # that was already pending
+                before = copy.deepcopy(self.before_background)
+                if before.pending:
+                    before.commit()
+                old = before.config(height)
                 bayer_new, ir_new = model.process_frame(raw, self.registers.config(height))
                 bayer_old, ir_old = model.process_frame(raw, old)
                 if (bayer_new == bayer_old).all() and (ir_new == ir_old).all():
@@ -684,6 +746,16 @@
     run.write(STATUS, 0xFFFF)
     run.read(STATUS)
 
+    # CONTROL: each bit alone, every matrix index with the force, and all ones
+    for bit in range(16):
+        run.write(CONTROL, 1 << bit)
+        run.read(CONTROL)
+    for index in range(model.MATRIX_INDEX_MAX + 1):
+        run.write(CONTROL, forced(index, 3 - (index & 3)))
+        run.read(CONTROL)
+    run.write(CONTROL, 0xFFFF)
+    run.read(CONTROL)
+
     # defined set, commit withdrawn by a staging write, then committed
     matrices, thresholds = extreme_set(num_matrices)
     run.geometry(16, 8, 0, 300)
@@ -864,9 +936,153 @@
     run.at(0)
     run.write(COMMIT, 1)
     run.frame(scene(run.rng, 8, width), note="committed at the cut")
+    matrix_force(run)
     return run
 
 
+def matrix_force(run):
+    """Frames on a forced matrix (revision 3), after the commit run's own. Every frame's samples must tell its
+    matrix from the ratio's choice and from every other forced matrix. The ratio set's matrices differ in every
+    coefficient, and random mosaics spread the IR/G ratio over all of them."""
+    num_matrices = run.num_matrices
+    rng = run.rng
+    width = 32
+    height = 8
+    period = width + 32
+    matrices = ratio_set(num_matrices)
+    _, thresholds = crosstalk_set(num_matrices)
+
+    def frame(note, alternative=False, **options):
+        raw = random_mosaic(rng, height, width)
+        run.frame(raw, note=note, alternative=alternative, **options)
+        cfg = run.registers.config()
+        check_outputs_differ(raw, cfg, force_variants(cfg), f"{run.name}: {note}")
+        return raw, cfg
+
+    def change_matrix(index, step):
+        """Staging writes to six coefficients of one matrix."""
+        for coefficient in (0, 3, 5, 7, 10, 11):
+            value = run.registers.staging_matrices[index][coefficient] + step
+            run.write(MATRIX + 16 * index + coefficient, value & 0xFFFF)
+
+    def active_with_staging():
+        return config_with(run.registers.config(), matrices=run.registers.staging_matrices)
+
+    run.at(0)
+    run.geometry(width, height, 0, 256)
+    run.frame(random_mosaic(rng, height, width), strict=False, note="matrix force: geometry")
+    run.at(0)
+    run.load_set(matrices, thresholds, changes_only=True)
+    run.write(COMMIT, 1)
+    frame("ratio's choice")
+
+    # every index, written at several rows of the frame before; odd ones with bit 3 and the high byte set
+    rows = (0, 5, 7, 3)
+    for index in range(model.MATRIX_INDEX_MAX + 1):
+        run.at(rows[index % 4])
+        run.write(CONTROL, forced(index, index & 3, 0xA508 if index % 2 else 0))
+        if index % 4 == 1:
+            run.read(CONTROL)
+        frame(f"forced index {index}")
+
+    # MATRIX_INDEX and the empty bits alone change nothing
+    run.at(4)
+    run.write(CONTROL, 2 | 12 << MATRIX_INDEX_SHIFT)
+    run.read(CONTROL)
+    frame("index 12 without the force")
+    run.at(6)
+    run.write(CONTROL, 0xFF09)
+    frame("bit 3 and the high byte without the force")
+
+    # the forced matrix comes from the active set
+    run.at(1)
+    run.write(CONTROL, forced(4, 3))
+    frame("forced index 4")
+    run.at(2)
+    change_matrix(4, 40)
+    raw, cfg = frame("forced index 4, its staging copy changed")
+    check_outputs_differ(raw, cfg, [("the staging set", active_with_staging())], f"{run.name}: staging matrix 4")
+    run.at(2)
+    run.write(COMMIT, 1)
+    frame("forced index 4, committed")
+
+    # force and commit written in one frame, both orders, then the force withdrawn with a commit
+    plans = ((7, 2, True, (7,)), (2, 1, False, (2,)), (None, 0, True, (4, 5)))
+    for index, phase, control_first, changed in plans:
+        control = phase if index is None else forced(index, phase)
+        before = run.registers.config()
+        run.at(3)
+        if control_first:
+            run.write(CONTROL, control)
+        for matrix in changed:
+            change_matrix(matrix, -60)
+        run.write(COMMIT, 1)
+        if not control_first:
+            run.write(CONTROL, control)
+        raw, cfg = frame(f"CONTROL 0x{control:04x} and a commit of matrices {changed} from the frame before")
+        others = [("the old set", config_with(cfg, matrices=before.matrices)),
+                  ("the old CONTROL", config_with(cfg, matrix_force=before.matrix_force,
+                                                  matrix_index=before.matrix_index))]
+        check_outputs_differ(raw, cfg, others, f"{run.name}: force and commit")
+
+    # A TUSER just after the last flush row (BLANKING) comes while that row is still in the pipeline, and the row
+    # keeps its own frame's force. The phase stays, so only the force tells the rows apart.
+    run.at(0)
+    run.write(CONTROL, forced(6, 1))
+    frame("forced index 6")
+    plans = ((1, None), (forced(8, 1), 8), (forced(13, 1), None), (1, None))
+    for control, commit_index in plans:
+        raw = random_mosaic(rng, height, width)
+        run.frame(raw, kind=ERR_BLANKING, vblank=3 * period + width + 1, note="cut after its last flush row")
+        cfg = run.registers.config()
+        run.at(0)
+        run.write(CONTROL, control)
+        if commit_index is not None:
+            change_matrix(commit_index, 50)
+            run.write(COMMIT, 1)
+        following = run.registers.config()
+        if commit_index is not None:
+            following = config_with(following, matrices=run.registers.staging_matrices)
+        check_outputs_differ(raw, cfg, [("the next frame's force", following)], f"{run.name}: cut frame",
+                             rows=slice(height - 1, height))
+    frame("after the cuts")
+
+    # CONTROL written so that its access cycle ends a few edges before or after the edge that registers TUSER.
+    # Up to that edge the write is used by the frame that the TUSER starts, and from the frame start edge on by
+    # the next one. BAYER_PHASE, a field of revision 2, shows the rule first.
+    run.at(0)
+    run.write(CONTROL, 1 | 3 << MATRIX_INDEX_SHIFT)
+    frame("index 3 without the force")
+    offsets = (-2, -1, 0, 1, 2)
+    changes = [("BAYER_PHASE", 1, offset) for offset in offsets]
+    changes += [("MATRIX_FORCE", MATRIX_FORCE, offset) for offset in offsets]
+    changes += [("MATRIX_INDEX", 15 << MATRIX_INDEX_SHIFT, offset) for offset in offsets]
+    for field, flip, offset in changes:
+        run.at(height - 1, background=True)
+        run.timed_write(CONTROL, run.registers.control ^ flip, offset)
+        frame(f"{field} flipped {offset} edges after the TUSER edge", alternative=True)
+
+    # the same with a commit from the frame before, which that frame start takes in every case; the commit
+    # changes the matrix that the offset's outcome forces
+    for offset in (0, 1):
+        before = run.registers.config()
+        control = run.registers.control ^ 15 << MATRIX_INDEX_SHIFT
+        outcome = control if offset <= 0 else run.registers.control
+        run.at(2)
+        change_matrix(min(outcome >> MATRIX_INDEX_SHIFT, num_matrices - 1), -45)
+        run.write(COMMIT, 1)
+        run.at(height - 1, background=True)
+        run.timed_write(CONTROL, control, offset)
+        raw, cfg = frame(f"MATRIX_INDEX flipped {offset} edges after the TUSER edge of a commit", alternative=True)
+        cfg = config_with(cfg, matrix_index=outcome >> MATRIX_INDEX_SHIFT)
+        check_outputs_differ(raw, cfg, [("the old set", config_with(cfg, matrices=before.matrices))],
+                             f"{run.name}: commit with a timed force")
+    run.at(0)
+    run.write(CONTROL, 0)
+    run.read(CONTROL)
+    frame("force off")
+
+
 def edges(num_matrices):
     run = Scenario("edges", num_matrices, 404)
     set_a = crosstalk_set(num_matrices, 0.6)
