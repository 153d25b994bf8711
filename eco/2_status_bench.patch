Bench for the status bits and ID revision 2, with a directed status run

diff -ruN a/tb/hyrrokkin_lz_tb.sv b/tb/hyrrokkin_lz_tb.sv
--- a/tb/hyrrokkin_lz_tb.sv
+++ b/tb/hyrrokkin_lz_tb.sv
@@ -9,7 +9,7 @@
   localparam realtime PCLK_PHASE = 1.373;
   localparam realtime RESET_MIN = 16.0;
   localparam int APB_TIMEOUT = 20000;
-  localparam logic [31:0] ID_VALUE = 32'h4C5A_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4C5A_0002;
   localparam int PRICE_ENTRIES = 343;
 
   // Clocks
@@ -146,6 +146,7 @@
   int      stall_left = 0;
   bit      ready_hold_low = 1'b0;
   bit      dma_hold = 1'b0;
+  bit      dma_pause = 1'b0;
 
   longint  cycle = 0;
   longint  watchdog_cycles = 64'd3_000_000;
@@ -270,7 +271,7 @@
         beat_index = 0;
         start_page(driving);
       end
-      if (page_open && !rng.percent(valid_gap_percent)) begin
+      if (page_open && !dma_pause && !rng.percent(valid_gap_percent)) begin
         s_axis_tvalid = 1'b1;
         s_axis_tdata = driving.beat_data[beat_index];
         s_axis_tkeep = driving.beat_keep[beat_index];
@@ -396,6 +397,44 @@
     presetn_edges = presetn ? 0 : presetn_edges + 1;
   end
 
