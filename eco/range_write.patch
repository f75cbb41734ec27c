# ==============================================================================
# range_write.patch : range-write rule of release 2.3
# ==============================================================================
diff -ruN a/model/cocoon_model.py b/model/cocoon_model.py
--- a/model/cocoon_model.py
+++ b/model/cocoon_model.py
@@ -159,17 +159,29 @@
 # Profile sequencer
 # =============================================================================
 
-def next_profile(profile, first, last, written=None, step_pending=False):
+# From release 2.3 the first step after a PROFILE_RANGE write gives FIRST.
+# The released rule of 1.0 to 2.2 stays selectable for the older parts.
+RULE_2_3      = "2.3"
+RULE_RELEASED = "released"
+STEP_RULE     = RULE_2_3
+
+
+def next_profile(profile, first, last, written=None, step_pending=False, range_written=False):
     if written is not None:
         return written & 0x3F
     if step_pending:
-        return first & 0x3F if profile == last else (profile + 1) & 0x3F
+        if range_written or profile == last:
+            return first & 0x3F
+        return (profile + 1) & 0x3F
     return profile
 
 
 class ProfileSequencer:
 
-    def __init__(self):
+    def __init__(self, rule=None):
+        self.rule = STEP_RULE if rule is None else rule
+        if self.rule not in (RULE_2_3, RULE_RELEASED):
+            raise ValueError("unknown step rule " + str(self.rule))
         self.reset()
 
     def reset(self):
@@ -179,10 +191,17 @@
         self.trigger_count = 0
         self.written = None
         self.step_pending = False
+        self.range_written = False
+        self.held = False
 
-    def set_range(self, first, last):
+    def _take_range(self, first, last):
         self.first = first & 0x3F
         self.last = last & 0x3F
+        if not self.held:
+            self.range_written = True
+
+    def set_range(self, first, last):
+        self._take_range(first, last)
 
     def write(self, value):
         self.written = value & 0x3F
@@ -191,11 +210,31 @@
         self.trigger_count = (self.trigger_count + 1) & 0xFFFF
         self.step_pending = True
 
-    def boundary(self):
+    def hold(self):
+        self.held = True
+        self.range_written = False
+
+    def release(self):
+        self.held = False
+
+    # A PROFILE_RANGE write in the boundary cycle itself (range_write, a pair
+    # of FIRST and LAST) counts for the next interval, and its flag outlives
+    # the step applied in that cycle.
+    def boundary(self, range_write=None):
+        applied = self.written is not None or self.step_pending
+        use_flag = self.range_written and self.rule == RULE_2_3
         self.profile = next_profile(self.profile, self.first, self.last,
-                                    self.written, self.step_pending)
+                                    self.written, self.step_pending, use_flag)
         self.written = None
         self.step_pending = False
+
+        # flag in the boundary cycle: hold, then range write, then applied step
+        if self.held:
+            self.range_written = False
+        elif range_write is not None:
+            self._take_range(*range_write)
+        elif applied:
+            self.range_written = False
         return self.profile
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -401,6 +401,245 @@
 
 
 # =============================================================================
