// Register bridge with free clocks, resets, APB master and price-table port
//
// We follow one request, picked freely when it starts, with ghost flops on
// both sides. The core tags the response it writes with whether it was built
// from that request, and the checks compare the tag with the request that the
// APB slave holds when it takes the response. Since any request can be the
// picked one, each check covers every request.
module proof_bridge
  import lz_pkg::*;
(
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,

  input  logic        err_oversize,
  input  logic        err_keep,
  input  logic        page_sent,
  input  logic        search_busy,
  input  logic        price_busy,
  input  logic        token_valid,
  input  logic        input_open,

  input  logic        table_grant,
  input  logic [11:0] table_noise,
  input  logic        pick
);

  // Resets
  logic rst;
  logic prst;
  logic core_in_reset;
  logic apb_rst;

  lz_reset_sync u_core_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (1'b0),
    .rst       (rst)
  );

  lz_reset_sync u_apb_rst_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .scan_mode (1'b0),
    .rst       (prst)
  );

  lz_reset_sync u_core_rst_pclk_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .scan_mode (1'b0),
    .rst       (core_in_reset)
  );

  // Release 1.0 has no such synchronizer. We keep it there too, unconnected,
  // because the checks use it to tell when the core saw an APB reset.
  lz_reset_sync u_apb_rst_clk_sync (
    .clk       (clk),
    .arst_n    (presetn),
    .scan_mode (1'b0),
    .rst       (apb_rst)
  );

  // Register port
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] apb_prdata;
  logic        req;
  logic        ack_synced;
  logic        core_side_reset;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [11:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;
  logic        tbl_req;
  logic        tbl_write;
  logic [8:0]  tbl_index;
  logic [11:0] tbl_wdata;
  logic        tbl_ack;
  logic [11:0] tbl_rdata;

  lz_apb_regs u_apb_regs (
    .pclk            (pclk),
    .prst            (prst),
    .core_in_reset   (core_in_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .req             (req),
    .ack_synced      (ack_synced),
`ifndef FROZEN_RTL
    .core_side_reset (core_side_reset),
`endif
    .held_addr       (held_addr),
    .held_write      (held_write),
    .held_wdata      (held_wdata),
    .held_rdata      (held_rdata),
    .held_error      (held_error)
  );

  lz_apb_bridge u_apb_bridge (
    .clk                    (clk),
    .rst                    (rst),
    .pclk                   (pclk),
    .prst                   (prst),
`ifndef FROZEN_RTL
    .apb_rst                (apb_rst),
    .core_side_reset_synced (core_side_reset),
`endif
    .req                    (req),
    .ack_synced             (ack_synced),
    .held_addr              (held_addr),
    .held_write             (held_write),
    .held_wdata             (held_wdata),
    .held_rdata             (held_rdata),
    .held_error             (held_error),
    .err_oversize           (err_oversize),
    .err_keep               (err_keep),
    .page_sent              (page_sent),
    .search_busy            (search_busy),
    .price_busy             (price_busy),
    .token_valid            (token_valid),
    .input_open             (input_open),
    .tbl_req                (tbl_req),
    .tbl_write              (tbl_write),
    .tbl_index              (tbl_index),
    .tbl_wdata              (tbl_wdata),
    .tbl_ack                (tbl_ack),
    .tbl_rdata              (tbl_rdata)
  );

`ifdef FROZEN_RTL
  assign core_side_reset = 1'b0;
`else
  defparam u_apb_bridge.u_core_side_reset_sync.FROM_CORE = 1'b1;
`endif

  defparam u_apb_bridge.u_ack_sync.FROM_CORE = 1'b1;

  // Price-table port
  // As in the price tables, a request is served once, at any later cycle,
  // with a one-cycle tbl_ack, and a read returns the entry of tbl_index. The
  // entry of index i reads as i here, so the checks can tell which was read.
  logic        table_served;
  logic        table_serve;
  logic [11:0] table_data;

  assign table_serve = tbl_req & ~table_served & table_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_served <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      table_served <= tbl_req & (table_served | table_serve);
      tbl_ack <= table_serve;
    end
  end

  always_ff @(posedge clk) begin
    table_data <= table_serve ? 12'(tbl_index) : table_noise;
  end

  assign tbl_rdata = table_data;

  // APB master
  // Outside the APB reset the master follows APB3: a transfer starts with a
  // setup phase and holds its address, direction and data until pready.
  logic        bus_open = 1'b0;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;

  always_ff @(posedge pclk) begin
    bus_open <= apb_psel & ~(apb_penable & apb_pready) & ~prst;
    bus_addr <= apb_paddr;
    bus_write <= apb_pwrite;
    bus_wdata <= apb_pwdata;
  end

  always_comb begin
    if (!prst && bus_open) begin
      assume (apb_psel && apb_penable && apb_paddr == bus_addr && apb_pwrite == bus_write
              && apb_pwdata == bus_wdata);
    end
    if (!prst && !bus_open) begin
      assume (!apb_penable);
    end
  end

`ifdef CLEAN_START
  // Both resets stay asserted until each clock has risen three times, so every
  // flop starts from its reset value. Later resets are free.
  logic [1:0] clk_edges = 2'd0;
  logic [1:0] pclk_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (clk_edges != 2'd3) clk_edges <= clk_edges + 2'd1;
  end

  always_ff @(posedge pclk) begin
    if (pclk_edges != 2'd3) pclk_edges <= pclk_edges + 2'd1;
  end

  always_comb begin
    if (clk_edges != 2'd3 || pclk_edges != 2'd3) assume (!rst_n && !presetn);
  end
`endif

  // Requests on the APB side
  // A request starts when the slave loads its held registers, and it is
  // answered when the slave takes the held response.
  logic request_start;
  logic response_take;

  assign request_start = u_apb_regs.start & ~prst;
  assign response_take = req & ack_synced & ~prst & ~u_apb_regs.core_reset_seen;

  logic        pick_used = 1'b0;
  logic        held_picked = 1'b0;
  logic        picked_old = 1'b0;
  logic        picked_dropped = 1'b0;
  logic [9:0]  picked_addr;
  logic        picked_write;
  logic [11:0] picked_wdata;
  logic [1:0]  start_count = 2'd0;

  always_ff @(posedge pclk) begin
    if (request_start) begin
      held_picked <= pick & ~pick_used;
      start_count <= start_count + 2'd1;
    end
    if (request_start && pick && !pick_used) begin
      pick_used <= 1'b1;
      picked_addr <= apb_paddr[11:2];
      picked_write <= apb_pwrite;
      picked_wdata <= apb_pwdata[11:0];
    end
    if (pick_used && (prst || core_in_reset)) begin
      picked_old <= 1'b1;
    end
    // Dropped for a core reset, so it must have no effect from here on
    if (held_picked && req && u_apb_regs.core_reset_seen) begin
      picked_dropped <= 1'b1;
    end
  end

  // Requests in the core
  // begin_access is where the core samples the held registers. Outside rst
  // that is also where it performs the access.
  logic core_sample;
  logic core_perform;
  logic table_write_applied;

  assign core_sample = u_apb_bridge.begin_access;
  assign core_perform = core_sample & ~rst;
  assign table_write_applied = table_serve & tbl_write;

  logic       response_complete = 1'b0;
  logic       response_picked = 1'b0;
  logic       table_picked = 1'b0;
  logic       picked_performed = 1'b0;
  logic       picked_cut = 1'b0;
  logic       picked_applied = 1'b0;
  logic [1:0] start_count_seen = 2'd0;

  // The APB reset as the core acts on it, one clk edge after apb_rst
  logic apb_rst_clocked;

  always_ff @(posedge clk) begin
    apb_rst_clocked <= apb_rst;
  end

  always_ff @(posedge clk) begin
    start_count_seen <= start_count;
    if (core_sample) begin
      response_complete <= ~u_apb_bridge.hit_price;
      response_picked <= held_picked;
      table_picked <= held_picked;
    end else if (tbl_req && tbl_ack) begin
      response_complete <= 1'b1;
      response_picked <= table_picked;
    end
    if (core_perform && held_picked) begin
      picked_performed <= 1'b1;
    end
    // Held while the core was in either reset. The core acts on the APB
    // reset through a copy registered in clk, so an access that it starts at
    // the first edge that reads that copy high is not counted as cut.
    if (held_picked && (rst || apb_rst_clocked)) begin
      picked_cut <= 1'b1;
    end
    if (table_write_applied && table_picked) begin
      picked_applied <= 1'b1;
    end
  end

  // Expected answer, from the register map
  logic [9:0]  word;
  logic        word_price;
  logic        word_error;
  logic [31:0] word_data;
  logic        word_data_known;

  assign word = held_addr;
  assign word_price = word >= 10'h100 && word < 10'h100 + 10'(PRICE_ENTRIES);

  always_comb begin
    word_data = 32'd0;
    word_data_known = !held_write;
    if (held_write) begin
      word_error = !(word == 10'h003 || word_price);
    end else begin
      word_error = !(word <= 10'h004 || word_price);
      if (word == 10'h000) word_data = 32'h4C5A_0002;
      if (word == 10'h001) word_data = 32'(PRICE_LANES);
      if (word == 10'h002 || word == 10'h003 || word == 10'h004) word_data_known = 1'b0;
      if (word_price) word_data = 32'(word - 10'h100);
    end
  end

  // Checks on the APB side
  // The response taken must be complete and built from the held request, and
  // no response of a request from before a reset may be taken.
  logic wrong_request = 1'b0;
  logic wrong_answer = 1'b0;
  logic stale_answer = 1'b0;

  always_ff @(posedge pclk) begin
    if (response_take && !(response_complete && response_picked == held_picked)) begin
      wrong_request <= 1'b1;
    end
    if (response_take && (held_error != word_error || (word_data_known && held_rdata != word_data))) begin
      wrong_answer <= 1'b1;
    end
    if (response_take && response_picked && picked_old) begin
      stale_answer <= 1'b1;
    end
  end

  // Checks in the core
  logic unstable_sample = 1'b0;
  logic repeated_access = 1'b0;
  logic access_after_cut = 1'b0;
  logic repeated_write = 1'b0;
  logic wrong_table_access = 1'b0;

  // The held registers reach the core without a synchronizer, so they must
  // not have changed since the previous clk edge when the core samples them.
  always_ff @(posedge clk) begin
    if (core_perform && start_count != start_count_seen) begin
      unstable_sample <= 1'b1;
    end
    if (core_perform && held_picked && picked_performed) begin
      repeated_access <= 1'b1;
    end
    if (core_perform && held_picked && (picked_cut || picked_dropped)) begin
      access_after_cut <= 1'b1;
    end
    if (table_write_applied && table_picked && picked_applied) begin
      repeated_write <= 1'b1;
    end
    if (table_serve && table_picked
        && (tbl_index != 9'(picked_addr - 10'h100) || tbl_write != picked_write
            || (tbl_write && tbl_wdata != picked_wdata))) begin
      wrong_table_access <= 1'b1;
    end
  end

  always_comb begin
    check_wrong_request: assert (!wrong_request);
    check_wrong_answer: assert (!wrong_answer);
    check_stale_answer: assert (!stale_answer);
    check_unstable_sample: assert (!unstable_sample);
    check_repeated_access: assert (!repeated_access);
    check_access_after_cut: assert (!access_after_cut);
    check_repeated_write: assert (!repeated_write);
    check_wrong_table_access: assert (!wrong_table_access);
  end

endmodule
