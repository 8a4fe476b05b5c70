--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -28,9 +28,9 @@
   // synchronized core reset, from the clk domain
   input  logic          core_rst_n,
 
-  // status events: 0 framing error, 1 reserved window
-  input  logic [1:0]    event_request,
-  output logic [1:0]    event_acknowledge,
+  // status events: 0 framing error
+  input  logic [0:0]    event_request,
+  output logic [0:0]    event_acknowledge,
 
   // counter snapshot handshake
   output logic          count_request,
@@ -44,10 +44,10 @@
   logic        core_running;
   logic        core_in_reset;
   logic        apply_pending;
-  logic [1:0]  event_seen;
-  logic [1:0]  event_set;
-  logic [1:0]  event_clear;
-  logic [1:0]  sticky;
+  logic [0:0]  event_seen;
+  logic [0:0]  event_set;
+  logic [0:0]  event_clear;
+  logic [0:0]  sticky;
   logic        count_seen;
   logic [31:0] counts;
 
@@ -95,7 +95,7 @@
     .sync_out (count_seen)
   );
 
-  for (genvar i = 0; i < 2; i++) begin : event_crossing
+  for (genvar i = 0; i < 1; i++) begin : event_crossing
     sync_cell event_sync (
       .clk      (apb_pclk),
       .rst_n    (rst_n),
@@ -173,7 +173,7 @@
       read_value[0] = apply_pending;
     end
     if (select_status) begin
-      read_value[3:0] = {core_in_reset, sticky, apply_pending};
+      read_value[3:0] = {core_in_reset, 1'b0, sticky, apply_pending};
     end
     if (select_counts) begin
       read_value = counts;
@@ -251,12 +251,12 @@
 
   // collect status events, setting wins over clearing
   assign event_set   = event_seen & ~event_acknowledge;
-  assign event_clear = {2{write_accepted & select_status}} & request_data[2:1];
+  assign event_clear = write_accepted & select_status & request_data[1];
 
   always_ff @(posedge apb_pclk or negedge rst_n) begin
     if (!rst_n) begin
-      event_acknowledge <= 2'b00;
-      sticky            <= 2'b00;
+      event_acknowledge <= 1'b0;
+      sticky            <= 1'b0;
     end else begin
       event_acknowledge <= event_seen;
       sticky            <= (sticky & ~event_clear) | event_set;
--- a/rtl/config_core.sv
+++ b/rtl/config_core.sv
@@ -26,11 +26,10 @@
   input  logic          word_sent,
   input  logic          marker_sent,
   input  logic          framing_error,
-  input  logic          reserved_window,
 
   // status toward the APB side
-  output logic [1:0]    event_request,
-  input  logic [1:0]    event_acknowledge,
+  output logic [0:0]    event_request,
+  input  logic [0:0]    event_acknowledge,
   input  logic          count_request,
   output logic          count_acknowledge,
   output logic [31:0]   count_snapshot
@@ -46,10 +45,10 @@
   spectrum_cfg_t staging_spectrum;
 
   logic          apb_running;
-  logic [1:0]    event_pulse;
-  logic [1:0]    event_waiting;
-  logic [1:0]    event_seen;
-  logic [1:0]    event_launch;
+  logic [0:0]    event_pulse;
+  logic [0:0]    event_waiting;
+  logic [0:0]    event_seen;
+  logic [0:0]    event_launch;
 
   logic          count_seen;
   logic [15:0]   words;
@@ -124,7 +123,7 @@
     .sync_out (apb_running)
   );
 
-  for (genvar i = 0; i < 2; i++) begin : event_crossing
+  for (genvar i = 0; i < 1; i++) begin : event_crossing
     sync_cell event_sync (
       .clk      (clk),
       .rst_n    (rst_n),
@@ -141,17 +140,17 @@
   );
 
   // Send status events by four-phase handshake. Events are dropped while the APB side is in
-  // reset, so none from before an APB reset reaches the cleared sticky bits.
-  assign event_pulse  = {reserved_window, framing_error};
+  // reset, so none from before an APB reset reaches the cleared sticky bit.
+  assign event_pulse  = framing_error;
   assign event_launch = event_waiting & ~event_request & ~event_seen;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      event_waiting <= 2'b00;
-      event_request <= 2'b00;
+      event_waiting <= 1'b0;
+      event_request <= 1'b0;
     end else if (!apb_running) begin
-      event_waiting <= 2'b00;
-      event_request <= 2'b00;
+      event_waiting <= 1'b0;
+      event_request <= 1'b0;
     end else begin
       event_waiting <= (event_waiting & ~event_launch) | event_pulse;
       event_request <= (event_request & ~event_seen) | event_launch;
--- a/rtl/recife_pkg.sv
+++ b/rtl/recife_pkg.sv
@@ -11,7 +11,6 @@
   // per-dwell tag kept beside each corner-turn bank
   typedef struct packed {
     logic [1:0]    window;
-    logic          reserved;
     spectrum_cfg_t spectrum;
   } dwell_tag_t;
 
--- a/rtl/recife_sme.sv
+++ b/rtl/recife_sme.sv
@@ -103,14 +103,13 @@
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
   logic          between_dwells;
   logic          framing_error;
-  logic          reserved_window;
   logic          word_sent;
   logic          marker_sent;
 
@@ -152,7 +151,6 @@
     .word_sent         (word_sent),
     .marker_sent       (marker_sent),
     .framing_error     (framing_error),
-    .reserved_window   (reserved_window),
     .event_request     (event_request),
     .event_acknowledge (event_acknowledge),
     .count_request     (count_request),
@@ -193,8 +191,7 @@
     .marker_room      (marker_room),
     .dwell_commit     (dwell_commit),
     .dwell_drop       (dwell_drop),
-    .framing_error    (framing_error),
-    .reserved_window  (reserved_window)
+    .framing_error    (framing_error)
   );
 
   // front end on the front clock
