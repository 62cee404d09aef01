--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -198,6 +198,21 @@
     return np.clip(np.rint(raw), 0, model.PIXEL_MAX).astype(np.int64)
 
 
+def alternating_green(rng, height, width, swing, sigma, levels, gains, noise=2.0):
+    """G alternates by +-swing inside every 2x4 block, so that the block sums stay level while D at the G sites is
+    about swing for R and B and twice that for IR. The blocks also take offsets of deviation sigma, which each
+    plane follows with its own gain, so that the window variance is small and the covariances are not."""
+    site = planes(height, width)
+    ys, xs = np.mgrid[0:height, 0:width]
+    texture = np.kron(rng.normal(0.0, sigma, (height // 2, width // 4)), np.ones((2, 4)))
+    raw = rng.normal(0.0, noise, (height, width))
+    for plane, level in levels.items():
+        raw[site == plane] += level + gains[plane] * texture[site == plane]
+    green = site == "G"
+    raw[green] += np.where((xs + ys) // 2 % 2 == 0, swing, -swing)[green]
+    return np.clip(np.rint(raw), 0, model.PIXEL_MAX).astype(np.int64)
+
+
 # ratio tiles
 
 TILE = 8
@@ -304,6 +319,27 @@
             raise ValueError(f"{label}: {changed} of {bayer.size} samples tell it from {name}")
 
 
+def covariance_carry_changes(raw, cfg):
+    """Output beats, for each of R, B and IR, that change when that plane's covariance is one unit of 2^12 lower
+    in every window where sX * sG mod 2^11 is 1792 or more."""
+    tent = model.tentative(raw)
+    coef = model.coefficients_from_sums(model.column_sum_states(raw), cfg.epsilon)
+    rows = model.state_index(np.arange(raw.shape[0]))
+    used = {"a_" + plane: coef["a_" + plane][rows] for plane in model.PLANES}
+    base = model.residual(tent, used)
+    base_bayer = model.unmix(base["R"], tent["G_t"], base["B"], base["I"], tent["I_t"], cfg)
+    changes = {}
+    for plane in model.PLANES:
+        carry = (coef["Wn_" + plane] * coef["Wn_G"]) % 2048 >= 1792
+        cov_n = ((coef["cov_q_" + plane] >> 12) - carry) >> (coef["shift"] - 12)
+        cov_n = np.clip(cov_n, -(1 << 19), (1 << 19) - 1)
+        lowered = np.where(coef["flat"], 0, np.clip((cov_n * coef["recip"]) >> 22, -8192, 8191))
+        changed = model.residual(tent, {**used, "a_" + plane: lowered[rows]})
+        bayer = model.unmix(changed["R"], tent["G_t"], changed["B"], changed["I"], tent["I_t"], cfg)
+        changes[plane] = int(np.count_nonzero((bayer != base_bayer) | (changed["I"] != base["I"])))
+    return changes
+
+
 def forced(index, phase=0, ignored=0):
     """CONTROL with the force on."""
     return phase | MATRIX_FORCE | index << MATRIX_INDEX_SHIFT | ignored
@@ -1479,8 +1515,41 @@
     return run
 
 
+def covariance_carry(num_matrices):
+    """Frames in which the covariance's rounding of sX * sG / 2^11 reaches the output where bits 10 to 8 of the
+    product are all set, for each of R, B and IR. The guide's alternation makes D large, so that a step of one in
+    a mostly reaches the output, and epsilon 16 keeps the normalization shift of cov_q at 13 or 14 in the windows
+    that are not flat, so that one unit of cov_q >> 12 often reaches cov_n. Still only about one window in a
+    thousand moves a, so frames are drawn until each plane shows enough beats. The same mixing matrix in every
+    slot carries R_f, B_f and IR_f into every Bayer sample."""
+    run = Scenario("covariance_carry", num_matrices, 1111)
+    width = 512
+    height = 32
+    wanted = 6
+    mixing = [[1024, -512, 1024, 1024]] * 3
+    run.load_set([sum(mixing, [])] * num_matrices, crosstalk_set(num_matrices)[1])
+    run.write(COMMIT, 1)
+    run.geometry(width, height, 0, 16)
+    committed = copy.deepcopy(run.registers)
+    committed.commit()
+    levels = {"G": 2400, "R": 1200, "B": 1000, "I": 1400}
+    shown = dict.fromkeys(model.PLANES, 0)
+    for attempt in range(100):
+        gains = {"G": 1.0, **{plane: float(run.rng.uniform(-0.6, 0.6)) for plane in model.PLANES}}
+        raw = alternating_green(run.rng, height, width, 700, 5.0, levels, gains)
+        changes = covariance_carry_changes(raw, committed.config())
+        if not any(changes.values()):
+            continue
+        run.frame(raw, note="covariance changes in R, B, IR: {R}, {B}, {I}".format(**changes))
+        for plane in model.PLANES:
+            shown[plane] += changes[plane]
+        if min(shown.values()) >= wanted:
+            return run
+    raise ValueError(f"{run.name}: covariance changes shown in {shown} beats after {attempt + 1} draws")
+
+
 SCENARIOS = (workload, registers, commit, edges, noise, thresholds, back_to_back, malformed, reset_sweep,
-             reset_traffic)
+             reset_traffic, covariance_carry)
 
 
 def generate(folder, num_matrices):
