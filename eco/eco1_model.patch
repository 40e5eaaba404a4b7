diff -ruN a/model/rxfe_model.py b/model/rxfe_model.py
--- a/model/rxfe_model.py
+++ b/model/rxfe_model.py
@@ -57,12 +57,31 @@
 
 RESET_WHITEN = (256, 0, 0, 256)
 
+CONTROL_RESET = 0x00000001
+CONTROL_MASK = 0x0000FF01
+LANE_MANUAL_SHIFT = 8
+
 
 def skew_limit(fir_taps):
     return 32 * (fir_taps - 1)
 
 
 # ----------------------------------------------------------------------------
+# CONTROL register
+# ----------------------------------------------------------------------------
+
+def control_value(written):
+    """CONTROL as read back after a write of the given word."""
+    return written & CONTROL_MASK
+
+
+def lane_automatic(control, lane):
+    """True when AUTO is set and the lane's LANE_MANUAL bit is clear."""
+    manual = (control >> (LANE_MANUAL_SHIFT + lane)) & 1
+    return bool(control & 1) and not manual
+
+
+# ----------------------------------------------------------------------------
 # Word formats
 # ----------------------------------------------------------------------------
 
@@ -343,12 +362,17 @@
 # ----------------------------------------------------------------------------
 
 def update(curve, sum_ii, sum_qq, sum_iq, fir_taps, code=0, target=128,
-           flat_floor=1, eig_floor=1):
-    """Outcome of one lane update with the reset set active before it.
+           flat_floor=1, eig_floor=1, automatic=True, active=None):
+    """Outcome of one lane update with the set `active` active before it.
 
-    A rejected estimate records s = 0 and no clamp, and a clamp of either
-    the skew or a whitening coefficient sets the clamp bit.
+    active is (fir_i, fir_q, matrix), None for the reset set. A rejected
+    estimate records s = 0 and no clamp, and a clamp of either the skew or
+    a whitening coefficient sets the clamp bit. The estimate is the same
+    whether or not the lane is automatic; its set replaces the active one
+    only when it is accepted and the lane is automatic.
     """
+    if active is None:
+        active = (reset_fir(fir_taps), reset_fir(fir_taps), RESET_WHITEN)
     skew = estimate_skew(curve, fir_taps, flat_floor)
     white = estimate_whitening(sum_ii, sum_qq, sum_iq, code, target, eig_floor)
 
@@ -359,23 +383,27 @@
     clamp = not rejected and (skew["clamp"] or white["clamp"])
 
     if rejected:
-        fir_i = fir_q = reset_fir(fir_taps)
-        matrix = RESET_WHITEN
+        proposed = None
         skew_value = 0
     else:
         table = coefficient_table(fir_taps)
         entry = (skew["s"] + 4) >> 3
-        fir_i = table[-entry]
-        fir_q = table[entry]
-        matrix = white["matrix"]
+        proposed = (table[-entry], table[entry], white["matrix"])
         skew_value = skew["s"]
 
+    burst = not rejected and automatic
+    fir_i, fir_q, matrix = proposed if burst else active
+
     estimate = ((skew_value & 0xFFFF) | (1 << 16) | (int(rejected) << 17)
                 | (int(clamp) << 18) | (reason << 19))
     return {"estimate": estimate, "s": skew_value, "reason": reason,
-            "rejected": rejected, "clamp": clamp, "fir_i": list(fir_i),
-            "fir_q": list(fir_q), "matrix": tuple(matrix), "k0": skew["k0"],
-            "c": skew["c"], "skew": skew, "white": white}
+            "rejected": rejected, "clamp": clamp, "automatic": automatic,
+            "burst": burst, "fir_i": list(fir_i), "fir_q": list(fir_q),
+            "matrix": tuple(matrix),
+            "proposed_fir_i": None if rejected else list(proposed[0]),
+            "proposed_fir_q": None if rejected else list(proposed[1]),
+            "proposed_matrix": None if rejected else tuple(proposed[2]),
+            "k0": skew["k0"], "c": skew["c"], "skew": skew, "white": white}
 
 
 def skew_word(skew):
@@ -407,11 +435,13 @@
 
 
 def lane_records(adc_period, offsets, fir_taps, target=128, flat_floor=1,
-                 eig_floor=1):
+                 eig_floor=1, automatic=True, active=None):
     """Records of one lane for each start offset j0, periodic stimulus.
 
     Window 1 is taken for its skew alone, because its lag products use raw
