--- a/rtl/pbr_cfg_axil.sv
+++ b/rtl/pbr_cfg_axil.sv
@@ -2,7 +2,8 @@
 module pbr_cfg_axil (
   input  logic        aclk,
   input  logic        arst,              // aresetn, synchronized
-  input  logic        core_rst,          // rst_n, synchronized into aclk
+  input  logic        core_rst,          // the core reset, which changes at aclk edges
+  input  logic        core_rst_req,      // rst_n from its synchronizer, ahead of core_rst
   input  logic        scan_en,
 
   input  logic        axi_awvalid,
@@ -75,7 +76,9 @@
   logic read_start;
   logic quiet;
 
-  assign run = !arst && !core_rst;
+  // The readies fall with core_rst_req, at the aclk edge at which core_rst rises, so that
+  // the slave takes nothing in an aclk cycle that ends in a cycle of the core reset.
+  assign run = !arst && !core_rst_req && !core_rst;
   assign aw_take = axi_awvalid && axi_awready;
   assign w_take = axi_wvalid && axi_wready;
   assign ar_take = axi_arvalid && axi_arready;
--- a/rtl/pbr_decoder.sv
+++ b/rtl/pbr_decoder.sv
@@ -71,11 +71,16 @@
 );
 
   // RESET SYNCHRONIZERS
+  // rst_n has one synchronizer, on clk. The core reset is its output taken again at an
+  // aclk edge, so that the core and the AXI4-Lite slave see one reset, which starts and
+  // ends at an aclk edge. The slave's readies already fall with the synchronizer's
+  // output, one aclk cycle ahead of the core reset, so that no transfer is taken in a
+  // cycle in which the core is in reset.
   logic core_rst_n;
-  logic core_rst_n_axi;
   logic axi_rst_n;
+  logic rst_req;
+  logic rst_entry;
   logic rst;
-  logic core_rst_axi;
   logic arst;
 
   pbr_sync #(.RESET_SYNC(1)) u_sync_rst (
@@ -86,14 +91,6 @@
     .q           (core_rst_n)
   );
 
-  pbr_sync #(.RESET_SYNC(1)) u_sync_rst_axi (
-    .clk         (aclk),
-    .d           (1'b1),
-    .rst_n_async (rst_n),
-    .test_mode   (test_mode),
-    .q           (core_rst_n_axi)
-  );
-
   pbr_sync #(.RESET_SYNC(1)) u_sync_arst (
     .clk         (aclk),
     .d           (1'b1),
@@ -102,8 +99,14 @@
     .q           (axi_rst_n)
   );
 
-  assign rst = !core_rst_n;
-  assign core_rst_axi = !core_rst_n_axi;
+  assign rst_req = !core_rst_n;
+
+  always_ff @(posedge aclk) begin
+    rst_entry <= rst_req;
+  end
+
+  // In test mode the pin drives the reset directly, as in the synchronizer.
+  assign rst = test_mode ? rst_req : rst_entry;
   assign arst = !axi_rst_n;
 
   // LANE SIGNALS