+# Range write rule
+# =============================================================================
+
+RULES = (model.RULE_2_3, model.RULE_RELEASED)
+
+
+def sequencer_at(profile, first, last, rule):
+    # running on a profile with the flag clear, as after a PROFILE write
+    sequencer = model.ProfileSequencer(rule)
+    sequencer.set_range(first, last)
+    sequencer.write(profile)
+    sequencer.boundary()
+    assert not sequencer.range_written
+    return sequencer
+
+
+def steps(sequencer, count):
+    profiles = []
+    for _ in range(count):
+        sequencer.trigger()
+        profiles.append(sequencer.boundary())
+    return profiles
+
+
+def test_step_rule_selection():
+    assert model.STEP_RULE == model.RULE_2_3
+    assert model.ProfileSequencer().rule == model.RULE_2_3
+    assert model.ProfileSequencer(model.RULE_RELEASED).rule == model.RULE_RELEASED
+    try:
+        model.ProfileSequencer("2.2")
+    except ValueError:
+        pass
+    else:
+        assert False, "unknown rule accepted"
+    saved = model.STEP_RULE
+    try:
+        model.STEP_RULE = model.RULE_RELEASED
+        assert model.ProfileSequencer().rule == model.RULE_RELEASED
+    finally:
+        model.STEP_RULE = saved
+
+
+def test_next_profile_with_flag():
+    assert model.next_profile(2, 1, 3, step_pending=True, range_written=True) == 1
+    assert model.next_profile(63, 1, 3, step_pending=True, range_written=True) == 1
+    assert model.next_profile(2, 1, 3, range_written=True) == 2
+    assert model.next_profile(2, 1, 3, written=9, step_pending=True, range_written=True) == 9
+
+
+def test_range_write_then_step_inside():
+    expected = {model.RULE_2_3: [5, 6, 7, 5], model.RULE_RELEASED: [7, 5, 6, 7]}
+    for rule in RULES:
+        sequencer = sequencer_at(6, 0, 3, rule)
+        sequencer.set_range(5, 7)
+        assert sequencer.range_written
+        assert sequencer.boundary() == 6
+        assert steps(sequencer, 4) == expected[rule], rule
+        assert not sequencer.range_written
+
+
+def test_range_write_then_step_outside():
+    expected = {model.RULE_2_3: [1, 2, 3, 1], model.RULE_RELEASED: [41, 42, 43, 44]}
+    for rule in RULES:
+        sequencer = sequencer_at(40, 0, 63, rule)
+        sequencer.set_range(1, 3)
+        assert steps(sequencer, 4) == expected[rule], rule
+
+
+def test_step_pending_at_range_write():
+    expected = {model.RULE_2_3: [1, 2], model.RULE_RELEASED: [3, 1]}
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.trigger()
+        sequencer.set_range(1, 3)
+        profiles = [sequencer.boundary()] + steps(sequencer, 1)
+        assert profiles == expected[rule], rule
+
+
+def test_boundaries_without_step_keep_flag():
+    expected = {model.RULE_2_3: [1, 2], model.RULE_RELEASED: [3, 1]}
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.set_range(1, 3)
+        for _ in range(25):
+            assert sequencer.boundary() == 2
+        assert sequencer.range_written
+        assert steps(sequencer, 2) == expected[rule], rule
+
+
+def test_profile_write_after_range_write():
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.set_range(1, 3)
+        sequencer.boundary()
+        sequencer.write(2)
+        assert sequencer.boundary() == 2
+        assert not sequencer.range_written
+        assert steps(sequencer, 3) == [3, 1, 2], rule
+
+
+def test_profile_write_meets_step_after_range_write():
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.set_range(1, 3)
+        sequencer.write(3)
+        sequencer.trigger()
+        assert sequencer.boundary() == 3
+        assert not sequencer.range_written
+        assert steps(sequencer, 1) == [1], rule
+
+
+def test_rewrite_of_same_range():
+    expected = {model.RULE_2_3: [1, 2], model.RULE_RELEASED: [3, 1]}
+    for rule in RULES:
+        sequencer = sequencer_at(2, 1, 3, rule)
+        sequencer.set_range(1, 3)
+        assert sequencer.range_written
+        assert steps(sequencer, 2) == expected[rule], rule
+
+
+def test_first_equals_last():
+    expected = {model.RULE_2_3: [2, 2, 2], model.RULE_RELEASED: [0, 1, 2]}
+    for rule in RULES:
+        sequencer = sequencer_at(63, 0, 63, rule)
+        sequencer.set_range(2, 2)
+        assert steps(sequencer, 3) == expected[rule], rule
+        assert steps(sequencer, 2) == [2, 2], rule
+
+
+def test_first_above_last_wraps():
+    expected = {model.RULE_2_3: [62, 63, 0, 1, 62, 63],
+                model.RULE_RELEASED: [3, 4, 5, 6, 7, 8]}
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.set_range(62, 1)
+        assert steps(sequencer, 6) == expected[rule], rule
+
+
+def test_range_write_while_stopped():
+    # The sequencer does not see RUN, so the datapath stops while it steps.
+    expected = {model.RULE_2_3: [1, 2], model.RULE_RELEASED: [3, 1]}
+    for rule in RULES:
+        datapath = model.EchoPath()
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.set_range(1, 3)
+        profiles = []
+        for n in range(20):
+            if n in (5, 12):
+                sequencer.trigger()
+            profile = sequencer.boundary()
+            assert datapath.step(model.pack_sample(100, 0), model.Settings(run=0, profile=profile)) == 0
+            profiles.append(profile)
+        assert profiles[5:7] == [expected[rule][0]] * 2, rule
+        assert profiles[12:14] == [expected[rule][1]] * 2, rule
+
+
+def test_range_write_while_held():
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.hold()
+        sequencer.boundary()
+        sequencer.set_range(1, 3)
+        assert (sequencer.first, sequencer.last) == (1, 3)
+        assert not sequencer.range_written
+        sequencer.boundary()
+        sequencer.release()
+        sequencer.boundary()
+        assert steps(sequencer, 3) == [3, 1, 2], rule
+        sequencer.set_range(1, 3)
+        assert steps(sequencer, 1) == ([1] if rule == model.RULE_2_3 else [3]), rule
+
+
+def test_steps_while_held():
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.set_range(1, 3)
+        sequencer.hold()
+        assert not sequencer.range_written
+        assert steps(sequencer, 1) == [3], rule
+        sequencer.boundary(range_write=(1, 3))
+        assert not sequencer.range_written
+        sequencer.release()
+        assert steps(sequencer, 1) == [1], rule
+
+
+def test_datapath_reset_after_range_write():
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.set_range(1, 3)
+        sequencer.boundary()
+        sequencer.hold()
+        sequencer.boundary()
+        sequencer.release()
+        sequencer.boundary()
+        assert not sequencer.range_written
+        assert steps(sequencer, 2) == [3, 1], rule
+
+
+def test_chip_reset_clears_flag():
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.set_range(1, 3)
+        sequencer.reset()
+        assert not sequencer.range_written
+        assert (sequencer.profile, sequencer.first, sequencer.last) == (0, 0, 0)
+        assert steps(sequencer, 2) == [0, 0], rule
+
+
+def test_range_write_in_boundary_cycle():
+    # The step of that boundary uses the old range, and the flag survives it.
+    expected = {model.RULE_2_3: [3, 62, 63], model.RULE_RELEASED: [3, 4, 5]}
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.trigger()
+        profiles = [sequencer.boundary(range_write=(62, 63))]
+        assert sequencer.range_written
+        assert (sequencer.first, sequencer.last) == (62, 63)
+        profiles += steps(sequencer, 2)
+        assert profiles == expected[rule], rule
+
+
+def test_range_write_in_boundary_cycle_of_profile_write():
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        sequencer.write(40)
+        assert sequencer.boundary(range_write=(62, 63)) == 40
+        assert sequencer.range_written
+        assert steps(sequencer, 1) == ([62] if rule == model.RULE_2_3 else [41]), rule
+
+
+def test_range_write_in_idle_boundary_cycle():
+    for rule in RULES:
+        sequencer = sequencer_at(2, 0, 5, rule)
+        assert sequencer.boundary(range_write=(1, 3)) == 2
+        assert sequencer.range_written
+        assert steps(sequencer, 1) == ([1] if rule == model.RULE_2_3 else [3]), rule
+
+
+# =============================================================================
 # Committed vectors
 # =============================================================================
 
