diff -ruN base/designs/agg_slice.json work/designs/agg_slice.json
--- a/designs/agg_slice.json	2026-12-24 20:04:13.339449786 +0000
+++ b/designs/agg_slice.json	2026-12-24 20:38:15.274576405 +0000
@@ -45,6 +45,7 @@
       "rtl/top/result_packer.sv",
       "rtl/top/revision_id.sv",
       "rtl/top/risnjak_agg.sv",
+      "tb/gate_check_pkg.sv",
       "tb/risnjak_agg_tb.sv"
     ],
     "inc": [],
diff -ruN base/model/agg_model.py work/model/agg_model.py
--- a/model/agg_model.py	2026-12-24 20:04:13.345795384 +0000
+++ b/model/agg_model.py	2026-12-24 20:05:56.434039995 +0000
@@ -36,8 +36,8 @@
 PARAM = 0x34
 REVISION = 0x38
 
-# Release 1.2: major [15:8], minor [7:0]
-REVISION_VALUE = 0x0102
+# Release 1.3: major [15:8], minor [7:0]
+REVISION_VALUE = 0x0103
 
 # STATUS bits
 TILE_RUNNING = 1 << 0
diff -ruN base/model/test_agg_model.py work/model/test_agg_model.py
--- a/model/test_agg_model.py	2026-12-24 20:04:13.346425352 +0000
+++ b/model/test_agg_model.py	2026-12-24 20:05:56.438152102 +0000
@@ -444,7 +444,7 @@
 class Registers(unittest.TestCase):
     def test_reset_values(self):
         engine = m.AggModel()
-        fixed = {m.PARAM: 32 | (4 << 8) | (4 << 16), m.REVISION: 0x0102}
+        fixed = {m.PARAM: 32 | (4 << 8) | (4 << 16), m.REVISION: 0x0103}
         for addr in range(0, 0x100, 4):
             self.assertEqual(engine.read(addr), fixed.get(addr, 0), hex(addr))
 
@@ -461,7 +461,7 @@
         self.assertEqual(engine.read(m.PARAM), 0x040420)
         self.assertEqual(engine.read(m.TILES), 0)
         engine.write(m.REVISION, 0xFFFFFFFF)
-        self.assertEqual(engine.read(m.REVISION | 2), 0x0102)
+        self.assertEqual(engine.read(m.REVISION | 2), 0x0103)
         engine.write(0x80, 1)
         self.assertEqual(engine.read(0x80), 0)
         engine.write(m.AGG_Q1 | 3, 0x105)
@@ -471,9 +471,9 @@
         engine = m.AggModel()
         engine.write(m.CTRL, m.CTRL_IRQ_TILE_DONE)
         engine.core_reset()
-        self.assertEqual(engine.read(m.REVISION), 0x0102)
+        self.assertEqual(engine.read(m.REVISION), 0x0103)
         engine.lite_reset()
-        self.assertEqual(engine.read(m.REVISION), 0x0102)
+        self.assertEqual(engine.read(m.REVISION), 0x0103)
 
     def test_irq(self):
         engine = m.AggModel()
diff -ruN base/rtl/top/axil_front.sv work/rtl/top/axil_front.sv
--- a/rtl/top/axil_front.sv	2026-12-24 20:04:13.324420013 +0000
+++ b/rtl/top/axil_front.sv	2026-12-24 20:05:48.671083491 +0000
@@ -1,8 +1,11 @@
 // AXI4-Lite slave of the control registers, in the s_axil_aclk domain. It
