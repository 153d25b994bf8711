// Self-checking top-level testbench of hyrrokkin_lz
`timescale 1ns/1ps

module hyrrokkin_lz_tb;
  import lz_model_pkg::*;
  import lz_tb_pkg::*;

  localparam realtime PCLK_PERIOD = 4.0;
  localparam realtime PCLK_PHASE = 1.373;
  localparam realtime RESET_MIN = 16.0;
  localparam int APB_TIMEOUT = 20000;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_0002;
  localparam int PRICE_ENTRIES = 343;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int clk_high_ps = 555;
  int clk_low_ps = 556;
  int pclk_half_ps = 2000;

  // Stop requests, taken at the end of the current half period
  bit      clk_stop = 1'b0;
  bit      clk_stop_high = 1'b0;
  bit      clk_halted = 1'b0;
  realtime clk_halt_time = 0.0;
  bit      pclk_stop = 1'b0;
  bit      pclk_stop_high = 1'b0;
  bit      pclk_halted = 1'b0;
  longint  pclk_rises = 0;
  longint  pclk_stopped_cycles = 0;

  task automatic hold_clk();
    clk_halted = 1'b1;
    clk_halt_time = $realtime;
    wait (!clk_stop);
    clk_halted = 1'b0;
  endtask

  task automatic hold_pclk();
    pclk_halted = 1'b1;
    wait (!pclk_stop);
    pclk_halted = 1'b0;
  endtask

  initial begin
    real period_ns;
    int period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
      clk_high_ps = period_ps / 2;
      clk_low_ps = period_ps - clk_high_ps;
    end
    #0.25;
    forever begin
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      if (clk_stop && clk_stop_high) hold_clk();
      clk = 1'b0;
      #(real'(clk_low_ps) / 1000.0);
      if (clk_stop) hold_clk();
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      pclk_rises++;
      #(real'(pclk_half_ps) / 1000.0);
      if (pclk_stop && pclk_stop_high) hold_pclk();
      pclk = 1'b0;
      #(real'(pclk_half_ps) / 1000.0);
      if (pclk_stop) hold_pclk();
    end
  end

  // Design
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_tok_data;
  logic [1:0]   m_tok_keep;
  logic         m_tok_last;
  logic         m_tok_valid;
  logic         m_tok_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  hyrrokkin_lz dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Bench state
  string   test_name = "";
  lz_model model;
  lz_prng  rng;

  page_job pending[$];
  page_job expected[$];
  page_job driving;
  bit      page_open = 1'b0;
  int      beat_index = 0;
  bit      beat_taken = 1'b0;
  int      next_page_id = 0;

  int      valid_gap_percent = 0;
  int      ready_percent = 100;
  int      stall_chance_permille = 0;
  int      stall_left = 0;
  bit      ready_hold_low = 1'b0;
  bit      dma_hold = 1'b0;
  bit      dma_pause = 1'b0;

  longint  cycle = 0;
  longint  watchdog_cycles = 64'd3_000_000;
  longint  first_accept_cycle = -1;
  longint  last_close_cycle = 0;

  int      pages_started = 0;
  int      pages_closed = 0;
  int      pages_since_reset = 0;
  int      beats_sent = 0;
  int      beats_compared = 0;
  int      tokens_compared = 0;
  int      beats_discarded = 0;
  int      pages_restarted = 0;
  int      core_resets = 0;
  int      apb_resets = 0;
  int      apb_accesses = 0;
  realtime apb_end_time = 0.0;
  logic [1:0] error_expect = 2'b00;

  logic [11:0] unmapped_addresses[$] = '{12'h014, 12'h018, 12'h100, 12'h3FC, 12'h95C, 12'h960, 12'hFFC};

  // Reporting
  function automatic string token_text(logic [31:0] token);
    if (token[31]) return $sformatf("match len %0d dist %0d", int'(token[30:18]) + 1, int'(token[12:0]));
    return $sformatf("literal %02h", token[7:0]);
  endfunction

  function automatic string beat_text(logic [63:0] data, logic [1:0] keep, logic last);
    return $sformatf("data %016h keep %b last %b (%s | %s)", data, keep, last,
                     token_text(data[31:0]), token_text(data[63:32]));
  endfunction

  function automatic string access_kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic void summary();
    $display("SUMMARY test %s: %0d clk cycles, pages %0d closed of %0d started, beats in %0d, beats compared %0d, tokens compared %0d",
             test_name, cycle, pages_closed, pages_started, beats_sent, beats_compared, tokens_compared);
    $display("SUMMARY test %s: core resets %0d, APB resets %0d, pages restarted %0d, beats discarded %0d, APB accesses %0d",
             test_name, core_resets, apb_resets, pages_restarted, beats_discarded, apb_accesses);
  endfunction

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    summary();
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Page queue
  function automatic void enqueue(page_job page);
    page.id = next_page_id++;
    pending.push_back(page);
  endfunction

  function automatic void enqueue_bytes(string name, bytes_t data);
    enqueue(page_from_bytes(name, data, rng));
  endfunction

  // Expectation of a page, from the model with the tables in force
  function automatic void start_page(page_job page);
    model.compress_page(page.bytes, page.bytes.size());
    page.expect_data = model.beat_data;
    page.expect_keep = model.beat_keep;
    page.expect_last = model.beat_last;
    page.taken_matches = model.taken_matches;
    page.depth_cap_ends = model.depth_cap_ends;
    page.depth_cap_four_writes = model.depth_cap_four_writes;
    page.equal_to_end_ends = model.equal_to_end_ends;
    page.ends_taken = model.chunks.size() > 0 && model.chunks[model.chunks.size() - 1].taken;
    page.received = 0;
    page.input_done = 0;
    page.page_ended = 0;
    if (page.expect_data.size() == 0) fail($sformatf("model gave no beat for page %0d (%s)", page.id, page.name));
    expected.push_back(page);
    pages_started++;
  endfunction

  // Page input: handshake at the edge, next beat driven at the falling edge
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run still busy after %0d cycles", cycle));
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      if (!page_open) fail("s_axis beat accepted with no page");
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
      beats_sent++;
      beat_index++;
      beat_taken = 1;

      // An oversize page ends at its 256th beat, and its search may start
      // while the rest is discarded.
      if (beat_index == driving.beat_data.size() || beat_index == 256) driving.page_ended = 1;
      if (beat_index == driving.beat_data.size()) begin
        driving.input_done = 1;
        if (driving.oversize) error_expect[0] = 1'b1;
        if (driving.keep_error) error_expect[1] = 1'b1;
        page_open = 0;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid = 1'b0;
      beat_taken = 0;
    end else if (!s_axis_tvalid || beat_taken) begin
      beat_taken = 0;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {8{rng.next()}};
      s_axis_tkeep = rng.next();
      s_axis_tlast = rng.next() % 2;
      if (!page_open && pending.size() > 0 && !dma_hold) begin
        driving = pending.pop_front();
        page_open = 1;
        beat_index = 0;
        start_page(driving);
      end
      if (page_open && !dma_pause && !rng.percent(valid_gap_percent)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = driving.beat_data[beat_index];
        s_axis_tkeep = driving.beat_keep[beat_index];
        s_axis_tlast = driving.beat_last[beat_index];
      end
    end
  end

  // Token receiver
  always @(negedge clk) begin
    if (ready_hold_low) begin
      m_tok_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_tok_ready = 1'b0;
    end else if (stall_chance_permille > 0 && rng.below(1000) < stall_chance_permille) begin
      stall_left = rng.between(20, 300);
      m_tok_ready = 1'b0;
    end else begin
      m_tok_ready = rng.percent(ready_percent);
    end
  end

  // Token checker
  bit          stalled_beat = 1'b0;
  logic [63:0] stalled_data;
  logic [1:0]  stalled_keep;
  logic        stalled_last;
  int          release_edges = 2;

  function automatic void compare_beat();
    page_job page = expected[0];
    int beat = page.received;
    if (m_tok_data !== page.expect_data[beat] || m_tok_keep !== page.expect_keep[beat] ||
        m_tok_last !== page.expect_last[beat])
      fail($sformatf("page %0d (%s, %0d bytes) beat %0d of %0d: expected %s, got %s",
                     page.id, page.name, page.bytes.size(), beat, page.expect_data.size(),
                     beat_text(page.expect_data[beat], page.expect_keep[beat], page.expect_last[beat]),
                     beat_text(m_tok_data, m_tok_keep, m_tok_last)));
    page.received++;
    beats_compared++;
    tokens_compared += int'(m_tok_keep[0]) + int'(m_tok_keep[1]);
    if (m_tok_last) begin
      void'(expected.pop_front());
      pages_closed++;
      pages_since_reset++;
      last_close_cycle = cycle;
    end
  endfunction

  bit outputs_defined = 1'b0;

  always @(posedge clk) begin
    if (outputs_defined && $isunknown({m_tok_data, m_tok_keep, m_tok_last, m_tok_valid, s_axis_tready}))
      fail($sformatf("unknown core output after reset: m_tok_data %h keep %b last %b valid %b s_axis_tready %b",
                     m_tok_data, m_tok_keep, m_tok_last, m_tok_valid, s_axis_tready));
    if (!rst_n || release_edges < 2) begin
      // Both ports are low from the fall of rst_n until the synchronizer
      // releases the core, two edges after rst_n rises, whatever clk did.
      if (m_tok_valid !== 1'b0 || s_axis_tready !== 1'b0)
        fail($sformatf("core in reset (edge %0d after rst_n rose): m_tok_valid %b s_axis_tready %b, both must be low",
                       release_edges, m_tok_valid, s_axis_tready));
      stalled_beat = 0;
    end else begin
      if (m_tok_valid !== 1'b0 && m_tok_valid !== 1'b1) fail("m_tok_valid is unknown");
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) fail("s_axis_tready is unknown");
      if (stalled_beat && (m_tok_valid !== 1'b1 || m_tok_data !== stalled_data || m_tok_keep !== stalled_keep ||
                           m_tok_last !== stalled_last))
        fail($sformatf("m_tok beat changed before it was accepted: had %s, now valid %b %s",
                       beat_text(stalled_data, stalled_keep, stalled_last), m_tok_valid,
                       beat_text(m_tok_data, m_tok_keep, m_tok_last)));
      stalled_beat = 0;
      if (m_tok_valid && expected.size() == 0) begin
        fail($sformatf("m_tok_valid high with no page expected: %s", beat_text(m_tok_data, m_tok_keep, m_tok_last)));
      end else if (m_tok_valid) begin
        if (!expected[0].page_ended)
          fail($sformatf("token beat of page %0d (%s) before its last input beat was accepted",
                         expected[0].id, expected[0].name));
        if (m_tok_ready) begin
          compare_beat();
        end else begin
          stalled_beat = 1;
          stalled_data = m_tok_data;
          stalled_keep = m_tok_keep;
          stalled_last = m_tok_last;
        end
      end
    end
    release_edges = rst_n ? release_edges + 1 : 0;
  end

  // rst_n is asserted asynchronously, so the ports drop with it, also
  // between clk edges and with clk stopped. A reset that sees no clk edge
  // still opens the release window and ends a stalled beat.
  always @(negedge rst_n) begin
    release_edges = 0;
    stalled_beat = 0;
    #0.01;
    if (m_tok_valid !== 1'b0 || s_axis_tready !== 1'b0)
      fail($sformatf("rst_n fell: m_tok_valid %b s_axis_tready %b 10 ps later, both must drop with it",
                     m_tok_valid, s_axis_tready));
  end

  // Core reset: the DMA restarts every page that is not closed, and the
  // entropy coder drops the tokens it holds of them.
  function automatic void core_reset_begin();
    page_job restart[$];
    core_resets++;
    foreach (expected[i]) begin
      beats_discarded += expected[i].received;
      expected[i].received = 0;
      expected[i].input_done = 0;
      expected[i].page_ended = 0;
      restart.push_back(expected[i]);
    end
    expected.delete();
    for (int i = restart.size() - 1; i >= 0; i--) pending.push_front(restart[i]);
    pages_restarted += restart.size();
    pages_started -= restart.size();
    page_open = 0;
    beat_index = 0;
    model.tables.set_defaults();
    pages_since_reset = 0;
    error_expect = 2'b00;
  endfunction

  always @(negedge rst_n) if (cycle > 0) core_reset_begin();

  // APB reset: the bus is idle and quiet while presetn is low
  int presetn_edges = 0;
  always @(posedge pclk) begin
    if (outputs_defined && $isunknown({apb_prdata, apb_pready, apb_pslverr}))
      fail($sformatf("unknown APB output after reset: prdata %h pready %b pslverr %b", apb_prdata, apb_pready, apb_pslverr));
    if (!presetn && presetn_edges >= (outputs_defined ? 1 : 2) && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
      fail($sformatf("APB in reset: pready %b pslverr %b prdata %h, all must be low", apb_pready, apb_pslverr, apb_prdata));
    presetn_edges = presetn ? 0 : presetn_edges + 1;
  end

  // Port watch for STATUS bits 1 and 2
  // The watch opens when psel rises and closes at the edge that ends the
  // access, and the core cycle that serves a read lies between the two. A bit
  // is checked exactly only where its port held one value over that span, and
  // either value is taken where the port moved.
  logic [2:1] watch_first = '0;
  bit   [2:1] watch_moved = '0;
  bit   [2:1] watch_held = '0;

  always @(posedge apb_psel) begin
    watch_first = {s_axis_tready, m_tok_valid};
    watch_moved = '0;
  end

  // Edge events, since a plain sensitivity list can be taken as combinational
  always @(posedge m_tok_valid or negedge m_tok_valid) watch_moved[1] = 1'b1;
  always @(posedge s_axis_tready or negedge s_axis_tready) watch_moved[2] = 1'b1;

  always @(posedge pclk)
    if (apb_psel && apb_penable && apb_pready === 1'b1) watch_held = ~watch_moved;

  function automatic bit status_fits(logic [31:0] data, logic busy);
    if (data[31:3] !== '0 || data[0] !== busy) return 0;
    for (int b = 1; b <= 2; b++)
      if (watch_held[b] && data[b] !== watch_first[b]) return 0;
    return 1;
  endfunction

  function automatic string held_text(bit held);
    if (held) return "held";
    return "moved";
  endfunction

  function automatic string watch_text();
    return $sformatf("m_tok_valid %b %s, s_axis_tready %b %s", watch_first[1], held_text(watch_held[1]),
                     watch_first[2], held_text(watch_held[2]));
  endfunction

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int edges, output bit aborted);
    rdata = '0;
    slverr = 0;
    edges = 0;
    aborted = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : rng.next();
    @(posedge pclk);
    edges = 1;
    if (!presetn) aborted = 1;
    if (!aborted) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        edges++;
        apb_end_time = $realtime;
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown in access to %03h", address));
        if (edges > APB_TIMEOUT) fail($sformatf("APB %s of %03h did not end within %0d pclk cycles",
                                                access_kind(write), address, APB_TIMEOUT));
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    int edges;
    bit aborted;
    apb_transfer(0, address, '0, data, slverr, edges, aborted);
    if (aborted) fail($sformatf("APB read of %03h aborted by presetn", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    int edges;
    bit aborted;
    apb_transfer(1, address, data, unused, slverr, edges, aborted);
    if (aborted) fail($sformatf("APB write of %03h aborted by presetn", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr || data !== value)
      fail($sformatf("read %s (%03h): expected %h, got %h pslverr %b", name, address, value, data, slverr));
  endtask

  task automatic expect_error_response(input bit write, input logic [11:0] address, input string name);
    logic [31:0] data;
    bit slverr;
    if (write) apb_write(address, rng.next(), slverr);
    else apb_read(address, data, slverr);
    if (!slverr) fail($sformatf("%s of %s (%03h) must end with pslverr", access_kind(write), name, address));
    if (!write && data !== 32'h0) fail($sformatf("read of %s (%03h) with pslverr returned %h, not 0", name, address, data));
  endtask

  // Retried while the core is still leaving reset
  task automatic read_after_reset(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(address, data, slverr);
      if (!slverr) return;
    end
    fail($sformatf("read of %03h still ends with pslverr 40 accesses after reset", address));
  endtask

  function automatic logic [11:0] price_address(int index);
    return 12'h400 + 12'(4 * index);
  endfunction

  task automatic price_write(input int index, input logic [31:0] value);
    bit slverr;
    apb_write(price_address(index), value, slverr);
    if (slverr) fail($sformatf("write of PRICE[%0d] ended with pslverr", index));
    model.tables.write_entry(index, value[11:0]);
  endtask

  task automatic price_check(input int index);
    expect_read(price_address(index), {20'h0, model.tables.read_entry(index)}, $sformatf("PRICE[%0d]", index));
  endtask

  // Run control
  function automatic bit traffic_idle();
    return pending.size() == 0 && !page_open && expected.size() == 0;
  endfunction

  function automatic longint outstanding_budget();
    longint budget = 20000;
    foreach (pending[i]) budget += 100 * pending[i].bytes.size() + 5000;
    foreach (expected[i]) budget += 100 * expected[i].bytes.size() + 5000;
    return budget;
  endfunction

  task automatic drain(input string where);
    longint limit = cycle + outstanding_budget();
    while (!traffic_idle()) begin
      @(posedge clk);
      if (cycle > limit) begin
        string state = "";
        foreach (expected[i])
          state = {state, $sformatf(" page %0d (%s) beats %0d of %0d, input %s;", expected[i].id, expected[i].name,
                                    expected[i].received, expected[i].expect_data.size(),
                                    expected[i].input_done ? "done" : "open")};
        fail($sformatf("drain %s: pages still open after the time allowed:%s %0d not started", where, state,
                       pending.size()));
      end
    end
    repeat (300) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_pulse(input realtime width);
    assert_core_reset();
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input realtime width);
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    apb_resets++;
    #(width);
    presetn = 1'b1;
  endtask

  task automatic check_idle_registers(input string where);
    logic [31:0] data;
    read_after_reset(12'h008, data);
    if (data !== 32'h4) fail($sformatf("%s: STATUS %h, expected 4 when idle (%s)", where, data, watch_text()));
    if (watch_held !== 2'b11 || watch_first !== 2'b10)
      fail($sformatf("%s: ports not idle through the STATUS read (%s)", where, watch_text()));
    expect_read(12'h010, pages_since_reset, {where, ": PAGES"});
    expect_read(12'h00C, {30'h0, error_expect}, {where, ": ERROR"});
  endtask

  task automatic check_busy(input string where);
    logic [31:0] data;
    bit slverr;
    apb_read(12'h008, data, slverr);
    if (slverr || !status_fits(data, 1'b1))
      fail($sformatf("%s: STATUS %h pslverr %b, expected busy (%s)", where, data, slverr, watch_text()));
  endtask

  // Throughput workload
  task automatic run_workload();
    longint cycles;
    watchdog_cycles = 2_000_000;
    enqueue_bytes("text-like", text_page());
    enqueue_bytes("record-like", record_page());
    enqueue_bytes("repetitive", repetitive_page());
    enqueue_bytes("incompressible", incompressible_page());
    drain("workload");
    cycles = last_close_cycle - first_accept_cycle;
    $display("workload: %0d cycles for 32768 positions", cycles);
    $display("FIGURE cycles_per_position %0.2f", real'(cycles) / 32768.0);
    check_idle_registers("workload");
  endtask

  // Random pages, with short pages right after full ones
  task automatic run_random();
    bytes_t full;
    bytes_t second;
    watchdog_cycles = 2_000_000;
    valid_gap_percent = 5;
    ready_percent = 90;

    full = mixed_bytes(rng, 8192);
    enqueue_bytes("mixed 8 KB", full);
    enqueue_bytes("1 beat after 8 KB", slice_bytes(full, 0, 32));
    second = join_bytes(noise_bytes(rng, 2048, 256), mixed_bytes(rng, 6144));
    enqueue_bytes("mixed 8 KB with random head", second);
    enqueue_bytes("1 KB after 8 KB", slice_bytes(second, 3000, 1024));

    for (int i = 0; i < 8; i++) begin
      int length;
      case (rng.below(5))
        0: length = rng.between(1, 31);
        1: length = 32 * rng.between(1, 40);
        2: length = 2 * rng.between(20, 800) + 1;
        3: length = rng.between(33, 1200);
        default: length = 1024;
      endcase
      enqueue_bytes($sformatf("random %0d bytes", length), mixed_bytes(rng, length));
    end
    enqueue_bytes("4 bytes", noise_bytes(rng, 4, 256));
    drain("random");
    check_idle_registers("random");
  endtask

  // Empty, tiny, full, oversize pages and keep patterns
  task automatic run_edges();
    logic [31:0] keeps[$];
    bytes_t source;
    watchdog_cycles = 1_500_000;

    enqueue_bytes("empty", repeat_bytes(0, 0));
    for (int length = 1; length <= 4; length++)
      enqueue_bytes($sformatf("%0d bytes", length), noise_bytes(rng, length, 256));
    enqueue_bytes("empty after short", repeat_bytes(0, 0));
    enqueue_bytes("empty twice", repeat_bytes(0, 0));
    enqueue_bytes("5 bytes", noise_bytes(rng, 5, 4));
    enqueue_bytes("exactly 8192 bytes", repetitive_page());
    keeps = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000};
    enqueue(page_from_keeps("last beat keep 0 after data", noise_bytes(rng, 96, 256), keeps));
    drain("legal pages");
    check_idle_registers("legal pages");

    // Oversize
    source = join_bytes(rotate_bytes(repetitive_page(), 40), noise_bytes(rng, 1408, 256));
    keeps.delete();
    for (int b = 0; b < 299; b++) keeps.push_back(32'hFFFF_FFFF);
    keeps.push_back(32'h0000_FFFF);
    enqueue(page_from_keeps("oversize 300 beats", source, keeps));
    enqueue_bytes("after oversize", mixed_bytes(rng, 300));
    drain("oversize");
    check_idle_registers("oversize");
    expect_write_error(32'h0, 2'b01, "write 0 to ERROR");
    expect_write_error(32'h2, 2'b01, "write KEEP to ERROR with KEEP clear");

    // Oversize with a long discard tail, so the search ends before tlast
    keeps.delete();
    for (int b = 0; b < 2600; b++) keeps.push_back(32'hFFFF_FFFF);
    keeps.push_back(32'h0000_0003);
    enqueue(page_from_keeps("oversize, search done in discard", repeat_bytes(8'h00, 8192), keeps));
    enqueue_bytes("after long discard", mixed_bytes(rng, 200));
    drain("long discard");
    check_idle_registers("long discard");

    // Keep patterns that break the rules
    keeps = {32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_0007};
    enqueue(page_from_keeps("short middle keep", noise_bytes(rng, 96, 256), keeps));
    keeps = {32'hFFFF_FFFF, 32'h0000_00F7};
    enqueue(page_from_keeps("gap in last keep", noise_bytes(rng, 64, 256), keeps));
    keeps = {32'h0000_0000, 32'h0000_0001};
    enqueue(page_from_keeps("first beat keep 0", noise_bytes(rng, 64, 256), keeps));
    keeps = {32'h8000_0000};
    enqueue(page_from_keeps("last keep top byte only", noise_bytes(rng, 32, 256), keeps));
    keeps = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFE};
    enqueue(page_from_keeps("last keep without byte 0", noise_bytes(rng, 96, 256), keeps));
    drain("keep errors");
    check_idle_registers("keep errors");
    expect_write_error(32'h1, 2'b10, "clear OVERSIZE");
    expect_write_error(32'hFFFF_FFFE, 2'b00, "clear KEEP");

    // Oversize, a bad keep in a discarded beat, ended by a keep-0 beat
    keeps.delete();
    for (int b = 0; b < 256; b++) keeps.push_back(32'hFFFF_FFFF);
    keeps.push_back(32'h00FF_00FF);
    keeps.push_back(32'h0000_0000);
    enqueue(page_from_keeps("258 beats, bad keep in discard", join_bytes(rotate_bytes(repetitive_page(), 13),
                                                                        noise_bytes(rng, 64, 256)), keeps));
    drain("258 beats");
    check_idle_registers("258 beats");
    expect_write_error(32'h3, 2'b00, "clear both");
    enqueue_bytes("1 byte at end", noise_bytes(rng, 1, 256));
    drain("edges");
    check_idle_registers("edges");
  endtask

  task automatic expect_write_error(input logic [31:0] value, input logic [1:0] after, input string name);
    bit slverr;
    apb_write(12'h00C, value, slverr);
    if (slverr) fail($sformatf("%s: pslverr", name));
    error_expect = after;
    expect_read(12'h00C, {30'h0, after}, name);
  endtask

  // Backpressure on both streams
  task automatic run_backpressure();
    bytes_t body;
    watchdog_cycles = 2_000_000;
    valid_gap_percent = 30;
    ready_percent = 45;
    stall_chance_permille = 4;

    for (int i = 0; i < 5; i++) begin
      int length = rng.between(20, 1500);
      enqueue_bytes($sformatf("mixed %0d bytes", length), mixed_bytes(rng, length));
    end
    drain("mixed pages");

    // Back-to-back full pages ending in literals, tokens held back
    valid_gap_percent = 0;
    ready_percent = 25;
    for (int i = 0; i < 2; i++) begin
      body = slice_bytes(repetitive_page(), 40 * i, 6656);
      enqueue_bytes($sformatf("8 KB incompressible tail %0d", i), join_bytes(body, noise_bytes(rng, 1536, 256)));
    end
    enqueue_bytes("short after tails", mixed_bytes(rng, 200));
    drain("incompressible tails");
    check_idle_registers("backpressure");
  endtask

  // Matches: taken, to the page end, runs, relinking, depth cap
  function automatic bytes_t runs_bytes(int length);
    bytes_t page = new[length];
    int filled = 0;
    while (filled < length - 400) begin
      byte unsigned value;
      int span = rng.between(5, 63);
      case (rng.below(4))
        0: value = 8'h20;
        1: value = 8'h00;
        default: value = 8'(rng.below(256));
      endcase
      for (int k = 0; k < span && filled < length - 400; k++) page[filled++] = value;
      span = rng.between(1, 12);
      for (int k = 0; k < span && filled < length - 400; k++) page[filled++] = 8'(rng.below(256));
    end
    while (filled < length) page[filled++] = 8'h00;
    return page;
  endfunction

  // Strings sharing a four-byte prefix, so their descents meet nodes on both sides
  function automatic bytes_t prefix_records(int keys[$], byte unsigned prefix);
    bytes_t page = new[6 * keys.size()];
    foreach (keys[i]) begin
      for (int k = 0; k < 4; k++) page[6*i + k] = prefix;
      page[6*i + 4] = 8'(keys[i]);
      page[6*i + 5] = 8'h2E;
    end
    return page;
  endfunction

  function automatic bytes_t both_sides_bytes();
    bytes_t page = new[0];
    for (int group = 0; group < 12; group++) begin
      bytes_t head = noise_bytes(rng, rng.between(3, 30), 256);
      bytes_t word = new[10];
      int base = rng.between(1, 200);
      int order[3];
      order = '{base + 2, base, base + 1};
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 4; j++) word[j] = 8'("a" + group);
        word[4] = 8'(order[k]);
        for (int j = 5; j < 10; j++) word[j] = 8'(rng.below(256));
        page = join_bytes(page, join_bytes(noise_bytes(rng, rng.between(2, 9), 256), word));
      end
      page = join_bytes(page, head);
    end
    return page;
  endfunction

  // Strings under one prefix, a long one that sorts among them, a taken copy
  // of it, then copies of the others that can only be found below the taken
  // node. With a smaller string inserted between the long one and its copy,
  // the match is taken at depth 2 and a pending node other than p takes the
  // candidate's subtree.
  function automatic bytes_t prefixed(byte unsigned prefix, byte unsigned key, int length);
    bytes_t text = join_bytes(repeat_bytes(prefix, 4), noise_bytes(rng, length, 256));
    text[4] = key;
    return text;
  endfunction

  function automatic bytes_t subtree_group(byte unsigned prefix, bit deep);
    bytes_t low = prefixed(prefix, 8'h20, 40);
    bytes_t high = prefixed(prefix, 8'hE0, 40);
    bytes_t middle = prefixed(prefix, 8'h78, 40);
    bytes_t long_string = prefixed(prefix, 8'h80, 100);
    bytes_t smaller = prefixed(prefix, 8'h70, 40);
    bytes_t page = noise_bytes(rng, 100, 256);
    page = join_bytes(page, join_bytes(low, noise_bytes(rng, 150, 256)));
    page = join_bytes(page, join_bytes(high, noise_bytes(rng, 150, 256)));
    page = join_bytes(page, join_bytes(middle, noise_bytes(rng, 150, 256)));
    page = join_bytes(page, join_bytes(long_string, noise_bytes(rng, 100, 256)));
    if (deep) page = join_bytes(page, join_bytes(smaller, noise_bytes(rng, 100, 256)));
    page = join_bytes(page, join_bytes(long_string, noise_bytes(rng, 200, 256)));
    page = join_bytes(page, join_bytes(low, noise_bytes(rng, 50, 256)));
    page = join_bytes(page, join_bytes(high, noise_bytes(rng, 50, 256)));
    page = join_bytes(page, join_bytes(middle, noise_bytes(rng, 50, 256)));
    if (deep) page = join_bytes(page, join_bytes(smaller, noise_bytes(rng, 20, 256)));
    return page;
  endfunction

  function automatic bytes_t subtree_bytes();
    return join_bytes(subtree_group(8'h51, 0), subtree_group(8'h52, 1));
  endfunction

  // A block whose prefix comes back 20 bytes on is copied once as a taken
  // match, so the copy's node keeps the later prefix (block + 20) as its left
  // link. A smaller string under the same prefix then goes above the copy,
  // and the page ends with the block's first 40 bytes. That position ends
  // equal to the page end at the copy and hands the copy's left link to the
  // smaller string's right link, while the next position already descends.
  // The position 20 bytes on opens the last chunk and reaches block + 20 only
  // through that link. The generator has its own seed, so the pages before it
  // keep their bytes and timing.
  function automatic bytes_t relink_bytes(output int late_position, output int late_distance);
    lz_prng gen = new(32'h5);
    byte unsigned key[4] = '{8'hA7, 8'h3C, 8'h5E, 8'h91};
    bytes_t block = noise_bytes(gen, 100, 256);
    bytes_t smaller = noise_bytes(gen, 20, 256);
    bytes_t page;
    int block_at;
    int chunk_at;
    int tail_at;

    for (int k = 0; k < 4; k++) begin
      block[k] = key[k];
      block[20 + k] = key[k];
      smaller[k] = key[k];
    end
    block[4] = 8'hC0;
    block[24] = 8'h80;
    smaller[4] = 8'h40;

    page = noise_bytes(gen, 50, 256);
    block_at = page.size();
    page = join_bytes(page, block);
    page = join_bytes(page, noise_bytes(gen, 60, 256));
    page = join_bytes(page, slice_bytes(block, 0, 80));

    // The taken match ends the chunk, and the next one opens after it
    chunk_at = page.size();
    page = join_bytes(page, noise_bytes(gen, 100, 256));
    page[chunk_at] = block[80] ^ 8'h01;
    page = join_bytes(page, smaller);
    page = join_bytes(page, noise_bytes(gen, chunk_at + 236 - page.size(), 256));
    tail_at = page.size();
    page = join_bytes(page, slice_bytes(block, 0, 40));

    late_position = tail_at + 20;
    late_distance = late_position - (block_at + 20);
    return page;
  endfunction

  function automatic bit expects_token(page_job page, logic [31:0] token);
    foreach (page.expect_data[i])
      for (int half = 0; half < 2; half++)
        if (page.expect_keep[i][half] && page.expect_data[i][32*half +: 32] === token) return 1;
    return 0;
  endfunction

  task automatic run_matches();
    bytes_t data;
    page_job zero_page;
    page_job end_page;
    page_job short_end_page;
    page_job subtree_page;
    page_job cap_page;
    page_job relink_page;
    lz_prng relink_noise = new(32'h6);
    int late_position;
    int late_distance;
    int keys[$];
    watchdog_cycles = 2_000_000;
    valid_gap_percent = 10;
    ready_percent = 80;

    zero_page = page_from_bytes("all zero 8 KB", repeat_bytes(8'h00, 8192), rng);
    enqueue(zero_page);
    data = noise_bytes(rng, 1500, 256);
    end_page = page_from_bytes("taken match to page end", join_bytes(data, slice_bytes(data, 200, 300)), rng);
    enqueue(end_page);
    short_end_page = page_from_bytes("equal to page end, short", join_bytes(data, slice_bytes(data, 700, 40)), rng);
    enqueue(short_end_page);
    enqueue_bytes("64-byte match to page end", join_bytes(data, slice_bytes(data, 100, 64)));
    enqueue_bytes("runs and zero padding", runs_bytes(3000));
    enqueue_bytes("candidates on both sides", both_sides_bytes());
    subtree_page = page_from_bytes("taken match keeps subtree", subtree_bytes(), rng);
    enqueue(subtree_page);
    enqueue_bytes("mixed with long copies", mixed_bytes(rng, 2500));
    enqueue_bytes("copies of a 2 KB block", block_copies_page(32'h4, 4, 3, 16));

    // Keys zigzag outwards from the last one, so its descent reaches depth 16
    // with a pending node on each side.
    keys = {76, 78, 75, 79, 74, 80, 73, 81, 72, 82, 71, 83, 70, 84, 69, 85, 68, 86, 77};
    cap_page = page_from_bytes("depth cap", join_bytes(noise_bytes(rng, 64, 256), prefix_records(keys, 8'h23)), rng);
    enqueue(cap_page);
    relink_page = page_from_bytes("equal end relinks a later path", relink_bytes(late_position, late_distance),
                                  relink_noise);
    enqueue(relink_page);
    drain("matches");

    // The directed pages must reach the cases they are written for.
    if (!zero_page.ends_taken || !end_page.ends_taken)
      fail("a page written to end in a taken match does not, in the model");
    if (short_end_page.equal_to_end_ends == 0) fail("short equal-to-end page has no such end, in the model");
    if (subtree_page.taken_matches < 2) fail("subtree page has fewer than two taken matches, in the model");
    if (relink_page.equal_to_end_ends == 0 || !expects_token(relink_page, model.match_token(20, late_distance)))
      fail($sformatf("relink page: position %0d does not take the 20-byte match at distance %0d, in the model",
                     late_position, late_distance));
    if (cap_page.depth_cap_four_writes == 0)
      fail("depth cap page has no depth-16 end with four node writes, in the model");
    $display("matches: depth cap page has %0d depth-16 ends, %0d with four node writes",
             cap_page.depth_cap_ends, cap_page.depth_cap_four_writes);
    check_idle_registers("matches");
  endtask

  // A chunk of low bytes, then a chunk of high bytes whose last 30 positions
  // copy a 52-byte string S of the chunk and run on past its end. S's first
  // 40 bytes also come back in between, so each of those positions holds two
  // reports longer than the bytes left in the chunk.
  function automatic bytes_t chunk_end_bytes();
    lz_prng gen = new(32'h9);
    bytes_t page = new[256 + 256 + 21 + 30];
    int source = 256 + 20;

    foreach (page[i]) page[i] = (i < 256) ? 8'(gen.below(128)) : 8'(128 + gen.below(128));
    for (int k = 0; k < 40; k++) page[256 + 120 + k] = page[source + k];
    for (int k = 0; k < 51; k++) page[256 + 226 + k] = page[source + k];
    page[256 + 160] = page[source + 40] ^ 8'h01;
    page[256 + 226 + 51] = page[source + 51] ^ 8'h01;
    return page;
  endfunction

  // Price tables and registers
  task automatic run_apb();
    logic [31:0] data;
    bit slverr;
    bytes_t text;
    watchdog_cycles = 2_000_000;
    text = text_page();

    // Registers at rest
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h003, ID_VALUE, "ID with paddr[1:0] set");
    apb_read(12'h004, data, slverr);
    if (slverr || data[31:4] != 0 || data[3:0] < 2 || data[3:0] > 8)
      fail($sformatf("PARAM %h pslverr %b: price lanes must be 2 to 8", data, slverr));
    check_idle_registers("apb start");
    expect_error_response(1, 12'h000, "ID");
    expect_error_response(1, 12'h004, "PARAM");
    expect_error_response(1, 12'h008, "STATUS");
    expect_error_response(1, 12'h010, "PAGES");
    expect_read(12'h000, ID_VALUE, "ID after write");
    expect_read(12'h004, data, "PARAM after write");
    foreach (unmapped_addresses[i]) begin
      expect_error_response(0, unmapped_addresses[i], "unmapped address");
      expect_error_response(1, unmapped_addresses[i], "unmapped address");
    end
    for (int i = 0; i < PRICE_ENTRIES; i++) price_check(i);

    // Random tables
    for (int i = 0; i < PRICE_ENTRIES; i++) price_write(i, rng.next());

    // Every entry read back twice. A read carries noise on pwdata, which must
    // not reach the entry it names, and a write must reach no other entry.
    for (int pass = 0; pass < 2; pass++)
      for (int i = 0; i < PRICE_ENTRIES; i++) price_check(i);

    // Traffic at these prices
    enqueue_bytes("text with random prices", slice_bytes(text, 0, 3000));
    enqueue_bytes("records with random prices", slice_bytes(record_page(), 1000, 1500));
    enqueue_bytes("mixed with random prices", mixed_bytes(rng, 1200));
    while (!(expected.size() > 0 && expected[0].input_done)) @(posedge clk);
    check_busy("page in search");

    // Reads, and writes of the values in force, while pages run
    for (int i = 0; i < 60; i++) begin
      int index = rng.below(PRICE_ENTRIES);
      if (rng.percent(50)) price_check(index);
      else price_write(index, {rng.next() & 32'hFFFF_F000} | model.tables.read_entry(index));
    end
    drain("random prices");
    check_idle_registers("random prices");

    // Every entry at its largest value
    for (int i = 0; i < PRICE_ENTRIES; i++) price_write(i, 32'hFFFF_FFFF);
    price_check(0);
    price_check(PRICE_ENTRIES - 1);
    enqueue_bytes("text at price 4095", slice_bytes(text, 4000, 1400));
    enqueue_bytes("random at price 4095", noise_bytes(rng, 600, 256));
    drain("price 4095");

    // Free matches with literals at 4095. Parses tie often, so a cost that
    // is one off changes the choice.
    for (int i = 256; i < PRICE_ENTRIES; i++) price_write(i, 32'h0);
    begin
      lz_prng tie_gen = new(32'h8);
      enqueue_bytes("mixed with free matches", mixed_bytes(tie_gen, 2500));
    end
    drain("free matches");

    // Longer matches cheaper, literals at 1 below 80h and at 4095 above.
    // Lengths cut at the end of the high chunk then decide its last
    // positions, while the window past that end still holds the low
    // chunk's small costs.
    for (int i = 0; i < PRICE_ENTRIES; i++)
      price_write(i, (i < 128) ? 32'd1 : (i < 256) ? 32'd4095 : (i < 317) ? 32'(4095 - 67 * (i - 256)) : 32'd0);
    begin
      page_job cut_page = page_from_bytes("copy across a chunk end", chunk_end_bytes(), rng);
      enqueue(cut_page);
      drain("chunk end");
      if (!expects_token(cut_page, model.match_token(30, 106)))
        fail("chunk end page: the high chunk does not end on a match cut to 30 bytes, in the model");
    end

    // Back to defaults by writing them
    for (int i = 0; i < PRICE_ENTRIES; i++) begin
      logic [11:0] value = (i < 256) ? 12'd128 : (i < 317) ? 12'(48 + 2 * (i - 256)) : 12'd96;
      price_write(i, value);
    end
    enqueue_bytes("text at default prices", slice_bytes(text, 6000, 800));
    drain("apb");
    check_idle_registers("apb");
  endtask

  // Core reset in mid-traffic, and during each cycle of an APB access
  task automatic run_reset_core();
    logic [31:0] data;
    bit slverr;
    int edges;
    bit aborted;
    int write_edges;
    int read_edges;
    page_job page;
    bytes_t text;
    watchdog_cycles = 2_000_000;
    text = text_page();

    // Token port stalled with m_tok_valid high
    ready_hold_low = 1;
    enqueue_bytes("stalled at reset", slice_bytes(text, 0, 1500));
    wait (m_tok_valid === 1'b1);
    wait_cycles(60);
    dma_hold = 1;
    core_reset_pulse(RESET_MIN);
    first_cycle_access_after_core_reset();
    wait_cycles(300);
    if (m_tok_valid !== 1'b0) fail("m_tok_valid high after a reset taken with the token port stalled");
    ready_hold_low = 0;
    dma_hold = 0;
    drain("stalled reset");
    check_idle_registers("stalled reset");

    // Token port stalled with m_tok_valid high, and clk stopped through the
    // whole reset: at the first edges after clk restarts the coder is out of
    // reset and takes any beat offered.
    ready_hold_low = 1;
    dma_hold = 0;
    enqueue_bytes("stalled at reset, clk stopped", slice_bytes(text, 1500, 400));
    wait (m_tok_valid === 1'b1);
    wait_cycles(60);
    dma_hold = 1;
    stop_clk(0);
    #1.0;
    rst_n = 1'b0;
    #(RESET_MIN);
    if (m_tok_valid !== 1'b0 || s_axis_tready !== 1'b0)
      fail($sformatf("core reset with clk stopped: m_tok_valid %b s_axis_tready %b, both must be low",
                     m_tok_valid, s_axis_tready));
    rst_n = 1'b1;
    #(RESET_MIN);
    ready_hold_low = 0;
    start_clk();
    wait_cycles(300);
    if (m_tok_valid !== 1'b0) fail("m_tok_valid high after a reset taken with clk stopped");
    dma_hold = 0;
    drain("reset with clk stopped");
    check_idle_registers("reset with clk stopped");

    // During page input, with the previous page's tokens leaving
    ready_percent = 30;
    valid_gap_percent = 20;
    enqueue_bytes("leaving at input reset", slice_bytes(text, 2000, 1000));
    enqueue_bytes("input at reset", mixed_bytes(rng, 3000));
    while (!(page_open && driving.name == "input at reset" && beat_index > 40)) @(posedge clk);
    $display("reset_core: reset at beat %0d of the loading page, %0d beats of the page before it out, %0d pages open",
             beat_index, expected.size() > 1 ? expected[0].received : -1, expected.size());
    core_reset_pulse(RESET_MIN + real'(rng.below(30)));
    first_cycle_access_after_core_reset();
    drain("input reset");

    // While tokens leave, input idle
    ready_percent = 50;
    valid_gap_percent = 0;
    enqueue_bytes("tokens at reset", slice_bytes(text, 5000, 1200));
    while (!(expected.size() == 1 && expected[0].input_done && expected[0].received > 20)) @(posedge clk);
    core_reset_pulse(RESET_MIN);
    first_cycle_access_after_core_reset();
    drain("token reset");
    check_idle_registers("token reset");

    // Core reset in each cycle of an APB write and read
    ready_percent = 100;
    apb_transfer(1, price_address(5), 32'h0000_0ABC, data, slverr, write_edges, aborted);
    if (slverr) fail("PRICE[5] write ended with pslverr");
    model.tables.write_entry(5, 12'hABC);
    price_check(5);
    apb_transfer(0, price_address(9), '0, data, slverr, read_edges, aborted);
    $display("reset_core: undisturbed write %0d and read %0d pclk edges", write_edges, read_edges);
    for (int phase = 0; phase < write_edges; phase++) reset_in_apb_access(1, phase, write_edges);
    for (int phase = 0; phase < read_edges; phase++) reset_in_apb_access(0, phase, read_edges);

    enqueue_bytes("after APB resets", slice_bytes(text, 7000, 600));
    drain("reset_core");
    check_idle_registers("reset_core");
  endtask

  // An access made in the first pclk cycle after the reset ends sees the
  // core either still in reset (pslverr, no effect) or out of it.
  task automatic first_cycle_access_after_core_reset();
    logic [31:0] data;
    bit slverr;
    bit was_held = dma_hold;
    dma_hold = 1;
    apb_read(12'h000, data, slverr);
    if (slverr ? data !== 32'h0 : data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after reset gave %h with pslverr %b", data, slverr));
    apb_write(price_address(300), 32'h0000_0777, slverr);
    read_after_reset(price_address(300), data);
    if (data !== (slverr ? 32'd136 : 32'h777))
      fail($sformatf("PRICE[300] after a write in reset release (pslverr %b): read %h", slverr, data));
    if (!slverr) price_write(300, 32'd136);
    dma_hold = was_held;
  endtask

  // rst_n falls in cycle 'phase' of the access. The pclk side can act only
  // on a sampled copy of the asynchronous reset, so the edge right after the
  // fall may still give the normal response. The access must end by the edge
  // after that, and from then on only with pslverr. A write leaves no trace.
  task automatic reset_in_apb_access(input bit write, input int phase, input int normal_edges);
    logic [31:0] data;
    bit slverr;
    int edges;
    bit aborted;
    realtime reset_time;
    int edges_after_reset;
    fork
      apb_transfer(write, write ? price_address(17) : 12'h000, 32'h0000_0555, data, slverr, edges, aborted);
      begin
        @(negedge pclk);
        if (phase == 0) begin
          #0.3;
        end else begin
          repeat (phase) @(posedge pclk);
          #0.9;
        end
        @(negedge clk);
        #0.1;
        rst_n = 1'b0;
        reset_time = $realtime;
      end
    join
    edges_after_reset = int'($floor((apb_end_time - reset_time) / PCLK_PERIOD)) + 1;
    if (apb_end_time < reset_time) begin
      if (phase < normal_edges - 2)
        fail($sformatf("APB %s ended after %0d edges, before the core reset in its cycle %0d",
                       access_kind(write), edges, phase));
      $display("reset_core: APB %s ended before the reset in its cycle %0d", access_kind(write), phase);
    end else if (edges_after_reset > 2 || (edges_after_reset == 2 && !slverr) || (!write && slverr && data !== 32'h0)) begin
      fail($sformatf("core reset in cycle %0d of an APB %s: ended %0d pclk edges after the reset with pslverr %b, read data %h, expected pslverr by the second edge, data 0",
                     phase, access_kind(write), edges_after_reset, slverr, data));
    end
    #(RESET_MIN);
    rst_n = 1'b1;
    read_after_reset(price_address(17), data);
    if (data !== 32'd128) fail($sformatf("PRICE[17] reads %h after a write cut by reset in cycle %0d", data, phase));
  endtask

  // APB reset alone, and both resets at their minimum length
  task automatic run_reset_apb();
    logic [31:0] data;
    bit slverr;
    int edges;
    bit aborted;
    bytes_t text;
    watchdog_cycles = 2_000_000;
    text = text_page();

    ready_percent = 60;
    valid_gap_percent = 10;
    enqueue_bytes("running at APB reset", slice_bytes(text, 0, 2500));
    enqueue_bytes("loading at APB reset", mixed_bytes(rng, 1500));
    while (!(expected.size() > 0 && expected[0].input_done)) @(posedge clk);
    for (int round = 0; round < 3; round++) begin
      int delay = rng.between(0, 3);
      fork
        apb_transfer(round == 2, round == 2 ? price_address(40) : 12'h008, 32'd128, data, slverr, edges, aborted);
        begin
          @(negedge pclk);
          repeat (delay) @(posedge pclk);
          apb_reset_pulse(RESET_MIN + real'(rng.below(20)));
        end
      join
      expect_read(12'h000, ID_VALUE, "ID in the first cycle after APB reset");
      price_check(40);
      wait_cycles(rng.between(200, 2000));
    end

    // APB reset while a PRICE write waits for the chunk being priced. A
    // write normally ends within a few pclk cycles, so one still open after
    // twelve is waiting.
    enqueue_bytes("priced at APB reset", slice_bytes(text, 3000, 4000));
    while (!(expected.size() > 0 && expected[0].input_done)) @(posedge clk);
    begin
      bit hit = 0;
      for (int attempt = 0; attempt < 400 && !hit; attempt++) begin
        int index = rng.below(PRICE_ENTRIES);
        fork
          apb_transfer(1, price_address(index), {20'h0, model.tables.read_entry(index)}, data, slverr, edges, aborted);
          begin
            @(negedge pclk);
            repeat (12) @(posedge pclk);
            if (apb_psel) begin
              hit = 1;
              apb_reset_pulse(RESET_MIN);
            end
          end
        join
        if (!aborted && slverr) fail($sformatf("PRICE[%0d] write during traffic ended with pslverr", index));
      end
      if (!hit) fail("no PRICE write was seen waiting for a chunk in 400 attempts");
      $display("reset_apb: APB reset during a waiting PRICE write");
    end
    expect_read(12'h000, ID_VALUE, "ID after an APB reset during a waiting write");
    for (int i = 0; i < 5; i++) price_check(rng.below(PRICE_ENTRIES));
    drain("APB reset");
    check_idle_registers("APB reset");

    // Both resets together from a random state
    for (int round = 0; round < 3; round++) begin
      valid_gap_percent = rng.below(40);
      ready_percent = rng.between(30, 100);
      if (round == 1) for (int i = 0; i < 5; i++) price_write(rng.below(PRICE_ENTRIES), rng.next());
      enqueue_bytes($sformatf("random state %0d", round), mixed_bytes(rng, rng.between(200, 2500)));
      enqueue_bytes($sformatf("random state %0d next", round), mixed_bytes(rng, rng.between(20, 1000)));
      wait_cycles(rng.between(100, 20000));
      @(negedge clk);
      #0.1;
      rst_n = 1'b0;
      presetn = 1'b0;
      apb_resets++;
      #(RESET_MIN);
      rst_n = 1'b1;
      presetn = 1'b1;
      apb_read(12'h000, data, slverr);
      if (slverr ? data !== 32'h0 : data !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after both resets gave %h with pslverr %b", data, slverr));
      read_after_reset(12'h000, data);
      if (data !== ID_VALUE) fail($sformatf("ID after both resets: %h", data));
      price_check(rng.below(PRICE_ENTRIES));
      drain($sformatf("both resets %0d", round));
      check_idle_registers($sformatf("both resets %0d", round));
    end
  endtask

  // STATUS bits 1 and 2 in states that hold both ports through a read
  function automatic logic [2:1] port_state();
    return {s_axis_tready, m_tok_valid};
  endfunction

  task automatic await_ports(input logic [2:1] state, input int limit, input string what);
    for (int count = 0; port_state() !== state; count++) begin
      if (count == limit)
        fail($sformatf("status: %s not reached within %0d cycles, m_tok_valid %b s_axis_tready %b",
                       what, limit, m_tok_valid, s_axis_tready));
      @(posedge clk);
    end
  endtask

  // The ports are looked at before and after the read as well as through it,
  // so a setup that misses its state fails here and not in the compare.
  task automatic status_in_state(input logic [31:0] value, input string state);
    logic [31:0] data;
    bit slverr;
    if (port_state() !== value[2:1])
      fail($sformatf("status: %s: not reached before the read, m_tok_valid %b s_axis_tready %b",
                     state, m_tok_valid, s_axis_tready));
    apb_read(12'h008, data, slverr);
    if (watch_held !== 2'b11 || watch_first !== value[2:1] || port_state() !== value[2:1])
      fail($sformatf("status: %s: ports did not hold through the read (%s), after it m_tok_valid %b s_axis_tready %b",
                     state, watch_text(), m_tok_valid, s_axis_tready));
    if (slverr || data !== value)
      fail($sformatf("status: %s: STATUS %h pslverr %b, expected %h", state, data, slverr, value));
    $display("status: %s: STATUS %h", state, data);
  endtask

  task automatic run_status();
    bytes_t text;
    watchdog_cycles = 1_000_000;
    text = text_page();

    expect_read(12'h000, ID_VALUE, "ID");
    status_in_state(32'h4, "idle");

    // Input open within a page, with the DMA paused after beat 100
    enqueue_bytes("paused in load", text);
    while (!(page_open && beat_index >= 100)) @(posedge clk);
    dma_pause = 1;
    wait_cycles(4);
    if (s_axis_tvalid !== 1'b0 || !page_open) fail("status: the page load did not pause");
    status_in_state(32'h5, "page load paused");

    // Input closed while the walker searches, first with no beat out and then
    // with one held by m_tok_ready low
    ready_hold_low = 1;
    dma_pause = 0;
    while (page_open) @(posedge clk);
    await_ports(2'b00, 4, "input closed after the last beat");
    status_in_state(32'h1, "page searched, no beat out");
    await_ports(2'b01, 20000, "beat held while the page is searched");
    wait_cycles(8);
    status_in_state(32'h3, "beat held, page searched");
    ready_hold_low = 0;
    drain("status full page");

    // Beat held with the input open again, after a short page's search
    ready_hold_low = 1;
    enqueue_bytes("held after search", slice_bytes(text, 0, 200));
    await_ports(2'b11, 20000, "beat held after the search");
    wait_cycles(8);
    status_in_state(32'h7, "beat held, input open");
    ready_hold_low = 0;
    drain("status");
    check_idle_registers("status");
  endtask

  // Register port at any clock ratio, with resets cut into accesses
  localparam int ACCESS_CORE_CYCLES = 1500;
  localparam int PCLK_RESTART_EDGES = 8;
  localparam int TABLE_EDGES[10] = '{0, 1, 127, 128, 255, 256, 257, 316, 317, 342};

  typedef logic [31:0] words_t[$];
  typedef enum int {CUT_NONE, CUT_CORE, CUT_APB, CUT_BOTH} cut_t;
  typedef enum int {AT_SETUP, AT_WAIT, AT_READY} cut_point_t;

  // Edge record. Clock edges fall on odd picoseconds and the run's reset
  // edges on even ones, so no reset edge shares a time step with a clock
  // edge. pclk_rises is read only away from pclk rising edges. The RTL's
  // flops take any change made before their edge, so no reset edge here
  // falls within a setup time of a clock edge, and the checks give no extra
  // pclk edge for one.
  int      rst_falls = 0;
  longint  rst_fall_edge = 0;
  longint  rst_rise_edge = 0;
  int      presetn_falls = 0;
  longint  presetn_rise_edge = 0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;

  // The APB side counts a core reset from the later of the rst_n fall and
  // its own release, two pclk edges after presetn rises. A fall while
  // presetn is low is counted once presetn rises (-1 until then).
  longint  rst_fall_base = 0;

  // Access in flight
  bit      access_open = 1'b0;
  int      access_edges = 0;
  longint  access_end_edge = 0;
  realtime access_span_ns = 0.0;

  // Scoreboard beyond the model's tables. A write cut by an APB reset may
  // or may not have taken effect, so its value is kept as a second answer
  // until a read settles the entry.
  logic [31:0] param_value = '0;
  int          maybe_index[$];
  logic [11:0] maybe_value[$];
  logic [1:0]  error_maybe[$];
  int          maybe_epoch = 0;
  bit          follow = 1'b0;
  logic [11:0] follow_address = '0;

  lz_prng  ratio_rng;
  string   phase_name = "";
  int      phase_accesses = 0;
  int      cut_counts[4][3];
  int      ended_with_error = 0;
  int      ended_aborted = 0;
  int      clk_waits = 0;
  int      pclk_waits = 0;

  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_ps(input int count);
    #(real'(count) / 1000.0);
  endtask

  task automatic align_to_even_ps();
    if (now_ps() % 2 != 0) wait_ps(1);
  endtask

  task automatic align_to_odd_ps();
    if (now_ps() % 2 == 0) wait_ps(1);
  endtask

  function automatic string ratio_context();
    return $sformatf("phase '%s', clk %0d ps, pclk %0d ps, rst_n last fell at %0.3f ns and rose at %0.3f ns",
                     phase_name, clk_high_ps + clk_low_ps, 2 * pclk_half_ps, rst_fall_time, rst_rise_time);
  endfunction

  // Clock control. Half periods stay even, so the edges stay on odd picoseconds.
  task automatic set_clk(input int period_ps);
    int half = ((period_ps + 3) / 4) * 2;
    clk_high_ps = half;
    clk_low_ps = half;
  endtask

  task automatic stop_clk(input bit high);
    clk_stop_high = high;
    clk_stop = 1'b1;
    wait (clk_halted);
  endtask

  task automatic start_clk();
    align_to_odd_ps();
    clk_stop = 1'b0;
    wait (!clk_halted);
  endtask

  task automatic stop_pclk(input bit high);
    pclk_stop_high = high;
    pclk_stop = 1'b1;
    wait (pclk_halted);
  endtask

  task automatic start_pclk();
    align_to_odd_ps();
    pclk_stop = 1'b0;
    wait (!pclk_halted);
  endtask

  // Resets
  function automatic int reset_width_ps();
    int draw = ratio_rng.below(10);
    if (draw < 7) return 16000 + 2 * ratio_rng.below(4000);
    if (draw < 9) return 16000 + 2 * ratio_rng.below(22000);
    return 16000 + 2 * ratio_rng.below(92000);
  endfunction

  task automatic core_pulse(input int width_ps);
    rst_n = 1'b0;
    rst_falls++;
    rst_fall_edge = pclk_rises;
    rst_fall_time = $realtime;
    if (!presetn) rst_fall_base = -1;
    else if (pclk_rises < presetn_rise_edge + 2) rst_fall_base = presetn_rise_edge + 2;
    else rst_fall_base = pclk_rises;
    wait_ps(width_ps);
    rst_n = 1'b1;
    rst_rise_edge = pclk_rises;
    rst_rise_time = $realtime;
  endtask

  // The master shares the APB reset, so it drops psel at once.
  task automatic apb_pulse(input int width_ps);
    presetn = 1'b0;
    presetn_falls++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_resets++;
    wait_ps(width_ps);
    presetn = 1'b1;
    presetn_rise_edge = pclk_rises;
    if (rst_fall_base < 0) rst_fall_base = presetn_rise_edge + 2;
  endtask

  // Both resets overlap: the second falls while the first is low.
  task automatic fire_resets(input cut_t cut);
    int core_width = reset_width_ps();
    int apb_width = reset_width_ps();
    bit core_first = ratio_rng.percent(50);
    int offset = 2 * ratio_rng.below(((core_first ? core_width : apb_width) - 2) / 2);
    align_to_even_ps();
    case (cut)
      CUT_CORE: core_pulse(core_width);
      CUT_APB:  apb_pulse(apb_width);
      default:
        fork
          begin
            if (!core_first) wait_ps(offset);
            core_pulse(core_width);
          end
          begin
            if (core_first) wait_ps(offset);
            apb_pulse(apb_width);
          end
        join
    endcase
  endtask

  // Setup: before the setup edge. Waiting: anywhere in the usual length of
  // an access. At pready: in the half period before the edge that samples
  // pready high, half of the time in its last 300 ps.
  task automatic cut_access(input cut_t cut, input cut_point_t point);
    int window;
    case (point)
      AT_SETUP: wait_ps(ratio_rng.between(2, pclk_half_ps - 2));
      AT_WAIT: begin
        wait (access_edges >= 1 || !access_open);
        wait_ps(ratio_rng.below(int'(access_span_ns * 1000.0) + 1));
      end
      default: begin
        do @(negedge pclk); while (access_open && apb_pready !== 1'b1);
        if (access_open) begin
          window = pclk_half_ps - 2;
          if (ratio_rng.percent(50)) wait_ps(window - ratio_rng.below(300));
          else wait_ps(ratio_rng.below(window + 1));
        end
      end
    endcase
    fire_resets(cut);
  endtask

  // Expected answers
  function automatic int price_index(logic [11:0] address);
    int word = int'(address[11:2]);
    if (word >= 'h100 && word < 'h100 + PRICE_ENTRIES) return word - 'h100;
    return -1;
  endfunction

  function automatic string register_name(logic [11:0] address);
    int index = price_index(address);
    if (index >= 0) return $sformatf("PRICE[%0d]", index);
    case (address[11:2])
      10'h000: return "ID";
      10'h001: return "PARAM";
      10'h002: return "STATUS";
      10'h003: return "ERROR";
      10'h004: return "PAGES";
      default: return "unmapped";
    endcase
  endfunction

  function automatic words_t read_options(logic [11:0] address);
    words_t options;
    int index = price_index(address);
    case (address[11:2])
      10'h000: options.push_back(ID_VALUE);
      10'h001: options.push_back(param_value);
      10'h002: for (int value = 0; value < 8; value += 2) options.push_back(32'(value));
      10'h003: begin
        options.push_back({30'h0, error_expect});
        foreach (error_maybe[i]) options.push_back({30'h0, error_maybe[i]});
      end
      10'h004: options.push_back(32'(pages_since_reset));
      default:
        if (index >= 0) begin
          options.push_back({20'h0, model.tables.read_entry(index)});
          foreach (maybe_index[i]) if (maybe_index[i] == index) options.push_back({20'h0, maybe_value[i]});
        end
    endcase
    return options;
  endfunction

  // The block is idle whenever the run reads STATUS.
  function automatic words_t status_options();
    words_t options;
    for (int value = 0; value < 8; value += 2)
      if (status_fits(32'(value), 1'b0)) options.push_back(32'(value));
    return options;
  endfunction

  function automatic string options_text(words_t options);
    string text = "";
    foreach (options[i]) text = {text, (i > 0) ? " or " : "", $sformatf("%h", options[i])};
    return text;
  endfunction

  function automatic bit writable(logic [11:0] address);
    return address[11:2] == 10'h003 || price_index(address) >= 0;
  endfunction

  function automatic void drop_maybe(int index);
    for (int i = maybe_index.size() - 1; i >= 0; i--)
      if (maybe_index[i] == index) begin
        maybe_index.delete(i);
        maybe_value.delete(i);
      end
  endfunction

  // A core reset ends every doubt, since no cut write is performed after it.
  function automatic void forget_cut_writes();
    if (rst_falls != maybe_epoch) begin
      maybe_index.delete();
      maybe_value.delete();
      error_maybe.delete();
      maybe_epoch = rst_falls;
    end
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    int index = price_index(address);
    if (index >= 0) begin
      model.tables.write_entry(index, data[11:0]);
      drop_maybe(index);
    end else begin
      error_expect &= ~data[1:0];
      foreach (error_maybe[i]) error_maybe[i] &= ~data[1:0];
    end
  endfunction

  function automatic void add_maybe_write(logic [11:0] address, logic [31:0] data);
    int index = price_index(address);
    int count = error_maybe.size();
    if (index >= 0) begin
      maybe_index.push_back(index);
      maybe_value.push_back(data[11:0]);
    end else begin
      error_maybe.push_back(error_expect & ~data[1:0]);
      for (int i = 0; i < count; i++) error_maybe.push_back(error_maybe[i] & ~data[1:0]);
    end
  endfunction

  function automatic void settle_read(logic [11:0] address, logic [31:0] data);
    int index = price_index(address);
    if (index >= 0) begin
      model.tables.write_entry(index, data[11:0]);
      drop_maybe(index);
    end else if (address[11:2] == 10'h003) begin
      error_expect = data[1:0];
      error_maybe.delete();
    end
  endfunction

  // One access, checked when it ends:
  //   presented before the APB side leaves its reset: no end until it has
  //   rst_n falls in the access: the end by the second pclk edge after the
  //     fall, or after the APB side's release where that is later, with
  //     pslverr at that edge
  //   rst_n low at the setup edge: pslverr in the first access cycle, or by
  //     the second pclk edge after the APB side's release
  //   set up on the first or second pclk edge after rst_n rises: pslverr in
  //     the first access cycle
  //   ending up to the third pclk edge after rst_n rises: pslverr only
  //   later: pslverr only for unmapped addresses and read-only writes
  //   presented while clk is stopped: no end before clk runs but the
  //     pslverr of a core reset
  task automatic serve_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input cut_t cut, input cut_point_t point);
    words_t      options;
    bit          valid;
    logic [31:0] rdata = '0;
    bit          slverr = 0;
    bit          aborted = 0;
    bit          low_at_setup = 0;
    bit          halted_at_setup = 0;
    bit          halted_at_end = 0;
    bit          matched = 0;
    bit          waited;
    bit          fell;
    bit          reset_end;
    int          falls_at_start;
    int          falls_at_end = 0;
    int          apb_falls_at_start;
    longint      setup_edge;
    longint      release_edge;
    longint      fall_edge_at_end = 0;
    longint      fall_base_at_end = 0;
    longint      rise_edge_at_end = 0;
    longint      reset_window_end;
    longint      counted;
    longint      core_start;
    realtime     present_time;
    realtime     setup_time = 0.0;
    realtime     halt_time_at_end = 0.0;
    realtime     end_time;
    string       what;
    string       counted_from;

    do @(negedge pclk); while (presetn !== 1'b1);
    forget_cut_writes();
    options = read_options(address);
    valid = write ? writable(address) : options.size() > 0;
    falls_at_start = rst_falls;
    apb_falls_at_start = presetn_falls;
    setup_edge = pclk_rises + 1;
    release_edge = presetn_rise_edge + 2;
    waited = setup_edge <= release_edge;
    present_time = $realtime;
    core_start = cycle - pclk_stopped_cycles;
    what = $sformatf("%s of %s (%03h) from %0.3f ns", access_kind(write), register_name(address), address, $realtime);
    if (write) what = {what, $sformatf(" with %h", wdata)};

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : ratio_rng.next();
    access_open = 1'b1;
    access_edges = 0;
    fork
      begin
        @(posedge pclk);
        setup_time = $realtime;
        access_edges = 1;
        low_at_setup = !rst_n;
        halted_at_setup = clk_halted;
        aborted = presetn_falls != apb_falls_at_start;
        if (!aborted) begin
          @(negedge pclk);
          aborted = presetn_falls != apb_falls_at_start;
          if (!aborted) apb_penable = 1'b1;
        end
        while (!aborted) begin
          @(posedge pclk);
          access_edges++;
          if (presetn_falls != apb_falls_at_start) aborted = 1;
          else if (apb_pready === 1'b1) break;
          else if (apb_pready !== 1'b0) fail($sformatf("%s: apb_pready unknown (%s)", what, ratio_context()));
          else if (cycle - pclk_stopped_cycles - core_start > ACCESS_CORE_CYCLES)
            fail($sformatf("%s hung: no pready after %0d clk cycles (%s)", what, ACCESS_CORE_CYCLES, ratio_context()));
        end
        if (!aborted) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
        end
        end_time = $realtime;
        falls_at_end = rst_falls;
        fall_edge_at_end = rst_fall_edge;
        fall_base_at_end = rst_fall_base;
        rise_edge_at_end = rst_rise_edge;
        halted_at_end = clk_halted;
        halt_time_at_end = clk_halt_time;
        access_end_edge = setup_edge + access_edges - 1;
        access_open = 1'b0;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      if (cut != CUT_NONE) cut_access(cut, point);
    join
    apb_accesses++;
    phase_accesses++;
    if (halted_at_setup && !clk_halted) clk_waits++;

    // Cut by an APB reset
    if (aborted) begin
      ended_aborted++;
      if (write && valid && rst_falls == falls_at_start) add_maybe_write(address, wdata);
      return;
    end
    if (slverr) ended_with_error++;
    fell = falls_at_end != falls_at_start;
    reset_window_end = rise_edge_at_end + 3;
    reset_end = slverr && (fell || low_at_setup || access_end_edge <= reset_window_end);

    if (waited && access_end_edge <= release_edge)
      fail($sformatf("%s ended on pclk edge %0d after presetn rose, expected it to wait for the APB side to leave its reset on the second (%s)",
                     what, access_end_edge - release_edge + 2, ratio_context()));

    if (halted_at_end && halt_time_at_end < present_time && !reset_end)
      fail($sformatf("%s ended with pslverr %b while clk has been stopped since %0.3f ns, expected it to wait until clk runs (%s)",
                     what, slverr, halt_time_at_end, ratio_context()));

    // Ends near a core reset
    if (fell) begin
      counted = access_end_edge - fall_base_at_end;
      counted_from = "rst_n fell";
      if (fall_base_at_end != fall_edge_at_end) counted_from = "the APB side left its reset, with rst_n low";
      if (counted > 2 || (counted == 2 && !slverr))
        fail($sformatf("%s ended with pslverr %b on pclk edge %0d after %s, expected pslverr by the second (%s)",
                       what, slverr, counted, counted_from, ratio_context()));
    end else if (low_at_setup) begin
      if (waited && (!slverr || access_end_edge > release_edge + 2))
        fail($sformatf("%s set up in core reset and in APB reset ended with pslverr %b on pclk edge %0d after the APB side left its reset, expected pslverr by the second (%s)",
                       what, slverr, access_end_edge - release_edge, ratio_context()));
      else if (!waited && (access_edges != 2 || !slverr))
        fail($sformatf("%s set up in core reset ended after %0d pclk edges with pslverr %b, expected pslverr in the first access cycle (%s)",
                       what, access_edges, slverr, ratio_context()));
    end else if (!waited && setup_edge < reset_window_end) begin
      if (access_edges != 2 || !slverr)
        fail($sformatf("%s set up on pclk edge %0d after rst_n rose ended after %0d pclk edges with pslverr %b, expected pslverr in the first access cycle (%s)",
                       what, setup_edge - rise_edge_at_end, access_edges, slverr, ratio_context()));
    end else if (access_end_edge <= reset_window_end) begin
      if (!slverr)
        fail($sformatf("%s ended without pslverr on pclk edge %0d after rst_n rose, expected pslverr up to the third (%s)",
                       what, access_end_edge - rise_edge_at_end, ratio_context()));
    end else if (slverr && valid) begin
      fail($sformatf("%s ended with pslverr on pclk edge %0d after rst_n rose (%s)",
                     what, access_end_edge - rise_edge_at_end, ratio_context()));
    end else if (!slverr && !valid) begin
      fail($sformatf("%s ended without pslverr (%s)", what, ratio_context()));
    end

    if (slverr) begin
      if (!write && rdata !== 32'h0)
        fail($sformatf("%s ended with pslverr and read data %h, not 0 (%s)", what, rdata, ratio_context()));
      return;
    end
    if (!write) begin
      if (address[11:2] == 10'h002) options = status_options();
      foreach (options[i]) if (rdata === options[i]) matched = 1;
      if (!matched)
        fail($sformatf("%s read %h, expected %s (%s)", what, rdata, options_text(options), ratio_context()));
    end
    if (rst_falls != falls_at_start) return;
    if (write) apply_write(address, wdata);
    else settle_read(address, rdata);
    if (cut == CUT_NONE && setup_edge - rst_rise_edge > 2 && end_time - setup_time > access_span_ns)
      access_span_ns = end_time - setup_time;
  endtask

  // The access is served by one process, so that the simulator builds
  // its body once and not at every call.
  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  cut_t        request_cut = CUT_NONE;
  cut_point_t  request_point = AT_SETUP;

  initial forever begin
    wait (request_pending);
    serve_access(request_write, request_address, request_data, request_cut, request_point);
    request_pending = 1'b0;
  end

  task automatic ratio_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input cut_t cut, input cut_point_t point);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_cut = cut;
    request_point = point;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic ratio_read(input logic [11:0] address);
    ratio_access(0, address, '0, CUT_NONE, AT_SETUP);
  endtask

  // Random accesses
  function automatic logic [11:0] fresh_price();
    logic [11:0] value;
    bit used;
    do begin
      value = 12'(ratio_rng.between(12'h200, 12'hFFF));
      used = 0;
      for (int i = 0; i < PRICE_ENTRIES; i++) if (model.tables.read_entry(i) == value) used = 1;
    end while (used);
    return value;
  endfunction

  function automatic int pick_index();
    if (ratio_rng.percent(40)) return TABLE_EDGES[ratio_rng.below(10)];
    return ratio_rng.below(PRICE_ENTRIES);
  endfunction

  function automatic logic [11:0] unmapped_address();
    if (ratio_rng.percent(50)) return unmapped_addresses[ratio_rng.below(unmapped_addresses.size())];
    if (ratio_rng.percent(50)) return {10'(ratio_rng.between('h005, 'h0FF)), 2'(ratio_rng.next())};
    return {10'(ratio_rng.between('h257, 'h3FF)), 2'(ratio_rng.next())};
  endfunction

  task automatic random_access(input int cut_percent);
    cut_t        cut = CUT_NONE;
    cut_point_t  point = AT_SETUP;
    bit          write = 0;
    logic [11:0] address;
    logic [31:0] data = ratio_rng.next();
    int          pick = ratio_rng.below(100);
    logic [11:0] read_only[4] = '{12'h000, 12'h004, 12'h008, 12'h010};
    bit          chase = follow && ratio_rng.percent(80);

    if (ratio_rng.percent(cut_percent)) begin
      cut = cut_t'(ratio_rng.between(1, 3));
      point = cut_point_t'(ratio_rng.below(3));
    end
    if (chase) begin
      address = follow_address;
      write = ratio_rng.percent(25);
      if (write && price_index(address) >= 0) data[11:0] = fresh_price();
    end else if (pick < 38) begin
      address = price_address(pick_index());
    end else if (pick < 64) begin
      write = 1;
      address = price_address(pick_index());
      data[11:0] = fresh_price();
    end else if (pick < 71) begin
      address = 12'h00C;
    end else if (pick < 77) begin
      write = 1;
      address = 12'h00C;
    end else if (pick < 81) begin
      address = 12'h000;
    end else if (pick < 84) begin
      address = 12'h004;
    end else if (pick < 87) begin
      address = 12'h008;
    end else if (pick < 90) begin
      address = 12'h010;
    end else if (pick < 94) begin
      write = 1;
      address = read_only[ratio_rng.below(4)];
    end else begin
      write = ratio_rng.percent(50);
      address = unmapped_address();
    end
    if (ratio_rng.percent(25)) address[1:0] = 2'(ratio_rng.next());
    follow = chase && write;
    ratio_access(write, address, data, cut, point);
    cut_counts[cut][point]++;
    if (cut != CUT_NONE && write && writable(address)) begin
      follow = 1;
      follow_address = address;
    end
  endtask

  // Accesses that start while rst_n is low or has just risen
  task automatic accesses_in_core_reset();
    int width = 30000 + 2 * ratio_rng.below(60000);
    fork
      begin
        align_to_even_ps();
        core_pulse(width);
      end
      begin
        wait_ps(ratio_rng.below(width + 30000));
        repeat (ratio_rng.between(1, 3)) random_access(0);
      end
    join
  endtask

  task automatic settle_cut_writes();
    while (maybe_index.size() > 0) ratio_read(price_address(maybe_index[0]));
    if (error_maybe.size() > 0) ratio_read(12'h00C);
  endtask

  // Both error bits set by pages, so that ERROR writes have bits to clear
  task automatic seed_errors(input bit oversize);
    logic [31:0] keeps[$];
    settle_cut_writes();
    keeps = {32'hFFFF_FFFF, 32'h0000_00F7};
    enqueue(page_from_keeps("keep error", noise_bytes(ratio_rng, 64, 256), keeps));
    if (oversize) begin
      keeps.delete();
      for (int b = 0; b < 257; b++) keeps.push_back(32'hFFFF_FFFF);
      enqueue(page_from_keeps("oversize", repeat_bytes(8'h00, 257 * 32), keeps));
    end
    drain(phase_name);
  endtask

  task automatic check_ratio_table();
    settle_cut_writes();
    for (int i = 0; i < PRICE_ENTRIES; i++) ratio_read(price_address(i));
    for (int i = 0; i < 5; i++) ratio_read(12'(4 * i));
  endtask

  task automatic phase_report();
    $display("clock_ratio: %s: %0d accesses, %0d with pslverr, %0d cut by presetn; cuts core %0d/%0d/%0d, APB %0d/%0d/%0d, both %0d/%0d/%0d (setup/waiting/at pready)",
             ratio_context(), phase_accesses, ended_with_error, ended_aborted,
             cut_counts[CUT_CORE][AT_SETUP], cut_counts[CUT_CORE][AT_WAIT], cut_counts[CUT_CORE][AT_READY],
             cut_counts[CUT_APB][AT_SETUP], cut_counts[CUT_APB][AT_WAIT], cut_counts[CUT_APB][AT_READY],
             cut_counts[CUT_BOTH][AT_SETUP], cut_counts[CUT_BOTH][AT_WAIT], cut_counts[CUT_BOTH][AT_READY]);
    phase_accesses = 0;
    ended_with_error = 0;
    ended_aborted = 0;
    foreach (cut_counts[i, j]) cut_counts[i][j] = 0;
  endtask

  // clk stops while accesses run back to back. Rounds 2 to 5 pulse rst_n,
  // presetn, both, and rst_n again while it is stopped.
  bit stop_round_done = 1'b0;

  task automatic clock_stop_rounds();
    for (int round = 0; round < 6; round++) begin
      stop_round_done = 0;
      fork
        while (!stop_round_done) random_access(0);
        begin
          int halt_ps = ratio_rng.between(300000, 900000);
          wait_ps(ratio_rng.between(10000, 200000));
          wait (access_open && access_edges >= 1);
          stop_clk(round % 2);
          if (round >= 2) begin
            wait_ps(ratio_rng.between(20000, 200000));
            case (round)
              3: fire_resets(CUT_APB);
              4: fire_resets(CUT_BOTH);
              default: fire_resets(CUT_CORE);
            endcase
          end
          wait_ps(halt_ps);
          start_clk();
          wait_ps(ratio_rng.between(50000, 300000));
          stop_round_done = 1;
        end
      join
    end
  endtask

  // pclk stops in an access while the core runs. Rounds 2 and 3 pulse
  // rst_n and presetn while it is stopped, and in round 5 a page is
  // compressed meanwhile. The access must end soon after pclk runs again.
  task automatic pclk_stop_rounds();
    for (int round = 0; round < 6; round++) begin
      bit page_round = round == 5;
      bit write = !page_round && ratio_rng.percent(50);
      int index = pick_index();
      bit stopped = 0;
      longint restart_edge = 0;
      longint stop_cycle = 0;
      int closed = pages_closed;
      if (page_round) begin
        enqueue_bytes("page while pclk is stopped", mixed_bytes(ratio_rng, 300));
        while (expected.size() == 0) @(posedge clk);
      end
      fork
        ratio_access(write, price_address(index), {20'(ratio_rng.next()), fresh_price()}, CUT_NONE, AT_SETUP);
        begin
          wait (access_open && access_edges >= 1);
          if (!page_round) wait_ps(ratio_rng.below(4 * pclk_half_ps));
          if (access_open) begin
            stop_pclk(ratio_rng.percent(50));
            stopped = 1;
            stop_cycle = cycle;
            repeat (ratio_rng.between(50, 300)) @(posedge clk);
            if (round == 2) fire_resets(CUT_CORE);
            if (round == 3) fire_resets(CUT_APB);
            if (page_round) while (pages_closed == closed) @(posedge clk);
            restart_edge = pclk_rises;
            pclk_stopped_cycles += cycle - stop_cycle;
            start_pclk();
          end
        end
      join
      if (stopped) begin
        pclk_waits++;
        if (access_end_edge - restart_edge > PCLK_RESTART_EDGES)
          fail($sformatf("access in flight when pclk stopped ended %0d pclk edges after it ran again (%s)",
                         access_end_edge - restart_edge, ratio_context()));
      end else if (page_round) begin
        fail("the access of the page round ended before pclk stopped");
      end
    end
  endtask

  // The run is a process of its own, which keeps the simulator's build of
  // the main process small.
  bit ratio_start = 1'b0;
  bit ratio_done = 1'b0;

  initial begin
    wait (ratio_start);
    run_clock_ratio();
    ratio_done = 1'b1;
  end

  // Phases: clk period range, pclk period, accesses. The core period is
  // drawn again every 16 accesses.
  localparam int PHASES = 7;
  localparam string PHASE_NAMES[PHASES] = '{"clk 100 MHz", "clk 40 MHz", "clk 240 to 260 MHz", "clk 900 MHz",
                                            "pclk 125 MHz, clk 33 to 900 MHz", "clk stopped", "pclk stopped"};
  localparam int PHASE_FASTEST_PS[PHASES] = '{10000, 25000, 3848, 1112, 1112, 1112, 1112};
  localparam int PHASE_SLOWEST_PS[PHASES] = '{10000, 25000, 4168, 1112, 30000, 1112, 1112};
  localparam int PHASE_PCLK_PS[PHASES] = '{4000, 4000, 4000, 4000, 8000, 4000, 4000};
  localparam int PHASE_ACCESSES[PHASES] = '{300, 120, 400, 300, 200, 0, 0};

  // The run draws from a generator of its own, which the page and token
  // processes do not touch, so its choices do not hang on their timing.
  task automatic run_clock_ratio();
    bit slverr;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ratio_rng = new(seed);
    watchdog_cycles = 2_000_000;
    maybe_epoch = rst_falls;

    // Own clock, on odd picoseconds
    stop_clk(0);
    set_clk(PHASE_FASTEST_PS[0]);
    start_clk();

    apb_read(12'h004, param_value, slverr);
    if (slverr || param_value[31:4] != 0 || param_value[3:0] < 2 || param_value[3:0] > 8)
      fail($sformatf("PARAM %h pslverr %b: price lanes must be 2 to 8", param_value, slverr));

    for (int phase = 0; phase < PHASES; phase++) begin
      phase_name = PHASE_NAMES[phase];
      pclk_half_ps = PHASE_PCLK_PS[phase] / 2;
      set_clk(PHASE_FASTEST_PS[phase]);
      access_span_ns = real'(4 * PHASE_SLOWEST_PS[phase] + 6 * PHASE_PCLK_PS[phase]) / 1000.0;
      seed_errors(phase == 0 || phase == 4);
      if (phase == 5) clock_stop_rounds();
      if (phase == 6) pclk_stop_rounds();
      for (int i = 0; i < PHASE_ACCESSES[phase]; i++) begin
        if (i % 16 == 0) set_clk(ratio_rng.between(PHASE_FASTEST_PS[phase], PHASE_SLOWEST_PS[phase]));
        if (ratio_rng.percent(3)) accesses_in_core_reset();
        else random_access(30);
      end
      check_ratio_table();
      phase_report();
    end
    $display("clock_ratio: %0d accesses waited for a stopped clk, %0d were in flight while pclk stopped", clk_waits, pclk_waits);
    if (clk_waits < 3 || pclk_waits < 4) fail("too few accesses met a stopped clock");
  endtask

  // Main
  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("usage: +test=workload|random|edges|backpressure|matches|apb|reset_core|reset_apb|clock_ratio|status [+seed=N]");
      fail("no +test given");
    end
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    $display("hyrrokkin_lz_tb: test %s seed %0d", test_name, seed);

    // Both resets fall just after time 0, so the synchronizers clear on the
    // edge and not only at the first clock edge.
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN + 4.0);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(20);
    outputs_defined = 1;

    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "edges":        run_edges();
      "backpressure": run_backpressure();
      "matches":      run_matches();
      "apb":          run_apb();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "clock_ratio": begin
        ratio_start = 1'b1;
        wait (ratio_done);
      end
      "status":       run_status();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (tokens_compared == 0 || pages_closed == 0) fail("no token was compared");
    summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
