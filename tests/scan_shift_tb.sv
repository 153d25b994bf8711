// Shift a random pattern through every scan chain of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;

  logic         scan_clk;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  m_tok_data;
  logic [1:0]   m_tok_keep;
  logic         m_tok_last;
  logic         m_tok_valid;
  logic         m_tok_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // One scan clock on both clock ports and the resets released. scan_mode
  // holds the reset synchronizers released.
  hyrrokkin_lz dut (
    .clk           (scan_clk),
    .rst_n         (1'b1),
    .pclk          (scan_clk),
    .presetn       (1'b1),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_tok_data    (m_tok_data),
    .m_tok_keep    (m_tok_keep),
    .m_tok_last    (m_tok_last),
    .m_tok_valid   (m_tok_valid),
    .m_tok_ready   (m_tok_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    scan_clk = 1'b0;
    forever #(PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Chain latencies and polarities come from the layout database
  int latency [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "FAIL scan_shift: +chains=%0d given, the design has %0d", chains, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), latency[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), value)
          || latency[chain] < 1) begin
        $fatal(1, "FAIL scan_shift: no latency or polarity for chain %0d", chain);
      end
      inverted[chain] = value[0];
      longest = (latency[chain] > longest) ? latency[chain] : longest;
    end
  end

  // Shift
  // The pattern is driven while the clock is low. Before each new bit the
  // outputs are compared with the bit that entered each chain its latency
  // ago, so the start state, X included, is flushed before any compare.
  logic [CHAINS-1:0] history [$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  initial begin
    #1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain]) begin
          logic expected;
          expected = history[cycle - latency[chain]][chain] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      scan_in = CHAINS'($urandom);
      history.push_back(scan_in);

      // The functional inputs change in every cycle, and the flops fed by the
      // bridge's crossings see new data as the chains move, so the chains
      // only shift their pattern if no flop takes its D input while scan_en
      // is high. The shift constraints rely on that for the crossings.
      s_axis_tdata = {8{$urandom}};
      s_axis_tkeep = $urandom;
      {s_axis_tlast, s_axis_tvalid, m_tok_ready, apb_psel, apb_penable, apb_pwrite} = 6'($urandom);
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      @(negedge scan_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: latency %0d, inverted %0d, %0d bits compared, %0d mismatches",
               chain, latency[chain], inverted[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < PATTERN_BITS) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("FAIL scan_shift: %0d chains", failures);
    end else begin
      $display("PASS scan_shift: %0d chains shift their pattern", CHAINS);
    end
    $finish;
  end

endmodule