--- a/rtl/sample_in.sv
+++ b/rtl/sample_in.sv
@@ -31,8 +31,7 @@
   input  logic          marker_room,
   output logic          dwell_commit,
   output logic          dwell_drop,
-  output logic          framing_error,
-  output logic          reserved_window
+  output logic          framing_error
 );
 
   // The port register, head and second entry hold three samples in all. A sample always passes
@@ -134,7 +133,6 @@
   assign dwell_commit    = final_sample;
   assign dwell_drop      = early_last | run_marker;
   assign framing_error   = early_last | (final_sample & ~port_last);
-  assign reserved_window = in_dwell & at_first & port_window == 2'd3;
 
   // Snapshot the configuration in every cycle that can accept sample 0, so that the copy
   // taken is the one in force at the handshake, even if the working copy changes then.
@@ -153,11 +151,9 @@
   // capture the window code with sample 0
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      dwell_tag.window   <= 2'd0;
-      dwell_tag.reserved <= 1'b0;
+      dwell_tag.window <= 2'd0;
     end else if (in_dwell & at_first) begin
-      dwell_tag.window   <= (port_window == 2'd3) ? 2'd0 : port_window;
-      dwell_tag.reserved <= port_window == 2'd3;
+      dwell_tag.window <= port_window;
     end
   end
 
--- a/rtl/window_rom.sv
+++ b/rtl/window_rom.sv
@@ -8,8 +8,8 @@
 );
 
   always_comb begin
-    // The window unit reads only the first half of each symmetric table, and the sample
-    // port turns the reserved code 3 into code 0, so no other entry is ever addressed.
+    // The window unit reads only the first half of each symmetric table, so no other
+    // entry is ever addressed.
     case ({table_select, index})
       8'd0: coefficient = 16'd0;
       8'd1: coefficient = 16'd163;
@@ -107,6 +107,38 @@
       8'd157: coefficient = 16'd63884;
       8'd158: coefficient = 16'd64937;
       8'd159: coefficient = 16'd65469;
+      8'd192: coefficient = 16'd32768;
+      8'd193: coefficient = 16'd32768;
+      8'd194: coefficient = 16'd32768;
+      8'd195: coefficient = 16'd32768;
+      8'd196: coefficient = 16'd32768;
+      8'd197: coefficient = 16'd32768;
+      8'd198: coefficient = 16'd32768;
+      8'd199: coefficient = 16'd32768;
+      8'd200: coefficient = 16'd32768;
+      8'd201: coefficient = 16'd32768;
+      8'd202: coefficient = 16'd32768;
+      8'd203: coefficient = 16'd32768;
+      8'd204: coefficient = 16'd32768;
+      8'd205: coefficient = 16'd32768;
+      8'd206: coefficient = 16'd32768;
+      8'd207: coefficient = 16'd32768;
+      8'd208: coefficient = 16'd32768;
+      8'd209: coefficient = 16'd32768;
+      8'd210: coefficient = 16'd32768;
+      8'd211: coefficient = 16'd32768;
+      8'd212: coefficient = 16'd32768;
+      8'd213: coefficient = 16'd32768;
+      8'd214: coefficient = 16'd32768;
+      8'd215: coefficient = 16'd32768;
+      8'd216: coefficient = 16'd32768;
+      8'd217: coefficient = 16'd32768;
+      8'd218: coefficient = 16'd32768;
+      8'd219: coefficient = 16'd32768;
+      8'd220: coefficient = 16'd32768;
+      8'd221: coefficient = 16'd32768;
+      8'd222: coefficient = 16'd32768;
+      8'd223: coefficient = 16'd32768;
       default: coefficient = 16'd0;
     endcase
   end
--- a/model/tables.py
+++ b/model/tables.py
@@ -5,7 +5,7 @@
 import pathlib
 import sys
 
-WINDOW_NAMES = ("Hann", "Hamming", "Blackman")
+WINDOW_NAMES = ("Hann", "Hamming", "Blackman", "rectangular")
 
 
 def window_value(code, n):
@@ -14,7 +14,9 @@
         return 0.5 - 0.5 * math.cos(phase)
     if code == 1:
         return 0.54 - 0.46 * math.cos(phase)
-    return 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2.0 * phase)
+    if code == 2:
+        return 0.42 - 0.5 * math.cos(phase) + 0.08 * math.cos(2.0 * phase)
+    return 0.5
 
 
 def window_table(code):
@@ -39,7 +41,7 @@
     return sorted(first | second)
 
 
-WINDOWS = [window_table(code) for code in range(3)]
+WINDOWS = [window_table(code) for code in range(4)]
 WINDOW_HALF = 32
 TWIDDLES = [twiddle(exponent) for exponent in range(64)]
 TWIDDLE_EXPONENTS = twiddle_exponents()
@@ -56,10 +58,10 @@
              ");",
              "",
              "  always_comb begin",
-             "    // The window unit reads only the first half of each symmetric table, and the sample",
-             "    // port turns the reserved code 3 into code 0, so no other entry is ever addressed.",
+             "    // The window unit reads only the first half of each symmetric table, so no other",
+             "    // entry is ever addressed.",
              "    case ({table_select, index})"]
-    for code in range(3):
+    for code in range(len(WINDOWS)):
         for n in range(WINDOW_HALF):
             lines.append(f"      8'd{code * 64 + n}: coefficient = 16'd{WINDOWS[code][n]};")
     lines += ["      default: coefficient = 16'd0;",