@@ -365,7 +368,8 @@
   pbr_cfg_axil u_cfg_axil (
     .aclk        (aclk),
     .arst        (arst),
-    .core_rst    (core_rst_axi),
+    .core_rst    (rst),
+    .core_rst_req (rst_req),
     .scan_en     (scan_en),
     .axi_awvalid (axi_awvalid),
     .axi_awready (axi_awready),
--- a/tb/pbr_ref_model.sv
+++ b/tb/pbr_ref_model.sv
@@ -527,6 +527,46 @@
     endfunction
   endclass
 
+  // CORE RESET SYNCHRONIZER
+  // rst_n passes two stages on clk, and their output is taken again at every aclk edge.
+  // The core registers reset at a clk edge at which that aclk copy holds the reset, so
+  // the core shows its reset state from the second clk cycle of aclk cycle 3 after the
+  // pin falls, and takes its first transfer in that cycle after the pin rises. The
+  // AXI4-Lite readies are low from aclk cycle 3 after the fall to aclk cycle 3 after
+  // the rise, so they reset at an aclk edge at which either the two stages or the aclk
+  // copy hold the reset. Both start as if out of reset.
+  class pbr_core_reset_sync;
+    bit stage [2];
+    bit held;           // synchronizer output taken at the last aclk edge
+    bit in_reset;       // the last clk edge was a reset edge of the core
+    bit axi_in_reset;   // the last aclk edge was a reset edge of the AXI4-Lite readies
+
+    function new();
+      stage[0] = 1;
+      stage[1] = 1;
+      held = 1;
+      in_reset = 0;
+      axi_in_reset = 0;
+    endfunction
+
+    // A clk edge, with the pin as it was just before it. aclk_edge is set when aclk
+    // rises with it.
+    function void clock_edge(bit pin, bit direct, bit aclk_edge);
+      in_reset = direct ? !pin : !held;
+      if (aclk_edge) begin
+        axi_in_reset = direct ? !pin : !(stage[1] && held);
+        held = stage[1];
+      end
+      stage[1] = stage[0];
+      stage[0] = pin;
+    endfunction
+
+    // whether the next clk edge is a reset edge of the core, if the pin does not move
+    function bit next_reset(bit pin, bit direct);
+      return direct ? !pin : !held;
+    endfunction
+  endclass
+
   // CONFIGURATION CHANGE LOG
   typedef struct {
     int        kind;
--- a/tb/pbr_decoder_tb.sv
+++ b/tb/pbr_decoder_tb.sv
@@ -165,18 +165,19 @@
   bit [47:0]  cpl_held      [2];
 
   // resets
-  pbr_reset_sync core_sync;        // rst_n in the clk domain
-  pbr_reset_sync core_axi_sync;    // rst_n in the aclk domain
+  pbr_core_reset_sync core_sync;   // rst_n for the core and the AXI4-Lite readies
   pbr_reset_sync axi_sync;         // aresetn in the aclk domain
   bit         core_in_reset;       // the last clk edge was a reset edge of the core
   bit         axi_in_reset;        // the last aclk edge was a reset edge of aresetn
   bit         axi_core_in_reset;   // the last aclk edge was a reset edge of rst_n
-  bit         axi_started;         // an aclk edge has reset the AXI4-Lite port since power-up
+  bit         axi_started;         // an aclk edge has reset the AXI4-Lite slave since power-up
   bit         core_left_reset;     // this is the first cycle after a core reset
   int         core_releases;
   int         axi_releases;
   longint     core_fall_cycle;     // cycle in which rst_n last fell
+  bit         core_fall_early;     // rst_n fell in a clk cycle that ends with an aclk edge
   longint     core_rise_cycle;
+  bit         core_rise_early;     // rst_n rose in a clk cycle that ends with an aclk edge
   longint     core_first_quiet;    // first cycle launched by a reset edge
   longint     core_out_cycle;      // first cycle after the core reset
   longint     axi_fall_cycle;
@@ -187,6 +188,13 @@
   bit         release_check;       // both lanes must be ready in the first cycle after a core reset
   int         release_takes;       // headers taken in that cycle
   logic [599:0] settled;           // outputs just after the last clk edge
+  bit         quiet_log [4096];    // core in reset by cycle modulo 4096
+
+  // AXI4-Lite readies against the core reset
+  bit         ready_watch;
+  bit         ready_reported;      // one line for each reset
+  int         ready_violations;    // aclk cycles with a ready high in a clk cycle of the core reset
+  string      ready_case;
   event       edge_done;           // the cycle loop has taken the edge
 
   // ASSERTIONS AT POWER-UP
@@ -273,9 +281,12 @@
 
   function automatic void apply_pins(int phase);
     if (rst_n !== rst_n_next && rst_n_phase == phase) begin
-      if (!rst_n_next) core_fall_cycle = cycle;
-      else begin
+      if (!rst_n_next) begin
+        core_fall_cycle = cycle;
+        core_fall_early = !aclk;
+      end else begin
         core_rise_cycle = cycle;
+        core_rise_early = !aclk;
         release_check = !axi_table_access();
       end
       rst_n = rst_n_next;
@@ -309,7 +320,7 @@
   function automatic void sync_edge();
     bit was;
     was = core_in_reset;
-    core_sync.clock_edge(rst_n, test_mode);
+    core_sync.clock_edge(rst_n, test_mode, aclk);
     core_in_reset = core_sync.in_reset;
     core_left_reset = was && !core_in_reset;
     if (core_in_reset && !was) begin
@@ -326,10 +337,9 @@
       axi_was = axi_in_reset;
       core_was = axi_core_in_reset;
       axi_sync.clock_edge(aresetn, test_mode);
-      core_axi_sync.clock_edge(rst_n, test_mode);
       axi_in_reset = axi_sync.in_reset;
-      axi_core_in_reset = core_axi_sync.in_reset;
-      if (axi_in_reset || axi_core_in_reset) axi_started = 1;
+      axi_core_in_reset = core_sync.axi_in_reset;
+      if (axi_in_reset) axi_started = 1;
       if (axi_in_reset && !axi_was) begin
         axi_first_quiet = cycle;
         axi_abort();
@@ -466,6 +476,7 @@
     end
     if (ing_ready[0] === 1'b0 && ing_ready[1] === 1'b0) both_low_cycles++;
     for (int l = 0; l < 2; l++) ready_log[l][cycle % 4096] = (ing_ready[l] === 1'b1);
+    quiet_log[cycle % 4096] = core_in_reset;
 
     // Both lanes take a header in the first cycle after a core reset.
     if (core_left_reset && release_check)
@@ -618,10 +629,12 @@
   // Outputs are read just before an aclk edge.
   function automatic void axi_sample();
     bit void_edge;   // handshakes seen now are sampled by a reset edge and lost
-    if (aclk !== 1'b0 || !axi_started) return;
+    if (aclk !== 1'b0) return;
     if (axi_core_in_reset)
       if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
         fail($sformatf("AXI4-Lite ready output high in cycle %0d of a core reset (rst_n fell in cycle %0d)", cycle, core_fall_cycle));
+    if (ready_watch && core_in_reset) ready_in_core_reset();
+    if (!axi_started) return;
     if (axi_in_reset)
       if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
           axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
@@ -710,6 +723,31 @@
     end
   endfunction
 
+  // The aclk edge after this sample ends a clk cycle of the core reset, so no ready may
+  // be high. The cycles are counted from the last move of rst_n.
+  function automatic void ready_in_core_reset();
+    string  names;
+    bit     rose;
+    bit     early;
+    longint clk_cycle;
+    longint aclk_cycle;
+    names = "";
+    if (axi_awready !== 1'b0) names = "axi_awready";
+    if (axi_wready !== 1'b0) names = names.len() > 0 ? {names, " and axi_wready"} : "axi_wready";
+    if (axi_arready !== 1'b0) names = names.len() > 0 ? {names, " and axi_arready"} : "axi_arready";
+    if (names.len() == 0) return;
+    ready_violations++;
+    if (ready_reported) return;
+    ready_reported = 1;
+    rose = (rst_n === 1'b1);
+    early = rose ? core_rise_early : core_fall_early;
+    clk_cycle = cycle + 1 - (rose ? core_rise_cycle : core_fall_cycle);
+    aclk_cycle = early ? (clk_cycle + 1) / 2 : clk_cycle / 2;
+    fail($sformatf("%s: %s high in aclk cycle %0d after rst_n %s (aclk rising at the %s clk edge after it), which ends in clk cycle %0d, a cycle of the core reset",
+                   ready_case, names, aclk_cycle, rose ? string'("rose") : string'("fell"), early ? string'("first") : string'("second"),
+                   clk_cycle));
+  endfunction
+
   // Called at the first reset edge of aresetn: the transfer in progress is dropped.
   function automatic void axi_abort();
     if (axi_busy) begin
@@ -811,7 +849,6 @@
       errored_desc[q] = 0;
     end
     core_sync = new();
-    core_axi_sync = new();
     axi_sync = new();
     core_in_reset = 0;
     axi_in_reset = 0;
@@ -821,7 +858,9 @@
     core_releases = 0;
     axi_releases = 0;
     core_fall_cycle = -1;
+    core_fall_early = 0;
     core_rise_cycle = -1;
+    core_rise_early = 0;
     core_first_quiet = -1;
     core_out_cycle = -1;
     axi_fall_cycle = -1;
@@ -831,6 +870,10 @@
     axi_core_out_cycle = -1;
     release_check = 0;
     release_takes = 0;
+    ready_watch = 0;
+    ready_reported = 0;
+    ready_violations = 0;
+    ready_case = "";
     rst_n_phase = 0;
     aresetn_phase = 0;
     axi_busy = 0;
@@ -993,13 +1036,14 @@
     // Both resets are held low for ten cycles with the clocks running and then
     // released one after the other. The pins are low from the start, so cycle 1 of
     // each clock ends at its first edge, whatever the synchronizers held at
-    // power-up. The core outputs are checked against their reset state from clk
-    // cycle 4, the one after edge 3, and the AXI4-Lite outputs from aclk cycle 4,
-    // which begins at clk edge 5.
+    // power-up. aclk rises at that edge, so the core outputs are checked against
+    // their reset state from clk cycle 5, the one after edge 4, the AXI4-Lite readies
+    // from aclk cycle 3, which begins at clk edge 3, and the other AXI4-Lite outputs
+    // from aclk cycle 4, which begins at clk edge 5.
     task power_up(bit axi_first = 0);
-      tick(3);
+      tick(4);
       started = 1;
-      tick(7);
+      tick(6);
       if (axi_first) begin
         aresetn_next = 1'b1;
         tick(3);
@@ -3047,21 +3091,24 @@
 
     // TEST RST_CORE
     // Lane 0 takes a clean header and lane 1 a miss in one cycle, and another pair in the
-    // next. rst_n falls ten cycles after the first pair is taken, so that the first pair
-    // comes out in the last cycle before the reset takes effect and the second would come
-    // out in its first cycle. Both lanes offer headers in every cycle from the fall, and
-    // those taken before the reset takes effect are cut off. Credit returns with random
-    // ports are driven in every cycle whose edge ignores them.
-    task reset_edges(int fall_phase, int rise_phase);
+    // next. The pairs are taken at an aclk edge, and rst_n falls nine cycles later when
+    // aclk_next asks for an aclk edge next, else eight, so that the first pair comes out
+    // in the last cycle before the reset takes effect and the second would come out in
+    // its first cycle. Both lanes offer headers in every cycle from the fall, and those
+    // taken before the reset takes effect are cut off. Credit returns with random ports
+    // are driven in every cycle whose edge ignores them.
+    task reset_edges(int fall_phase, int rise_phase, bit aclk_next, int length);
       int     first [2];
       int     second [2];
       longint fall;
+      longint last;
       int     cut;
       string  what;
       what = $sformatf("rst_n falling at point %0d of cycle", fall_phase);
       stop_traffic();
       wait_idle(500);
       for (int l = 0; l < 2; l++) cpl_ready_pct[l] = 100;
+      if (aclk) tick();
       first[0] = serial_next;
       send(0, clean_addr(0));
       first[1] = serial_next;
@@ -3074,7 +3121,8 @@
       if (rec(first[1]).acc != rec(first[0]).acc || rec(second[0]).acc != rec(first[0]).acc + 1 ||
           rec(second[1]).acc != rec(first[0]).acc + 1)
         fail("bench: the two pairs of headers before the core reset were not taken in consecutive cycles");
-      fall = rec(first[0]).acc + LATENCY_FREE - 2;
+      last = rec(first[0]).acc + LATENCY_FREE;
+      fall = aclk_next ? last - 3 : last - 4;
       while (cycle < fall) tick();
       for (int l = 0; l < 2; l++) begin
         clean_pool(l, 16);
@@ -3083,7 +3131,7 @@
       release_takes = 0;
       crd_noise_in_reset = 1;
       fork
-        core_reset(6, fall_phase, rise_phase);
+        core_reset(length, fall_phase, rise_phase);
         begin
           while (!axi_core_in_reset) tick();
           cfg_write(REG_PORT_ID, $urandom, 4'hf, 0);
@@ -3091,31 +3139,35 @@
       join_any
       crd_noise_in_reset = 0;
       tick();
-      what = {what, $sformatf(" %0d", core_fall_cycle)};
+      what = {what, $sformatf(" %0d, aclk rising at the %0s clk edge after it", core_fall_cycle,
+                                aclk_next ? string'("first") : string'("second"))};
 
-      if (core_fall_cycle != fall) fail($sformatf("bench: %s, planned for cycle %0d", what, fall));
+      if (core_fall_cycle != fall || core_fall_early != aclk_next)
+        fail($sformatf("bench: %s, planned for cycle %0d", what, fall));
       for (int l = 0; l < 2; l++) begin
         rec_t r;
         r = rec(first[l]);
-        if (l == 0 && (r.state != ST_DESC || r.res != fall + 2))
+        if (l == 0 && (r.state != ST_DESC || r.res != last))
           fail($sformatf("%s: header %0d presented in cycle %0d (state %0d), expected %0d, the last cycle before the reset takes effect",
-                         what, first[l], r.res, r.state, fall + 2));
-        if (l == 1 && (r.state != ST_CPL || r.cpl_first != fall + 2))
+                         what, first[l], r.res, r.state, last));
+        if (l == 1 && (r.state != ST_CPL || r.cpl_first != last))
           fail($sformatf("%s: completion of header %0d offered in cycle %0d (state %0d), expected %0d, the last cycle before the reset takes effect",
-                         what, first[l], r.cpl_first, r.state, fall + 2));
+                         what, first[l], r.cpl_first, r.state, last));
         if (rec(second[l]).state != ST_FLUSHED)
           fail($sformatf("%s: header %0d, due in cycle %0d, left (state %0d) though the reset takes effect then",
-                         what, second[l], fall + 3, rec(second[l]).state));
-        for (longint c = fall; c <= fall + 2; c++)
+                         what, second[l], last + 1, rec(second[l]).state));
+        for (longint c = fall; c <= last; c++)
           if (!ready_log[l][c % 4096]) fail($sformatf("%s: ing%0d_ready low in cycle %0d, before the reset takes effect", what, l, c));
       end
       cut = 0;
       for (int serial = second[1] + 1; serial < serial_next; serial++)
-        if (sb.recs.exists(serial) && rec(serial).acc <= fall + 3) begin
+        if (sb.recs.exists(serial) && rec(serial).acc <= last + 1) begin
           cut++;
           if (rec(serial).state != ST_FLUSHED) fail($sformatf("%s: header %0d taken in cycle %0d was not cut off", what, serial, rec(serial).acc));
         end
-      if (cut != 6) fail($sformatf("%s: %0d headers taken in the three cycles before the reset takes effect, expected 6", what, cut));
+      if (cut != 2 * (last + 1 - fall))
+        fail($sformatf("%s: %0d headers taken in the %0d cycles before the reset takes effect, expected %0d", what, cut,
+                       last + 1 - fall, 2 * (last + 1 - fall)));
       if (release_takes != 2)
         fail($sformatf("%s: %0d of the two offered headers taken in the first cycle after the reset", what, release_takes));
       axi_wait();
@@ -3165,9 +3217,10 @@
 
       // the last cycles before a reset and the first after it, the pin moving at each
       // point of a cycle
-      reset_edges(0, 1);
-      reset_edges(1, 2);
-      reset_edges(2, 0);
+      reset_edges(0, 1, 1, 6);
+      reset_edges(1, 2, 0, 6);
+      reset_edges(2, 0, 1, 7);
+      reset_edges(2, 1, 0, 7);
       for (int l = 0; l < 2; l++) begin
         error_pool(l, 100, 85);
         gen_left[l] = -1;
@@ -5169,6 +5222,186 @@
       credits_axi_reset();
     endtask
 
+    // TEST RST_CORE_AXI
+    // One transfer is offered on the AXI4-Lite port just after an aclk edge, and rst_n
+    // falls a given number of clk cycles before or after the offer. Over the sweep the
+    // fall meets the transfer at every clk offset, from before it could be taken to after
+    // it is answered, with aclk rising at the first clk edge after the fall for odd
+    // offsets and at the second for even ones. The lanes are idle. No ready may be high in
+    // an aclk cycle that ends in a clk cycle of the core reset, so no transfer is taken
+    // there. A transfer taken before the reset keeps its usual answer when that is on the
+    // pins before the core shows its reset state, and is otherwise answered with SLVERR
+    // once the core is out of reset. One still waiting is taken in aclk cycle 4 after
+    // the rise, and so is the missing half of a write whose address or data alone was
+    // taken before the reset.
+    localparam int HOLD_SEG          = 501;
+    localparam int HOLD_OFFSET_FIRST = -12;
+    localparam int HOLD_OFFSET_LAST  = 16;
+
+    int hold_outcomes [6][3];   // by kind: answered before the reset, SLVERR after it, taken after it
+    int hold_halves [6];        // writes with one channel taken before the reset and one after it
+
+    // Kind 0 reads PORT_ID, 1 writes it, 2 reads SEG[HOLD_SEG] and 3 writes it. Kind 4
+    // writes PORT_ID with the data two aclk cycles after the address, and 5 with the
+    // address two aclk cycles after the data.
+    task core_axi_step(int kind, int offset);
+      bit          write;
+      bit          table_access;
+      bit          waiting;
+      bit [15:0]   addr;
+      bit [31:0]   previous;
+      bit [31:0]   value;
+      bit [31:0]   want;
+      bit [31:0]   data;
+      bit [1:0]    resp;
+      bit [1:0]    answer;
+      bit [31:0]   answer_data;
+      int          point;
+      int          outcome;
+      longint      start;
+      longint      offer;
+      longint      last_offer;
+      longint      taken;
+      longint      shown;
+      longint      quiet;
+      longint      last_quiet;
+      axi_req_t    req;
+      axi_change_t none;
+      string       what;
+
+      write = (kind % 2 == 1 || kind >= 4);
+      table_access = (kind == 2 || kind == 3);
+      addr = table_access ? REG_SEG + 16'(4 * HOLD_SEG) : REG_PORT_ID;
+      previous = table_access ? $urandom : 32'(12'($urandom) | 12'h001);
+      value = table_access ? ~previous : {20'h0, ~previous[11:0]};
+      cfg_write(addr, previous);
+      point = ((offset % 3) + 3) % 3;
+
+      // offer at an aclk edge
+      tick(4);
+      if (!aclk) tick();
+      start = cycle;
+      offer = cycle - HOLD_OFFSET_FIRST;
+      what = $sformatf("rst_core_axi, %s of %s%s offered in cycle %0d, rst_n falling at point %0d of cycle %0d",
+                       write ? string'("write") : string'("read"), table_access ? $sformatf("SEG[%0d]", HOLD_SEG) : string'("PORT_ID"),
+                       kind == 4 ? string'(", address first,") : kind == 5 ? string'(", data first,") : string'(""),
+                       offer, point, offer + offset);
+      req = '{default: 0};
+      req.write = write;
+      req.read = !write;
+      req.waddr = addr;
+      req.wdata = value;
+      req.wstrb = 4'hf;
+      req.raddr = addr;
+      if (kind == 4) req.w_wait = 2;
+      if (kind == 5) req.aw_wait = 2;
+      last_offer = offer + 2 * (req.w_wait + req.aw_wait);
+      none = '{default: 0};
+      ready_case = what;
+      ready_reported = 0;
+      ready_watch = 1;
+      fork
+        begin
+          while (cycle < offer) tick();
+          axi_begin(req, none);
+          axi_wait();
+        end
+        begin
+          while (cycle < offer + offset) tick();
+          core_reset(table_access ? 9 : 8, point, (point + 1) % 3);
+        end
+      join
+      ready_watch = 0;
+      if (core_fall_cycle != offer + offset || core_fall_early != (offset % 2 != 0))
+        fail($sformatf("bench: %s, rst_n fell in cycle %0d", what, core_fall_cycle));
+      if (axi_cut) begin
+        fail($sformatf("%s: not answered", what));
+        return;
+      end
+
+      // the transfer against the core reset
+      quiet = core_first_quiet;
+      last_quiet = core_out_cycle - 1;
+      taken = write ? axi_recv_cycle : axi_ar_cycle;
+      shown = (write ? axi_done_cycle : axi_rdone_cycle) - 1;
+      answer = write ? axi_b_resp : axi_r_resp;
+      answer_data = axi_r_data;
+      waiting = (last_offer < axi_core_out_cycle);
+      outcome = (taken - 1 > last_quiet) ? 2 : (shown < quiet) ? 0 : 1;
+      if (taken - 1 >= quiet && taken - 1 <= last_quiet)
+        fail($sformatf("%s: taken at edge %0d, the end of cycle %0d of the core reset (cycles %0d to %0d)", what, taken, taken - 1,
+                       quiet, last_quiet));
+      else if (outcome == 1) begin
+        if (answer != RESP_SLVERR)
+          fail($sformatf("%s: taken at edge %0d, before the core reset (cycles %0d to %0d), and answered %b from cycle %0d, expected SLVERR",
+                         what, taken, quiet, last_quiet, answer, shown));
+        if (shown <= last_quiet)
+          fail($sformatf("%s: answered from cycle %0d, in the core reset (cycles %0d to %0d)", what, shown, quiet, last_quiet));
+      end else begin
+        if (answer != RESP_OKAY)
+          fail($sformatf("%s: taken at edge %0d and answered %b from cycle %0d, outside the core reset (cycles %0d to %0d), expected OKAY",
+                         what, taken, answer, shown, quiet, last_quiet));
+        want = (outcome == 0 || table_access) ? previous : 32'h0;
+        if (!write && answer == RESP_OKAY && answer_data != want)
+          fail($sformatf("%s: read %h from cycle %0d, expected %h (core reset in cycles %0d to %0d)", what, answer_data, shown, want,
+                         quiet, last_quiet));
+        if (outcome == 2 && waiting && (write ? taken != axi_core_out_cycle + 2 :
+                                                 taken != axi_core_out_cycle + 2 && taken != axi_core_out_cycle + 4))
+          fail($sformatf("%s: waiting through the reset and taken at edge %0d, expected %0d, the end of aclk cycle 4 after the rise%s",
+                         what, taken, axi_core_out_cycle + 2, write ? string'("") : $sformatf(", or %0d", axi_core_out_cycle + 4)));
+      end
+
+      // what a write left
+      if (write) begin
+        raw_read(addr, data, resp);
+        want = (outcome == 2 || (outcome == 0 && table_access)) ? value : (table_access ? previous : 32'h0);
+        if (resp != RESP_OKAY || (data != want && !(outcome == 1 && data == value)))
+          fail($sformatf("%s: reads %h (response %b) after the reset, expected %h%s", what, data, resp, want,
+                         outcome == 1 ? $sformatf(" or %h", value) : string'("")));
+        if (data == value) begin
+          sb.change_received(table_access ? CHG_SEG : CHG_PORTID, 0, table_access ? HOLD_SEG : 0, 0, 64'(value), cycle);
+          sb.change_done(cycle);
+        end
+      end
+
+      // Both lanes are idle, so outside the core reset they are ready but for a table
+      // access's lookup slot.
+      if (!table_access)
+        for (longint c = start; c < cycle; c++)
+          if (!quiet_log[c % 4096] && !(ready_log[0][c % 4096] && ready_log[1][c % 4096])) begin
+            fail($sformatf("%s: ing%0d_ready low in cycle %0d, outside the core reset (cycles %0d to %0d)", what,
+                           ready_log[0][c % 4096] ? 1 : 0, c, quiet, last_quiet));
+            break;
+          end
+
+      hold_outcomes[kind][outcome]++;
+      if (write && (axi_aw_cycle - 1 < quiet) != (axi_w_cycle - 1 < quiet)) hold_halves[kind]++;
+      $display("%s: taken at edge %0d, answered %s from cycle %0d, core reset in cycles %0d to %0d", what, taken,
+               answer == RESP_OKAY ? string'("OKAY") : answer == RESP_SLVERR ? string'("SLVERR") : $sformatf("%b", answer), shown, quiet, last_quiet);
+    endtask
+
+    task test_rst_core_axi();
+      string kind_name [6];
+      kind_name = '{"PORT_ID reads", "PORT_ID writes", "SEG reads", "SEG writes", "PORT_ID writes with the address first",
+                    "PORT_ID writes with the data first"};
+      axi_timeout = 400;
+      ready_violations = 0;
+      for (int kind = 0; kind < 6; kind++) begin
+        hold_outcomes[kind] = '{0, 0, 0};
+        hold_halves[kind] = 0;
+        for (int offset = HOLD_OFFSET_FIRST; offset <= HOLD_OFFSET_LAST; offset++) core_axi_step(kind, offset);
+      end
+      axi_timeout = 3000;
+      for (int kind = 0; kind < 6; kind++) begin
+        $display("rst_core_axi: %s answered before the reset %0d, with SLVERR after it %0d, taken after it %0d, %0d of them with one channel taken before it",
+                 kind_name[kind], hold_outcomes[kind][0], hold_outcomes[kind][1], hold_outcomes[kind][2], hold_halves[kind]);
+        if (hold_outcomes[kind][0] == 0 || hold_outcomes[kind][1] == 0 || hold_outcomes[kind][2] == 0 ||
+            (kind >= 4 && hold_halves[kind] == 0))
+          fail($sformatf("bench: rst_core_axi, %s do not meet the reset in every way", kind_name[kind]));
+      end
+      $display("rst_core_axi: %0d aclk cycles with a ready high in a clk cycle of the core reset", ready_violations);
+    endtask
+
     // TEST INTERLEAVE
     // Every window keeps address bits 51:48 at its own value and translates
     // nothing else, so the fabric address is the address. Segment entries 256
@@ -5733,6 +5966,7 @@
         "store":     run.test_store();
         "rst_queue": run.test_rst_queue();
         "rst_credit": run.test_rst_credit();
+        "rst_core_axi": run.test_rst_core_axi();
         "interleave": run.test_interleave();
         default: fail($sformatf("unknown test %s", test_list[i]));
       endcase
