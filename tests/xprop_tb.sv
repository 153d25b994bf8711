// The stream ports stay low through reset, from an all-X start and again with
// clk stopped, and control outputs and gated clocks are known after reset
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 4.0;
  localparam real RESET_LENGTH = 16.0;
  localparam int CORE_CYCLES = 200;
  localparam int APB_CYCLES = 50;
  localparam int RESET_SAMPLES = 2 * $rtoi(RESET_LENGTH / CORE_PERIOD) + 1;
  localparam real SECOND_RESET_START = RESET_LENGTH + 20.0 + CORE_CYCLES * CORE_PERIOD + APB_CYCLES * APB_PERIOD;
  localparam real CLOCK_STOP = 4.0;
  localparam int SECOND_RESET_SAMPLES = 5;
  localparam int READY_CYCLES = 8;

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
  logic clk_enable = 1'b1;

  initial begin
    clk = 1'b0;
    forever begin
      wait (clk_enable);
      #(CORE_PERIOD / 2.0) clk = 1'b1;
      #(CORE_PERIOD / 2.0) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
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

  // Stream ports in reset
  // We sample 10 ps after rst_n falls, ahead of the first clk edge, and then
  // 10 ps after every clk edge until the core synchronizer releases. The core
  // changes only at those events, which leaves no part of the reset unseen.
  int reset_samples = 0;
  int reset_errors = 0;

  task automatic check_ports_low(string phase, int cycle, ref int samples, ref int errors);
    if (s_axis_tready !== 1'b0 || m_tok_valid !== 1'b0) begin
      errors++;
      if (errors <= 20) begin
        $error("%s cycle %0d at %0t: s_axis_tready=%b m_tok_valid=%b, both must be 0 until the core reset releases",
               phase, cycle, $realtime, s_axis_tready, m_tok_valid);
      end
    end
    samples++;
  endtask

  initial begin
    int cycle;
    cycle = 0;
    wait (rst_n === 1'b0);
    #0.01;
    check_ports_low("reset", cycle, reset_samples, reset_errors);
    forever begin
      @(clk);
      if (clk === 1'b1) begin
        cycle++;
      end
      #0.01;
      if (rst_n === 1'b1 && dut.u_core_rst_sync.rst === 1'b0) begin
        break;
      end
      check_ports_low("reset", cycle, reset_samples, reset_errors);
    end
  end

  // Second reset with clk stopped
  // The first reset starts from X, which hides a port that is still 1 when
  // rst_n falls. Once the other checks are done, we assert rst_n again while
  // the idle page input holds s_axis_tready at 1 and clk is stopped low, so
  // only an asynchronous path can clear the ports.
  int second_samples = 0;
  int second_errors = 0;
  logic ready_before_second = 1'b0;
  logic ready_after_second = 1'b0;

  initial begin
    int cycle;
    #(SECOND_RESET_START);
    clk_enable = 1'b0;
    #(CLOCK_STOP);

    ready_before_second = (s_axis_tready === 1'b1);
    if (!ready_before_second) begin
      $error("second reset at %0t: s_axis_tready=%b before rst_n falls, must be 1 for the second reset to check anything",
             $realtime, s_axis_tready);
    end

    // Reset with clk stopped
    cycle = 0;
    rst_n = 1'b0;
    #0.01;
    check_ports_low("second reset", cycle, second_samples, second_errors);
    #(RESET_LENGTH / 2.0);
    check_ports_low("second reset", cycle, second_samples, second_errors);
    #(RESET_LENGTH / 2.0 - 0.01);
    rst_n = 1'b1;
    #0.01;
    check_ports_low("second reset", cycle, second_samples, second_errors);

    // Restart clk until release
    #(CORE_PERIOD - 0.01);
    clk_enable = 1'b1;
    forever begin
      @(clk);
      if (clk === 1'b1) begin
        cycle++;
      end
      #0.01;
      if (dut.u_core_rst_sync.rst === 1'b0) begin
        break;
      end
      check_ports_low("second reset", cycle, second_samples, second_errors);
    end

    // Page input ready again
    for (int wait_cycle = 0; wait_cycle < READY_CYCLES; wait_cycle++) begin
      @(negedge clk);
      if (s_axis_tready === 1'b1) begin
        ready_after_second = 1'b1;
        break;
      end
    end
    if (!ready_after_second) begin
      $error("second reset at %0t: s_axis_tready=%b, not back to 1 within %0d cycles of release",
             $realtime, s_axis_tready, READY_CYCLES);
    end
  end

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
    #(SECOND_RESET_START + CLOCK_STOP + RESET_LENGTH + (READY_CYCLES + 10) * CORE_PERIOD);
    $display("reset samples checked %0d of at least %0d, not 0 %0d", reset_samples, RESET_SAMPLES, reset_errors);
    $display("second reset samples checked %0d of at least %0d, not 0 %0d, s_axis_tready 1 before %b, after %b",
             second_samples, SECOND_RESET_SAMPLES, second_errors, ready_before_second, ready_after_second);
    $display("core cycles checked %0d of %0d, gated clocks %0d of %0d, APB cycles checked %0d of %0d, unknown samples %0d",
             core_checked, CORE_CYCLES, gates_checked, CORE_CYCLES, apb_checked, APB_CYCLES, unknowns);
    if (reset_errors > 0 || reset_samples < RESET_SAMPLES || second_errors > 0 || second_samples < SECOND_RESET_SAMPLES ||
        !ready_before_second || !ready_after_second || unknowns > 0 || core_checked != CORE_CYCLES ||
        gates_checked != CORE_CYCLES || apb_checked != APB_CYCLES) begin
      $error("FAIL xprop_sim: %0d of %0d reset samples not 0, %0d of %0d second reset samples not 0, s_axis_tready %b before and %b after the second reset, %0d unknown samples",
             reset_errors, reset_samples, second_errors, second_samples, ready_before_second, ready_after_second, unknowns);
    end else begin
      $display("PASS xprop_sim: stream ports 0 in %0d reset samples and %0d samples of a second reset with clk stopped, control outputs and gated clocks known from the first edge after reset",
               reset_samples, second_samples);
    end
    $finish;
  end

endmodule