+  // Port watch for STATUS bits 1 and 2
+  // The watch opens when psel rises and closes at the edge that ends the
+  // access, and the core cycle that serves a read lies between the two. A bit
+  // is checked exactly only where its port held one value over that span, and
+  // either value is taken where the port moved.
+  logic [2:1] watch_first = '0;
+  bit   [2:1] watch_moved = '0;
+  bit   [2:1] watch_held = '0;
+
+  always @(posedge apb_psel) begin
+    watch_first = {s_axis_tready, m_tok_valid};
+    watch_moved = '0;
+  end
+
+  // Edge events, since a plain sensitivity list can be taken as combinational
+  always @(posedge m_tok_valid or negedge m_tok_valid) watch_moved[1] = 1'b1;
+  always @(posedge s_axis_tready or negedge s_axis_tready) watch_moved[2] = 1'b1;
+
+  always @(posedge pclk)
+    if (apb_psel && apb_penable && apb_pready === 1'b1) watch_held = ~watch_moved;
+
+  function automatic bit status_fits(logic [31:0] data, logic busy);
+    if (data[31:3] !== '0 || data[0] !== busy) return 0;
+    for (int b = 1; b <= 2; b++)
+      if (watch_held[b] && data[b] !== watch_first[b]) return 0;
+    return 1;
+  endfunction
+
+  function automatic string held_text(bit held);
+    if (held) return "held";
+    return "moved";
+  endfunction
+
+  function automatic string watch_text();
+    return $sformatf("m_tok_valid %b %s, s_axis_tready %b %s", watch_first[1], held_text(watch_held[1]),
+                     watch_first[2], held_text(watch_held[2]));
+  endfunction
+
   // APB master
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit slverr, output int edges, output bit aborted);
@@ -553,7 +592,9 @@
   task automatic check_idle_registers(input string where);
     logic [31:0] data;
     read_after_reset(12'h008, data);
-    if (data !== 32'h0) fail($sformatf("%s: STATUS %h, expected 0 when idle", where, data));
+    if (data !== 32'h4) fail($sformatf("%s: STATUS %h, expected 4 when idle (%s)", where, data, watch_text()));
+    if (watch_held !== 2'b11 || watch_first !== 2'b10)
+      fail($sformatf("%s: ports not idle through the STATUS read (%s)", where, watch_text()));
     expect_read(12'h010, pages_since_reset, {where, ": PAGES"});
     expect_read(12'h00C, {30'h0, error_expect}, {where, ": ERROR"});
   endtask
@@ -562,7 +603,8 @@
     logic [31:0] data;
     bit slverr;
     apb_read(12'h008, data, slverr);
-    if (slverr || data !== 32'h1) fail($sformatf("%s: STATUS %h pslverr %b, expected busy", where, data, slverr));
+    if (slverr || !status_fits(data, 1'b1))
+      fail($sformatf("%s: STATUS %h pslverr %b, expected busy (%s)", where, data, slverr, watch_text()));
   endtask
 
   // Throughput workload
@@ -1234,6 +1276,77 @@
     end
   endtask
 
+  // STATUS bits 1 and 2 in states that hold both ports through a read
+  function automatic logic [2:1] port_state();
+    return {s_axis_tready, m_tok_valid};
+  endfunction
+
+  task automatic await_ports(input logic [2:1] state, input int limit, input string what);
+    for (int count = 0; port_state() !== state; count++) begin
+      if (count == limit)
+        fail($sformatf("status: %s not reached within %0d cycles, m_tok_valid %b s_axis_tready %b",
+                       what, limit, m_tok_valid, s_axis_tready));
+      @(posedge clk);
+    end
+  endtask
+
+  // The ports are looked at before and after the read as well as through it,
+  // so a setup that misses its state fails here and not in the compare.
+  task automatic status_in_state(input logic [31:0] value, input string state);
+    logic [31:0] data;
+    bit slverr;
+    if (port_state() !== value[2:1])
+      fail($sformatf("status: %s: not reached before the read, m_tok_valid %b s_axis_tready %b",
+                     state, m_tok_valid, s_axis_tready));
+    apb_read(12'h008, data, slverr);
+    if (watch_held !== 2'b11 || watch_first !== value[2:1] || port_state() !== value[2:1])
+      fail($sformatf("status: %s: ports did not hold through the read (%s), after it m_tok_valid %b s_axis_tready %b",
+                     state, watch_text(), m_tok_valid, s_axis_tready));
+    if (slverr || data !== value)
+      fail($sformatf("status: %s: STATUS %h pslverr %b, expected %h", state, data, slverr, value));
+    $display("status: %s: STATUS %h", state, data);
+  endtask
+
+  task automatic run_status();
+    bytes_t text;
+    watchdog_cycles = 1_000_000;
+    text = text_page();
+
+    expect_read(12'h000, ID_VALUE, "ID");
+    status_in_state(32'h4, "idle");
+
+    // Input open within a page, with the DMA paused after beat 100
+    enqueue_bytes("paused in load", text);
+    while (!(page_open && beat_index >= 100)) @(posedge clk);
+    dma_pause = 1;
+    wait_cycles(4);
+    if (s_axis_tvalid !== 1'b0 || !page_open) fail("status: the page load did not pause");
+    status_in_state(32'h5, "page load paused");
+
+    // Input closed while the walker searches, first with no beat out and then
+    // with one held by m_tok_ready low
+    ready_hold_low = 1;
+    dma_pause = 0;
+    while (page_open) @(posedge clk);
+    await_ports(2'b00, 4, "input closed after the last beat");
+    status_in_state(32'h1, "page searched, no beat out");
+    await_ports(2'b01, 20000, "beat held while the page is searched");
+    wait_cycles(8);
+    status_in_state(32'h3, "beat held, page searched");
+    ready_hold_low = 0;
+    drain("status full page");
+
+    // Beat held with the input open again, after a short page's search
+    ready_hold_low = 1;
+    enqueue_bytes("held after search", slice_bytes(text, 0, 200));
+    await_ports(2'b11, 20000, "beat held after the search");
+    wait_cycles(8);
+    status_in_state(32'h7, "beat held, input open");
+    ready_hold_low = 0;
+    drain("status");
+    check_idle_registers("status");
+  endtask
+
   // Register port at any clock ratio, with resets cut into accesses
   localparam int ACCESS_CORE_CYCLES = 1500;
   localparam int PCLK_RESTART_EDGES = 8;
@@ -1449,7 +1562,7 @@
     case (address[11:2])
       10'h000: options.push_back(ID_VALUE);
       10'h001: options.push_back(param_value);
-      10'h002: options.push_back(32'h0);
+      10'h002: for (int value = 0; value < 8; value += 2) options.push_back(32'(value));
       10'h003: begin
         options.push_back({30'h0, error_expect});
         foreach (error_maybe[i]) options.push_back({30'h0, error_maybe[i]});
@@ -1464,6 +1577,14 @@
     return options;
   endfunction
 
+  // The block is idle whenever the run reads STATUS.
+  function automatic words_t status_options();
+    words_t options;
+    for (int value = 0; value < 8; value += 2)
+      if (status_fits(32'(value), 1'b0)) options.push_back(32'(value));
+    return options;
+  endfunction
+
   function automatic string options_text(words_t options);
     string text = "";
     foreach (options[i]) text = {text, (i > 0) ? " or " : "", $sformatf("%h", options[i])};
@@ -1692,6 +1813,7 @@
       return;
     end
     if (!write) begin
+      if (address[11:2] == 10'h002) options = status_options();
       foreach (options[i]) if (rdata === options[i]) matched = 1;
       if (!matched)
         fail($sformatf("%s read %h, expected %s (%s)", what, rdata, options_text(options), ratio_context()));
@@ -2004,7 +2126,7 @@
     int seed;
     seed = 1;
     if (!$value$plusargs("test=%s", test_name)) begin
-      $display("usage: +test=workload|random|edges|backpressure|matches|apb|reset_core|reset_apb|clock_ratio [+seed=N]");
+      $display("usage: +test=workload|random|edges|backpressure|matches|apb|reset_core|reset_apb|clock_ratio|status [+seed=N]");
       fail("no +test given");
     end
     void'($value$plusargs("seed=%d", seed));
@@ -2037,6 +2159,7 @@
         ratio_start = 1'b1;
         wait (ratio_done);
       end
+      "status":       run_status();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