diff -ruN a/rtl/cocoon_core.v b/rtl/cocoon_core.v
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
diff -ruN a/rtl/echo_path.v b/rtl/echo_path.v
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
diff -ruN a/rtl/profile_seq.v b/rtl/profile_seq.v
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
@@ -24,7 +26,9 @@
   reg        step_pending;
   reg        written;
   reg  [5:0] written_value;
-  wire [5:0] next_profile = (profile == profile_last) ? profile_first : profile + 6'd1;
+  reg        range_written;
+  wire       profile_applied = boundary & (written | step_pending);
+  wire [5:0] next_profile = (range_written || (profile == profile_last)) ? profile_first : profile + 6'd1;
 
   synchronizer u_sync_trigger (
     .clk      (clk),
@@ -74,11 +78,28 @@
 `endif
 
   // ==========================================================================
+  // Range write
+  // ==========================================================================
+  // The first step after a PROFILE_RANGE write gives FIRST. The datapath
+  // reset holds the flag clear, and a write in the boundary cycle itself
+  // counts for the next interval, as the other requests do.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      range_written <= 1'b0;
+    else if (datapath_reset)
+      range_written <= 1'b0;
+    else if (range_write)
+      range_written <= 1'b1;
+    else if (profile_applied)
+      range_written <= 1'b0;
+  end
+
+  // ==========================================================================
   // Profile at the boundary
   // ==========================================================================
   // A request in the boundary cycle itself counts for the next interval.
 `ifdef COCOON_LOW_POWER
-  wire profile_step = boundary & (written | step_pending);
+  wire profile_step = profile_applied;
   wire profile_clk;
 
   always @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/reg_file.v b/rtl/reg_file.v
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
 
diff -ruN a/tb/cocoon_tb.sv b/tb/cocoon_tb.sv
--- a/tb/cocoon_tb.sv
+++ b/tb/cocoon_tb.sv
@@ -44,6 +44,70 @@
   } sb_event;
 
   // ---------------------------------------------------------------------------
