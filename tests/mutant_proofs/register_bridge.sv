// Register port and its copy with a mutated bridge, each slave served by its
// own bridge
module proof_register_bridge (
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

  // Outputs {prdata, pready, pslverr, tbl_req, tbl_write, tbl_index, tbl_wdata, held_addr}
  logic [66:0] golden;
  logic [66:0] mutant;

  // Golden pair
  logic        golden_req;
  logic        golden_ack_synced;
  logic        golden_core_side_reset;
  logic [9:0]  golden_held_addr;
  logic        golden_held_write;
  logic [11:0] golden_held_wdata;
  logic [31:0] golden_held_rdata;
  logic        golden_held_error;

  lz_apb_regs u_golden_regs (
    .pclk            (pclk),
    .prst            (prst),
    .core_in_reset   (core_in_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (golden[66:35]),
    .apb_pready      (golden[34]),
    .apb_pslverr     (golden[33]),
    .req             (golden_req),
    .ack_synced      (golden_ack_synced),
    .core_side_reset (golden_core_side_reset),
    .held_addr       (golden_held_addr),
    .held_write      (golden_held_write),
    .held_wdata      (golden_held_wdata),
    .held_rdata      (golden_held_rdata),
    .held_error      (golden_held_error)
  );

  lz_apb_bridge u_golden_bridge (
    .clk                    (clk),
    .rst                    (rst),
    .pclk                   (pclk),
    .prst                   (prst),
    .apb_rst                (apb_rst),
    .req                    (golden_req),
    .ack_synced             (golden_ack_synced),
    .core_side_reset_synced (golden_core_side_reset),
    .held_addr              (golden_held_addr),
    .held_write             (golden_held_write),
    .held_wdata             (golden_held_wdata),
    .held_rdata             (golden_held_rdata),
    .held_error             (golden_held_error),
    .err_oversize           (err_oversize),
    .err_keep               (err_keep),
    .page_sent              (page_sent),
    .search_busy            (search_busy),
    .price_busy             (price_busy),
    .token_valid            (token_valid),
    .input_open             (input_open),
    .tbl_req                (golden[32]),
    .tbl_write              (golden[31]),
    .tbl_index              (golden[30:22]),
    .tbl_wdata              (golden[21:10]),
    .tbl_ack                (tbl_ack),
    .tbl_rdata              (tbl_rdata)
  );

  assign golden[9:0] = golden_held_addr;

  // Mutant pair
  logic        mutant_req;
  logic        mutant_ack_synced;
  logic        mutant_core_side_reset;
  logic [9:0]  mutant_held_addr;
  logic        mutant_held_write;
  logic [11:0] mutant_held_wdata;
  logic [31:0] mutant_held_rdata;
  logic        mutant_held_error;

  lz_apb_regs u_mutant_regs (
    .pclk            (pclk),
    .prst            (prst),
    .core_in_reset   (core_in_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (mutant[66:35]),
    .apb_pready      (mutant[34]),
    .apb_pslverr     (mutant[33]),
    .req             (mutant_req),
    .ack_synced      (mutant_ack_synced),
    .core_side_reset (mutant_core_side_reset),
    .held_addr       (mutant_held_addr),
    .held_write      (mutant_held_write),
    .held_wdata      (mutant_held_wdata),
    .held_rdata      (mutant_held_rdata),
    .held_error      (mutant_held_error)
  );

  lz_apb_bridge_mutant u_mutant_bridge (
    .clk                    (clk),
    .rst                    (rst),
    .pclk                   (pclk),
    .prst                   (prst),
    .apb_rst                (apb_rst),
    .req                    (mutant_req),
    .ack_synced             (mutant_ack_synced),
    .core_side_reset_synced (mutant_core_side_reset),
    .held_addr              (mutant_held_addr),
    .held_write             (mutant_held_write),
    .held_wdata             (mutant_held_wdata),
    .held_rdata             (mutant_held_rdata),
    .held_error             (mutant_held_error),
    .err_oversize           (err_oversize),
    .err_keep               (err_keep),
    .page_sent              (page_sent),
    .search_busy            (search_busy),
    .price_busy             (price_busy),
    .token_valid            (token_valid),
    .input_open             (input_open),
    .tbl_req                (mutant[32]),
    .tbl_write              (mutant[31]),
    .tbl_index              (mutant[30:22]),
    .tbl_wdata              (mutant[21:10]),
    .tbl_ack                (tbl_ack),
    .tbl_rdata              (tbl_rdata)
  );

  assign mutant[9:0] = mutant_held_addr;

  // Both clocks and both resets are free, with no ratio and no reset length
  // assumed.
  assign differ = golden != mutant;

endmodule
