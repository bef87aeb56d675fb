--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -122,7 +122,8 @@
     idle = None
     results = []
     for segment in segments:
-        if mute_between or not results:
+        after_mute = mute_between or not results
+        if after_mute:
             chain.beat(0, muted=True)
         for beat in range(IDLE_BEATS):
             samples = chain.beat(0, tvalid=False)
@@ -131,10 +132,11 @@
                 idle = code
                 if any(sample.count or not sample.code for sample in samples):
                     raise AssertionError("the idle code must be nonzero with unary count 0 on every lane")
-            if code != idle:
-                raise AssertionError("zero-fill beats after unmute do not repeat the idle code")
-            if mute_between and not idle_state(chain):
-                raise AssertionError("a zero-fill beat after unmute changed the state")
+            # underflows after a mute repeat the muted beat, which is zero
+            if after_mute and code != idle:
+                raise AssertionError("underflow beats after unmute do not repeat the idle code")
+            if after_mute and not idle_state(chain):
+                raise AssertionError("an underflow beat after unmute changed the state")
         results.append([chain.beat(tdata, tvalid) for tvalid, tdata in segment])
         for beat in range(TAIL_BEATS):
             chain.beat(0, tvalid=False)
--- a/model/rfdac_model.py
+++ b/model/rfdac_model.py
@@ -227,6 +227,7 @@
         self.cell_error_reads = [set() for lane in LANES]
         self.previous_code = [0, 0]
         self.previous_count = [0, 0]
+        self.last_codes = [0, 0, 0, 0]
 
     def _sample(self, lane, x, p, previous_count):
         address = droop_address(x, p)
@@ -248,8 +249,14 @@
                 encoder.reset()
             self.previous_code = [0, 0]
             self.previous_count = [0, 0]
+            self.last_codes = [0, 0, 0, 0]
             return [MUTED_SAMPLE] * 4
-        codes = [signed(tdata >> (16 * field), 16) if tvalid else 0 for field in LANE_FIELD]
+        # an underflow takes the codes of the beat before again
+        if tvalid:
+            codes = [signed(tdata >> (16 * field), 16) for field in LANE_FIELD]
+        else:
+            codes = list(self.last_codes)
+        self.last_codes = codes
         samples = []
         for array in range(2):
             even_lane = 2 * array
--- a/rtl/input_align.v
+++ b/rtl/input_align.v
@@ -30,14 +30,18 @@
     sample_valid <= s_axis_tvalid;
   end
 
-  // lane split and zero fill, one mute copy a lane
+  // lane split, one mute copy a lane
   wire [3:0] live = ~(entry_mute | {4{reset}});
   wire [3:0] fill = live & {4{sample_valid}};
 
-  wire [15:0] next_ie = fill[0] ? sample_data[15:0] : 16'd0;
-  wire [15:0] next_io = fill[1] ? sample_data[47:32] : 16'd0;
-  wire [15:0] next_qe = fill[2] ? sample_data[31:16] : 16'd0;
-  wire [15:0] next_qo = fill[3] ? sample_data[63:48] : 16'd0;
+  // An underflow takes the beat of the cycle before again, as it entered.
+  // That beat is already zero where it was muted or came during reset.
+  wire [3:0] repeat_last = live & {4{~sample_valid}};
+
+  wire [15:0] next_ie = fill[0] ? sample_data[15:0] : repeat_last[0] ? x_ie : 16'd0;
+  wire [15:0] next_io = fill[1] ? sample_data[47:32] : repeat_last[1] ? x_io : 16'd0;
+  wire [15:0] next_qe = fill[2] ? sample_data[31:16] : repeat_last[2] ? x_qe : 16'd0;
+  wire [15:0] next_qo = fill[3] ? sample_data[63:48] : repeat_last[3] ? x_qo : 16'd0;
 
   // stage 1
   reg [15:0] previous_io;