+  // Profile step rule
+  // ---------------------------------------------------------------------------
+  // From release 2.3 the first step after a PROFILE_RANGE write gives FIRST.
+  // +range_rule=released checks the rule of releases 1.0 to 2.2 instead.
+  bit range_rule_released = 0;
+
+  // what last happened to the range flag of a model state
+  localparam int RN_NONE       = 0;
+  localparam int RN_SET        = 1;
+  localparam int RN_STEP       = 2;
+  localparam int RN_PROFILE    = 3;
+  localparam int RN_HOLD       = 4;
+  localparam int RN_HELD_WRITE = 5;
+
+  // range write cases that the profile run must reach
+  localparam int RC_SET_RUNNING   = 0;
+  localparam int RC_FIRST_INSIDE  = 1;
+  localparam int RC_FIRST_OUTSIDE = 2;
+  localparam int RC_PENDING       = 3;
+  localparam int RC_AFTER         = 4;
+  localparam int RC_KEPT          = 5;
+  localparam int RC_PROFILE_CLEAR = 6;
+  localparam int RC_PROFILE_STEP  = 7;
+  localparam int RC_REWRITE       = 8;
+  localparam int RC_EQUAL         = 9;
+  localparam int RC_WRAP          = 10;
+  localparam int RC_WRAP_LAST     = 11;
+  localparam int RC_SET_STOPPED   = 12;
+  localparam int RC_STOPPED_STEP  = 13;
+  localparam int RC_STOPPED_READ  = 14;
+  localparam int RC_HELD_WRITE    = 15;
+  localparam int RC_HELD_STEP     = 16;
+  localparam int RC_HOLD_CLEAR    = 17;
+  localparam int RC_HOLD_STEP     = 18;
+  localparam int RC_CHIP_RESET    = 19;
+  localparam int RC_CASES         = 20;
+
+  function automatic string range_case_name(int index);
+    case (index)
+      RC_SET_RUNNING:   return "range write with RUN = 1 sets the flag";
+      RC_FIRST_INSIDE:  return "step with the flag, profile inside the range";
+      RC_FIRST_OUTSIDE: return "step with the flag, profile outside the range";
+      RC_PENDING:       return "step pending at the write, write before the boundary";
+      RC_AFTER:         return "write at or after the boundary of a step";
+      RC_KEPT:          return "boundaries without a step keep the flag";
+      RC_PROFILE_CLEAR: return "PROFILE write clears the flag";
+      RC_PROFILE_STEP:  return "released step after that PROFILE write";
+      RC_REWRITE:       return "rewrite of the same range, then a step";
+      RC_EQUAL:         return "step with the flag and FIRST = LAST";
+      RC_WRAP:          return "FIRST > LAST, step from 63 to 0";
+      RC_WRAP_LAST:     return "FIRST > LAST, step from LAST to FIRST";
+      RC_SET_STOPPED:   return "range write with RUN = 0 sets the flag";
+      RC_STOPPED_STEP:  return "step with the flag while RUN = 0";
+      RC_STOPPED_READ:  return "PROFILE read after that step";
+      RC_HELD_WRITE:    return "range write while DP_RESET = 1 leaves the flag clear";
+      RC_HELD_STEP:     return "released step after that write";
+      RC_HOLD_CLEAR:    return "datapath reset clears the flag";
+      RC_HOLD_STEP:     return "released step after that reset";
+      RC_CHIP_RESET:    return "chip reset after a range write";
+      default:          return "unknown";
+    endcase
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Failure count
   // ---------------------------------------------------------------------------
   int failures = 0;
@@ -250,6 +314,13 @@
     int          profile_changes;
     int          late_shown [NUM_ENGINES];
     int          early_shown [NUM_ENGINES];
+    bit          range_written;
+    int          range_note;
+    bit          range_same;
+    longint      range_slot;
+    int          range_after;
+    int          step_order;
+    int          range_cases [RC_CASES];
 
     function new();
       run = 0;
@@ -284,6 +355,14 @@
         late_shown[i] = 0;
         early_shown[i] = 0;
       end
+      range_written = 0;
+      range_note = RN_NONE;
+      range_same = 0;
+      range_slot = -FOREVER;
+      range_after = -1;
+      step_order = -1;
+      foreach (range_cases[i])
+        range_cases[i] = 0;
     endfunction
 
     function echo_state copy();
@@ -316,6 +395,13 @@
       other.profile_changes = profile_changes;
       other.late_shown = late_shown;
       other.early_shown = early_shown;
+      other.range_written = range_written;
+      other.range_note = range_note;
+      other.range_same = range_same;
+      other.range_slot = range_slot;
+      other.range_after = range_after;
+      other.step_order = step_order;
+      other.range_cases = range_cases;
       return other;
     endfunction
 
@@ -455,6 +541,54 @@
       frame = 1;
     endfunction
 
+    // FIRST .. LAST, through the wrap when FIRST > LAST
+    function bit in_range(int value);
+      if (first <= last)
+        return value >= first && value <= last;
+      return value >= first || value <= last;
+    endfunction
+
+    // A step at the boundary ahead of output sample n, from trigger edges
+    // earliest .. latest. Each case counts only where the flag changes the
+    // outcome of the released rule.
+    function void profile_step(longint n, int earliest, int latest);
+      int plain = (profile == last) ? first : (profile + 1) % 64;
+      bit shows = (plain != first);
+      if (range_written && shows) begin
+        if (!run)
+          range_cases[RC_STOPPED_STEP]++;
+        else if (in_range(profile))
+          range_cases[RC_FIRST_INSIDE]++;
+        else
+          range_cases[RC_FIRST_OUTSIDE]++;
+        if (range_slot < n)
+          range_cases[RC_KEPT]++;
+        if (range_slot == n && range_after >= 0 && earliest >= 0 && earliest <= range_after)
+          range_cases[RC_PENDING]++;
+        if (range_same)
+          range_cases[RC_REWRITE]++;
+        if (first == last)
+          range_cases[RC_EQUAL]++;
+      end else if (!range_written && shows) begin
+        case (range_note)
+          RN_PROFILE:    range_cases[RC_PROFILE_STEP]++;
+          RN_HOLD:       range_cases[RC_HOLD_STEP]++;
+          RN_HELD_WRITE: range_cases[RC_HELD_STEP]++;
+          default:       ;
+        endcase
+      end
+      if (!range_written && first > last) begin
+        if (profile == 63)
+          range_cases[RC_WRAP]++;
+        if (profile == last)
+          range_cases[RC_WRAP_LAST]++;
+      end
+      profile = (range_written && !range_rule_released) ? first : plain;
+      range_written = 0;
+      range_note = RN_STEP;
+      step_order = latest;
+    endfunction
+
     function void clear_datapath();
       foreach (taps[i])
         taps[i] = '0;
