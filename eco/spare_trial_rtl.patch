# ==============================================================================
# spare_trial_rtl.patch : range-write rule of the change trial
# ==============================================================================
diff -ru a/rtl/cocoon_core.v b/rtl/cocoon_core.v
--- a/rtl/cocoon_core.v
+++ b/rtl/cocoon_core.v
@@ -123,6 +123,7 @@
   wire [31:0] doppler_step;
   wire [5:0]  profile_first;
   wire [5:0]  profile_last;
+  wire        profile_range_write;
   wire        profile_write;
   wire [5:0]  profile_value;
   wire [5:0]  profile_current;
@@ -156,6 +157,7 @@
     .doppler_step    (doppler_step),
     .profile_first   (profile_first),
     .profile_last    (profile_last),
+    .profile_range_write (profile_range_write),
     .profile_write   (profile_write),
     .profile_value   (profile_value),
     .trigger         (trigger),
@@ -230,6 +232,7 @@
     .doppler_step       (doppler_step),
     .profile_first      (profile_first),
     .profile_last       (profile_last),
+    .profile_range_write (profile_range_write),
     .profile_write      (profile_write),
     .profile_value      (profile_value),
     .profile_current    (profile_current),
diff -ru a/rtl/echo_path.v b/rtl/echo_path.v
--- a/rtl/echo_path.v
+++ b/rtl/echo_path.v
@@ -17,6 +17,7 @@
   input  wire [31:0] doppler_step,
   input  wire [5:0]  profile_first,
   input  wire [5:0]  profile_last,
+  input  wire        profile_range_write,
   input  wire        profile_write,
   input  wire [5:0]  profile_value,
   input  wire        trigger,
@@ -106,6 +107,8 @@
     .boundary      (boundary),
     .profile_first (profile_first),
     .profile_last  (profile_last),
+    .range_write   (profile_range_write),
+    .datapath_reset (datapath_reset),
     .profile_write (profile_write),
     .profile_value (profile_value),
     .profile       (profile_current),
diff -ru a/rtl/profile_seq.v b/rtl/profile_seq.v
--- a/rtl/profile_seq.v
+++ b/rtl/profile_seq.v
@@ -12,6 +12,8 @@
   input  wire        boundary,
   input  wire [5:0]  profile_first,
   input  wire [5:0]  profile_last,
+  input  wire        range_write,
+  input  wire        datapath_reset,
   input  wire        profile_write,
   input  wire [5:0]  profile_value,
   output reg  [5:0]  profile,
@@ -24,7 +26,8 @@
   reg        step_pending;
   reg        written;
   reg  [5:0] written_value;
-  wire [5:0] next_profile = (profile == profile_last) ? profile_first : profile + 6'd1;
+  reg        range_first;
+  wire [5:0] next_profile = ((profile == profile_last) || range_first) ? profile_first : profile + 6'd1;
 
   synchronizer u_sync_trigger (
     .clk      (clk),
@@ -94,6 +97,14 @@
     end
   end
 
+  // A range write makes the next applied step go to FIRST.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      range_first <= 1'b0;
+    else
+      range_first <= range_write || (range_first && !profile_step && !datapath_reset);
+  end
+
   clock_gate u_gate_profile (
     .clk         (clk),
     .enable      (!rst_n || profile_step || profile_write),
diff -ru a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -38,6 +38,7 @@
   output wire [31:0] doppler_step,
   output wire [5:0]  profile_first,
   output wire [5:0]  profile_last,
+  output wire        profile_range_write,
   output wire        profile_write,
   output wire [5:0]  profile_value,
   input  wire [5:0]  profile_current,
@@ -515,6 +516,7 @@
   assign doppler_step    = doppler_step_reg;
   assign profile_first   = profile_first_reg;
   assign profile_last    = profile_last_reg;
+  assign profile_range_write = register_write && (frame_address == ADDR_PROFILE_RANGE);
   assign profile_write   = profile_write_reg;
   assign profile_value   = profile_value_reg;
 
