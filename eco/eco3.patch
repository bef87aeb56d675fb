--- a/rtl/cfg_port.v
+++ b/rtl/cfg_port.v
@@ -29,6 +29,7 @@
   localparam [2:0] LOCAL_ANSWER = 3'd3;
   localparam [2:0] REMOTE = 3'd4;
   localparam [2:0] ANSWER = 3'd5;
+  localparam [2:0] REMOTE_WAIT = 3'd6;
 
   // synchronizers from clk_dac
   wire acknowledge_sync;
@@ -70,13 +71,17 @@
   reg select_ctrl;
   reg select_status;
   reg select_counter;
+  // the answer's error: the refusal at the sampling edge, or clk_dac's error flag as sampled
   reg request_refused;
 
   wire [31:0] status_data = {30'd0, ready_sync, muted_sync};
   wire [31:0] local_data = select_ctrl ? {31'd0, cfg_mute} : (select_status ? status_data : IDENTIFIER);
   wire [31:0] remote_data = select_counter ? counter_snapshot : table_read_data;
 
-  // held request
+  // Held request. While a remote request is out, the error flag from clk_dac is sampled on every
+  // edge into one register, from which both cfg_err and the read-data gate follow. The flag is
+  // held while the acknowledge is high, and the acknowledge takes two edges to cross, so the
+  // sample on the edge before the answer is settled.
   always @(posedge clk) begin
     if (accept) begin
       table_write <= cfg_we;
@@ -86,11 +91,16 @@
       select_status <= address_status;
       select_counter <= address_counter;
       request_refused <= refused;
+    end else if (state == REMOTE || state == REMOTE_WAIT) begin
+      request_refused <= table_error;
     end
   end
 
-  // A remote request is raised on the sampling edge, so that a reset of clk_dac after that edge
-  // meets it there and answers it with an error.
+  // A remote request is raised on its sampling edge, also right behind another, so that a reset
+  // of clk_dac after that edge meets it there and answers it with an error. The acknowledge of the
+  // request before may then still be high at clk_cfg: the answer is taken only after the
+  // synchronized acknowledge has been seen low (REMOTE_WAIT). The request was low for at least two
+  // clk_cfg cycles in between, long enough for clk_dac to have dropped that acknowledge.
   always @(posedge clk) begin
     if (reset) begin
       state <= WAIT_IDLE;
@@ -110,8 +120,8 @@
         end
         IDLE: begin
           if (accept && address_remote && !refused) begin
-            state <= REMOTE;
-            table_request <= !acknowledge_sync;
+            state <= acknowledge_sync ? REMOTE_WAIT : REMOTE;
+            table_request <= 1'b1;
           end else if (accept) begin
             state <= LOCAL_ACCESS;
           end
@@ -128,16 +138,17 @@
           if (!request_refused && !table_write)
             cfg_rdata <= local_data;
         end
+        REMOTE_WAIT: begin
+          if (!acknowledge_sync)
+            state <= REMOTE;
+        end
         REMOTE: begin
-          // a request waits for the acknowledge of the one before to fall
-          if (!table_request && !acknowledge_sync)
-            table_request <= 1'b1;
-          if (table_request && acknowledge_sync) begin
+          if (acknowledge_sync) begin
             state <= ANSWER;
             table_request <= 1'b0;
             cfg_ack <= 1'b1;
-            cfg_err <= table_error;
-            if (!table_error && !table_write)
+            cfg_err <= request_refused;
+            if (!request_refused && !table_write)
               cfg_rdata <= remote_data;
           end
         end
--- a/rtl/error_adder.v
+++ b/rtl/error_adder.v
@@ -127,6 +127,11 @@
       code <= {g_stage[15], binary, cells_15};
       saturation <= clipped;
     end
+
+    // The lane register drops the code of a sample taken in reset, so its flag is cleared too:
+    // the counters leave reset one edge before the lanes and would count it.
+    if (reset)
+      saturation <= 1'b0;
   end
 
 endmodule
--- a/rtl/input_align.v
+++ b/rtl/input_align.v
@@ -1,6 +1,5 @@
 module input_align (
   input clk,
-  input reset,
   input [63:0] s_axis_tdata,
   input s_axis_tvalid,
   input [3:0] entry_mute,
@@ -30,8 +29,11 @@
     sample_valid <= s_axis_tvalid;
   end
 
-  // lane split, one mute copy a lane
-  wire [3:0] live = ~(entry_mute | {4{reset}});
+  // Lane split, one mute copy a lane. The clk_dac reset reaches this stage only through entry_mute,
+  // a register that takes it on the first clk_dac edge after rst_dac_n falls, so the droop SRAMs'
+  // enable and address change only after a clk_dac edge. The beat that enters stage 1 on that
+  // edge is still live here, and the reset of stage 2 on the next edge mutes it.
+  wire [3:0] live = ~entry_mute;
   wire [3:0] fill = live & {4{sample_valid}};
 
   // An underflow takes the beat of the cycle before again, as it entered.
--- a/rtl/rfdac.v
+++ b/rtl/rfdac.v
@@ -51,7 +51,8 @@
 
   // A registered copy of the clk_dac reset serves each lane and each encoder. The lanes then show
   // the zero code from the second edge after rst_dac_n falls, and the clock gates, whose enables
-  // follow the reset one edge later, are open whenever a copy is asserted.
+  // follow the reset one edge later, are open whenever a copy is asserted. The table handshake
+  // leaves reset with the lanes' copy.
   reg [3:0] lane_reset;
   reg [1:0] encoder_reset;
 
@@ -122,6 +123,7 @@
   table_access u_dac_access (
     .clk(clk_dac),
     .reset(reset_dac),
+    .lane_reset(lane_reset[0]),
     .cfg_mute(cfg_mute),
     .table_request(table_request),
     .table_write(table_write),
@@ -217,7 +219,6 @@
 
   input_align u_align (
     .clk(clk_dac),
-    .reset(reset_dac),
     .s_axis_tdata(s_axis_tdata),
     .s_axis_tvalid(s_axis_tvalid),
     .entry_mute(pipeline_mute),
--- a/rtl/table_access.v
+++ b/rtl/table_access.v
@@ -1,6 +1,7 @@
 module table_access (
   input clk,
   input reset,
+  input lane_reset,
   input cfg_mute,
   input table_request,
   input table_write,
@@ -54,6 +55,10 @@
   reg [1:0] state;
   reg [4:0] quiet_count;
 
+  // The handshake stays in reset until the lanes' registered copy of the reset falls, so that a
+  // request raised at clk_cfg before rst_dac_n rises has passed the request's synchronizer.
+  wire held_reset = reset | lane_reset;
+
   // request decode from the held address
   wire request_table = table_address[13] | table_address[12];
   wire [2:0] counter_index = table_address[2:0];
@@ -101,20 +106,27 @@
 
   // Four-phase responder. A reset of the register port drops the request for at least four clk_cfg
   // cycles, and an accepted access finishes within a few clk_dac cycles, so an acknowledge never
-  // answers a request raised after that reset.
+  // answers a request raised after that reset. The port holds the request low for at least two
+  // clk_cfg cycles between two requests, so the responder sees every fall.
+  //
+  // The error flag, the read data and the counter snapshot change only while the acknowledge is
+  // low, or on the edge that raises it: clk_cfg takes them after its synchronized acknowledge. In
+  // reset the acknowledge mirrors the request, so a request raised before the reset ends is
+  // answered with the error. An answer already under a high acknowledge stands.
   always @(posedge clk) begin
-    // The error is raised even under an acknowledge that is already high, so that an access that
-    // finished just before the reset but has not been taken by clk_cfg still ends with cfg_err.
-    if (reset) begin
+    if (held_reset) begin
       state <= MIRROR;
       table_acknowledge <= request_sync;
-      table_error <= 1'b1;
+      if (!table_acknowledge)
+        table_error <= 1'b1;
       access_valid <= 1'b0;
     end else begin
       access_valid <= table_accept;
       case (state)
         MIRROR: begin
           table_acknowledge <= request_sync;
+          if (!table_acknowledge)
+            table_error <= 1'b1;
           if (!request_sync)
             state <= IDLE;
         end
--- a/tb/rfdac_checks.sv
+++ b/tb/rfdac_checks.sv
@@ -0,0 +1,107 @@
+// macro pins move only on a rising edge of the macro clock
+module macro_pin_check #(
+  parameter int ADDRESS_WIDTH = 8,
+  parameter int DATA_WIDTH = 64
+) (
+  input clk,
+  input ce_in,
+  input we_in,
+  input [ADDRESS_WIDTH - 1:0] addr_in,
+  input [DATA_WIDTH - 1:0] wd_in
+);
+
+  realtime edge_time = 0.0;
+
+  always @(posedge clk)
+    edge_time = $realtime;
+
+  // the #0 lets a clock edge of the same time step be seen first
+  always @(ce_in) begin
+    #0;
+    if ($realtime != edge_time)
+      $error("%m: ce_in changed to %b at %0.3f ns, off the rising edge of clk at %0.3f ns", ce_in, $realtime,
+             edge_time);
+  end
+
+  always @(we_in) begin
+    #0;
+    if ($realtime != edge_time)
+      $error("%m: we_in changed to %b at %0.3f ns, off the rising edge of clk at %0.3f ns", we_in, $realtime,
+             edge_time);
+  end
+
+  always @(addr_in) begin
+    #0;
+    if ($realtime != edge_time)
+      $error("%m: addr_in changed to %h at %0.3f ns, off the rising edge of clk at %0.3f ns", addr_in, $realtime,
+             edge_time);
+  end
+
+  always @(wd_in) begin
+    #0;
+    if ($realtime != edge_time)
+      $error("%m: wd_in changed at %0.3f ns, off the rising edge of clk at %0.3f ns", $realtime, edge_time);
+  end
+
+endmodule
+
+// the answer that clk_cfg takes holds while its acknowledge is high
+module answer_hold_check (
+  input clk,
+  input table_acknowledge,
+  input table_error,
+  input [31:0] table_read_data,
+  input [31:0] counter_snapshot
+);
+
+  // values read at an edge are those launched by the edge before
+  bit acknowledge_held = 1'b0;
+  logic error_held = 1'b0;
+  logic [31:0] data_held = '0;
+  logic [31:0] snapshot_held = '0;
+  realtime launch_time = 0.0;
+
+  always @(posedge clk) begin
+    if (acknowledge_held) begin
+      if (table_error !== error_held)
+        $error("%m: table_error changed from %b to %b on the clk edge at %0.3f ns with table_acknowledge high",
+               error_held, table_error, launch_time);
+      if (table_read_data !== data_held)
+        $error("%m: table_read_data changed from %h to %h on the clk edge at %0.3f ns with table_acknowledge high",
+               data_held, table_read_data, launch_time);
+      if (counter_snapshot !== snapshot_held)
+        $error("%m: counter_snapshot changed from %h to %h on the clk edge at %0.3f ns with table_acknowledge high",
+               snapshot_held, counter_snapshot, launch_time);
+    end
+    acknowledge_held = table_acknowledge;
+    error_held = table_error;
+    data_held = table_read_data;
+    snapshot_held = counter_snapshot;
+    launch_time = $realtime;
+  end
+
+endmodule
+
+bind fakeram_256x64 macro_pin_check #(.ADDRESS_WIDTH(8), .DATA_WIDTH(64)) pin_check (
+  .clk(clk),
+  .ce_in(ce_in),
+  .we_in(we_in),
+  .addr_in(addr_in),
+  .wd_in(wd_in)
+);
+
+bind fakeram7_64x256 macro_pin_check #(.ADDRESS_WIDTH(6), .DATA_WIDTH(256)) pin_check (
+  .clk(clk),
+  .ce_in(ce_in),
+  .we_in(we_in),
+  .addr_in(addr_in),
+  .wd_in(wd_in)
+);
+
+bind table_access answer_hold_check answer_check (
+  .clk(clk),
+  .table_acknowledge(table_acknowledge),
+  .table_error(table_error),
+  .table_read_data(table_read_data),
+  .counter_snapshot(counter_snapshot)
+);
--- a/tb/rfdac_tb.sv
+++ b/tb/rfdac_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
   localparam logic [15:0] ADDRESS_UNDERFLOW = 16'h0010;
+  localparam logic [15:0] ADDRESS_SATURATE = 16'h0011;
   localparam logic [15:0] ADDRESS_DROOP = 16'h1000;
   localparam logic [15:0] ADDRESS_CELL_ERROR = 16'h2000;
 
@@ -25,6 +26,7 @@
   localparam int TABLE_ENTRIES = 4096;
   localparam int TAIL_BEATS = 400;
   localparam int MAX_ACCESSES = 16;
+  localparam int SPARE_WORDS = 6;
 
   // clock timing in ns
   localparam real CFG_PERIOD = 10.0;
@@ -50,6 +52,10 @@
   localparam int SCRIPT_DAC_RESET = 2;
   localparam int SCRIPT_CFG_RESET = 3;
 
+  // every sample clips: x = 20520 gives u = 40 and b = 5, and cell errors of -8 take b far above 63
+  localparam logic [15:0] CLIP_INPUT = 16'h5028;
+  localparam logic [31:0] CLIP_CELL_ERRORS = 32'h8888_8888;
+
   // aimed edges, in ns after a clk_dac edge
   localparam real AIM_WIDTH = 0.1;
   localparam real AIM_MARGIN = 0.1;
@@ -88,6 +94,7 @@
   // failures
   string test_name = "";
   bit verbose = 1'b0;
+  string only_sequence = "";
   int error_count = 0;
   int error_limit = 8;
   int rx_errors = 0;
@@ -307,6 +314,10 @@
   longint total_codes = 0;
   longint total_cycles = 0;
 
+  // steady stream outside the segments
+  bit steady_valid = 1'b0;
+  logic [63:0] steady_beat = '0;
+
   // scripted segment
   longint script_start = 0;
   logic [279:0] script_before = '0;
@@ -599,6 +610,14 @@
         after_segment = 1'b1;
         tail_position = 0;
       end
+    end else if (steady_valid) begin
+      s_axis_tvalid = 1'b1;
+      s_axis_tdata = steady_beat;
+      beat_kind[slot] = KIND_FILL;
+      beat_index[slot] = 0;
+      beat_underflow[slot] = 1'b0;
+      beat_saturate_low[slot] = 4'b1111;
+      beat_saturate_high[slot] = 4'b1111;
     end else begin
       // data of an underflow beat must be ignored
       s_axis_tvalid = 1'b0;
@@ -1698,14 +1717,12 @@
     $display("rst_dac_n %0.1f ns after the sampling edge of a %s: %s", offset, pick(write, "write", "read"), outcome);
   endtask
 
-  task automatic run_reset_dac();
+  task automatic reset_dac_traffic();
     real offsets [20];
     real normal;
     logic [15:0] address;
     logic [31:0] value;
     longint values [5];
-    load_case("shaping");
-    power_up();
     write_tables(1'b0);
     clear_counters();
 
@@ -1788,6 +1805,335 @@
     play_segment(0, -1, 1'b0, 1'b0);
   endtask
 
+  // short rst_dac_n pulses on a stream that clips every sample
+  function automatic bit sequence_selected(input string name);
+    return only_sequence == "" || only_sequence == name;
+  endfunction
+
+  function automatic logic [15:0] spare_address(input int number);
+    return ADDRESS_DROOP | 16'((number % 4) << 9) | 16'((8'h31 + number) << 1) | 16'(number / 4);
+  endfunction
+
+  task automatic wait_status(input logic [1:0] wanted);
+    logic [31:0] value;
+    int reads;
+    reads = 1;
+    read_register(ADDRESS_STATUS, value);
+    while (value[1:0] != wanted && reads < 20) begin
+      read_register(ADDRESS_STATUS, value);
+      reads++;
+    end
+    if (value[1:0] != wanted)
+      fail($sformatf("STATUS reads %08h after %0d reads, expected bits 1:0 at %02b", value, reads, wanted));
+  endtask
+
+  task automatic set_mute(input bit mute);
+    write_register(ADDRESS_CTRL, {31'h0, mute}, 1'b0);
+    ctrl_mute = mute;
+    wait_status({1'b1, mute});
+  endtask
+
+  // live beats fill the pipeline
+  task automatic wait_clipping();
+    wait_status(2'b10);
+    repeat (LATENCY + 8)
+      @(posedge clk_dac);
+  endtask
+
+  task automatic pulse_dac_reset(input real width);
+    dac_reset_assert();
+    #(width * dac_period);
+    dac_reset_release();
+    // the clipped codes after the reset are not modelled
+    lane_state = LANES_OPEN;
+  endtask
+
+  // the clear and the read bound the clk_dac cycles that the lane counted, one a cycle
+  function automatic void check_steady_count(input string outcome, input int counter, input longint value,
+                                             input longint cleared_raise, input longint cleared_ack,
+                                             input longint last);
+    longint low;
+    longint high;
+    low = access_raise_dac - cleared_ack - 2;
+    high = last - cleared_raise + 2;
+    if (value < low || value > high)
+      fail($sformatf("%s: %s reads %0d on a stream that clips every sample, expected %0d to %0d", outcome,
+                     counter_name(counter), value, low, high));
+  endfunction
+
+  task automatic start_clipping();
+    logic [7:0] droop_words [4];
+    longint value;
+    // zero corrections on the droop words that x = 0 and x = 20520 can address
+    droop_words = '{8'h88, 8'h8D, 8'hD8, 8'hDD};
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int word = 0; word < 4; word++)
+        for (int half = 0; half < 2; half++)
+          table_write(ADDRESS_DROOP | 16'(lane << 9) | (16'(droop_words[word]) << 1) | 16'(half), '0, 1'b0);
+      for (int chunk = 0; chunk < 8; chunk++) begin
+        table_write(ADDRESS_CELL_ERROR | 16'(lane << 9) | 16'(chunk), CLIP_CELL_ERRORS, 1'b0);
+        table_write(ADDRESS_CELL_ERROR | 16'(lane << 9) | 16'(40 << 3) | 16'(chunk), CLIP_CELL_ERRORS, 1'b0);
+      end
+    end
+    // nonzero words, so that a read answered with zero data shows
+    for (int number = 0; number < SPARE_WORDS; number++)
+      table_write(spare_address(number), $urandom() | 32'h0000_0100, 1'b0);
+
+    steady_beat = {4{CLIP_INPUT}};
+    steady_valid = 1'b1;
+    lane_state = LANES_OPEN;
+    set_mute(1'b0);
+    wait_clipping();
+    for (int lane = 0; lane < 4; lane++)
+      clear_counter(lane + 1);
+    repeat (64)
+      @(posedge clk_dac);
+    for (int lane = 0; lane < 4; lane++) begin
+      cfg_access(1'b0, counter_address(lane + 1), '0, 1'b0);
+      value = access_data;
+      if (access_error)
+        fail($sformatf("read of %s gave cfg_err", counter_name(lane + 1)));
+      else
+        check_steady_count("clipped stream", lane + 1, value, clear_raise[lane + 1], clear_ack[lane + 1],
+                           access_ack_dac);
+    end
+  endtask
+
+  // An access sampled before rst_dac_n falls is in flight and ends in cfg_err, also when it follows the
+  // acknowledge of another without a gap. Only an answer that clk_dac gave before the fall may complete,
+  // with the data of before the reset, and clk_dac cannot answer within two cycles of the sampling edge.
+  task automatic reset_behind_access(input int number, input bit write, input real offset, input real width,
+                                     input bit chained);
+    logic [15:0] address;
+    logic [31:0] value;
+    longint sample_edge;
+    longint since_reset;
+    longint cleared_raise;
+    longint cleared_ack;
+    int counter;
+    bit in_flight;
+    string outcome;
+    counter = 1 + number % 4;
+    address = write ? spare_address(number % SPARE_WORDS) : counter_address(counter);
+    value = $urandom();
+    in_flight = offset > 0.0;
+    if (ctrl_mute) begin
+      wait_status(2'b11);
+    end else begin
+      wait_clipping();
+      if (!write) begin
+        clear_counter(counter);
+        repeat (100)
+          @(posedge clk_dac);
+      end
+    end
+    cleared_raise = clear_raise[counter];
+    cleared_ack = clear_ack[counter];
+    relaxed_timing = 1'b1;
+    cfg_access(1'b0, ADDRESS_SATURATE + 16'h3, '0, chained);
+    if (access_error)
+      fail("read of SATURATE qo ahead of the reset gave cfg_err");
+    sample_edge = access_ack_edge + (chained ? 2 : 3);
+    fork
+      cfg_access(write, address, value, 1'b0);
+      begin
+        wait_until(cfg_edge_at(sample_edge) + offset * dac_period);
+        if (access_raise_edge != sample_edge - 1)
+          fail_now($sformatf("bench: the access to 0x%04h was not raised for clk_cfg edge %0d", address, sample_edge));
+        pulse_dac_reset(width);
+      end
+    join
+
+    outcome = $sformatf("%s of 0x%04h %s, rst_dac_n low for %0.1f clk_dac cycles from %0.2f cycles after its sampling edge",
+                        pick(write, "write", "read"), address, pick(chained, "right behind another", "after a gap"),
+                        width, offset);
+    if (access_aborted) begin
+      fail($sformatf("%s: never answered", outcome));
+    end else if (in_flight && !access_error) begin
+      if (offset < 2.0)
+        fail($sformatf("%s: completed without cfg_err (cfg_rdata %08h)", outcome, access_data));
+      else if (write)
+        shadow_set(address, value);
+      else
+        check_steady_count(outcome, counter, longint'(access_data), cleared_raise, cleared_ack,
+                           dac_edges_by(dac_reset_time));
+    end else if (in_flight) begin
+      if (access_data != '0)
+        fail($sformatf("%s: cfg_err with cfg_rdata %08h", outcome, access_data));
+      if (write)
+        shadow_either(address, value);
+    end else if (!access_error && !write) begin
+      since_reset = access_ack_dac - dac_reset_edge;
+      if (longint'(access_data) > since_reset)
+        fail($sformatf("%s: reads %0d, more than the %0d clk_dac cycles since the reset", outcome, access_data,
+                       since_reset));
+    end else if (!access_error) begin
+      shadow_set(address, value);
+    end
+    $display("%s: %s", outcome, pick(access_error, "cfg_err", $sformatf("completed, cfg_rdata %08h", access_data)));
+    relaxed_timing = 1'b0;
+  endtask
+
+  // the samples that a reset discards are not counted, whatever the width of the pulse
+  task automatic short_dac_reset(input real phase, input real width);
+    longint reference;
+    int counted;
+    wait_clipping();
+    reference = dac_edges + 2;
+    wait_until(dac_edge_at(reference) + phase * dac_period);
+    steady_valid = 1'b0;
+    s_axis_tvalid = 1'b0;
+    pulse_dac_reset(width);
+    repeat (8)
+      @(posedge clk_cfg);
+    counted = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      cfg_access(1'b0, counter_address(lane + 1), '0, 1'b0);
+      if (access_error) begin
+        fail($sformatf("read of %s 8 clk_cfg cycles after a rst_dac_n pulse gave cfg_err", counter_name(lane + 1)));
+      end else if (access_data != '0) begin
+        fail($sformatf("%s reads %0d after a rst_dac_n pulse of %0.2f clk_dac cycles at phase %0.2f, expected 0",
+                       counter_name(lane + 1), access_data, width, phase));
+        counted++;
+      end
+    end
+    $display("rst_dac_n low for %0.2f clk_dac cycles from phase %0.2f: %0d lanes counted a discarded sample", width,
+             phase, counted);
+    steady_valid = 1'b1;
+  endtask
+
+  // rst_dac_n falls while the answer waits for clk_cfg, which may take it whole or as cfg_err
+  task automatic reset_under_answer(input int number, input bit counter, input real normal, input real ahead,
+                                    input real width);
+    logic [15:0] address;
+    longint sample_edge;
+    longint cleared_raise;
+    longint cleared_ack;
+    string outcome;
+    if (counter) begin
+      address = counter_address(1 + number % 4);
+      wait_clipping();
+      clear_counter(1 + number % 4);
+      cleared_raise = clear_raise[1 + number % 4];
+      cleared_ack = clear_ack[1 + number % 4];
+    end else begin
+      address = spare_address(number);
+      wait_status(2'b11);
+    end
+    relaxed_timing = 1'b1;
+    fork
+      cfg_access(1'b0, address, '0, 1'b0);
+      begin
+        @(posedge clk_cfg);
+        sample_edge = cfg_edges + 1;
+        wait_until(cfg_edge_at(sample_edge) + normal - ahead);
+        if (access_raise_edge != sample_edge - 1)
+          fail_now($sformatf("bench: the read of 0x%04h was not raised for clk_cfg edge %0d", address, sample_edge));
+        pulse_dac_reset(width);
+      end
+    join
+
+    outcome = $sformatf("%s of 0x%04h, rst_dac_n low for %0.1f clk_dac cycles from %0.1f ns before the usual cfg_ack",
+                        pick(counter, "counter read", "table read"), address, width, ahead);
+    if (access_aborted) begin
+      fail($sformatf("%s: never answered", outcome));
+    end else if (!access_error) begin
+      if (access_ack_time > dac_reset_time + 4.0 * CFG_PERIOD)
+        fail($sformatf("%s: answered %0.1f ns after rst_dac_n fell without cfg_err", outcome,
+                       access_ack_time - dac_reset_time));
+      if (counter)
+        check_steady_count(outcome, 1 + number % 4, longint'(access_data), cleared_raise, cleared_ack,
+                           dac_edges_by(dac_reset_time));
+      else
+        shadow_learn(address, access_data);
+    end
+    $display("%s: %s", outcome, pick(access_error, "cfg_err", $sformatf("completed, cfg_rdata %08h", access_data)));
+    relaxed_timing = 1'b0;
+  endtask
+
+  task automatic reset_dac_races();
+    real normal;
+    real ahead [6];
+    real widths [6];
+    ahead = '{1.5, 6.5, 11.5, 16.5, 21.5, 26.5};
+    widths = '{3.0, 1.2, 6.0, 0.5, 10.0, 3.0};
+    start_clipping();
+
+    if (sequence_selected("chained")) begin
+      reset_behind_access(0, 1'b0, 0.3, 0.5, 1'b1);
+      reset_behind_access(1, 1'b0, 1.06, 3.0, 1'b1);
+      reset_behind_access(2, 1'b1, 1.0, 3.0, 1'b1);
+      reset_behind_access(3, 1'b0, 2.0, 1.0, 1'b1);
+      reset_behind_access(4, 1'b0, 0.5, 10.0, 1'b1);
+      reset_behind_access(5, 1'b1, 2.0, 0.5, 1'b1);
+      reset_behind_access(6, 1'b0, 4.0, 6.0, 1'b1);
+      reset_behind_access(7, 1'b0, 3.0, 2.0, 1'b1);
+      reset_behind_access(8, 1'b0, 1.5, 0.7, 1'b1);
+      reset_behind_access(9, 1'b1, 3.5, 8.0, 1'b1);
+      reset_behind_access(10, 1'b0, 2.5, 4.0, 1'b1);
+      reset_behind_access(11, 1'b0, 1.06, 3.0, 1'b0);
+      reset_behind_access(12, 1'b1, 2.0, 0.5, 1'b0);
+      reset_behind_access(13, 1'b0, -8.5, 3.0, 1'b1);
+      reset_behind_access(14, 1'b0, -5.0, 0.5, 1'b1);
+    end
+
+    if (sequence_selected("short_pulse")) begin
+      short_dac_reset(0.1, 0.5);
+      short_dac_reset(0.25, 0.5);
+      short_dac_reset(0.4, 0.5);
+      short_dac_reset(0.5, 0.45);
+      short_dac_reset(0.7, 0.25);
+      short_dac_reset(0.9, 0.5);
+      short_dac_reset(0.45, 1.2);
+    end
+
+    // falls well inside a clk_dac cycle with the chain live
+    if (sequence_selected("sram_pins")) begin
+      short_dac_reset(0.5, 1.2);
+      short_dac_reset(0.35, 2.0);
+      short_dac_reset(0.65, 3.0);
+    end
+
+    if (sequence_selected("torn_answer")) begin
+      wait_clipping();
+      relaxed_timing = 1'b1;
+      cfg_access(1'b0, counter_address(1), '0, 1'b0);
+      normal = access_ack_time - (access_raise_time - CFG_DRIVE + CFG_PERIOD);
+      relaxed_timing = 1'b0;
+      for (int number = 0; number < 6; number++)
+        reset_under_answer(number, 1'b1, normal, ahead[number], widths[number]);
+    end
+
+    set_mute(1'b1);
+    if (sequence_selected("chained")) begin
+      reset_behind_access(15, 1'b1, 0.7, 2.0, 1'b1);
+      reset_behind_access(16, 1'b1, 2.8, 0.5, 1'b1);
+      for (int number = 0; number < SPARE_WORDS; number++)
+        word_check(spare_address(number));
+    end
+
+    if (sequence_selected("torn_answer")) begin
+      table_check(spare_address(0));
+      normal = access_ack_time - (access_raise_time - CFG_DRIVE + CFG_PERIOD);
+      for (int number = 0; number < 6; number++)
+        reset_under_answer(number, 1'b0, normal, ahead[number], widths[5 - number]);
+      for (int number = 0; number < SPARE_WORDS; number++)
+        word_check(spare_address(number));
+    end
+    steady_valid = 1'b0;
+  endtask
+
+  task automatic run_reset_dac();
+    load_case("shaping");
+    power_up();
+    if (only_sequence == "")
+      reset_dac_traffic();
+    else if (!sequence_selected("chained") && !sequence_selected("short_pulse") && !sequence_selected("sram_pins")
+             && !sequence_selected("torn_answer"))
+      fail_now($sformatf("unknown sequence %s", only_sequence));
+    reset_dac_races();
+  endtask
+
   task automatic cfg_reset_access(input int number, input real offset, input int kind, input real hold);
     logic [15:0] address;
     logic [15:0] other;
@@ -2355,6 +2701,8 @@
     if (!$value$plusargs("error_limit=%d", error_limit))
       error_limit = 8;
     verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("only=%s", only_sequence))
+      only_sequence = "";
     test_name = name;
     $display("test %s, clk_dac period %0.3f ns", name, dac_period);
     case (name)
