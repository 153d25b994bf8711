Status bits for the token port and the page input, and metal revision 2 in ID

diff -ruN a/rtl/hyrrokkin_lz.sv b/rtl/hyrrokkin_lz.sv
--- a/rtl/hyrrokkin_lz.sv
+++ b/rtl/hyrrokkin_lz.sv
@@ -431,6 +431,8 @@
     .page_sent              (page_sent),
     .search_busy            (search_busy),
     .price_busy             (price_busy),
+    .token_valid            (m_tok_valid),
+    .input_open             (s_axis_tready),
     .tbl_req                (tbl_req),
     .tbl_write              (tbl_write),
     .tbl_index              (tbl_index),
diff -ruN a/rtl/lz_apb_bridge.sv b/rtl/lz_apb_bridge.sv
--- a/rtl/lz_apb_bridge.sv
+++ b/rtl/lz_apb_bridge.sv
@@ -39,6 +39,8 @@
   input  logic        page_sent,
   input  logic        search_busy,
   input  logic        price_busy,
+  input  logic        token_valid,
+  input  logic        input_open,
 
   // Price tables
   output logic        tbl_req,
@@ -145,7 +147,7 @@
     if (!held_write) begin
       if (hit_id) register_data = ID_VALUE;
       if (hit_param) register_data[3:0] = 4'(PRICE_LANES);
-      if (hit_status) register_data[0] = search_busy | price_busy;
+      if (hit_status) register_data[2:0] = {input_open, token_valid, search_busy | price_busy};
       if (hit_error) register_data[1:0] = error_flags;
       if (hit_pages) register_data = pages;
     end
diff -ruN a/rtl/lz_pkg.sv b/rtl/lz_pkg.sv
--- a/rtl/lz_pkg.sv
+++ b/rtl/lz_pkg.sv
@@ -36,6 +36,6 @@
   localparam logic [11:0] REG_ERROR = 12'h00C;
   localparam logic [11:0] REG_PAGES = 12'h010;
   localparam logic [11:0] REG_PRICE = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h4C5A_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4C5A_0002;
 
 endpackage
