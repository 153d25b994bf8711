// Hyrrokkin-LZ: optimal-parse LZ match finder and parser.
// Pages come in on s_axis and are searched position by position against a
// binary tree of earlier positions. Each 256-position chunk of matches is then
// priced backward and traced forward into literal and match tokens on m_tok,
// while the next chunk is searched. Price tables are loaded over APB.
module hyrrokkin_lz
  import lz_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_tok_data,
  output logic [1:0]   m_tok_keep,
  output logic         m_tok_last,
  output logic         m_tok_valid,
  input  logic         m_tok_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets and test controls
  logic rst;
  logic prst;
  logic core_in_reset;
  logic apb_rst;
  logic test_enable;

  lz_reset_sync u_core_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  lz_reset_sync u_apb_rst_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst       (prst)
  );

  // The core's reset as the APB side sees it, asserted at once with rst_n
  lz_reset_sync u_core_rst_pclk_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_in_reset)
  );

  // The APB reset as the core side of the register bridge sees it, asserted at
  // once with presetn
  lz_reset_sync u_apb_rst_clk_sync (
    .clk       (clk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  assign test_enable = scan_en | scan_mode;

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // Page input
  logic         hist_wr_en;
  logic [7:0]   hist_wr_row;
  logic [255:0] hist_wr_data;
  logic         page_ready;
  logic [13:0]  page_length;
  logic [8:0]   page_rows;
  logic         page_done;
  logic         err_oversize;
  logic         err_keep;
  logic         page_in_busy;

  lz_page_in u_page_in (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .hist_wr_en    (hist_wr_en),
    .hist_wr_row   (hist_wr_row),
    .hist_wr_data  (hist_wr_data),
    .page_ready    (page_ready),
    .page_length   (page_length),
    .page_rows     (page_rows),
    .page_done     (page_done),
    .err_oversize  (err_oversize),
    .err_keep      (err_keep),
    .busy          (page_in_busy)
  );

  // History
  logic         hist_fetch_en;
  logic [7:0]   hist_fetch_row;
  logic [7:0]   hist_fetch_row_next;
  logic         hist_fetch_lo_ok;
  logic         hist_fetch_hi_ok;
  logic [4:0]   hist_fetch_rot;
  logic [1:0]   hist_fetch_dest;
  logic [31:0]  hist_cmp_equal;
  logic [31:0]  hist_cmp_less;
  logic         hist_ahead_en;
  logic [8:0]   hist_ahead_row;
  logic         hist_shift;
  logic [4:0]   hist_shift_offset;
  logic [39:0]  hist_cur_bytes;

  lz_history u_history (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .wr_en        (hist_wr_en),
    .wr_row       (hist_wr_row),
    .wr_data      (hist_wr_data),
    .page_rows    (page_rows),
    .fetch_en     (hist_fetch_en),
    .fetch_row    (hist_fetch_row),
    .fetch_row_next (hist_fetch_row_next),
    .fetch_lo_ok  (hist_fetch_lo_ok),
    .fetch_hi_ok  (hist_fetch_hi_ok),
    .fetch_rot    (hist_fetch_rot),
    .fetch_dest   (hist_fetch_dest),
    .cmp_equal    (hist_cmp_equal),
    .cmp_less     (hist_cmp_less),
    .ahead_en     (hist_ahead_en),
    .ahead_row    (hist_ahead_row),
    .shift        (hist_shift),
    .shift_offset (hist_shift_offset),
    .cur_bytes    (hist_cur_bytes)
  );

  // Hash and head table
  logic         head_clear;
  logic         head_lookup;
  logic         head_lookup_next;
  logic         head_insert;
  logic [12:0]  head_insert_pos;
  logic         head_lookup_done;
  logic         head_root_valid;
  logic [12:0]  head_root_pos;

  lz_hash_head u_hash_head (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .clear       (head_clear),
    .key_bytes   (hist_cur_bytes),
    .lookup      (head_lookup),
    .lookup_next (head_lookup_next),
    .insert      (head_insert),
    .insert_pos  (head_insert_pos),
    .lookup_done (head_lookup_done),
    .root_valid  (head_root_valid),
    .root_pos    (head_root_pos)
  );

  // Tree walker
  logic         rep_valid;
  logic [12:0]  rep_len;
  logic [12:0]  rep_dist;
  logic         pos_valid;
  logic [7:0]   pos_literal;
  logic         pos_taken;
  logic [12:0]  pos_len;
  logic [12:0]  pos_dist;
  logic         pos_last;
  logic         page_end;
  logic         col_ready;

  lz_tree_walker u_tree_walker (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .page_ready        (page_ready),
    .page_length       (page_length),
    .page_done         (page_done),
    .hist_fetch_en     (hist_fetch_en),
    .hist_fetch_row    (hist_fetch_row),
    .hist_fetch_row_next (hist_fetch_row_next),
    .hist_fetch_lo_ok  (hist_fetch_lo_ok),
    .hist_fetch_hi_ok  (hist_fetch_hi_ok),
    .hist_fetch_rot    (hist_fetch_rot),
    .hist_fetch_dest   (hist_fetch_dest),
    .hist_cmp_equal    (hist_cmp_equal),
    .hist_cmp_less     (hist_cmp_less),
    .hist_ahead_en     (hist_ahead_en),
    .hist_ahead_row    (hist_ahead_row),
    .hist_shift        (hist_shift),
    .hist_shift_offset (hist_shift_offset),
    .hist_literal      (hist_cur_bytes[7:0]),
    .head_clear        (head_clear),
    .head_lookup       (head_lookup),
    .head_lookup_next  (head_lookup_next),
    .head_insert       (head_insert),
    .head_insert_pos   (head_insert_pos),
    .head_lookup_done  (head_lookup_done),
    .head_root_valid   (head_root_valid),
    .head_root_pos     (head_root_pos),
    .rep_valid         (rep_valid),
    .rep_len           (rep_len),
    .rep_dist          (rep_dist),
    .pos_valid         (pos_valid),
    .pos_literal       (pos_literal),
    .pos_taken         (pos_taken),
    .pos_len           (pos_len),
    .pos_dist          (pos_dist),
    .pos_last          (pos_last),
    .page_end          (page_end),
    .col_ready         (col_ready)
  );

  // Match collector
  logic         ml_valid;
  logic [8:0]   ml_count;
  logic         ml_taken;
  logic [12:0]  ml_taken_len;
  logic [12:0]  ml_taken_dist;
  logic         ml_last;
  logic         ml_done;
  logic         ml_rd_en;
  logic [7:0]   ml_rd_addr;
  logic [127:0] ml_rd_data;
  logic         collect_busy;

  lz_match_collect u_match_collect (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .rep_valid     (rep_valid),
    .rep_len       (rep_len),
    .rep_dist      (rep_dist),
    .pos_valid     (pos_valid),
    .pos_literal   (pos_literal),
    .pos_taken     (pos_taken),
    .pos_len       (pos_len),
    .pos_dist      (pos_dist),
    .pos_last      (pos_last),
    .page_end      (page_end),
    .col_ready     (col_ready),
    .ml_valid      (ml_valid),
    .ml_count      (ml_count),
    .ml_taken      (ml_taken),
    .ml_taken_len  (ml_taken_len),
    .ml_taken_dist (ml_taken_dist),
    .ml_last       (ml_last),
    .ml_done       (ml_done),
    .ml_rd_en      (ml_rd_en),
    .ml_rd_addr    (ml_rd_addr),
    .ml_rd_data    (ml_rd_data),
    .busy          (collect_busy)
  );

  // Price engine and tables
  logic                                    pricing;
  logic                                    write_pending;
  logic                                    lit_read;
  logic [7:0]                              lit_index;
  logic [PRICE_BITS-1:0]                   lit_price;
  logic [LEN_ENTRIES-1:0][PRICE_BITS-1:0]  len_prices;
  logic [SLOT_ENTRIES-1:0][PRICE_BITS-1:0] slot_prices;
  logic                                    chunk_valid;
  logic [8:0]                              chunk_count;
  logic                                    chunk_taken;
  logic [LEN_BITS-1:0]                     chunk_taken_len;
  logic [DIST_BITS-1:0]                    chunk_taken_dist;
  logic                                    chunk_last;
  logic                                    chunk_done;
  logic                                    choice_rd_en;
  logic [7:0]                              choice_rd_addr;
  logic [31:0]                             choice_rd_data;
  logic                                    engine_busy;
  logic                                    tbl_req;
  logic                                    tbl_write;
  logic [8:0]                              tbl_index;
  logic [PRICE_BITS-1:0]                   tbl_wdata;
  logic                                    tbl_ack;
  logic [PRICE_BITS-1:0]                   tbl_rdata;

  lz_price_engine u_price_engine (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .ml_valid         (ml_valid),
    .ml_count         (ml_count),
    .ml_taken         (ml_taken),
    .ml_taken_len     (ml_taken_len),
    .ml_taken_dist    (ml_taken_dist),
    .ml_last          (ml_last),
    .ml_done          (ml_done),
    .ml_rd_en         (ml_rd_en),
    .ml_rd_addr       (ml_rd_addr),
    .ml_rd_data       (ml_rd_data),
    .pricing          (pricing),
    .write_pending    (write_pending),
    .lit_read         (lit_read),
    .lit_index        (lit_index),
    .lit_price        (lit_price),
    .len_prices       (len_prices),
    .slot_prices      (slot_prices),
    .chunk_valid      (chunk_valid),
    .chunk_count      (chunk_count),
    .chunk_taken      (chunk_taken),
    .chunk_taken_len  (chunk_taken_len),
    .chunk_taken_dist (chunk_taken_dist),
    .chunk_last       (chunk_last),
    .chunk_done       (chunk_done),
    .choice_rd_en     (choice_rd_en),
    .choice_rd_addr   (choice_rd_addr),
    .choice_rd_data   (choice_rd_data),
    .engine_busy      (engine_busy)
  );

  lz_price_tables u_price_tables (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .pricing       (pricing),
    .write_pending (write_pending),
    .lit_read      (lit_read),
    .lit_index     (lit_index),
    .lit_price     (lit_price),
    .len_prices    (len_prices),
    .slot_prices   (slot_prices)
  );

  // Trace and token output
  logic page_sent;
  logic price_busy;

  lz_trace u_trace (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .chunk_valid      (chunk_valid),
    .chunk_count      (chunk_count),
    .chunk_taken      (chunk_taken),
    .chunk_taken_len  (chunk_taken_len),
    .chunk_taken_dist (chunk_taken_dist),
    .chunk_last       (chunk_last),
    .chunk_done       (chunk_done),
    .choice_rd_en     (choice_rd_en),
    .choice_rd_addr   (choice_rd_addr),
    .choice_rd_data   (choice_rd_data),
    .engine_busy      (engine_busy),
    .m_tok_data       (m_tok_data),
    .m_tok_keep       (m_tok_keep),
    .m_tok_last       (m_tok_last),
    .m_tok_valid      (m_tok_valid),
    .m_tok_ready      (m_tok_ready),
    .page_sent        (page_sent),
    .price_busy       (price_busy)
  );

  // Register port
  logic        bridge_req;
  logic        bridge_ack_synced;
  logic        bridge_core_side_reset;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [11:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;
  logic        search_busy;

  assign search_busy = page_in_busy | collect_busy;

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
    .req             (bridge_req),
    .ack_synced      (bridge_ack_synced),
    .core_side_reset (bridge_core_side_reset),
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
    .apb_rst                (apb_rst),
    .req                    (bridge_req),
    .ack_synced             (bridge_ack_synced),
    .core_side_reset_synced (bridge_core_side_reset),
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
    .token_valid            (m_tok_valid),
    .input_open             (s_axis_tready),
    .tbl_req                (tbl_req),
    .tbl_write              (tbl_write),
    .tbl_index              (tbl_index),
    .tbl_wdata              (tbl_wdata),
    .tbl_ack                (tbl_ack),
    .tbl_rdata              (tbl_rdata)
  );

endmodule
