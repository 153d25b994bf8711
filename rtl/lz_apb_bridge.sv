// Core side of the register bridge.
// req from the APB slave is synchronized into clk. In the first cycle we see it
// we decode the held address, answer a register access at once or start a
// price table access, and raise ack when the answer is in the held response
// registers. ack falls once req is seen low, and it reaches pclk through its own
// synchronizer.
//
// Either reset leaves this half waiting for req to be low: ack is high, and
// the request synchronizer holds 1 so that only a real sample of req can
// lower ack. The APB reset reaches us through apb_rst, its own synchronizer in
// clk, and is sampled once into apb_reset_seen before it acts, so that ack
// and the request synchronizer always see it at the same edge. Whether this half is still in a reset goes back to pclk as
// core_side_reset_synced, which falls only a cycle after ack has, and the APB
// slave starts no request until that and ack are both low. A response
// therefore always belongs to the request it holds, whatever the ratio of the
// two clocks.
module lz_apb_bridge
  import lz_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        prst,
  input  logic        apb_rst,

  // Handshake with the APB slave
  input  logic        req,
  output logic        ack_synced,
  output logic        core_side_reset_synced,
  input  logic [9:0]  held_addr,
  input  logic        held_write,
  input  logic [11:0] held_wdata,
  output logic [31:0] held_rdata,
  output logic        held_error,

  // Status
  input  logic        err_oversize,
  input  logic        err_keep,
  input  logic        page_sent,
  input  logic        search_busy,
  input  logic        price_busy,
  input  logic        token_valid,
  input  logic        input_open,

  // Price tables
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [8:0]  tbl_index,
  output logic [11:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [11:0] tbl_rdata
);

  localparam logic [9:0] WORD_ID = REG_ID[11:2];
  localparam logic [9:0] WORD_PARAM = REG_PARAM[11:2];
  localparam logic [9:0] WORD_STATUS = REG_STATUS[11:2];
  localparam logic [9:0] WORD_ERROR = REG_ERROR[11:2];
  localparam logic [9:0] WORD_PAGES = REG_PAGES[11:2];
  localparam logic [9:0] WORD_PRICE = REG_PRICE[11:2];
  localparam logic [9:0] WORD_PRICE_END = WORD_PRICE + 10'(PRICE_ENTRIES);

  logic        req_synced;
  logic        ack;
  logic        apb_reset_seen;
  logic        handshake_reset;
  logic        reset_pending;
  logic        begin_access;
  logic        hit_id;
  logic        hit_param;
  logic        hit_status;
  logic        hit_error;
  logic        hit_pages;
  logic        hit_price;
  logic        read_only;
  logic        access_error;
  logic [8:0]  price_offset;
  logic [31:0] register_data;
  logic [1:0]  error_clear;
  logic [1:0]  error_flags;
  logic [31:0] pages;

  // APB reset in clk
  // apb_rst is asserted asynchronously, and read straight by two flops it
  // could reach them on either side of an edge, so that a request
  // synchronizer already set meets an ack not yet raised and the core serves
  // the last access again.
  always_ff @(posedge clk) begin
    apb_reset_seen <= apb_rst;
  end

  assign handshake_reset = rst | apb_reset_seen;

  // Synchronizers
  lz_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst(handshake_reset),
    .d  (req),
    .q  (req_synced)
  );

  lz_sync u_ack_sync (
    .clk(pclk),
    .rst(prst),
    .d  (ack),
    .q  (ack_synced)
  );

  // The core side counts as in reset from rst or apb_rst, which are asserted
  // at once with their pins, until the cycle after ack has fallen. A sample
  // in pclk that shows it released therefore never comes with a stale low of
  // ack from before the reset. The raw apb_rst is in the term as well, so
  // that pclk sees the APB reset also while clk is stopped.
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      reset_pending <= 1'b1;
    end else if (!ack) begin
      reset_pending <= 1'b0;
    end
  end

  lz_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_side_reset_sync (
    .clk(pclk),
    .rst(prst),
    .d  (rst | apb_rst | apb_reset_seen | reset_pending),
    .q  (core_side_reset_synced)
  );

  // Address decode
  assign begin_access = req_synced & ~ack & ~tbl_req;
  assign hit_id = held_addr == WORD_ID;
  assign hit_param = held_addr == WORD_PARAM;
  assign hit_status = held_addr == WORD_STATUS;
  assign hit_error = held_addr == WORD_ERROR;
  assign hit_pages = held_addr == WORD_PAGES;
  assign hit_price = (held_addr >= WORD_PRICE) & (held_addr < WORD_PRICE_END);
  assign price_offset = 9'(held_addr - WORD_PRICE);
  assign read_only = hit_id | hit_param | hit_status | hit_pages;
  assign access_error = held_write ? ~(hit_error | hit_price) : ~(read_only | hit_error | hit_price);

  // Register read data
  always_comb begin
    register_data = '0;
    if (!held_write) begin
      if (hit_id) register_data = ID_VALUE;
      if (hit_param) register_data[3:0] = 4'(PRICE_LANES);
      if (hit_status) register_data[2:0] = {input_open, token_valid, search_busy | price_busy};
      if (hit_error) register_data[1:0] = error_flags;
      if (hit_pages) register_data = pages;
    end
  end

  // Error flags
  // A flag set in the cycle of its write-one-to-clear stays set.
  assign error_clear = (begin_access & hit_error & held_write) ? held_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 2'b00;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {err_keep, err_oversize};
    end
  end

  // Page counter
  always_ff @(posedge clk) begin
    if (rst) begin
      pages <= '0;
    end else if (page_sent) begin
      pages <= pages + 32'd1;
    end
  end

  // Handshake and table request
  // A table write that waits for its chunk boundary runs to tbl_ack even when
  // the APB reset cuts its access. ack stays high through it and falls only
  // once tbl_req has dropped and req is seen low, so the APB slave starts its
  // next request only after the cut access is over.
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req <= 1'b0;
      tbl_write <= 1'b0;
    end else if (begin_access & hit_price) begin
      tbl_req <= 1'b1;
      tbl_write <= held_write;
    end else if (tbl_req & tbl_ack) begin
      tbl_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      ack <= 1'b1;
    end else if ((begin_access & ~hit_price) | (tbl_req & tbl_ack)) begin
      ack <= 1'b1;
    end else if (ack & ~req_synced & ~tbl_req) begin
      ack <= 1'b0;
    end
  end

  // Held table request and response
  // No reset. The response is written before ack rises and the APB slave reads
  // it only while it sees ack high.
  always_ff @(posedge clk) begin
    if (begin_access) begin
      tbl_index <= price_offset;
      tbl_wdata <= held_wdata;
      held_rdata <= register_data;
      held_error <= access_error;
    end else if (tbl_req & tbl_ack) begin
      held_rdata <= tbl_write ? 32'd0 : {20'd0, tbl_rdata};
      held_error <= 1'b0;
    end
  end

endmodule
