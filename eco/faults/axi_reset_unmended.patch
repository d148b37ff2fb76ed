--- a/rtl/pbr_cfg_axil.sv
+++ b/rtl/pbr_cfg_axil.sv
@@ -2,8 +2,7 @@
 module pbr_cfg_axil (
   input  logic        aclk,
   input  logic        arst,              // aresetn, synchronized
-  input  logic        core_rst,          // the core reset, which changes at aclk edges
-  input  logic        core_rst_req,      // rst_n from its synchronizer, ahead of core_rst
+  input  logic        core_rst,          // rst_n, synchronized into aclk
   input  logic        scan_en,
 
   input  logic        axi_awvalid,
@@ -76,9 +75,7 @@
   logic read_start;
   logic quiet;
 
-  // The readies fall with core_rst_req, at the aclk edge at which core_rst rises, so that
-  // the slave takes nothing in an aclk cycle that ends in a cycle of the core reset.
-  assign run = !arst && !core_rst_req && !core_rst;
+  assign run = !arst && !core_rst;
   assign aw_take = axi_awvalid && axi_awready;
   assign w_take = axi_wvalid && axi_wready;
   assign ar_take = axi_arvalid && axi_arready;
--- a/rtl/pbr_decoder.sv
+++ b/rtl/pbr_decoder.sv
@@ -71,16 +71,11 @@
 );
 
   // RESET SYNCHRONIZERS
-  // rst_n has one synchronizer, on clk. The core reset is its output taken again at an
-  // aclk edge, so that the core and the AXI4-Lite slave see one reset, which starts and
-  // ends at an aclk edge. The slave's readies already fall with the synchronizer's
-  // output, one aclk cycle ahead of the core reset, so that no transfer is taken in a
-  // cycle in which the core is in reset.
   logic core_rst_n;
+  logic core_rst_n_axi;
   logic axi_rst_n;
-  logic rst_req;
-  logic rst_entry;
   logic rst;
+  logic core_rst_axi;
   logic arst;
 
   pbr_sync #(.RESET_SYNC(1)) u_sync_rst (
@@ -91,6 +86,14 @@
     .q           (core_rst_n)
   );
 
+  pbr_sync #(.RESET_SYNC(1)) u_sync_rst_axi (
+    .clk         (aclk),
+    .d           (1'b1),
+    .rst_n_async (rst_n),
+    .test_mode   (test_mode),
+    .q           (core_rst_n_axi)
+  );
+
   pbr_sync #(.RESET_SYNC(1)) u_sync_arst (
     .clk         (aclk),
     .d           (1'b1),
@@ -99,14 +102,8 @@
     .q           (axi_rst_n)
   );
 
-  assign rst_req = !core_rst_n;
-
-  always_ff @(posedge aclk) begin
-    rst_entry <= rst_req;
-  end
-
-  // In test mode the pin drives the reset directly, as in the synchronizer.
-  assign rst = test_mode ? rst_req : rst_entry;
+  assign rst = !core_rst_n;
+  assign core_rst_axi = !core_rst_n_axi;
   assign arst = !axi_rst_n;
 
   // LANE SIGNALS
@@ -368,8 +365,7 @@
   pbr_cfg_axil u_cfg_axil (
     .aclk        (aclk),
     .arst        (arst),
-    .core_rst    (rst),
-    .core_rst_req (rst_req),
+    .core_rst    (core_rst_axi),
     .scan_en     (scan_en),
     .axi_awvalid (axi_awvalid),
     .axi_awready (axi_awready),
