// APB slave and its mutated copy, with the bridge answering the original
module proof_register_port (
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
  input  logic        tbl_ack,
  input  logic [11:0] tbl_rdata,
  output logic        differ
);

  // Resets, asserted from the zero start
  logic        rst;
  logic        prst;
  logic        core_in_reset;
  logic        apb_rst;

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

  lz_reset_sync u_apb_rst_clk_sync (
    .clk       (clk),
    .arst_n    (presetn),
    .scan_mode (1'b0),
    .rst       (apb_rst)
  );

  // Bridge side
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

  // Outputs {prdata, pready, pslverr, req, addr, write, wdata}
  logic [57:0] golden;
  logic [57:0] mutant;

  lz_apb_regs u_golden (
    .pclk            (pclk),
    .prst            (prst),
    .core_in_reset   (core_in_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (golden[57:26]),
    .apb_pready      (golden[25]),
    .apb_pslverr     (golden[24]),
    .req             (req),
    .ack_synced      (ack_synced),
    .core_side_reset (core_side_reset),
    .held_addr       (held_addr),
    .held_write      (held_write),
    .held_wdata      (held_wdata),
    .held_rdata      (held_rdata),
    .held_error      (held_error)
  );

  assign golden[23:0] = {req, held_addr, held_write, held_wdata};

  lz_apb_regs_mutant u_mutant (
    .pclk            (pclk),
    .prst            (prst),
    .core_in_reset   (core_in_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (mutant[57:26]),
    .apb_pready      (mutant[25]),
    .apb_pslverr     (mutant[24]),
    .req             (mutant[23]),
    .ack_synced      (ack_synced),
    .core_side_reset (core_side_reset),
    .held_addr       (mutant[22:13]),
    .held_write      (mutant[12]),
    .held_wdata      (mutant[11:0]),
    .held_rdata      (held_rdata),
    .held_error      (held_error)
  );

  lz_apb_bridge u_bridge (
    .clk                    (clk),
    .rst                    (rst),
    .pclk                   (pclk),
    .prst                   (prst),
    .apb_rst                (apb_rst),
    .req                    (req),
    .ack_synced             (ack_synced),
    .core_side_reset_synced (core_side_reset),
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

  // Both clocks and both resets are free, with no ratio and no reset length
  // assumed.
  assign differ = golden != mutant;

endmodule
