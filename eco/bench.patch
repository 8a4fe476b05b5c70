diff --git a/design.json b/design.json
index ef7e73f..66334b9 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=framing",
       "+test=idle",
       "+test=apb_errors",
-      "+test=extremes",
+      "+test=windows",
       "+test=notch"
     ]
   },
diff --git a/model/check_model.py b/model/check_model.py
index 4535a41..49851b2 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -2,6 +2,7 @@
 """Recife-SME reference model self-check."""
 
 import argparse
+import collections
 import math
 import pathlib
 import random
@@ -12,12 +13,18 @@ import numpy
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 
 import recife_model as model  # noqa: E402
-from tables import window_value  # noqa: E402
+import tables  # noqa: E402
 
 FFT_TOLERANCE = 24
 VELOCITY_TOLERANCE = 51
 WIDTH_LIMIT = 1024
 
+# largest value at each step for window code 3 with any full-scale input: one component after
+# the window, then complex magnitudes through the FFT, then the power of one frame and of a gate
+CODE3_BOUNDS = {"window": 16384, "stage1": 23171, "stage2": 23171, "twiddle1": 23173, "stage3": 46346,
+                "stage4": 92692, "twiddle2": 92694, "stage5": 185388, "stage6": 370776,
+                "frame_power": 537011102, "gate_power": 2148044408}
+
 failures = []
 
 
@@ -81,6 +88,10 @@ def check_whitener(rng):
            f"{mismatches} mismatches in 50 dwells, {saturated} saturated outputs")
 
 
+def window_scale(code, n):
+    return 0.5 if code == 3 else tables.window_value(code, n)
+
+
 def check_window(rng):
     print("window")
     worst = 0.0
@@ -88,10 +99,28 @@ def check_window(rng):
         frame = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
         got = model.window_frame(frame, code)
         for n, ((i, q), (wi, wq)) in enumerate(zip(frame, got)):
-            scale = window_value(0 if code == 3 else code, n)
+            scale = window_scale(code, n)
             worst = max(worst, abs(wi - i * scale), abs(wq - q * scale))
     report("tables against the window formulas", worst < 1.0, f"worst error {worst:.3f} LSB")
 
+    # table 3 by the storage rule, in the model and in the ROM generator
+    rule = min(65535, max(0, math.floor(0.5 * 65536 + 0.5)))
+    table = model.WINDOW_TABLES[3]
+    report("model table 3 is rectangular", rule == 32768 and table == [32768] * 64,
+           f"{len(table)} entries, {len(set(table))} distinct, first {table[0]} (rule {rule})")
+    generated = tables.window_table(3)
+    report("ROM generator table 3 equals the model's", generated == table,
+           f"{sum(a != b for a, b in zip(generated, table))} of 64 entries differ, first {generated[0]}")
+    generated = [tables.window_table(code) for code in range(3)]
+    report("tables 0 to 2 unchanged in the model", model.WINDOW_TABLES[:3] == generated,
+           "Hann, Hamming and Blackman from the generator")
+
+    # rounding of the rectangular table: v = (x * 32768 + 32768) >>> 16 = floor(x / 2 + 1 / 2)
+    extremes = [(-32768, 32767), (32767, -32768), (-1, 1), (-2, 2), (-3, 3), (0, 0)]
+    got = model.window_frame((extremes * 11)[:64], 3)[:len(extremes)]
+    expected = [(-16384, 16384), (16384, -16384), (0, 1), (-1, 1), (-1, 2), (0, 0)]
+    report("table 3 rounding", got == expected, f"{got}")
+
 
 def check_fft(rng):
     print("FFT against a floating-point DFT scaled by 1/4")
@@ -123,9 +152,43 @@ def check_fft(rng):
         report("full-scale frames keep the stage widths", False, str(error))
 
 
+def largest_magnitude(values):
+    return max(math.hypot(real, imag) for real, imag in values)
+
+
+def check_rectangular_bounds(rng):
+    print("window 3 at full scale against its bounds")
+    frames = [[(-32768, -32768)] * 64,
+              [(32767, 32767) if n % 2 else (-32768, -32768) for n in range(64)]]
+    frames += [[(rng.choice([32767, -32768]), rng.choice([32767, -32768])) for _ in range(64)] for _ in range(300)]
+    largest = collections.defaultdict(float)
+    events = model.new_events()
+    try:
+        for frame in frames:
+            windowed = model.window_frame(frame, 3)
+            largest["window"] = max(largest["window"], max(max(abs(i), abs(q)) for i, q in windowed))
+            stages = model.fft64_stages(windowed, events)
+            for name in CODE3_BOUNDS:
+                if name in stages:
+                    largest[name] = max(largest[name], largest_magnitude(stages[name]))
+            power = [(real * real + imag * imag) >> 8 for real, imag in stages["stage6"]]
+            largest["frame_power"] = max(largest["frame_power"], max(power))
+            largest["gate_power"] = max(largest["gate_power"], 4 * max(power))
+    except model.WidthError as error:
+        report("full-scale frames on table 3 keep the stage widths", False, str(error))
+        return
+    over = [name for name, bound in CODE3_BOUNDS.items() if largest[name] > bound]
+    report("every step within its bound", not over,
+           ", ".join(f"{name} {largest[name]:.0f}" for name in CODE3_BOUNDS) + (f"; over: {over}" if over else ""))
+    report("no saturation acts", not events, f"events {dict(events)}")
+    tone = 64 * 16384 * math.sqrt(2.0) / 4.0
+    report("the constant frame reaches the tone bound", abs(largest["stage6"] - tone) < 1.0,
+           f"{largest['stage6']:.1f} against 64 x 16384 x sqrt(2) / 4 = {tone:.1f}")
+
+
 def check_tones():
     print("moments of pure tones (identity, notch off, no noise)")