-    samples and do not depend on the coefficients committed during it.
+    samples and do not depend on the coefficients committed during it. The
+    caller gives automatic as lane_automatic(control, lane), since the lane
+    number is not known here.
     """
     adc_period = np.asarray(adc_period, dtype=np.int64)
     words = 65536
@@ -425,7 +455,7 @@
     for n in range(len(offsets)):
         sums = (int(sum_ii[n]), int(sum_qq[n]), int(sum_iq[n]))
         outcome = update(curves[n], *sums, fir_taps, 0, target, flat_floor,
-                         eig_floor)
+                         eig_floor, automatic, active)
         outcome["curve"] = [int(v) for v in curves[n]]
         outcome["sums"] = sums
         outcome["next_curve"] = [int(v) for v in next_curves[n]]
@@ -452,17 +482,26 @@
     parser.add_argument("--offset", type=int, default=0,
                         help="start offset j0 of the first valid word")
     parser.add_argument("--taps", type=int, default=None)
+    parser.add_argument("--control", type=lambda text: int(text, 16),
+                        default=CONTROL_RESET,
+                        help="CONTROL value in hex, default 1")
     args = parser.parse_args(argv)
 
     fir_taps = args.taps or read_fir_taps()
+    control = control_value(args.control)
     stimulus = read_hex(args.stim).reshape(-1, WORDS_PER_PERIOD)
-    print(f"FIR_TAPS {fir_taps}, start offset {args.offset}")
+    print(f"FIR_TAPS {fir_taps}, start offset {args.offset}, "
+          f"CONTROL {control:#06x}")
     print("lane  k0  outcome       s     skew  fir_i / fir_q / whitening")
     for lane, period in enumerate(stimulus):
-        outcome = lane_records(period, [args.offset], fir_taps)[0]
+        automatic = lane_automatic(control, lane)
+        outcome = lane_records(period, [args.offset], fir_taps,
+                               automatic=automatic)[0]
         name = REASON_NAMES[outcome["reason"]]
         if outcome["clamp"]:
             name = "clamped"
+        if not automatic:
+            name = "manual"
         print(f"{lane:4d}  {outcome['k0']:2d}  {name:10s}  {outcome['s']:4d}  "
               f"{outcome['s'] / 64:+6.3f}  {outcome['fir_i']} "
               f"{outcome['fir_q']} {list(outcome['matrix'])}")
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -218,6 +218,57 @@
 
 
 # ----------------------------------------------------------------------------
+# CONTROL and manual lanes
+# ----------------------------------------------------------------------------
+
+def check_manual_lanes(fir_taps):
+    assert model.control_value(0xFFFFFFFF) == 0x0000FF01
+    assert model.control_value(1) == 1
+    assert model.control_value(0xFFFFFFFE) == 0x0000FF00
+
+    fields = [0x00, 0xFF] + [1 << lane for lane in range(8)]
+    for auto in (0, 1):
+        for manual in fields:
+            control = auto | (manual << model.LANE_MANUAL_SHIFT)
+            for lane in range(8):
+                expected = auto == 1 and not (manual >> lane) & 1
+                assert model.lane_automatic(control, lane) == expected, \
+                    (hex(control), lane)
+
+    # A set that differs from the reset set in every part
+    table = model.coefficient_table(fir_taps)
+    held = (table[1], table[-2], (250, 3, -5, 260))
+    reset = model.reset_fir(fir_taps)
+    windows = []
+    for seed, skew in ((3, 0.25), (30, -16.0)):
+        i_raw, q_raw = stimulus.qpsk(seed, skew, periods=8)
+        windows.append(model.window_statistics(i_raw, q_raw, reset, reset))
+
+    kept = ("estimate", "s", "reason", "rejected", "clamp")
+    outcomes = []
+    for statistics in windows:
+        on = model.update(*statistics, fir_taps, active=held)
+        off = model.update(*statistics, fir_taps, automatic=False,
+                           active=held)
+        assert all(on[key] == off[key] for key in kept), (on, off)
+        assert (off["fir_i"], off["fir_q"], off["matrix"]) == held
+        assert not off["burst"] and not off["automatic"]
+        outcomes.append(on)
+
+    accepted, rejected = outcomes
+    assert not accepted["rejected"] and accepted["burst"]
+    assert (accepted["fir_i"], accepted["fir_q"], accepted["matrix"]) == (
+        accepted["proposed_fir_i"], accepted["proposed_fir_q"],
+        accepted["proposed_matrix"])
+    assert (accepted["fir_i"], accepted["fir_q"]) != (held[0], held[1])
+    assert rejected["rejected"] and not rejected["burst"]
+    assert (rejected["fir_i"], rejected["fir_q"], rejected["matrix"]) == held
+    assert rejected["proposed_matrix"] is None
+    return (f"CONTROL masks, LANE_MANUAL over 20 values, manual lane keeps "
+            f"its set (reason {rejected['reason']} for the rejected window)")
+
+
+# ----------------------------------------------------------------------------
 # Runner
 # ----------------------------------------------------------------------------
 
@@ -233,6 +284,7 @@
     ("interpolation", check_interpolation),
     ("skew, fixed carrier", check_skew_fixed_carrier),
     ("skew, turning carrier", check_skew_turning_carrier),
+    ("manual lanes", check_manual_lanes),
 ]
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -49,13 +49,13 @@
 
 The record describes the first window after the core reset (window code 0,
 2^16 samples or 32,768 valid words) with the reset coefficients active
-during it, and the update that follows with AUTO 1, TARGET 128,
-FLAT_FLOOR 1 and EIG_FLOOR 1. It also holds the skew estimate of window 1
-(valid words 32,768 to 65,535, code 0), whose lag products are taken on
-raw samples with the raw history of window 0 before them. That estimate
-does not depend on the coefficients committed during window 1, but the
-whitening of window 1 does, so the record gives only rules 1 to 3 for it.
-Its fields are listed below.
+during it, and the update that follows with CONTROL 1 (every lane
+automatic), TARGET 128, FLAT_FLOOR 1 and EIG_FLOOR 1. It also holds the
+skew estimate of window 1 (valid words 32,768 to 65,535, code 0), whose lag
+products are taken on raw samples with the raw history of window 0 before
+them. That estimate does not depend on the coefficients committed during
+window 1, but the whitening of window 1 does, so the record gives only
+rules 1 to 3 for it. Its fields are listed below.
 
 ======  ==========================================================
 Field   Contents
@@ -76,7 +76,8 @@
 ======  ==========================================================
 
 Taps at or above ``FIR_TAPS`` are zero. A rejected estimate leaves the
-reset set in fields 7 to 24 (centre tap 256, identity matrix).
+set that was active before the update in fields 7 to 24, which is the
+reset set in these records (centre tap 256, identity matrix).
 
 Field 28 has the layout of the ESTIMATE register. Bits 17 and 21:19 give
 rules 1 to 3 only, and bit 18 gives the skew clamp only. The register of