@@ -499,6 +633,7 @@
         hash = mix64(hash ^ longint'(pending[i].kind) ^ (longint'(pending[i].value) << 8)
                      ^ (longint'(pending[i].first) << 40) ^ (longint'(pending[i].last) << 20));
       hash = mix64(hash ^ longint'(flaw));
+      hash = mix64(hash ^ longint'(range_written));
       return hash;
     endfunction
 
@@ -538,6 +673,7 @@
     int          cal_profile;
     int          cal_first;
     int          cal_last;
+    bit          cal_range_written;
     longint      cal_lock_low;
     longint      cal_lock_high;
     longint      cal_word_low;
@@ -584,13 +720,15 @@
     endfunction
 
     function void calibrate(int delay, int shift, logic [31:0] step, int profile, int first, int last,
-                            longint lock_low, longint lock_high, longint word_low, longint word_high);
+                            longint lock_low, longint lock_high, longint word_low, longint word_high,
+                            bit range_written = 0);
       cal_delay = delay;
       cal_shift = shift;
       cal_step = step;
       cal_profile = profile;
       cal_first = first;
       cal_last = last;
+      cal_range_written = range_written;
       cal_lock_low = lock_low;
       cal_lock_high = lock_high;
       cal_word_low = word_low;
@@ -633,15 +771,41 @@
         EV_SHIFT:   state.shift = int'(item.value);
         EV_STEP:    state.step = item.value[31:0];
         EV_RANGE: begin
+          state.range_same = (state.first == int'(item.value[5:0]) && state.last == int'(item.value[13:8]));
           state.first = int'(item.value[5:0]);
           state.last = int'(item.value[13:8]);
+          state.range_slot = n;
+          state.range_after = item.after;
+          if (state.held || holding) begin
+            state.range_written = 0;
+            state.range_note = RN_HELD_WRITE;
+            state.range_cases[RC_HELD_WRITE]++;
+          end else begin
+            state.range_written = 1;
+            state.range_note = RN_SET;
+            state.range_cases[state.run ? RC_SET_RUNNING : RC_SET_STOPPED]++;
+            // bit 16 marks a write of the sweep, loaded just after a trigger
+            if (item.value[16] && item.after >= 0 && state.step_order == item.after)
+              state.range_cases[RC_AFTER]++;
+          end
         end
         EV_PROFILE: begin
           state.profile = int'(item.value[5:0]);
           profile_written = 1;
+          if (state.range_written)
+            state.range_cases[RC_PROFILE_CLEAR]++;
+          state.range_note = state.range_written ? RN_PROFILE : RN_NONE;
+          state.range_written = 0;
         end
         EV_TRIGGER: step_request = 1;
-        EV_HOLD:    holding = 1;
+        EV_HOLD: begin
+          holding = 1;
+          if (state.range_written) begin
+            state.range_cases[RC_HOLD_CLEAR]++;
+            state.range_note = RN_HOLD;
+          end
+          state.range_written = 0;
+        end
         EV_UNLOCK:  state.close_lock(n);
         EV_LOCK:    state.open_lock(n);
         default:    ;
@@ -674,10 +838,11 @@
         if (examples[i].flaw)
           $display("  state %0d: model could not compute: %s", i, examples[i].flaw_text);
         else
-          $display("  state %0d expected %s (run %0d delay %0d shift %0d step %08h profile %0d phase %08h held %0d offset %0d)",
+          $display("  state %0d expected %s (run %0d delay %0d shift %0d step %08h profile %0d range %0d..%0d flag %0d phase %08h held %0d offset %0d)",
                    i, example_frames[i] ? $sformatf("frame %06h", example_samples[i]) : "no frame",
                    examples[i].run, examples[i].delay, examples[i].shift, examples[i].step,
-                   examples[i].profile, examples[i].phase, examples[i].held, examples[i].offset);
+                   examples[i].profile, examples[i].first, examples[i].last, examples[i].range_written,
+                   examples[i].phase, examples[i].held, examples[i].offset);
       end
     endfunction
 
@@ -726,6 +891,7 @@
         trial.profile = cal_profile;
         trial.first = cal_first;
         trial.last = cal_last;
+        trial.range_written = cal_range_written;
         trial.offset = word - (start - trial.applied_delay());
         trial.open_lock(start - 1000);
         trial.fill_taps(start - 1);
@@ -761,6 +927,7 @@
         state.profile = cal_profile;
         state.first = cal_first;
         state.last = cal_last;
+        state.range_written = cal_range_written;
         state.offset = cal_offset;
         state.written_from = -FOREVER;
         state.open_lock(lock);
@@ -845,6 +1012,8 @@
           bit          step_request = 0;
           bit          holding = 0;
           bit          releasing = 0;
+          int          earliest = -1;
+          int          latest = -1;
           sb_event     chosen [$];
           trial = state.copy();
           for (int c = CHANNELS - 1; c >= 0; c--)
@@ -876,16 +1045,20 @@
           foreach (chosen[i]) begin
             if (chosen[i].kind == EV_RELEASE)
               releasing = 1;
+            if (chosen[i].kind == EV_TRIGGER) begin
+              if (earliest < 0 || chosen[i].order < earliest)
+                earliest = chosen[i].order;
+              if (chosen[i].order > latest)
+                latest = chosen[i].order;
+            end
             apply(trial, chosen[i], n, profile_written, step_request, holding);
           end
           if (profile_written && step_request) begin
             trial.dropped++;
             trial.coincide++;
+            trial.step_order = latest;
           end else if (step_request) begin
-            if (trial.profile == trial.last)
-              trial.profile = trial.first;
-            else
-              trial.profile = (trial.profile + 1) % 64;
+            trial.profile_step(n, earliest, latest);
           end
           if (releasing) begin
             longint low = RELEASE_LOW;
@@ -1027,6 +1200,7 @@
   // Run settings
   // ---------------------------------------------------------------------------
   string  test_name = "workload";
+  string  range_rule = "2.3";
   int     seed = 1;
   int     retrains = 7;
   real    period = 11.4286;
@@ -1351,9 +1525,13 @@
   int  trigger_edges = 0;
   real trigger_times [$];
 
+  // range flag as the calibration finds it
+  bit  sh_range_written = 0;
+
   task automatic trigger_pulse(real high_ns, real low_ns);
     trigger = 1'b1;
     trigger_edges++;
+    sh_range_written = 0;
     trigger_times.push_back($realtime);
     post_window(CH_TRIGGER, EV_TRIGGER, 0, $realtime, 1, 9);
     wait_ns(high_ns);
@@ -1732,6 +1910,8 @@
       post_window(CH_RING, EV_RUN, run, ring_last_load, 1, 9);
     if (hold && !sh_hold)
       post_window(CH_RESET, EV_HOLD, 1, ring_last_load, 0, 3);
+    if (hold)
+      sh_range_written = 0;
     if (!hold && sh_hold)
       post_window(CH_RESET, EV_RELEASE, 0, ring_last_load, 1, 5);
     sh_run = run;
@@ -1759,17 +1939,20 @@
     sh_step = step;
   endtask
 
-  task automatic write_range(int first, int last);
+  // swept marks a write of the sweep across a boundary
+  task automatic write_range(int first, int last, bit swept = 0);
     reg_write(REG_PROFILE_RANGE, {18'h0, 6'(last), 2'b00, 6'(first)});
-    post_window(CH_RING, EV_RANGE, {6'(last), 2'b00, 6'(first)}, ring_last_load, 0, 9);
+    post_window(CH_RING, EV_RANGE, {swept, 2'b00, 6'(last), 2'b00, 6'(first)}, ring_last_load, 0, 9);
     sh_first = first;
     sh_last = last;
+    sh_range_written = !sh_hold;
   endtask
 
   task automatic write_profile(int profile);
     reg_write(REG_PROFILE, profile);
     post_window(CH_RING, EV_PROFILE, profile, ring_last_load, 1, 9);
     sh_profile = profile;
+    sh_range_written = 0;
   endtask
 
   task automatic write_coef(int engine, int profile, int bin, logic [31:0] value);
@@ -1999,6 +2182,7 @@
     sh_first = 0;
     sh_last = 0;
     sh_profile = 0;
+    sh_range_written = 0;
     repeat (64)
       @(posedge core_clk);
     if (!sink_epoch)
@@ -2060,7 +2244,7 @@
     longint lock_high = slot_of(lock_locked_time) + 14;
     int     limit = 0;
     sb.calibrate(sh_delay, sh_shift, sh_step, sh_profile, sh_first, sh_last, lock_low, lock_high,
-                 newest_word - 400, newest_word + 200);
+                 newest_word - 400, newest_word + 200, sh_range_written);
     write_control(1, 0);
     while (sb.mode == SB_CALIBRATE && limit < 400) begin
       wait_slots(1);
@@ -3145,6 +3329,206 @@
     ring_drain();
     if (sb.compared_nonzero < 800)
       fail($sformatf("profile: only %0d nonzero output samples compared", sb.compared_nonzero));
+
+    range_writes();
+    range_reset();
+    range_report();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // profile: range writes
+  // ---------------------------------------------------------------------------
+  // Profiles 0 to 3 and 63 are loaded, and every case below keeps to them
+  // under both rules, so the echo shows each step.
+  int  range_reached [RC_CASES];
+  bit  range_counted = 0;
+
+  task automatic range_case(string label);
+    sb.name = $sformatf("echo, %s", label);
+  endtask
+
+  task automatic range_steps(int count);
+    repeat (count) begin
+      trigger_pulse(25.0, 25.0);
+      wait_slots(14);
+    end
+  endtask
+
+  // A PROFILE write that clears the flag, a range write, then the steps. The
+  // ring frame between the writes outlasts the window of the PROFILE write.
+  task automatic range_then_steps(string label, int from, int first, int last, int gap, int count);
+    range_case(label);
+    write_profile(from);
+    write_range(first, last);
+    wait_slots(gap);
+    range_steps(count);
+  endtask
+
+  // the output is zero while RUN = 0, so PROFILE is read back instead
+  task automatic range_read_profile(string label, int expected);
+    logic [31:0] value;
+    reg_read(REG_PROFILE, value);
+    if (value !== 32'(expected))
+      fail($sformatf("profile, %s: PROFILE reads %0d, expected %0d", label, value, expected));
+    else
+      range_reached[RC_STOPPED_READ]++;
+  endtask
+
+  // load edge nearest to a phase of the output-sample slot
+  function automatic longint phase_load_edge(real target);
+    longint best = ring_edge + 52;
+    real    best_distance = 1.0e9;
+    for (longint k = ring_edge + 52; k < ring_edge + 52 + 60; k++) begin
+      real distance = slot_phase(rclk_edge(k)) - target;
+      if (distance < 0.0)
+        distance = -distance;
+      if (distance > 4.0 * period)
+        distance = 8.0 * period - distance;
+      if (distance < best_distance) begin
+        best_distance = distance;
+        best = k;
+      end
+    end
+    return best;
+  endfunction
+
+  task automatic range_writes();
+    string label;
+
+    // range write while running, then steps
+    range_then_steps("range write while RUN = 1, profile inside", 2, 0, 3, 12, 2);
+    range_then_steps("range write while RUN = 1, profile outside", 63, 1, 3, 12, 2);
+    range_then_steps("boundaries without a step after a range write", 2, 0, 3, 30, 2);
+
+    // PROFILE write after the range write
+    range_case("PROFILE write after a range write");
+    write_range(1, 3);
+    wait_slots(12);
+    write_profile(2);
+    wait_slots(12);
+    range_steps(2);
+
+    // same range again, FIRST = LAST, FIRST > LAST through the wrap
+    range_then_steps("rewrite of the same range", 2, 1, 3, 12, 2);
+    range_then_steps("range with FIRST = LAST", 63, 2, 2, 12, 3);
+    range_then_steps("range with FIRST > LAST", 0, 63, 1, 12, 4);
+
+    // range write while stopped, steps while stopped
+    label = "range write while RUN = 0, steps while stopped";
+    range_case(label);
+    write_range(0, 3);
+    write_profile(2);
+    write_control(0, 0);
+    write_range(1, 3);
+    wait_slots(12);
+    range_steps(1);
+    range_read_profile(label, range_rule_released ? 3 : 1);
+    range_steps(1);
+    range_read_profile(label, range_rule_released ? 1 : 2);
+    write_control(1, 0);
+    wait_slots(20);
+
+    // range write while stopped, step while running
+    range_case("range write while RUN = 0, step while running");
+    write_profile(2);
+    write_control(0, 0);
+    write_range(0, 3);
+    write_control(1, 0);
+    wait_slots(12);
+    range_steps(2);
+
+    // The delay line gives zeros after a datapath reset, so the steps wait
+    // until the echo shows the profile again.
+    range_case("range write while DP_RESET = 1");
+    write_profile(2);
+    write_control(1, 1);
+    write_range(1, 3);
+    write_control(1, 0);
+    wait_slots(24);
+    range_steps(2);
+
+    range_case("datapath reset after a range write");
+    write_profile(2);
+    write_range(0, 3);
+    wait_slots(12);
+    write_control(1, 1);
+    write_control(1, 0);
+    wait_slots(24);
+    range_steps(2);
+
+    // Each write of the sweep is loaded 4 to 5 core cycles after a trigger
+    // edge, at its own phase of the slot, so that some writes take effect
+    // before the boundary of the step and some at or after it. From 63 in
+    // 2 .. 63 to 1 .. 3 the steps are 1, 2 or 2, 1, and under the released
+    // rule 0, 1 or 2, 3.
+    range_case("range write swept across a boundary");
+    for (int i = 0; i < 16; i++) begin
+      int started_count;
+      write_range(2, 63);
+      write_profile(63);
+      started_count = ring_started;
+      ring_load_edge = phase_load_edge(period * (0.5 * real'(i) + random_real(0.0, 0.5)));
+      fork
+        write_range(1, 3, 1);
+        begin
+          while (ring_started <= started_count)
+            @(posedge ring_clk);
+          wait_until(ring_next_load - random_real(4.2, 4.8) * period);
+          trigger_pulse(25.0, 25.0);
+        end
+      join
+      wait_slots(12);
+      trigger_pulse(25.0, 25.0);
+      wait_slots(4);
+    end
+    write_profile(1);
+    wait_slots(16);
+    ring_drain();
+    check_tracking("profile, range writes");
+    sb.name = "echo";
+
+    // a case counts in the model state that counted it least
+    if (sb.states.size() > 0) begin
+      range_counted = 1;
+      for (int c = 0; c < RC_CASES; c++) begin
+        int fewest = sb.states[0].range_cases[c];
+        foreach (sb.states[i])
+          if (sb.states[i].range_cases[c] < fewest)
+            fewest = sb.states[i].range_cases[c];
+        range_reached[c] += fewest;
+      end
+    end
+  endtask
+
+  // The flag cannot show after a chip reset, because FIRST, LAST and the
+  // profile are all 0. The reset values are read back instead.
+  task automatic range_reset();
+    logic [31:0] range_value;
+    logic [31:0] profile_value;
+    write_range(2, 3);
+    wait_slots(12);
+    assert_reset();
+    release_reset(release_time(reset_low_time + 250.0));
+    ring_start();
+    reg_read(REG_PROFILE_RANGE, range_value);
+    trigger_pulse(25.0, 25.0);
+    wait_slots(14);
+    reg_read(REG_PROFILE, profile_value);
+    if (range_value !== 32'h0 || profile_value !== 32'h0)
+      fail($sformatf("profile, chip reset after a range write: PROFILE_RANGE %08h and PROFILE %08h after a step, expected 0",
+                     range_value, profile_value));
+    else
+      range_reached[RC_CHIP_RESET]++;
+  endtask
+
+  task automatic range_report();
+    if (!range_counted)
+      fail("profile: range cases not counted, the scoreboard stopped");
+    for (int c = 0; c < RC_CASES; c++) begin
+      $display("profile: range case count %0d: %s", range_reached[c], range_case_name(c));
+      if (range_counted && range_reached[c] == 0)
+        fail($sformatf("profile: range case never reached: %s", range_case_name(c)));
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3862,6 +4246,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("retrains=%d", retrains));
     void'($value$plusargs("period_ns=%f", period));
+    void'($value$plusargs("range_rule=%s", range_rule));
     random_seed(longint'(seed) + 64'(test_name.len()) * 1000003);
     record_clear();
     coef_clear();
@@ -3887,6 +4272,12 @@
     sb.name = "echo";
     sb.reach = 4200;
     $display("test %s seed %0d core period %0.4f ns ring period %0.3f ns", test_name, seed, period, rclk_period);
+    if (range_rule == "released") begin
+      range_rule_released = 1;
+      $display("profile steps follow the released rule, without the range flag of release 2.3");
+    end else if (range_rule != "2.3") begin
+      fail($sformatf("unknown +range_rule=%s, expected 2.3 or released", range_rule));
+    end
     started = 1;
     run_test();
     finish_run();
diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -152,6 +152,29 @@
       check("at a core clock edge");
   end
 
+  // Range-write flag of the profile sequencer, from the reset release on
+  wire range_written = dut.u_core.u_echo_path.u_profile_seq.range_written;
+  bit  flag_checking = 1'b0;
+  int  flag_failures = 0;
+
+  task automatic check_flag(input string when);
+    if ($isunknown(range_written)) begin
+      flag_failures++;
+      if (flag_failures <= 10)
+        $display("ERROR at %0.3f ns (%s): unknown range_written in u_core.u_echo_path.u_profile_seq", $realtime, when);
+    end
+  endtask
+
+  always @(range_written) begin
+    if (flag_checking)
+      check_flag("on a change");
+  end
+
+  always @(negedge core_clk) begin
+    if (flag_checking)
+      check_flag("at a core clock edge");
+  end
+
   initial begin
     #(RESET_LOW);
     rst_n = 1'b0;
@@ -160,8 +183,11 @@
     check("when the check starts");
     #(RESET_HIGH - CHECK_FROM);
     rst_n = 1'b1;
+    flag_checking = 1'b1;
+    check_flag("at the reset release");
     #(RUN_AFTER);
     check("at the end");
+    check_flag("at the end");
 
     $display("checked from %0.1f ns to %0.1f ns, reset released at %0.1f ns, %0d output changes",
              CHECK_FROM, $realtime, RESET_HIGH, changes);
@@ -170,10 +196,11 @@
       failures++;
     end
     $display("FIGURE reset_x_unknown_samples %0d", failures);
-    if (failures == 0)
+    $display("FIGURE reset_x_unknown_range_written %0d", flag_failures);
+    if (failures == 0 && flag_failures == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL %0d unknown samples", failures);
+      $display("BENCH FAIL %0d unknown samples", failures + flag_failures);
     $finish;
   end
 
