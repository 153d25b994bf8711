New ports of the register bridge in the proof harnesses, and the new ID

diff -ruN a/tests/bridge_proof/bridge_proof.sv b/tests/bridge_proof/bridge_proof.sv
--- a/tests/bridge_proof/bridge_proof.sv
+++ b/tests/bridge_proof/bridge_proof.sv
@@ -24,6 +24,8 @@
   input  logic        page_sent,
   input  logic        search_busy,
   input  logic        price_busy,
+  input  logic        token_valid,
+  input  logic        input_open,
 
   input  logic        table_grant,
   input  logic [11:0] table_noise,
@@ -130,6 +132,8 @@
     .page_sent              (page_sent),
     .search_busy            (search_busy),
     .price_busy             (price_busy),
+    .token_valid            (token_valid),
+    .input_open             (input_open),
     .tbl_req                (tbl_req),
     .tbl_write              (tbl_write),
     .tbl_index              (tbl_index),
@@ -321,7 +325,7 @@
       word_error = !(word == 10'h003 || word_price);
     end else begin
       word_error = !(word <= 10'h004 || word_price);
-      if (word == 10'h000) word_data = 32'h4C5A_0001;
+      if (word == 10'h000) word_data = 32'h4C5A_0002;
       if (word == 10'h001) word_data = 32'(PRICE_LANES);
       if (word == 10'h002 || word == 10'h003 || word == 10'h004) word_data_known = 1'b0;
       if (word_price) word_data = 32'(word - 10'h100);
diff -ruN a/tests/mutant_proofs/register_bridge.sv b/tests/mutant_proofs/register_bridge.sv
--- a/tests/mutant_proofs/register_bridge.sv
+++ b/tests/mutant_proofs/register_bridge.sv
@@ -15,6 +15,8 @@
   input  logic        page_sent,
   input  logic        search_busy,
   input  logic        price_busy,
+  input  logic        token_valid,
+  input  logic        input_open,
   input  logic        tbl_ack,
   input  logic [11:0] tbl_rdata,
   output logic        differ
@@ -109,6 +111,8 @@
     .page_sent              (page_sent),
     .search_busy            (search_busy),
     .price_busy             (price_busy),
+    .token_valid            (token_valid),
+    .input_open             (input_open),
     .tbl_req                (golden[32]),
     .tbl_write              (golden[31]),
     .tbl_index              (golden[30:22]),
@@ -170,6 +174,8 @@
     .page_sent              (page_sent),
     .search_busy            (search_busy),
     .price_busy             (price_busy),
+    .token_valid            (token_valid),
+    .input_open             (input_open),
     .tbl_req                (mutant[32]),
     .tbl_write              (mutant[31]),
     .tbl_index              (mutant[30:22]),
diff -ruN a/tests/mutant_proofs/register_port.sv b/tests/mutant_proofs/register_port.sv
--- a/tests/mutant_proofs/register_port.sv
+++ b/tests/mutant_proofs/register_port.sv
@@ -14,6 +14,8 @@
   input  logic        page_sent,
   input  logic        search_busy,
   input  logic        price_busy,
+  input  logic        token_valid,
+  input  logic        input_open,
   input  logic        tbl_ack,
   input  logic [11:0] tbl_rdata,
   output logic        differ
@@ -136,6 +138,8 @@
     .page_sent              (page_sent),
     .search_busy            (search_busy),
     .price_busy             (price_busy),
+    .token_valid            (token_valid),
+    .input_open             (input_open),
     .tbl_req                (tbl_req),
     .tbl_write              (tbl_write),
     .tbl_index              (tbl_index),