-// takes one access at a time, a read before a waiting write, and hands it to
-// ctrl_regs by flipping req_toggle with the other req_* fields held until
-// resp_toggle flips back. While the core is seen in reset it accepts nothing
-// and answers an access already handed over with SLVERR and read data 0.
+// takes one access at a time and hands it to ctrl_regs by flipping req_toggle,
+// with the other req_* fields held until resp_toggle flips back. When a read
+// and a write both wait, the channel that was not taken last goes first, and a
+// read after either reset. The readies fall with the core reset pin at any
+// time, so each handshake is caught in one register before anything acts on
+// it. While the core is seen in reset the front accepts nothing and answers an
+// access already handed over with SLVERR and read data 0.
 module axil_front (
   input  logic        s_axil_aclk,
   input  logic        lite_rst_n,
@@ -50,6 +53,9 @@
 
   logic        arready_q;
   logic        awready_q;
+  logic        read_hs;
+  logic        write_hs;
+  logic        write_next;
   logic        pending;
   logic        bvalid_q;
   logic        rvalid_q;
@@ -58,8 +64,7 @@
   logic        irq_q;
 
   logic        idle;
-  logic        read_taken;
-  logic        write_taken;
+  logic        write_waiting;
   logic        answered;
 
   // Port outputs
@@ -74,15 +79,17 @@
   assign irq = irq_q;
 
   // Access steps
-  assign idle = !arready_q && !awready_q && !pending && !bvalid_q && !rvalid_q;
-  assign read_taken = s_axil_arvalid && s_axil_arready;
-  assign write_taken = s_axil_awvalid && s_axil_wvalid && s_axil_awready;
+  assign idle = !arready_q && !awready_q && !read_hs && !write_hs && !pending && !bvalid_q && !rvalid_q;
+  assign write_waiting = s_axil_awvalid && s_axil_wvalid;
   assign answered = pending && (resp_toggle == req_toggle);
 
   always_ff @(posedge s_axil_aclk) begin
     if (!lite_rst_n) begin
       arready_q <= 1'b0;
       awready_q <= 1'b0;
+      read_hs <= 1'b0;
+      write_hs <= 1'b0;
+      write_next <= 1'b0;
       pending <= 1'b0;
       bvalid_q <= 1'b0;
       rvalid_q <= 1'b0;
@@ -94,24 +101,37 @@
     end else begin
       irq_q <= irq_core;
 
-      // Ready for one cycle, reads first
-      arready_q <= idle && core_rst_seen_n && s_axil_arvalid;
-      awready_q <= idle && core_rst_seen_n && !s_axil_arvalid
-                   && s_axil_awvalid && s_axil_wvalid;
+      // Ready for one cycle; of a read and a write both waiting, the channel
+      // not taken last
+      arready_q <= idle && core_rst_seen_n && s_axil_arvalid && !(write_waiting && write_next);
+      awready_q <= idle && core_rst_seen_n && write_waiting && !(s_axil_arvalid && !write_next);
+
+      // Handshakes
+      read_hs <= s_axil_arvalid && s_axil_arready;
+      write_hs <= write_waiting && s_axil_awready;
+      if (!core_rst_seen_n) begin
+        write_next <= 1'b0;
+      end else if (read_hs) begin
+        write_next <= 1'b1;
+      end else if (write_hs) begin
+        write_next <= 1'b0;
+      end
 
-      // Hand the access over
-      if (read_taken) begin
-        req_toggle <= !req_toggle;
+      // Fields, loaded while the channel's ready register is high
+      if (arready_q) begin
         req_write <= 1'b0;
         req_addr <= s_axil_araddr;
-        pending <= 1'b1;
       end
-      if (write_taken) begin
-        req_toggle <= !req_toggle;
+      if (awready_q) begin
         req_write <= 1'b1;
         req_addr <= s_axil_awaddr;
         req_wdata <= s_axil_wdata;
         req_wstrb <= s_axil_wstrb;
+      end
+
+      // Hand the access over
+      if (read_hs || write_hs) begin
+        req_toggle <= !req_toggle;
         pending <= 1'b1;
       end
 
diff -ruN base/rtl/top/ctrl_regs.sv work/rtl/top/ctrl_regs.sv
--- a/rtl/top/ctrl_regs.sv	2026-12-24 20:04:13.340417808 +0000
+++ b/rtl/top/ctrl_regs.sv	2026-12-24 20:05:53.743218793 +0000
@@ -3,7 +3,8 @@
 // and the next performs the access, registers the read data and flips
 // resp_toggle. The toggles are cleared by the lite reset and held through a
 // core reset, which clears the configuration through the unit's copy rst_n
-// and the status and counters through a second copy of its own.
+// and the status and counters through a second copy of its own. core_rst_n
+// falls at no clock edge, so it reaches only those two copies.
 module ctrl_regs
   import agg_pkg::*;
 (
@@ -126,7 +127,7 @@
       resp_toggle <= 1'b0;
     end else begin
       req_seen <= req_toggle;
-      if (core_rst_n) begin
+      if (rst_n) begin
         req_last <= req_seen;
         resp_toggle <= req_seen;
       end
@@ -141,9 +142,9 @@
     request_strobe <= req_wstrb;
   end
 
-  // The toggles and the access stop with the synchronizer output, not with
-  // the copy, so that no access runs on the edge after the pin falls
-  assign access = (req_seen != req_last) && lite_rst_seen_n && core_rst_n;
+  // The toggles and the access stop with the copy: an access runs on an edge
+  // only if the core reset pin was high at the edge before
+  assign access = (req_seen != req_last) && lite_rst_seen_n && rst_n;
   assign write_access = access && request_write;
   assign word = request_word;
 
diff -ruN base/rtl/top/revision_id.sv work/rtl/top/revision_id.sv
--- a/rtl/top/revision_id.sv	2026-12-24 20:04:13.347081751 +0000
+++ b/rtl/top/revision_id.sv	2026-12-24 20:05:53.755292463 +0000
@@ -3,7 +3,7 @@
 // can move any bit to the tie of the other value placed beside it.
 module revision_id #(
   parameter logic [7:0] MAJOR = 8'd1,
-  parameter logic [7:0] MINOR = 8'd2
+  parameter logic [7:0] MINOR = 8'd3
 ) (
   output logic [15:0] value
 );
diff -ruN base/tb/risnjak_agg_tb.sv work/tb/risnjak_agg_tb.sv
--- a/tb/risnjak_agg_tb.sv	2026-12-24 20:04:13.347600151 +0000
+++ b/tb/risnjak_agg_tb.sv	2026-12-24 21:49:57.884639917 +0000
@@ -59,6 +59,8 @@
   localparam int OP_SEED = 20;
   localparam int OP_PAIR = 21;
   localparam int OP_LATENCY = 22;
+  localparam int OP_FAIR = 23;
+  localparam int OP_RESET_EDGE = 24;
 
   // Registers the bench itself looks at
   localparam logic [7:0] CTRL_ADDR = 8'h00;
@@ -664,7 +666,9 @@
   end
 
   // AXI4-Lite channel engines; the script posts a request and waits for its sequence number.
-  // They sample before an aclk rising edge and drive on the clk falling edge after it.
+  // They sample before an aclk rising edge and drive on the clk falling edge after it, and stand
+  // aside while lite_direct is set.
+  bit lite_direct;
   int write_posted;
   int write_served;
   logic [7:0] write_addr;
@@ -701,7 +705,7 @@
   bit write_drive;
 
   always @(pre_edge) begin
-    if (aclk_rises) begin
+    if (aclk_rises && !lite_direct) begin
       write_drive = 1'b1;
       if (checks_on && !lite_window && s_axil_bvalid && write_state != 2) begin
         fail("bvalid without an accepted write");
@@ -805,7 +809,7 @@
   bit read_drive;
 
   always @(pre_edge) begin
-    if (aclk_rises) begin
+    if (aclk_rises && !lite_direct) begin
       read_drive = 1'b1;
       if (checks_on && !lite_window && s_axil_rvalid && read_state != 2) begin
         fail("rvalid without an accepted read");
@@ -1158,6 +1162,466 @@
     end
   endtask
 
+  // Register path runs: axil_fair, built with AXIL_FAIR_TEST, and reset_edge, which reaches into dut
+  // to find the edge it models, built with REG_PATH_TESTS, which builds axil_fair too
+`ifdef REG_PATH_TESTS
+ `define AXIL_FAIR_TEST
+`endif
+`ifdef AXIL_FAIR_TEST
+  // Direct drive of the AXI4-Lite pins, for runs that need more than one access of a channel
+  // queued or a reset pin placed against one edge. Samples are taken half a pre_edge step before
+  // each clk edge, so that a pin moved at pre_edge has settled.
+  task automatic lite_sample(output bit aclk_edge);
+    @(pre_edge);
+    aclk_edge = aclk_rises;
+    #(PRE_EDGE_NS / 2);
+  endtask
+
+  // The gate check reads CTRL writes from the engine's write_* fields, so a direct write sets them too
+  task automatic lite_write_fields(input logic [7:0] addr, input logic [31:0] data);
+    write_addr = addr;
+    write_data = data;
+    write_strb = 4'hF;
+    s_axil_awaddr = addr;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+  endtask
+
+  task automatic lite_idle();
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_arvalid = 1'b0;
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+  endtask
+
+  // Arbitration limits: accesses of the busy channel taken while one of the other waits, and the
+  // wait in clk cycles after which the run gives up
+  localparam int FAIR_PASSED_MAX = 1;
+  localparam int FAIR_TIMEOUT = 4000;
+
+  // One channel runs back to back while an access of the other waits: op[15:8] is the write
+  // address, op[23:16] the read address, and op[24] set makes the writes the busy channel, with
+  // the read offered once the first write is taken. Every read expects c, every write writes b.
+  task automatic fair_run(input logic [127:0] op);
+    logic [7:0] write_address;
+    logic [7:0] read_address;
+    logic [31:0] write_value;
+    logic [31:0] read_value;
+    bit writes_busy;
+    bit rises;
+    bit read_hs;
+    bit write_hs;
+    bit waiting_taken;
+    bit busy_on;
+    bit timed_out;
+    int passed;
+    int reads_taken;
+    int reads_done;
+    int writes_taken;
+    int writes_done;
+    longint start;
+    string busy_name;
+    string waiting_name;
+
+    write_address = op[15:8];
+    read_address = op[23:16];
+    writes_busy = op[24];
+    write_value = op[63:32];
+    read_value = op[95:64];
+    busy_name = writes_busy ? "writes" : "reads";
+    waiting_name = writes_busy ? $sformatf("read of 0x%02h", read_address)
+                               : $sformatf("write to 0x%02h", write_address);
+    waiting_taken = 1'b0;
+    busy_on = 1'b1;
+    timed_out = 1'b0;
+    passed = 0;
+    reads_taken = 0;
+    reads_done = 0;
+    writes_taken = 0;
+    writes_done = 0;
+
+    lite_direct = 1'b1;
+    @(posedge s_axil_aclk);
+    @(negedge clk);
+    lite_write_fields(write_address, write_value);
+    s_axil_araddr = read_address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    s_axil_arvalid = !writes_busy;
+    s_axil_bready = 1'b1;
+    s_axil_rready = 1'b1;
+    start = cycle;
+
+    forever begin
+      do begin
+        lite_sample(rises);
+      end while (!rises);
+
+      // Handshakes and responses
+      read_hs = s_axil_arvalid && s_axil_arready;
+      write_hs = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
+      if (s_axil_awvalid && s_axil_wvalid && (s_axil_awready != s_axil_wready)) begin
+        fail("awready and wready apart");
+      end
+      if (read_hs) begin
+        reads_taken++;
+      end
+      if (write_hs) begin
+        writes_taken++;
+      end
+      if (s_axil_rvalid) begin
+        reads_done++;
+        if (reads_done > reads_taken) begin
+          fail("rvalid without an accepted read");
+        end else if (s_axil_rresp !== 2'b00 || s_axil_rdata !== read_value) begin
+          fail($sformatf("read of 0x%02h: rresp %0d rdata %h, expected %h", read_address, s_axil_rresp,
+                         s_axil_rdata, read_value));
+        end
+      end
+      if (s_axil_bvalid) begin
+        writes_done++;
+        if (writes_done > writes_taken) begin
+          fail("bvalid without an accepted write");
+        end else if (s_axil_bresp !== 2'b00) begin
+          fail($sformatf("write to 0x%02h: bresp %0d", write_address, s_axil_bresp));
+        end
+      end
+
+      // The waiting access
+      if (!waiting_taken) begin
+        if (writes_busy ? read_hs : write_hs) begin
+          waiting_taken = 1'b1;
+          $display("axil_fair: %s taken after %0d %s, in %0d cycles", waiting_name, passed, busy_name,
+                   cycle - start);
+          if (passed > FAIR_PASSED_MAX && !timed_out) begin
+            fail($sformatf("%s taken after %0d %s, at most %0d allowed", waiting_name, passed, busy_name,
+                           FAIR_PASSED_MAX));
+          end
+        end else if (writes_busy ? write_hs && s_axil_arvalid : read_hs) begin
+          passed++;
+        end
+        if (!timed_out && cycle - start > longint'(FAIR_TIMEOUT)) begin
+          fail($sformatf("%s not taken in %0d cycles, %0d %s taken and %0d answered", waiting_name,
+                         FAIR_TIMEOUT, passed, busy_name, writes_busy ? writes_done : reads_done));
+          timed_out = 1'b1;
+        end
+      end
+
+      // The busy channel stops after its next handshake once the wait is over
+      if ((waiting_taken || timed_out) && (writes_busy ? write_hs : read_hs)) begin
+        busy_on = 1'b0;
+      end
+
+      if (!busy_on && waiting_taken && reads_done == reads_taken && writes_done == writes_taken) begin
+        break;
+      end
+      if (cycle - start > longint'(2 * FAIR_TIMEOUT)) begin
+        fail($sformatf("arbitration run with busy %s did not end", busy_name));
+        break;
+      end
+
+      @(negedge clk);
+      if (writes_busy) begin
+        s_axil_awvalid = busy_on;
+        s_axil_wvalid = busy_on;
+        s_axil_arvalid = !waiting_taken && writes_taken > 0;
+      end else begin
+        s_axil_awvalid = !waiting_taken;
+        s_axil_wvalid = !waiting_taken;
+        s_axil_arvalid = busy_on;
+      end
+    end
+
+    @(negedge clk);
+    lite_idle();
+    lite_direct = 1'b0;
+  endtask
+
+`endif
+`ifdef REG_PATH_TESTS
+  // Reset edge runs. The core reset pin falls against one clk edge E, and one flop's wire from
+  // core_rst_n is 30 ps longer than the others'. An RTL run has no wire delay, so three passes
+  // from a full reset replay the same accesses: pass 0 finds E, pass 1 drops the pin 20 ps after
+  // E and records the flop, pass 2 drops it 10 ps before E and deposits the recorded value.
+  localparam int EDGE_SETTLE = 8;
+  localparam int EDGE_HOLD = 8;
+  localparam int EDGE_TAIL = 64;
+  localparam int EDGE_TIMEOUT = 2000;
+  localparam real EDGE_WIRE_NS = 0.030;
+  localparam real EDGE_AFTER_NS = 0.001;
+
+  int edge_at;
+  logic edge_flop;
+  int edge_first_answer;
+  bit edge_answered;
+  bit edge_after_reset;
+  logic [1:0] edge_resp;
+  logic [31:0] edge_data;
+  int edge_accesses;
+  int edge_accepted;
+  int edge_refused;
+
+  // Both pins, as at power-up; the pins rise a quarter clk period after an aclk edge
+  task automatic full_reset();
+    @(negedge clk);
+    lite_idle();
+    rst_n = 1'b0;
+    s_axil_aresetn = 1'b0;
+    core_window = 1'b1;
+    lite_window = 1'b1;
+    emb_hold = 1'b0;
+    b_hold = 1'b0;
+    r_hold = 1'b0;
+    repeat (8) @(posedge s_axil_aclk);
+    #(period_ns / 4);
+    core_release_edges = 0;
+    lite_release_edges = 0;
+    rst_n = 1'b1;
+    s_axil_aresetn = 1'b1;
+  endtask
+
+  // One pass: a write of b to the case register, a read of op[15:8] that expects c, then the
+  // read of the case register op[23:16]. op[24] clear: E is the edge on which the register file
+  // performs that read, and the flop is its resp_toggle. Set: E is the read's handshake, and the
+  // flop is the front's req_toggle.
+  task automatic edge_pass(input int pass, input logic [127:0] op);
+    logic [7:0] first_address;
+    logic [7:0] case_address;
+    bit front;
+    bit rises;
+    bit fell;
+    bit risen;
+    bit hit;
+    bit read_hs;
+    bit write_hs;
+    int count;
+    int step;
+    int settle;
+    int held;
+    int tail;
+
+    first_address = op[15:8];
+    case_address = op[23:16];
+    front = op[24];
+    count = 0;
+    step = 0;
+    settle = 0;
+    held = 0;
+    tail = 0;
+    fell = 1'b0;
+    risen = 1'b0;
+    edge_first_answer = 0;
+    edge_answered = 1'b0;
+    edge_after_reset = 1'b0;
+    edge_resp = 2'b11;
+    edge_data = '0;
+    edge_accesses = 0;
+    edge_accepted = 0;
+    edge_refused = 0;
+
+    full_reset();
+    lite_write_fields(case_address, op[63:32]);
+    s_axil_bready = 1'b1;
+    s_axil_rready = 1'b1;
+
+    forever begin
+      @(pre_edge);
+      count++;
+      rises = aclk_rises;
+
+      // Pass 2: the pin falls at pre_edge, 10 ps before E
+      if (pass == 2 && count == edge_at) begin
+        rst_n = 1'b0;
+        fell = 1'b1;
+      end
+      #(PRE_EDGE_NS / 2);
+      if (fell && !risen) begin
+        core_window = 1'b1;
+      end
+
+      // Register file accesses, each one for an access pending at the front
+      if (dut.u_ctrl_regs.access) begin
+        edge_accesses++;
+        if (!dut.u_axil_front.pending) begin
+          fail($sformatf("register file access on edge %0d of pass %0d with no access pending at the front",
+                         count, pass));
+        end
+      end
+      if (front) begin
+        hit = rises && s_axil_arvalid && s_axil_arready && s_axil_araddr[7:2] == case_address[7:2];
+      end else begin
+        hit = dut.u_ctrl_regs.access && !dut.u_ctrl_regs.request_write
+              && dut.u_ctrl_regs.word == case_address[7:2];
+      end
+      if (pass == 0 && hit && edge_at == 0) begin
+        edge_at = count;
+      end
+
+      // Master
+      if (rises) begin
+        read_hs = s_axil_arvalid && s_axil_arready;
+        write_hs = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
+        edge_accepted += int'(read_hs) + int'(write_hs);
+        edge_refused += int'(s_axil_bvalid && s_axil_bresp == 2'b10)
+                        + int'(s_axil_rvalid && s_axil_rresp == 2'b10);
+        if (s_axil_bvalid && s_axil_bresp !== 2'b00) begin
+          fail($sformatf("write to 0x%02h in pass %0d: bresp %0d", case_address, pass, s_axil_bresp));
+        end
+        if (step == 4 && s_axil_rvalid && (s_axil_rresp !== 2'b00 || s_axil_rdata !== op[95:64])) begin
+          fail($sformatf("read of 0x%02h in pass %0d: rresp %0d rdata %h, expected %h", first_address, pass,
+                         s_axil_rresp, s_axil_rdata, op[95:64]));
+        end
+        if (step == 6 && s_axil_rvalid) begin
+          edge_answered = 1'b1;
+          edge_resp = s_axil_rresp;
+          edge_data = s_axil_rdata;
+        end
+        if (step == 4 && s_axil_rvalid) begin
+          edge_first_answer = count;
+        end
+        if (step == 5 && read_hs) begin
+          edge_after_reset = fell;
+        end
+        if (step == 0) begin
+          settle++;
+        end
+        case (step)
+          0: step = settle == EDGE_SETTLE ? 1 : 0;
+          1: step = write_hs ? 2 : 1;
+          2: step = s_axil_bvalid ? 3 : 2;
+          3: step = read_hs ? 4 : 3;
+          4: step = s_axil_rvalid ? 5 : 4;
+          5: step = read_hs ? 6 : 5;
+          6: step = s_axil_rvalid ? 7 : 6;
+          default: step = 7;
+        endcase
+        if (fell && !risen) begin
+          held++;
+        end
+      end
+
+      // Pass 1: the flop's value just after E, then the pin 20 ps after E
+      @(posedge clk);
+      if (pass == 1 && count == edge_at) begin
+        #(EDGE_AFTER_NS);
+        edge_flop = front ? dut.u_axil_front.req_toggle : dut.u_ctrl_regs.resp_toggle;
+        #(EDGE_WIRE_NS - PRE_EDGE_NS - EDGE_AFTER_NS);
+        rst_n = 1'b0;
+        fell = 1'b1;
+        core_window = 1'b1;
+      end
+
+      // Pass 2: the recorded value into the flop just after E
+      if (pass == 2 && count == edge_at) begin
+        #(EDGE_AFTER_NS);
+        if (front) begin
+          force dut.u_axil_front.req_toggle = edge_flop;
+          #(EDGE_AFTER_NS);
+          release dut.u_axil_front.req_toggle;
+        end else begin
+          force dut.u_ctrl_regs.resp_toggle = edge_flop;
+          #(EDGE_AFTER_NS);
+          release dut.u_ctrl_regs.resp_toggle;
+        end
+      end
+
+      @(negedge clk);
+      if (rises) begin
+        s_axil_awvalid = step == 1;
+        s_axil_wvalid = step == 1;
+        s_axil_arvalid = step == 3 || step == 5;
+        s_axil_araddr = step == 5 ? case_address : first_address;
+      end
+      if (fell && !risen && held >= EDGE_HOLD) begin
+        core_release_edges = 0;
+        rst_n = 1'b1;
+        risen = 1'b1;
+      end
+
+      if (step == 7 && fell == risen) begin
+        tail++;
+      end
+      if (tail == EDGE_TAIL) begin
+        break;
+      end
+      if (count > EDGE_TIMEOUT) begin
+        fail($sformatf("reset edge pass %0d did not end, step %0d", pass, step));
+        break;
+      end
+    end
+  endtask
+
+  task automatic edge_run(input logic [127:0] op, input logic [127:0] expect_line);
+    logic [7:0] case_address;
+    logic [31:0] written;
+    logic [31:0] cleared;
+    logic [31:0] mask;
+    int first_answer;
+    string name;
+    string order;
+
+    case_address = op[23:16];
+    written = op[127:96];
+    cleared = expect_line[63:32];
+    mask = expect_line[95:64];
+    name = op[24] ? "front, req_toggle" : "register file, resp_toggle";
+
+    lite_direct = 1'b1;
+    edge_at = 0;
+    edge_pass(0, op);
+    if (edge_at == 0) begin
+      fail($sformatf("reset edge, %s: no edge found for the read of 0x%02h", name, case_address));
+    end else if (!edge_answered || edge_resp !== 2'b00 || edge_data !== written) begin
+      fail($sformatf("reset edge, %s: read of 0x%02h with no reset: answered %0d rresp %0d rdata %h, expected %h",
+                     name, case_address, edge_answered, edge_resp, edge_data, written));
+    end else begin
+      first_answer = edge_first_answer;
+      edge_pass(1, op);
+      if (edge_first_answer != first_answer) begin
+        fail($sformatf("reset edge, %s: pass 1 left the timing of pass 0", name));
+      end
+      edge_pass(2, op);
+      if (edge_first_answer != first_answer) begin
+        fail($sformatf("reset edge, %s: pass 2 left the timing of pass 0", name));
+      end
+      $display("reset_edge %s: E is edge %0d, flop %0d after E in pass 1", name, edge_at, edge_flop);
+      if (edge_after_reset) begin
+        order = "after";
+      end else begin
+        order = "before";
+      end
+      $display("reset_edge %s: read of 0x%02h taken %s the reset, rresp %0d rdata %h", name, case_address, order,
+               edge_resp, edge_data);
+      $display("reset_edge %s: %0d register file accesses, %0d taken and %0d refused", name, edge_accesses,
+               edge_accepted, edge_refused);
+
+      // SLVERR with data 0 or the register's value; a read taken again after the reset sees its value then
+      if (!edge_answered) begin
+        fail($sformatf("reset edge, %s: read of 0x%02h got no response", name, case_address));
+      end else if (edge_after_reset) begin
+        if (edge_resp !== 2'b00 || (edge_data & mask) !== cleared) begin
+          fail($sformatf("reset edge, %s: read of 0x%02h taken after the reset: rresp %0d rdata %h, expected %h",
+                         name, case_address, edge_resp, edge_data, cleared));
+        end
+      end else if (!(edge_resp === 2'b10 && edge_data === 32'd0)
+                   && !(edge_resp === 2'b00 && edge_data === written)) begin
+        fail($sformatf("reset edge, %s: read of 0x%02h: rresp %0d rdata %h, expected SLVERR with 0 or OKAY with %h",
+                       name, case_address, edge_resp, edge_data, written));
+      end
+      // An access answered SLVERR never runs
+      if (edge_accesses != edge_accepted - edge_refused) begin
+        fail($sformatf("reset edge, %s: %0d register file accesses, %0d taken and %0d refused", name, edge_accesses,
+                       edge_accepted, edge_refused));
+      end
+    end
+
+    @(negedge clk);
+    lite_idle();
+    lite_direct = 1'b0;
+  endtask
+`endif
+
   // Script
   task automatic run_script();
     logic [127:0] op;
@@ -1325,6 +1789,21 @@
           emb_rand = b ^ 32'hC2B2_AE35;
           axi_rand = b ^ 32'h27D4_EB2F;
         end
+`ifdef AXIL_FAIR_TEST
+        OP_FAIR: begin
+          fair_run(op);
+        end
+`endif
+`ifdef REG_PATH_TESTS
+        OP_RESET_EDGE: begin
+          if (int'(script_mem[pc][7:0]) != OP_EXPECT) begin
+            fail($sformatf("reset edge run at script line %0d has no expectation line", pc - 1));
+            return;
+          end
+          edge_run(op, script_mem[pc]);
+          pc++;
+        end
+`endif
         OP_PAIR: begin
           post_read(a[7:0], 1'b1);
           post_write(a[15:8], b, a[19:16], 1'b1);
@@ -1389,8 +1868,8 @@
     end
     high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
     low_ns = period_ns - high_ns;
-    // Release 1.1 runs from its patched copy of the sources, cases included
-    case_dir = {"build/eco/r1_2/tests/cases/", test_name};
+    // The release runs from its patched copy of the sources, cases included
+    case_dir = {"build/eco/r1_3/tests/cases/", test_name};
     $readmemh("tests/cases/image.hex", image_mem);
     $readmemh({case_dir, "/load.hex"}, load_mem);
     $readmemh({case_dir, "/desc.hex"}, desc_mem);
@@ -1494,6 +1973,7 @@
     r_delay = 0;
     read_waited = 0;
     read_drive = 1'b0;
+    lite_direct = 1'b0;
     virus_on = 1'b0;
     command_open = 1'b0;
     status_fresh = 1'b0;
diff -ruN base/tests/cases/axil_fair/desc.hex work/tests/cases/axil_fair/desc.hex
--- a/tests/cases/axil_fair/desc.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/axil_fair/desc.hex	2026-12-24 20:45:23.209651052 +0000
@@ -0,0 +1,2 @@
+// Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
+400000000000000000000000000000000
diff -ruN base/tests/cases/axil_fair/load.hex work/tests/cases/axil_fair/load.hex
--- a/tests/cases/axil_fair/load.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/axil_fair/load.hex	2026-12-24 20:45:23.209281841 +0000
@@ -0,0 +1,2 @@
+// Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
+4
diff -ruN base/tests/cases/axil_fair/result.hex work/tests/cases/axil_fair/result.hex
--- a/tests/cases/axil_fair/result.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/axil_fair/result.hex	2026-12-24 20:45:23.209983054 +0000
@@ -0,0 +1,2 @@
+// Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
+400000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
diff -ruN base/tests/cases/axil_fair/script.hex work/tests/cases/axil_fair/script.hex
--- a/tests/cases/axil_fair/script.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/axil_fair/script.hex	2026-12-24 20:45:23.210351152 +0000
@@ -0,0 +1,9 @@
+// Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
+56a65d6500000014
+4042000000abc00341017
+ffffffff00000abc00001002
+ffffffff0004042000003402
+40420ffffe7a501341417
+ffffffff000007a500001402
+ffffffff0004042000003402
+0
diff -ruN base/tests/cases/core_reset/script.hex work/tests/cases/core_reset/script.hex
--- a/tests/cases/core_reset/script.hex	2026-12-24 20:04:13.348399538 +0000
+++ b/tests/cases/core_reset/script.hex	2026-12-24 20:45:22.577845718 +0000
@@ -17,7 +17,7 @@
 ffffffff0000001200000002
 c809
 ffffffff0000000000000802
-ffffffff0000010200003802
+ffffffff0000010300003802
 ffffffff0000000000000c02
 ffffffff0000000000001002
 ffffffff0000000000001c02
@@ -41,7 +41,7 @@
 a
 733000f1401
 1200000038000000000502140d
-ffffffff000001020000000f
+ffffffff000001030000000f
 ffffffff0000001200000002
 ffffffff0000000000001402
 0
diff -ruN base/tests/cases/degrees/script.hex work/tests/cases/degrees/script.hex
--- a/tests/cases/degrees/script.hex	2026-12-24 20:04:13.348891749 +0000
+++ b/tests/cases/degrees/script.hex	2026-12-24 20:45:21.956184521 +0000
@@ -1,7 +1,7 @@
 // Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
 855cdff900000014
 3c3c3c0000000b
-ffffffff0000010200003802
+ffffffff0000010300003802
 ffffffff0000000000000002
 ffffffff0000000000000402
 ffffffff0000000000000802
@@ -16,7 +16,7 @@
 ffffffff0000000000002c02
 ffffffff0000000000003002
 ffffffff0004042000003402
-ffffffff0000010200003802
+ffffffff0000010300003802
 ffffffff0000000000003c02
 ffffffff0000000000008002
 ffffffff000000000000fc02
@@ -36,10 +36,10 @@
 ffffffff8000000000002802
 f2801
 a000f0001
-ffffffff0000010200003802
+ffffffff0000010300003802
 ffffffff000e0001
 ffffffff0000000a00000002
-ffffffff0000010200003802
+ffffffff0000010300003802
 10a5c000f1001
 ffffffff000c1001
 ffffffff00000a5c00001002
@@ -56,7 +56,7 @@
 ffffffff000f3401
 ffffffff0004042000003402
 ffffffff000f3801
-ffffffff0000010200003802
+ffffffff0000010300003802
 ffffffff000f2c01
 ffffffff0000000000002c02
 ffffffff000f3001
@@ -76,10 +76,12 @@
 a5c000f1301
 ffffffff00000a5c00001102
 ffffffff00000a5c00001002
-ffffffff00000a5c000012340f101015
+ffffffff00001234000012340f101015
 ffffffff0000123400001002
 f1001
-ffffffff0000010200000a5c0f103815
+ffffffff00000000000007770f101015
+f1001
+ffffffff0000010300000a5c0f103815
 ffffffff00000a5c00001002
 f1001
 9c4000f1001
diff -ruN base/tests/cases/gen_cases.py work/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py	2026-12-24 20:04:13.341884383 +0000
+++ b/tests/cases/gen_cases.py	2026-12-24 20:45:20.212882011 +0000
@@ -40,6 +40,8 @@
 OP_SEED = 20
 OP_PAIR = 21
 OP_LATENCY = 22
+OP_FAIR = 23
+OP_RESET_EDGE = 24
 
 # READ and WRITE flags in field a
 READ_ALT = 1 << 16
@@ -54,6 +56,10 @@
 RESET_IDLE = 1 << 10
 RESET_LOAD_WAITS = 1 << 11
 
+# FAIR: writes are the busy channel; RESET_EDGE: the edge of the front's handshake
+FAIR_WRITES_BUSY = 1 << 16
+EDGE_FRONT = 1 << 16
+
 P = 2048 // m.LANES
 
 FIGURES = {"sustained": 1, "spread": 2, "spacing": 3, "spacing_close": 4, "virus": 5, "lone_node": 6}
@@ -863,12 +869,16 @@
     case.read(m.AGG_Q1 | 1)
     case.read(m.AGG_Q1)
 
-    # A read waiting beside a write is taken first
+    # A read and a write waiting together: after a read the write is taken first, after a write the read
+    case.model.write(m.AGG_Q1, 0x1234)
     case.op(OP_PAIR, a=m.AGG_Q1 | (m.AGG_Q1 << 8) | (0xF << 16), b=0x0000_1234,
             c=case.model.read(m.AGG_Q1), d=0xFFFFFFFF)
-    case.model.write(m.AGG_Q1, 0x1234)
     case.read(m.AGG_Q1)
     case.write(m.AGG_Q1, 0)
+    case.op(OP_PAIR, a=m.AGG_Q1 | (m.AGG_Q1 << 8) | (0xF << 16), b=0x0000_0777,
+            c=case.model.read(m.AGG_Q1), d=0xFFFFFFFF)
+    case.model.write(m.AGG_Q1, 0x0777)
+    case.write(m.AGG_Q1, 0)
 
     # REVISION read beside a write of another register
     case.op(OP_PAIR, a=m.REVISION | (m.AGG_Q1 << 8) | (0xF << 16), b=0x0000_0A5C,
@@ -1561,6 +1571,31 @@
     case.rate("spread", group, first, last, check=False)
 
 
+def run_axil_fair(case):
+    # A write waits while reads run back to back, then a read while writes do
+    for addr, data, flags in ((m.AGG_Q1, 0x0000_0ABC, 0), (m.AGG_Q2, 0xFFFF_E7A5, FAIR_WRITES_BUSY)):
+        case.op(OP_FAIR, a=addr | (m.PARAM << 8) | flags, b=data, c=case.model.read(m.PARAM))
+        case.model.write(addr, data)
+        case.read(addr)
+        case.read(m.PARAM)
+
+
+def run_reset_edge(case):
+    # Each run starts from a full reset and ends with the core reset
+    for ctrl, flags in ((m.CTRL_IRQ_TILE_DONE | m.CTRL_IRQ_LOAD_ERROR, 0),
+                        (m.CTRL_IRQ_TILE_ERROR | m.CTRL_IRQ_BIST_DONE, EDGE_FRONT)):
+        case.model.core_reset()
+        case.model.write(m.CTRL, ctrl)
+        case.op(OP_RESET_EDGE, a=m.PARAM | (m.CTRL << 8) | flags, b=ctrl, c=case.model.read(m.PARAM),
+                d=case.model.read(m.CTRL))
+        case.model.core_reset()
+        case.op(OP_EXPECT, b=case.model.read(m.CTRL), c=0xFFFFFFFF)
+        case.read(m.CTRL)
+        case.read(m.PARAM)
+        case.write(m.AGG_Q1, 0x0000_0A17)
+        case.read(m.AGG_Q1)
+
+
 RUNS = {
     "sustained": run_sustained,
     "virus": run_virus,
@@ -1574,6 +1609,8 @@
     "wb_full": run_wb_full,
     "load_order": run_load_order,
     "spread": run_spread,
+    "axil_fair": run_axil_fair,
+    "reset_edge": run_reset_edge,
 }
 
 
diff -ruN base/tests/cases/lite_reset/script.hex work/tests/cases/lite_reset/script.hex
--- a/tests/cases/lite_reset/script.hex	2026-12-24 20:04:13.349330080 +0000
+++ b/tests/cases/lite_reset/script.hex	2026-12-24 20:45:22.683884660 +0000
@@ -12,10 +12,10 @@
 9c40000000000000000000000308
 80000005000028280000002a0601280e
 2affffffff800000110100000f
-ffffffff0000010200003802
+ffffffff0000010300003802
 ffffffff8000000500002802
 ffffffff0000000200000002
-ffffffff0000010200003802
+ffffffff0000010300003802
 ffffffff00000b8a00001002
 ffffffff000011bb00001802
 ffffffff00000aab00001402
@@ -40,7 +40,7 @@
 ffffffff0000000200002c02
 10000000a
 b8a00001038000000000402080e
-ffffffff000001020000000f
+ffffffff000001030000000f
 ffffffff0000010000000802
 ffffffff0000000000000c02
 ffffffff0000000200002c02
diff -ruN base/tests/cases/reset_edge/desc.hex work/tests/cases/reset_edge/desc.hex
--- a/tests/cases/reset_edge/desc.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/reset_edge/desc.hex	2026-12-24 20:45:23.211385058 +0000
@@ -0,0 +1,2 @@
+// Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
+400000000000000000000000000000000
diff -ruN base/tests/cases/reset_edge/load.hex work/tests/cases/reset_edge/load.hex
--- a/tests/cases/reset_edge/load.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/reset_edge/load.hex	2026-12-24 20:45:23.211087671 +0000
@@ -0,0 +1,2 @@
+// Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
+4
diff -ruN base/tests/cases/reset_edge/result.hex work/tests/cases/reset_edge/result.hex
--- a/tests/cases/reset_edge/result.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/reset_edge/result.hex	2026-12-24 20:45:23.211705698 +0000
@@ -0,0 +1,2 @@
+// Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
+400000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
diff -ruN base/tests/cases/reset_edge/script.hex work/tests/cases/reset_edge/script.hex
--- a/tests/cases/reset_edge/script.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/reset_edge/script.hex	2026-12-24 20:45:23.212003475 +0000
@@ -0,0 +1,15 @@
+// Generated by tests/cases/gen_cases.py; remake with: python3 tests/cases/gen_cases.py
+e7d0a5d200000014
+12000404200000001200003418
+ffffffff000000000000000f
+ffffffff0000000000000002
+ffffffff0004042000003402
+a17000f1001
+ffffffff00000a1700001002
+c000404200000000c01003418
+ffffffff000000000000000f
+ffffffff0000000000000002
+ffffffff0004042000003402
+a17000f1001
+ffffffff00000a1700001002
+0
diff -ruN base/tests/cases/stall/script.hex work/tests/cases/stall/script.hex
--- a/tests/cases/stall/script.hex	2026-12-24 20:04:13.349688651 +0000
+++ b/tests/cases/stall/script.hex	2026-12-24 20:45:22.155145513 +0000
@@ -11,7 +11,7 @@
 13880c
 c809
 ffffffff0000000100000802
-ffffffff0000010200003802
+ffffffff0000010300003802
 ffffffff0000000000002c02
 9c40000001000000010000000803
 ffffffff0000010000000802