-    for code in range(3):
+    for code in range(4):
         velocity_worst = 0
         width_worst = 0
         for d in (-32, -31, -20, -5, -1, 0, 1, 7, 19, 31):
@@ -135,15 +198,42 @@ def check_tones():
         report(f"window {code}, bins -32 to 31", velocity_worst <= VELOCITY_TOLERANCE and width_worst < WIDTH_LIMIT,
                f"velocity error {velocity_worst}, width {width_worst} (Q10 bins)")
 
+        # A tone between bins leaks far through the rectangular table, so code 3 is held to the
+        # moments of a floating-point periodogram instead of the tone's own frequency.
         velocity_worst = 0
         width_worst = 0
         for frequency in (-12.5, -3.25, 4.75, 20.5):
-            result = model.dwell_moments(tone_dwell(frequency, 8000.0), code, model.DEFAULT_CONFIG)
-            expected = round(frequency * 1024)
+            samples = tone_dwell(frequency, 8000.0)
+            result = model.dwell_moments(samples, code, model.DEFAULT_CONFIG)
+            if code == 3:
+                expected, width_expected = float_moments(samples, code)
+                width_worst = max(width_worst, abs(result["width"] - width_expected))
+            else:
+                expected = round(frequency * 1024)
+                width_worst = max(width_worst, result["width"])
             velocity_worst = max(velocity_worst, abs(signed_velocity_error(result["velocity"], expected)))
-            width_worst = max(width_worst, result["width"])
-        report(f"window {code}, between bins", velocity_worst <= 2 * VELOCITY_TOLERANCE and width_worst < WIDTH_LIMIT,
-               f"velocity error {velocity_worst}, width {width_worst}")
+        if code == 3:
+            report(f"window {code}, between bins, against a float periodogram",
+                   velocity_worst <= VELOCITY_TOLERANCE and width_worst <= VELOCITY_TOLERANCE,
+                   f"velocity error {velocity_worst}, width error {width_worst}")
+        else:
+            report(f"window {code}, between bins",
+                   velocity_worst <= 2 * VELOCITY_TOLERANCE and width_worst < WIDTH_LIMIT,
+                   f"velocity error {velocity_worst}, width {width_worst}")
+
+
+def float_moments(samples, code):
+    scale = numpy.array([window_scale(code, n) for n in range(64)])
+    power = numpy.zeros(64)
+    for sub in range(4):
+        series = numpy.array([complex(*samples[4 * pulse + sub]) for pulse in range(64)])
+        power += numpy.abs(numpy.fft.fft(series * scale) / 4.0) ** 2
+    peak = int(numpy.argmax(power))
+    distance = numpy.array([((k - peak + 32) % 64) - 32 for k in range(64)])
+    total = power.sum()
+    mean = (power * distance).sum() / total
+    spread = (power * distance * distance).sum() / total - mean * mean
+    return round((model.doppler_bin(peak) + mean) * 1024), round(math.sqrt(max(0.0, spread)) * 1024)
 
 
 def check_notch():
@@ -223,6 +313,7 @@ def main():
     check_whitener(rng)
     check_window(rng)
     check_fft(rng)
+    check_rectangular_bounds(rng)
     check_tones()
     check_notch()
     check_framing(rng)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index cef4485..065fe03 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -166,8 +166,8 @@ def make_reconfig():
 
 
 def make_framing():
-    case = Case("framing", "early s_last at samples 0, 1 and 254, missing s_last with 5, 256 and 600 surplus samples, "
-                "reserved window code, stray s_window values after sample 0")
+    case = Case("framing", "early s_last at samples 0, 1 and 254, missing s_last with 5, 255, 256 and 600 surplus "
+                "samples, window code 3, stray s_window values after sample 0")
     rng = random.Random(1004)
 
     def dwell():
@@ -195,6 +195,10 @@ def make_framing():
     case.add_dwell(dwell(), 0, last_at=None, other_window=stray)
     case.add_samples(dwell() + dwell() + dwell()[:88], 3, last_on_final=True)
 
+    # the longest surplus run that queues no marker
+    case.add_dwell(dwell(), 3, last_at=None, other_window=stray)
+    case.add_samples(dwell()[:255], 1, last_on_final=True)
+
     # burst of drops to fill the marker queue
     for code in range(4):
         case.add_dwell(dwell()[:1], code, last_at=0, other_window=stray)
@@ -226,6 +230,23 @@ def make_extremes():
     return case
 
 
+# Every I and Q at 32767 or -32768 leaves table 3 as exactly +16384 or -16384, so the constant
+# and the corner tones at bins -32 and 16 are exact tones that reach the bound for code 3 in one bin.
+def make_windows():
+    case = Case("windows", "window code 3 after and before codes 0, 1 and 2 and after itself on back-to-back dwells, "
+                "full-scale tones at bins 0, -32 and 16 on code 3")
+    rng = random.Random(1010)
+    case.add_dwell(weather_dwell(rng), 0)
+    case.add_dwell(weather_dwell(rng), 3)
+    case.add_dwell(uniform_dwell(rng), 1)
+    case.add_dwell(constant_dwell(-32768, -32768), 3)
+    case.add_dwell(uniform_dwell(rng), 2)
+    case.add_dwell(corner_tone(32.0, 0.25 * math.pi), 3)
+    case.add_dwell(corner_tone(16.0, -0.25 * math.pi), 3)
+    case.add_dwell(corner_tone(16.0, -0.25 * math.pi), 0)
+    return case
+
+
 NOISE_SIGMA = 3000.0
 
 
