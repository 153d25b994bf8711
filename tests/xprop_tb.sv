// Control outputs and gated clocks are known after a minimum-length reset
// from an all-X start
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real APB_PERIOD = 4.0;
  localparam real RESET_LENGTH = 16.0;
  localparam int CORE_CYCLES = 200;
  localparam int APB_CYCLES = 50;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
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
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hyrrokkin_lz dut (.*);

  // Clocks and reset
  // The resets go from X to 0 at time zero, so the synchronizers see an
  // asserting edge. Data inputs stay X throughout, as an idle bus may carry
  // anything while its valid or select is low.
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    m_tok_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // Checks
  int unknowns = 0;
  int core_checked = 0;
  int apb_checked = 0;

  task automatic report_unknown(string domain, int cycle);
    unknowns++;
    if (unknowns <= 20) begin
      $error("%s cycle %0d at %0t: s_axis_tready=%b m_tok_valid=%b m_tok_last=%b m_tok_keep=%b apb_pready=%b apb_pslverr=%b",
             domain, cycle, $realtime, s_axis_tready, m_tok_valid, m_tok_last, m_tok_keep, apb_pready, apb_pslverr);
    end
  endtask

  // Each domain is sampled between its clock edges, from the first edge
  // after its reset synchronizers have released.
  initial begin
    wait (rst_n === 1'b1);
    wait (dut.u_core_rst_sync.rst === 1'b0);
    @(posedge clk);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({s_axis_tready, m_tok_valid, m_tok_last, m_tok_keep})) begin
        report_unknown("core", cycle);
      end
      core_checked++;
    end
  end

  initial begin
    wait (presetn === 1'b1 && rst_n === 1'b1);
    wait (dut.u_apb_rst_sync.rst === 1'b0 && dut.u_core_rst_pclk_sync.rst === 1'b0);
    @(posedge pclk);
    for (int cycle = 0; cycle < APB_CYCLES; cycle++) begin
      @(negedge pclk);
      if ($isunknown({apb_pready, apb_pslverr})) begin
        report_unknown("apb", cycle);
      end
      apb_checked++;
    end
  end

  // Gated clocks
  // A gate whose latch holds X passes X while the clock is high, so the
  // gated clocks are sampled a quarter period after each rising edge.
  localparam int SRAM_GATES = 13;
  localparam int UNIT_GATES = 3;
  localparam int TABLE_GATES = 343;
  int gates_checked = 0;

  logic [SRAM_GATES-1:0]  sram_clocks;
  logic [UNIT_GATES-1:0]  unit_clocks;
  logic [TABLE_GATES-1:0] table_clocks;

  assign sram_clocks = {dut.u_history.g_bank[0].u_bank.gated_clk, dut.u_history.g_bank[1].u_bank.gated_clk,
                        dut.u_history.g_bank[2].u_bank.gated_clk, dut.u_history.g_bank[3].u_bank.gated_clk,
                        dut.u_hash_head.u_head.gated_clk,
                        dut.u_tree_walker.g_node[0].u_node.gated_clk, dut.u_tree_walker.g_node[1].u_node.gated_clk,
                        dut.u_tree_walker.g_node[2].u_node.gated_clk, dut.u_tree_walker.g_node[3].u_node.gated_clk,
                        dut.u_match_collect.u_list0.gated_clk, dut.u_match_collect.u_list1.gated_clk,
                        dut.u_price_engine.u_choice0.gated_clk, dut.u_price_engine.u_choice1.gated_clk};
  assign unit_clocks = {dut.u_price_engine.engine_clk, dut.u_price_engine.window_clk, dut.u_trace.trace_clk};

  for (genvar i = 0; i < TABLE_GATES; i++) begin : g_table
    assign table_clocks[i] = dut.u_price_tables.g_entry[i].entry_clk;
  end

  initial begin
    wait (rst_n === 1'b1);
    wait (dut.u_core_rst_sync.rst === 1'b0);
    @(posedge clk);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(posedge clk);
      #(CORE_PERIOD / 4.0);
      if ($isunknown({sram_clocks, unit_clocks, table_clocks})) begin
        unknowns++;
        if (unknowns <= 20) begin
          $error("core cycle %0d at %0t: gated clocks unknown, SRAM %b, units %b, any table entry %b",
                 cycle, $realtime, sram_clocks, unit_clocks, $isunknown(table_clocks));
        end
      end
      gates_checked++;
    end
  end

  // End of run
  // A synchronizer that never releases leaves its domain unchecked, which
  // fails the run as well.
  initial begin
    #(RESET_LENGTH + 20.0 + CORE_CYCLES * CORE_PERIOD + APB_CYCLES * APB_PERIOD);
    $display("core cycles checked %0d of %0d, gated clocks %0d of %0d, APB cycles checked %0d of %0d, unknown samples %0d",
             core_checked, CORE_CYCLES, gates_checked, CORE_CYCLES, apb_checked, APB_CYCLES, unknowns);
    if (unknowns > 0 || core_checked != CORE_CYCLES || gates_checked != CORE_CYCLES || apb_checked != APB_CYCLES) begin
      $error("FAIL xprop_sim: %0d unknown samples", unknowns);
    end else begin
      $display("PASS xprop_sim: control outputs and gated clocks known from the first edge after reset");
    end
    $finish;
  end

endmodule
