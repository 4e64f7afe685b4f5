diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-21 04:27:58.705971343 +0000
+++ b/model/README.rst	2026-12-21 04:27:58.711290928 +0000
@@ -27,11 +27,18 @@
 ``pack_sample``            a sample as 32 bits, I in bits 31:16
 ``pack_frame_words``       a frame as 64-bit words, X[2w] in bits 31:0 of word w
 ``identity_map``           output o, slot k from beam o, channel k
+``strobes_taken``          the core edges at which the switch takes strobes (release 1.1)
+``strobe_supervision``     the edges at which STROBE_MISSING and STROBE_EARLY are set (release 1.1)
 =========================  ==================================================================
 
 ``saturation_events`` counts the clamped results of each stage, which the
 headroom check reads.
 
+The supervision functions take the rising core edges at which
+``frame_strobe`` is high and the intervals of edges in which the switch takes
+strobes, as the interface manual defines both, and ``test_model.py`` checks
+them against every case of its table.
+
 The analysis hands the transform the reversed branch sums rotated by
 10 P + 1, that is ``v[n] = u[(10 P - 1 - n) mod 20]``. The extra branch
 cancels the phase step of 2 pi / 20 between neighbouring channels that a
diff -ruN a/model/ffbr_model.py b/model/ffbr_model.py
--- a/model/ffbr_model.py	2026-12-21 04:27:58.706040763 +0000
+++ b/model/ffbr_model.py	2026-12-21 04:27:58.711360147 +0000
@@ -218,6 +218,37 @@
     return outputs
 
 
+# frame strobe supervision (release 1.1)
+
+def strobes_taken(strobes, taking):
+    # a strobe high at edge n is taken at edge n + 1 when the switch takes strobes at edge n; taking holds the
+    # (first, last) edges of each interval in which it does
+    return sorted({n + 1 for n in strobes if any(first <= n <= last for first, last in taking)})
+
+
+def strobe_supervision(strobes, taking, end, frame=80):
+    # the edges up to end at which STROBE_MISSING and STROBE_EARLY are set. The count restarts at 1 at each strobe
+    # taken, counts on at every edge without one, is cleared while the switch takes no strobes and stops once a
+    # missing strobe is flagged; 0 stands for a count that is cleared or stopped
+    taken = set(strobes_taken(strobes, taking))
+    missing = []
+    early = []
+    count = 0
+    for n in range(min(strobes) + 1, end + 1):
+        if n in taken:
+            if 1 <= count < frame:
+                early.append(n)
+            count = 1
+        elif not any(first <= n <= last for first, last in taking):
+            count = 0
+        elif count == frame:
+            missing.append(n)
+            count = 0
+        elif count > 0:
+            count += 1
+    return {"missing": missing, "early": early}
+
+
 # synthesis bank
 
 def output_samples(history, h, taps):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 04:27:58.706142654 +0000
+++ b/model/test_model.py	2026-12-21 04:27:58.711461497 +0000
@@ -256,6 +256,50 @@
     return "even-shift routes identical one frame later in all %d samples, odd-shift route negated within %d LSB" % (2 * (LENGTH - 10), odd)
 
 
+# frame strobe supervision: the cases of the interface manual, strobes counted from the first after a core reset,
+# with the switch taking strobes throughout unless a case closes it
+SUPERVISION_END = 1000
+ALWAYS = [(0, SUPERVISION_END)]
+
+
+def every_frame(first, last):
+    return list(range(first, last + 1, 80))
+
+
+def supervision_cases():
+    cases = [
+        ("every 80", every_frame(0, 960), ALWAYS, [], []),
+        ("0, 79", [0] + every_frame(79, 959), ALWAYS, [], [80]),
+        ("0, 80", every_frame(0, 960), ALWAYS, [], []),
+        ("0, 81", [0] + every_frame(81, 961), ALWAYS, [81], []),
+        ("held 0 to 9", list(range(10)) + every_frame(89, 969), ALWAYS, [], list(range(2, 11))),
+        ("0, 79, 80, 160", [0, 79] + every_frame(80, 960), ALWAYS, [], [80, 81]),
+        ("0, 80, then none", [0, 80], ALWAYS, [161], []),
+    ]
+    # every beam disabled from edge 205, the switch closed from 12 edges on, and enabled again at each phase
+    for phase in (0, 1, 2, 40, 78, 79):
+        cases.append(("enabled again %d edges after a strobe" % phase, every_frame(0, 960),
+                      [(0, 216), (400 + phase, SUPERVISION_END)], [], []))
+    # a swap armed at edge 350 with every beam disabled opens the switch until the strobe that takes it
+    swap_strobe = min(n for n in every_frame(0, 960) if n >= 350)
+    cases.append(("swap armed with every beam disabled", every_frame(0, 960),
+                  [(0, 216), (350, swap_strobe), (700, SUPERVISION_END)], [], []))
+    # the count is cleared while the switch is closed, so neither an early nor a late strobe after it is flagged
+    cases.append(("0, 75, closed between them", [0, 75] + every_frame(155, 955), [(0, 30), (60, SUPERVISION_END)], [], []))
+    cases.append(("0, 150, closed between them", [0] + every_frame(150, 950), [(0, 30), (60, SUPERVISION_END)], [], []))
+    return cases
+
+
+def check_supervision(supervision=model.strobe_supervision):
+    for name, strobes, taking, missing, early in supervision_cases():
+        bits = supervision(strobes, taking, SUPERVISION_END)
+        assert bits["missing"] == missing, "%s: STROBE_MISSING at %s, expected %s" % (name, bits["missing"], missing)
+        assert bits["early"] == early, "%s: STROBE_EARLY at %s, expected %s" % (name, bits["early"], early)
+    swap = model.strobes_taken(every_frame(0, 960), [(0, 216), (350, 400)])
+    assert [n for n in swap if n > 216][0] == 401, "the swap armed at edge 350 is taken at edge %d" % [n for n in swap if n > 216][0]
+    return "%d cases" % len(supervision_cases())
+
+
 def full_band_chirp(level_db, length=800):
     n = np.arange(length)
     signal = sum(np.exp(1j * (2 * np.pi * (k / 20 + 0.004) * n + np.pi * k * k / 20)) for k in range(20))
@@ -440,6 +484,12 @@
     run_flagged("parity check on the source negation alone", check_parity_compensation, parity_chain(source_negation_only))
     run_flagged("parity check without any negation", check_parity_compensation, parity_chain(lambda *arguments: False))
 
+    run("frame strobe supervision", check_supervision)
+    run_flagged("supervision check on a count of 79", check_supervision,
+                lambda strobes, taking, end: model.strobe_supervision(strobes, taking, end, frame=79))
+    run_flagged("supervision check on a count that runs on while the switch is closed", check_supervision,
+                lambda strobes, taking, end: model.strobe_supervision(strobes, [(0, end)], end))
+
     run("saturation onset", check_saturation_onset, h)
     run_flagged("saturation check on a prototype of twice the gain", check_saturation_onset, [2 * value for value in h])
 
