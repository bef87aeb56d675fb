Patch of the derivative whose cell-error tables are register files, applied
after eco/eco1.patch to the derivative's copy of the tree (make
VARIANT=regfile). Each lane's cell-error wrapper holds its 64 by 256 table
in four fakeregfile_64x64 read together at one address, and writes a 32-bit
chunk into one of them with the write mask, so no read-modify-write of the
whole word is left. A file's write clock runs only in the cycle that
writes it. The project's own model of the register file follows
the LEF's pins. No other unit and no part of the reference model changes.
The structure is in the plan (Register-file derivative). The bench gains
the test cell_error_chunks, which writes words 0 and 63 and one more of
every lane chunk by chunk, reads all eight chunks back after each write,
and then reads the restored words through the data path. It follows
binary_edges in that run, since the bench is held to twelve runs.

--- a/design.json
+++ b/design.json
@@ -53,7 +53,7 @@
     "files": [
       "rtl/models/ICGx1_ASAP7_75t_R.v",
       "rtl/models/fakeram_256x64.v",
-      "rtl/models/fakeram7_64x256.v",
+      "rtl/models/fakeregfile_64x64.v",
       "tb/rfdac_tb.sv"
     ],
     "inc": [],
@@ -65,7 +65,7 @@
     "plusargs": [
       "+test=workload",
       "+test=fullscale",
-      "+test=binary_edges",
+      "+test=binary_edges +then=cell_error_chunks",
       "+test=high_counts",
       "+test=shaping",
       "+test=mute",
@@ -81,7 +81,7 @@
   "model": "model/rfdac_model.py",
   "macros": [
     "fakeram_256x64",
-    "fakeram7_64x256"
+    "fakeregfile_64x64"
   ],
   "platform": "asap7",
   "flow": {
--- a/rtl/models/fakeregfile_64x64.v
+++ b/rtl/models/fakeregfile_64x64.v
@@ -0,0 +1,30 @@
+module fakeregfile_64x64 (
+  output reg [63:0] rdata_out,
+  input [63:0] wdata_in,
+  input [5:0] raddr_in,
+  input [5:0] waddr_in,
+  input [63:0] wmask_in,
+  input wen_in,
+  input ren_in,
+  input wclk,
+  input rclk
+);
+
+  reg [63:0] mem [0:63];
+
+  // a mask bit of 1 writes its data bit, and 0 keeps the stored one
+  always @(posedge wclk) begin
+    if (wen_in)
+      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+  end
+
+  // A read of the word that the same edge writes is left unknown, because
+  // the two ports' order is not given. With ren_in low the output is unknown.
+  always @(posedge rclk) begin
+    if (ren_in && !(wen_in && waddr_in == raddr_in))
+      rdata_out <= mem[raddr_in];
+    else
+      rdata_out <= 64'bx;
+  end
+
+endmodule
--- a/rtl/models.f
+++ b/rtl/models.f
@@ -1,3 +1,3 @@
 rtl/models/ICGx1_ASAP7_75t_R.v
 rtl/models/fakeram_256x64.v
-rtl/models/fakeram7_64x256.v
+rtl/models/fakeregfile_64x64.v
--- a/rtl/sram_cell_error.v
+++ b/rtl/sram_cell_error.v
@@ -21,7 +21,7 @@
 
   wire selected = access_valid && access_table && access_lane == LANE_INDEX;
 
-  // request held for the read, modify and write
+  // request held for the read and the masked write
   reg [5:0] word_q;
   reg [2:0] chunk_q;
   reg we_q;
@@ -36,56 +36,78 @@
     end
   end
 
-  // read the word, write it back merged, then answer
+  // read the word, write the chunk, then answer
   reg read_q;
-  reg merge_q;
+  reg write_q;
   reg done_q;
 
   always @(posedge clk) begin
     if (reset) begin
       read_q <= 1'b0;
-      merge_q <= 1'b0;
+      write_q <= 1'b0;
       done_q <= 1'b0;
     end else begin
       read_q <= selected;
-      merge_q <= read_q;
-      done_q <= merge_q;
+      write_q <= read_q;
+      done_q <= write_q;
     end
   end
 
-  wire write = merge_q && we_q;
-  wire busy = read_q || merge_q;
-  wire [255:0] ram_rd_out;
-  reg [255:0] merged;
+  // Each register file holds a quarter of the word, two chunks of 32 bits.
+  // A write reaches the file of its chunk alone, with the mask on the
+  // chunk's half, so the other three quarters are never rewritten.
+  wire [5:0] file_read_address = read_q ? word_q : read_address;
+  wire file_read = read_enable || read_q;
+  wire [63:0] write_mask = chunk_q[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
+  wire [255:0] word;
+
+  genvar file;
+
+  // A file's write clock runs only in the cycle that writes it, because a
+  // clock pin costs as much as a read whether or not the port is enabled.
+  generate
+    for (file = 0; file < 4; file = file + 1) begin : g_file
+      wire write_file = write_q && we_q && chunk_q[2:1] == file;
+      wire write_clk;
+
+      clock_gate u_write_gate (
+        .clk(clk),
+        .enable(write_file),
+        .test_enable(1'b0),
+        .gated_clk(write_clk)
+      );
+
+      fakeregfile_64x64 u_cell_error_file (
+        .rdata_out(word[64*file +: 64]),
+        .wdata_in({wdata_q, wdata_q}),
+        .raddr_in(file_read_address),
+        .waddr_in(word_q),
+        .wmask_in(write_mask),
+        .wen_in(write_file),
+        .ren_in(file_read),
+        .wclk(write_clk),
+        .rclk(clk)
+      );
+    end
+  endgenerate
+
+  assign read_data = word;
+
   reg [31:0] chunk_data;
   integer chunk;
 
   always @* begin
-    merged = ram_rd_out;
-    chunk_data = ram_rd_out[31:0];
-    for (chunk = 0; chunk < 8; chunk = chunk + 1) begin
-      if (chunk_q == chunk[2:0]) begin
-        merged[32*chunk +: 32] = wdata_q;
-        chunk_data = ram_rd_out[32*chunk +: 32];
-      end
+    chunk_data = word[31:0];
+    for (chunk = 1; chunk < 8; chunk = chunk + 1) begin
+      if (chunk_q == chunk[2:0])
+        chunk_data = word[32*chunk +: 32];
     end
   end
 
-  fakeram7_64x256 u_cell_error_ram (
-    .rd_out(ram_rd_out),
-    .addr_in(busy ? word_q : read_address),
-    .we_in(write),
-    .wd_in(merged),
-    .clk(clk),
-    .ce_in(read_enable || read_q || write)
-  );
-
-  assign read_data = ram_rd_out;
-
   reg [31:0] rdata_q;
 
   always @(posedge clk) begin
-    if (merge_q)
+    if (write_q)
       rdata_q <= chunk_data;
     else
       rdata_q <= 32'd0;
--- a/tb/rfdac_tb.sv
+++ b/tb/rfdac_tb.sv
@@ -2341,6 +2341,63 @@
     begin_section("");
   endtask
 
+  // cell-error words chunk by chunk, each pattern distinct
+  function automatic logic [31:0] chunk_pattern(input int lane, input int word, input int chunk);
+    return 32'(1 + chunk + 8 * word + 512 * lane) * 32'h9E37_79B1;
+  endfunction
+
+  function automatic logic [15:0] cell_error_base(input int lane, input int word);
+    return ADDRESS_CELL_ERROR | 16'(lane << 9) | 16'(word << 3);
+  endfunction
+
+  task automatic run_cell_error_chunks();
+    int words [3];
+    int middle [4];
+    logic [15:0] base;
+    if (case_name != "binary_edges") begin
+      load_case("binary_edges");
+      power_up();
+      write_tables(1'b0);
+    end
+    watchdog_ns = $realtime + 300000.0;
+    middle = '{5, 31, 32, 62};
+    for (int lane = 0; lane < 4; lane++) begin
+      words = '{0, middle[lane], 63};
+      for (int index = 0; index < 3; index++) begin
+        base = cell_error_base(lane, words[index]);
+        // An ascending fill hides a write that spills into a higher chunk,
+        // so the fill runs from chunk 7 down.
+        for (int chunk = 7; chunk >= 0; chunk--)
+          table_write(base + 16'(chunk), chunk_pattern(lane, words[index], chunk), 1'b0);
+        word_check(base);
+        for (int chunk = 0; chunk < 8; chunk++) begin
+          table_write(base + 16'(chunk), ~chunk_pattern(lane, words[index], chunk), 1'b0);
+          word_check(base);
+        end
+      end
+    end
+
+    // every lane's words once more, after the other lanes' writes
+    for (int lane = 0; lane < 4; lane++) begin
+      words = '{0, middle[lane], 63};
+      for (int index = 0; index < 3; index++)
+        word_check(cell_error_base(lane, words[index]));
+    end
+    $display("cell-error words of every lane written and read back chunk by chunk");
+
+    // the case's words again, highest chunk first, read by the data path
+    for (int lane = 0; lane < 4; lane++) begin
+      words = '{0, middle[lane], 63};
+      for (int index = 0; index < 3; index++) begin
+        base = cell_error_base(lane, words[index]);
+        for (int chunk = 7; chunk >= 0; chunk--)
+          if (case_known[table_slot(base + 16'(chunk))])
+            table_write(base + 16'(chunk), case_value[table_slot(base + 16'(chunk))], 1'b0);
+      end
+    end
+    play_segment(0, -1, 1'b0, 1'b0);
+  endtask
+
   // tests
   initial begin : tests
     string name;
@@ -2366,8 +2423,20 @@
       "registers": run_registers();
       "underflow": run_underflow();
       "underflow_edges": run_underflow_edges();
+      "cell_error_chunks": run_cell_error_chunks();
       default: fail_now($sformatf("unknown test %s", name));
     endcase
+
+    // A second test can follow in the same run, because the bench is held
+    // to twelve runs.
+    if ($value$plusargs("then=%s", name)) begin
+      test_name = {test_name, " then ", name};
+      $display("test %s follows", name);
+      case (name)
+        "cell_error_chunks": run_cell_error_chunks();
+        default: fail_now($sformatf("unknown test %s", name));
+      endcase
+    end
     repeat (4)
       @(posedge clk_cfg);
     finish_run();