@@ -268,6 +289,7 @@ CASE_BUILDERS = [make_workload,
                  make_reconfig,
                  make_framing,
                  make_extremes,
+                 make_windows,
                  lambda: make_notch("notch", (1, 7), (200000, 100000), 1006, True),
                  lambda: make_notch("notch_h0_h2", (0, 2), (150000, 250000), 1007, False),
                  lambda: make_notch("notch_h3_h4", (3, 4), (200000, 50000), 1008, False),
@@ -276,6 +298,23 @@ CASE_BUILDERS = [make_workload,
 
 # Dwell checks
 
+# bounds of the FFT output magnitude and of a bin's power for window code 3, and the ideal
+# full-scale tone, 64 x 16384 x sqrt(2) / 4
+CODE3_FFT_BOUND = 370776
+CODE3_POWER_BOUND = 2148044408
+FULL_SCALE_TONE = 64 * 16384 * math.sqrt(2.0) / 4.0
+
+
+def largest_fft_magnitude(samples, code, config):
+    whitened = model.whiten_dwell(samples, config["coefs"])
+    frames = [model.fft64(model.window_frame(frame, code)) for frame in model.corner_turn(whitened)]
+    return max(math.hypot(real, imag) for frame in frames for real, imag in frame)
+
+
+def full_scale(samples):
+    return all(i in (32767, -32768) and q in (32767, -32768) for i, q in samples)
+
+
 def processed_dwells(case):
     # samples, window code and config index of every processed dwell, framed independently of the model
     dwells = []
@@ -342,6 +381,28 @@ def check_properties(case, words):
         print(f"  notched bins under the interpolation: {floors}")
     if case.name == "framing":
         require(words.count(model.DROP_MARKER) == 10, "ten drop markers")
+    if case.name == "windows":
+        codes = [code for samples, code, index in processed_dwells(case)]
+        changes = set(zip(codes, codes[1:]))
+        wanted = {(0, 3), (1, 3), (2, 3), (3, 0), (3, 1), (3, 2), (3, 3)}
+        require(wanted <= changes, "code 3 after codes 0 to 3, and codes 0 to 2 after code 3, on consecutive dwells")
+        rectangular = [(samples, result, events, index)
+                       for (samples, code, _), (result, events, index) in zip(processed_dwells(case), details)
+                       if code == 3]
+        acting = [dict(events) for samples, result, events, index in rectangular
+                  if any(events[name] for name in ("twiddle1_saturated", "twiddle2_saturated", "power_saturated"))]
+        require(not acting, f"{len(rectangular)} dwells on code 3, no FFT or power saturation acts")
+        tones = [(samples, result, index) for samples, result, events, index in rectangular if full_scale(samples)]
+        require(len(tones) == 3 and all(index == 0 for samples, result, index in tones),
+                "three full-scale tones on code 3, identity whitener")
+        for samples, result, index in tones:
+            largest = largest_fft_magnitude(samples, 3, case.configs[index])
+            power = max(result["A"])
+            reached = abs(largest - FULL_SCALE_TONE) < 1.0
+            require(reached and largest <= CODE3_FFT_BOUND and power <= CODE3_POWER_BOUND,
+                    f"tone at bin {model.doppler_bin(result['peak'])}: FFT output {largest:.1f} "
+                    f"(bound {CODE3_FFT_BOUND}, tone {FULL_SCALE_TONE:.1f}), bin power {power} "
+                    f"(bound {CODE3_POWER_BOUND})")
     if case.name == "reconfig":
         first, second = case.configs
         differ = all(a != b for a, b in zip(first["coefs"], second["coefs"]))
diff --git a/model/recife_model.py b/model/recife_model.py
index e306eae..356e451 100644
--- a/model/recife_model.py
+++ b/model/recife_model.py
@@ -20,6 +20,11 @@ DROP_MARKER = 0x0000_0000_0000_FFFF
 # notch interpolation reciprocals, floor(65536 / (2h + 2) + 0.5)
 NOTCH_RECIPROCALS = [(65536 + half + 1) // (2 * half + 2) for half in range(8)]
 
+# Table 3 is w[n] = 0.5, stored by the rule of the other tables. It is built here from that rule
+# rather than taken from the ROM generator, so that a wrong ROM table shows against the model.
+RECTANGULAR_WINDOW = [min(65535, max(0, math.floor(0.5 * 65536 + 0.5)))] * PULSES
+WINDOW_TABLES = [WINDOWS[0], WINDOWS[1], WINDOWS[2], RECTANGULAR_WINDOW]
+
 IDENTITY_COEFS = [1024, 0, 1024, 0, 0, 1024, 0, 0, 0, 1024]
 DEFAULT_CONFIG = {"coefs": IDENTITY_COEFS, "notch_on": False, "half": 0, "noise": 0}
 
@@ -121,7 +126,7 @@ def corner_turn(samples):
 # Window
 
 def window_frame(frame, code):
-    table = WINDOWS[0 if code == 3 else code]
+    table = WINDOW_TABLES[code]
     output = []
     for n, (i, q) in enumerate(frame):
         scaled_i = (i * table[n] + 32768) >> 16
@@ -354,8 +359,6 @@ def process_stream(entries, configs, schedule, events=None):
             index = schedule[min(starts, len(schedule) - 1)] if schedule else 0
             config = configs[index]
             window_code = window & 3
-            if window_code == 3 and events is not None:
-                events["reserved_window"] += 1
             starts += 1
             dwell = []
 
diff --git a/tb/recife_sme_tb.sv b/tb/recife_sme_tb.sv
index 1a4075c..c9f6ab8 100644
--- a/tb/recife_sme_tb.sv
+++ b/tb/recife_sme_tb.sv
@@ -206,12 +206,14 @@ module recife_sme_tb;
     end
   endfunction
 
+  string case_folder = "tests/cases/";
+
   function automatic stimulus_case load_case(string name);
     stimulus_case loaded;
     string folder;
     loaded = new();
     loaded.name = name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, name, "/"};
 
     // samples
     read_hex({folder, "samples.hex"});
@@ -261,8 +263,8 @@ module recife_sme_tb;
 
   function automatic void load_cases();
     string names[$];
-    names = {"workload", "basic", "reconfig", "framing", "extremes", "notch", "notch_h0_h2", "notch_h3_h4",
-             "notch_h5_h6"};
+    names = {"workload", "basic", "reconfig", "framing", "extremes", "windows", "notch", "notch_h0_h2",
+             "notch_h3_h4", "notch_h5_h6"};
     foreach (names[index]) begin
       cases[names[index]] = load_case(names[index]);
     end
@@ -968,6 +970,17 @@ module recife_sme_tb;
     return 1'b0;
   endfunction
 
+  function automatic string case_windows(stimulus_case source);
+    string codes;
+    codes = "";
+    for (int code = 0; code < 4; code++) begin
+      if (case_has_window(source, 2'(code))) begin
+        codes = {codes, $sformatf("%0d", code)};
+      end
+    end
+    return codes;
+  endfunction
+
   task automatic check_status_clean(string what);
     apb_check(ADDR_STATUS, 32'h0, 32'h6, what);
   endtask
@@ -1003,9 +1016,8 @@ module recife_sme_tb;
     end
     drain(name);
     apb_check(ADDR_STATUS, 32'h0, 32'h2, $sformatf("%s: FRAMING_ERROR after well-framed dwells", name));
-    if (!case_has_window(source, 2'd3)) begin
-      apb_check(ADDR_STATUS, 32'h0, 32'h4, $sformatf("%s: RESERVED_WINDOW without code 3", name));
-    end
+    apb_check(ADDR_STATUS, 32'h0, 32'h4, $sformatf("%s: STATUS bit 2 after dwells with window codes %s", name,
+                                                   case_windows(source)));
     progress($sformatf("%s: %0d dwells checked", name, source.dwells()));
   endtask
 
@@ -1740,14 +1752,14 @@ module recife_sme_tb;
     core_cycles(60);
     apb_check(ADDR_COUNTS, {16'(markers), 16'(results)}, 32'hffff_ffff, "COUNTS after the framing case");
 
-    // sticky bits, cleared by writing 1
-    apb_check(ADDR_STATUS, 32'h6, 32'h6, "FRAMING_ERROR and RESERVED_WINDOW after the framing case");
+    // sticky FRAMING_ERROR cleared by writing 1, bit 2 never set and deaf to writes
+    apb_check(ADDR_STATUS, 32'h2, 32'h6, "FRAMING_ERROR set and bit 2 clear after the framing case with code 3");
+    apb_write(ADDR_STATUS, 32'h4, 1'b0, "write 1 to STATUS bit 2");
+    apb_check(ADDR_STATUS, 32'h2, 32'hf, "STATUS after writing 1 to bit 2");
     apb_write(ADDR_STATUS, 32'h2, 1'b0, "clear FRAMING_ERROR");
-    apb_check(ADDR_STATUS, 32'h4, 32'h6, "STATUS after clearing FRAMING_ERROR");
-    apb_write(ADDR_STATUS, 32'h4, 1'b0, "clear RESERVED_WINDOW");
-    apb_check(ADDR_STATUS, 32'h0, 32'hf, "STATUS after clearing both");
-    apb_write(ADDR_STATUS, 32'h9, 1'b0, "write to the read-only STATUS bits");
-    apb_check(ADDR_STATUS, 32'h0, 32'hf, "STATUS after writing its read-only bits");
+    apb_check(ADDR_STATUS, 32'h0, 32'hf, "STATUS after clearing FRAMING_ERROR");
+    apb_write(ADDR_STATUS, 32'hd, 1'b0, "write 1 to STATUS bits 0, 2 and 3");
+    apb_check(ADDR_STATUS, 32'h0, 32'hf, "STATUS after writing its read-only bits and bit 2");
 
     // four waiting markers hold the input
     progress("dropped dwells with m_ready low fill the marker queue");
@@ -1756,7 +1768,7 @@ module recife_sme_tb;
     markers_before = tracked_markers;
     for (int dwell = 0; dwell < 8; dwell++) begin
       for (int sample = 0; sample < 12; sample++) begin
-        push_raw({sample == 11, 2'(dwell % 3), test_random.next()});
+        push_raw({sample == 11, 2'(dwell % 4), test_random.next()});
       end
       expect_word(DROP_MARKER, -1, $sformatf("marker for short dwell %0d", dwell));
     end
@@ -1775,7 +1787,7 @@ module recife_sme_tb;
     drain("marker queue");
     // the last drops' events reach STATUS within ten apb_pclk cycles
     core_cycles(40);
-    apb_check(ADDR_STATUS, 32'h2, 32'h6, "FRAMING_ERROR after dropped dwells");
+    apb_check(ADDR_STATUS, 32'h2, 32'h6, "FRAMING_ERROR set and bit 2 clear after dropped dwells with code 3");
     apb_write(ADDR_STATUS, 32'h2, 1'b0, "clear FRAMING_ERROR");
 
     // framing recovers
@@ -1984,6 +1996,32 @@ module recife_sme_tb;
     apb_write(ADDR_STATUS, 32'h2, 1'b0, "clear FRAMING_ERROR");
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // Test: window code 3 among the other codes, then the full-scale extremes
+
+  task automatic test_windows();
+    stimulus_case source;
+
+    source = cases["windows"];
+    if (!case_has_window(source, 2'd3)) begin
+      fatal("case windows: no dwell starts with window code 3");
+    end
+    check_status_clean("STATUS before the windows case");
+
+    // every word against the model, bit 2 checked at the end
+    window_codes_seen = '0;
+    run_scheduled_case("windows");
+    if (window_codes_seen != 4'b1111) begin
+      fail($sformatf("the windows case starts dwells with window codes %b, not all four", window_codes_seen));
+    end
+
+    // bit 2 ignores a write of 1
+    apb_write(ADDR_STATUS, 32'h4, 1'b0, "write 1 to STATUS bit 2");
+    apb_check(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after writing 1 to bit 2");
+
+    run_scheduled_case("extremes");
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // Run
 
@@ -2036,6 +2074,10 @@ module recife_sme_tb;
     longint period_ps;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_folder));
+    if (case_folder.len() > 0 && case_folder.getc(case_folder.len() - 1) != "/") begin
+      case_folder = {case_folder, "/"};
+    end
     trace = $test$plusargs("trace");
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
       period_ns = 7.407;
@@ -2051,7 +2093,8 @@ module recife_sme_tb;
     ready_random = new(seed * 15485863 + 23);
     junk_random = new(seed + 5);
 
-    $display("%s testbench: test %s, seed %0d, clk period %0.3f ns", stamp(), test_name, seed, period_ns);
+    $display("%s testbench: test %s, seed %0d, clk period %0.3f ns, cases in %s", stamp(), test_name, seed, period_ns,
+             case_folder);
     fork
       run_core_clock();
       run_apb_clock();
@@ -2062,7 +2105,7 @@ module recife_sme_tb;
     load_cases();
     start_block();
     if (!(test_name inside {"workload", "stalls", "reconfig", "core_reset", "apb_reset", "reset_min", "framing",
-                            "idle", "apb_errors", "extremes", "notch"})) begin
+                            "idle", "apb_errors", "extremes", "windows", "notch"})) begin
       fatal($sformatf("unknown test '%s'", test_name));
     end
     run_started = 1'b1;
@@ -2148,6 +2191,14 @@ module recife_sme_tb;
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "windows") begin
+      test_windows();
+      finish_run();
+    end
+  end
+
   initial begin
     wait (run_started);
     if (test_name == "notch") begin
diff --git a/tb/recife_tb_pkg.sv b/tb/recife_tb_pkg.sv
index 5c93de2..517b80d 100644
--- a/tb/recife_tb_pkg.sv
+++ b/tb/recife_tb_pkg.sv
@@ -14,7 +14,6 @@ package recife_tb_pkg;
   localparam logic [31:0] ID_VALUE = 32'h534d_4501;
   localparam int STATUS_APPLY_PENDING   = 0;
   localparam int STATUS_FRAMING_ERROR   = 1;
-  localparam int STATUS_RESERVED_WINDOW = 2;
   localparam int STATUS_CORE_RESET      = 3;
 
   // stream constants
diff --git a/tb/unit/apb_regs_tb.sv b/tb/unit/apb_regs_tb.sv
index b08879f..83ae168 100644
--- a/tb/unit/apb_regs_tb.sv
+++ b/tb/unit/apb_regs_tb.sv
@@ -26,8 +26,8 @@ module apb_regs_tb;
   logic          apply_request;
   logic          apply_acknowledge = 1'b0;
   logic          core_rst_n = 1'b1;
-  logic [1:0]    event_request = 2'b00;
-  logic [1:0]    event_acknowledge;
+  logic [0:0]    event_request = 1'b0;
+  logic [0:0]    event_acknowledge;
   logic          count_request;
   logic          count_acknowledge = 1'b0;
   logic [31:0]   count_snapshot = 32'd0;
@@ -495,16 +495,15 @@ module apb_regs_tb;
     wait_not_pending();
     check_config_registers();
 
-    // status events
-    $display("step: status events and write 1 to clear");
+    // framing event, write 1 to clear, and bit 2 deaf to writes
+    $display("step: status event and write 1 to clear");
     send_event(0);
     apb_idle(1);
     read_expect(12'h008, 32'h0000_0002, 1'b0);
-    send_event(1);
-    apb_idle(1);
-    read_expect(12'h008, 32'h0000_0006, 1'b0);
+    write_expect(12'h008, 32'h0000_0004, 1'b0);
+    read_expect(12'h008, 32'h0000_0002, 1'b0);
     write_expect(12'h008, 32'h0000_0002, 1'b0);
-    read_expect(12'h008, 32'h0000_0004, 1'b0);
+    read_expect(12'h008, 32'h0000_0000, 1'b0);
     write_expect(12'h008, 32'h0000_0004, 1'b0);
     read_expect(12'h008, 32'h0000_0000, 1'b0);
 
@@ -513,49 +512,49 @@ module apb_regs_tb;
     // decoded at edge E0 + k + 2.
     $display("step: event against a status read and a clear");
     for (int k = 0; k < 5; k++) begin
-      for (int index = 0; index < 2; index++) begin
-        read_value(12'h008, status_read);
-        check(status_read[2:1] == 2'b00, "status not clear before the race");
-        @(posedge apb_pclk);
-        #1;
-        event_request[index] = 1'b1;
-        repeat (k) @(posedge apb_pclk);
-        #0.5;
-        transfer(1'b0, 12'h008, 32'd0, status_read, error);
-        if (k + 2 <= 3) begin
-          check(status_read[index+1] === 1'b0, $sformatf("read at edge %0d saw the event early", k + 2));
-        end else begin
-          check(status_read[index+1] === 1'b1, $sformatf("read at edge %0d missed the event", k + 2));
-        end
-        wait (event_acknowledge[index] === 1'b1);
-        #1;
-        event_request[index] = 1'b0;
-        wait (event_acknowledge[index] === 1'b0);
-        read_value(12'h008, status_final);
-        check(status_final[index+1] === 1'b1, "event lost");
-        write_expect(12'h008, 32'h0000_0006, 1'b0);
-
-        // clear in the same edge as the set, or one edge either side
-        @(posedge apb_pclk);
-        #1;
-        event_request[index] = 1'b1;
-        repeat (k) @(posedge apb_pclk);
-        #0.5;
-        write_expect(12'h008, 32'h0000_0006, 1'b0);
-        wait (event_acknowledge[index] === 1'b1);
-        #1;
-        event_request[index] = 1'b0;
-        wait (event_acknowledge[index] === 1'b0);
-        read_value(12'h008, status_final);
-        if (k + 2 < 3) begin
-          check(status_final[index+1] === 1'b1, $sformatf("clear before the set at k=%0d lost the event", k));
-        end else if (k + 2 == 3) begin
-          check(status_final[index+1] === 1'b1, "clear in the set edge won over the set");
-        end else begin
-          check(status_final[index+1] === 1'b0, $sformatf("clear after the set at k=%0d kept the bit", k));
-        end
-        write_expect(12'h008, 32'h0000_0006, 1'b0);
+      read_value(12'h008, status_read);
+      check(status_read[2:1] == 2'b00, "status not clear before the race");
+      @(posedge apb_pclk);
+      #1;
+      event_request[0] = 1'b1;
+      repeat (k) @(posedge apb_pclk);
+      #0.5;
+      transfer(1'b0, 12'h008, 32'd0, status_read, error);
+      if (k + 2 <= 3) begin
+        check(status_read[1] === 1'b0, $sformatf("read at edge %0d saw the event early", k + 2));
+      end else begin
+        check(status_read[1] === 1'b1, $sformatf("read at edge %0d missed the event", k + 2));
+      end
+      check(status_read[2] === 1'b0, "STATUS bit 2 set by a framing event");
+      wait (event_acknowledge[0] === 1'b1);
+      #1;
+      event_request[0] = 1'b0;
+      wait (event_acknowledge[0] === 1'b0);
+      read_value(12'h008, status_final);
+      check(status_final[1] === 1'b1, "event lost");
+      write_expect(12'h008, 32'h0000_0006, 1'b0);
+
+      // clear in the same edge as the set, or one edge either side
+      @(posedge apb_pclk);
+      #1;
+      event_request[0] = 1'b1;
+      repeat (k) @(posedge apb_pclk);
+      #0.5;
+      write_expect(12'h008, 32'h0000_0006, 1'b0);
+      wait (event_acknowledge[0] === 1'b1);
+      #1;
+      event_request[0] = 1'b0;
+      wait (event_acknowledge[0] === 1'b0);
+      read_value(12'h008, status_final);
+      if (k + 2 < 3) begin
+        check(status_final[1] === 1'b1, $sformatf("clear before the set at k=%0d lost the event", k));
+      end else if (k + 2 == 3) begin
+        check(status_final[1] === 1'b1, "clear in the set edge won over the set");
+      end else begin
+        check(status_final[1] === 1'b0, $sformatf("clear after the set at k=%0d kept the bit", k));
       end
+      check(status_final[2] === 1'b0, "STATUS bit 2 set by a framing event");
+      write_expect(12'h008, 32'h0000_0006, 1'b0);
     end
 
     // counts arrive as consistent pairs
diff --git a/tb/unit/config_core_tb.sv b/tb/unit/config_core_tb.sv
index 86364d2..ec58993 100644
--- a/tb/unit/config_core_tb.sv
+++ b/tb/unit/config_core_tb.sv
@@ -30,8 +30,8 @@ module config_core_tb;
   spectrum_cfg_t working_spectrum;
   logic          apply_request;
   logic          apply_acknowledge;
-  logic [1:0]    event_request;
-  logic [1:0]    event_acknowledge;
+  logic [0:0]    event_request;
+  logic [0:0]    event_acknowledge;
   logic          count_request;
   logic          count_acknowledge;
   logic [31:0]   count_snapshot;
@@ -40,7 +40,6 @@ module config_core_tb;
   logic word_sent = 1'b0;
   logic marker_sent = 1'b0;
   logic framing_error = 1'b0;
-  logic reserved_window = 1'b0;
 
   int errors = 0;
   int checks = 0;
@@ -120,7 +119,6 @@ module config_core_tb;
     .word_sent         (word_sent),
     .marker_sent       (marker_sent),
     .framing_error     (framing_error),
-    .reserved_window   (reserved_window),
     .event_request     (event_request),
     .event_acknowledge (event_acknowledge),
     .count_request     (count_request),
@@ -520,19 +518,14 @@ module config_core_tb;
     $display("both resets sweep: done");
   endtask
 
-  // pulse a status source for one clk cycle
-  task automatic pulse_event(input int index);
+  // pulse the framing error source for one clk cycle
+  task automatic pulse_event();
     @(posedge clk);
     #0.5;
-    if (index == 0) begin
-      framing_error = 1'b1;
-    end else begin
-      reserved_window = 1'b1;
-    end
+    framing_error = 1'b1;
     @(posedge clk);
     #0.5;
-    framing_error   = 1'b0;
-    reserved_window = 1'b0;
+    framing_error = 1'b0;
   endtask
 
   task automatic pulse_counts(input bit words, input bit markers, input int count);
@@ -649,37 +642,37 @@ module config_core_tb;
     $display("step: both resets across an apply");
     sweep_both_resets(260.0, 2.9);
 
-    // status events reach the sticky bits
+    // framing events reach the sticky bit, and bit 2 stays 0
     $display("step: status events");
     traffic = 1;
-    for (int index = 0; index < 2; index++) begin
-      repeat (5) begin
-        repeat ($random(seed) & 63) @(posedge clk);
-        pulse_event(index);
-        repeat (3) begin
-          pulse_event(index);
-        end
-        repeat (60) @(posedge clk);
-        read_value(12'h008, data);
-        check(data[index+1] === 1'b1 && data[2-index] === 1'b0,
-              $sformatf("STATUS 0x%08h after event %0d", data, index));
-        write_expect(12'h008, 32'd1 << (index + 1), 1'b0);
-        read_value(12'h008, data);
-        check(data[2:1] === 2'b00, "write 1 to clear failed");
+    repeat (5) begin
+      repeat ($random(seed) & 63) @(posedge clk);
+      pulse_event();
+      repeat (3) begin
+        pulse_event();
       end
+      repeat (60) @(posedge clk);
+      read_value(12'h008, data);
+      check(data[2:1] === 2'b01, $sformatf("STATUS 0x%08h after framing events", data));
+      write_expect(12'h008, 32'h4, 1'b0);
+      read_value(12'h008, data);
+      check(data[2:1] === 2'b01, $sformatf("STATUS 0x%08h after writing 1 to bit 2", data));
+      write_expect(12'h008, 32'h2, 1'b0);
+      read_value(12'h008, data);
+      check(data[2:1] === 2'b00, "write 1 to clear failed");
     end
 
     // an event during the previous handshake is not lost
     $display("step: event during a handshake");
     for (int gap = 0; gap < 12; gap++) begin
-      pulse_event(0);
+      pulse_event();
       wait (dut_apb.sticky[0] === 1'b1);
       #1;
       fork
         write_expect(12'h008, 32'h2, 1'b0);
         begin
           repeat (gap) @(posedge clk);
-          pulse_event(0);
+          pulse_event();
         end
       join
       repeat (60) @(posedge clk);
@@ -701,7 +694,7 @@ module config_core_tb;
     // core reset during an event handshake sets the bit at most once
     $display("step: core reset during event handshakes");
     for (int i = 0; i < 30; i++) begin
-      pulse_event(1);
+      pulse_event();
       #(i * 4.1);
       core_reset_pulse();
       repeat (8) @(posedge apb_pclk);
@@ -718,8 +711,8 @@ module config_core_tb;
       offset = i * 5.3;
       fork
         begin
-          pulse_event(0);
-          pulse_event(1);
+          pulse_event();
+          pulse_event();
         end
         begin
           #(offset);
diff --git a/tb/unit/corner_turn_tb.sv b/tb/unit/corner_turn_tb.sv
index 99ffdcf..c91cf70 100644
--- a/tb/unit/corner_turn_tb.sv
+++ b/tb/unit/corner_turn_tb.sv
@@ -77,7 +77,6 @@ module corner_turn_tb;
     for (int d = 0; d < count; d++) begin
       status = $fscanf(fd, "%d %d %d %d %d", dwell.length, window, notch_on, half, noise);
       dwell.tag.window            = 2'(window);
-      dwell.tag.reserved          = 1'b0;
       dwell.tag.spectrum.notch_on = 1'(notch_on);
       dwell.tag.spectrum.notch_half = 3'(half);
       dwell.tag.spectrum.noise    = 32'(noise);
diff --git a/tb/unit/front_end_tb.sv b/tb/unit/front_end_tb.sv
index d8a4eb3..41fa26b 100644
--- a/tb/unit/front_end_tb.sv
+++ b/tb/unit/front_end_tb.sv
@@ -25,7 +25,6 @@ module front_end_tb;
   logic          dwell_commit;
   logic          dwell_drop;
   logic          framing_error;
-  logic          reserved_window;
   logic          psd_open = 1'b1;
   spectrum_cfg_t gate_spectrum_cfg;
   logic          win_valid;
@@ -93,8 +92,7 @@ module front_end_tb;
     .marker_room      (marker_room),
     .dwell_commit     (dwell_commit),
     .dwell_drop       (dwell_drop),
-    .framing_error    (framing_error),
-    .reserved_window  (reserved_window)
+    .framing_error    (framing_error)
   );
 
   whitener #(
diff --git a/tb/unit/sample_in_tb.sv b/tb/unit/sample_in_tb.sv
index e4ad6a7..4783ce9 100644
--- a/tb/unit/sample_in_tb.sv
+++ b/tb/unit/sample_in_tb.sv
@@ -24,7 +24,6 @@ module sample_in_tb;
   logic          dwell_commit;
   logic          dwell_drop;
   logic          framing_error;
-  logic          reserved_window;
 
   always #5 clk = ~clk;
 
@@ -50,8 +49,7 @@ module sample_in_tb;
     .marker_room      (marker_room),
     .dwell_commit     (dwell_commit),
     .dwell_drop       (dwell_drop),
-    .framing_error    (framing_error),
-    .reserved_window  (reserved_window)
+    .framing_error    (framing_error)
   );
 
   // port items
@@ -88,12 +86,11 @@ module sample_in_tb;
     coef_set_t     coef;
     spectrum_cfg_t spectrum;
     logic [1:0]    window;
-    logic          reserved;
   } snapshot_t;
 
   sample_t   passed [$];
   snapshot_t snapshots [$];
-  logic [3:0] events [$];
+  logic [2:0] events [$];
 
   int        model_count = 0;
   logic      model_discarding = 1'b0;
@@ -120,21 +117,19 @@ module sample_in_tb;
     events[$][bit_number] = 1'b1;
   endfunction
 
-  // framing rules, applied to each accepted sample; bits: commit, drop, error, reserved
+  // framing rules, applied to each accepted sample; bits: commit, drop, error
   task automatic model_handshake(item_t item, logic [1:0] ready_before);
-    events.push_back(4'b0000);
+    events.push_back(3'b000);
     if (!model_discarding) begin
       if (model_count == 0) begin
         // the bank is not checked again right after a dropped dwell, which had it checked
         if (!ready_before[model_bank] && drop_cycle != cycle - 1) begin
           fail($sformatf("sample 0 accepted while bank %0d was not ready", model_bank));
         end
-        if (item.window == 2'd3) add_event(3);
         model_dwell++;
         if (!item.last) begin
           snapshots.push_back('{dwell: model_dwell, coef: working_coef, spectrum: working_spectrum,
-                                window: item.window == 2'd3 ? 2'd0 : item.window,
-                                reserved: item.window == 2'd3});
+                                window: item.window});
         end
       end
       if (item.last && model_count != 255) begin
@@ -226,8 +221,7 @@ module sample_in_tb;
       // the whitener reads it from the cycle after the hand-off, the bank tag six cycles later
       if (snapshot_hold > 0 && !(smp_valid && smp_index == 8'd0)) begin
         if (dwell_coef !== current_snapshot.coef || dwell_tag.spectrum !== current_snapshot.spectrum
-            || dwell_tag.window !== current_snapshot.window
-            || dwell_tag.reserved !== current_snapshot.reserved) begin
+            || dwell_tag.window !== current_snapshot.window) begin
           snapshot_bad[current_snapshot.dwell] = 1'b1;
         end
         snapshot_hold--;
@@ -235,13 +229,12 @@ module sample_in_tb;
       // events come as a sample leaves the port register, in the cycle after its handshake
       // unless the buffer is full
       if (dut.moving) begin
-        logic [3:0] want;
-        want = events.size() > 0 ? events.pop_front() : 4'bxxxx;
-        if ({reserved_window, framing_error, dwell_drop, dwell_commit} !== want) begin
-          fail($sformatf("events %b, expected %b", {reserved_window, framing_error, dwell_drop, dwell_commit},
-                         want));
+        logic [2:0] want;
+        want = events.size() > 0 ? events.pop_front() : 3'bxxx;
+        if ({framing_error, dwell_drop, dwell_commit} !== want) begin
+          fail($sformatf("events %b, expected %b", {framing_error, dwell_drop, dwell_commit}, want));
         end
-      end else if ({reserved_window, framing_error, dwell_drop, dwell_commit} != 4'b0000) begin
+      end else if ({framing_error, dwell_drop, dwell_commit} != 3'b000) begin
         fail("framing event with no sample leaving the port register");
       end
       if (dut.port_held) held_cycles++;
diff --git a/tests/unit/corner_turn.sh b/tests/unit/corner_turn.sh
index 9520f5c..b66ec43 100755
--- a/tests/unit/corner_turn.sh
+++ b/tests/unit/corner_turn.sh
@@ -38,7 +38,7 @@ for length in lengths:
     samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
     frames = recife_model.corner_turn(samples)
     order = [sample for frame in frames for sample in frame]
-    window = rng.randint(0, 2)
+    window = rng.randint(0, 3)
     notch_on = rng.randint(0, 1)
     half = rng.randint(0, 7)
     noise = rng.randint(0, (1 << 32) - 1)
diff --git a/tests/unit/window.sh b/tests/unit/window.sh
index b75ab8b..e758dbf 100755
--- a/tests/unit/window.sh
+++ b/tests/unit/window.sh
@@ -27,14 +27,12 @@ import recife_model
 path, seed, inject = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
 rng = random.Random(seed)
 
-# The sample port replaces the reserved code 3 with code 0, so the window unit only ever sees
-# codes 0 to 2 and its ROM holds no fourth table. The top-level extremes case covers code 3.
 frames = []
 # full scale on every table
-for code in range(3):
+for code in range(4):
     frames.append((code, [(32767, -32768)] * 32 + [(-32768, 32767)] * 32))
-for number in range(37):
-    code = rng.randint(0, 2)
+for number in range(36):
+    code = rng.randint(0, 3)
     scale = rng.choice([32768, 1024, 16])
     frames.append((code, [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(64)]))
 
