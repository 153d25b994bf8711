// Match collector and its mutated copy, fed by a walker that waits on the
// original. History, head table, price engine and macro read data are free.
module proof_match_collect (
  input  logic         clk,
  input  logic         rst,
  input  logic         page_ready,
  input  logic [13:0]  page_length,
  input  logic [31:0]  hist_cmp_equal,
  input  logic [31:0]  hist_cmp_less,
  input  logic [7:0]   hist_literal,
  input  logic         head_lookup_done,
  input  logic         head_root_valid,
  input  logic [12:0]  head_root_pos,
  input  logic         ml_done,
  input  logic         ml_rd_en,
  input  logic [7:0]   ml_rd_addr,
  output logic         differ
);

  logic        started = 1'b0;
  logic        unit_rst;

  always_ff @(posedge clk) started <= 1'b1;
  assign unit_rst = rst | ~started;

  // Walker results
  logic        rep_valid;
  logic [12:0] rep_len;
  logic [12:0] rep_dist;
  logic        pos_valid;
  logic [7:0]  pos_literal;
  logic        pos_taken;
  logic [12:0] pos_len;
  logic [12:0] pos_dist;
  logic        pos_last;
  logic        page_end;
  logic        col_ready;

  lz_tree_walker u_walker (
    .clk                (clk),
    .rst                (unit_rst),
    .test_enable        (1'b0),
    .page_ready         (page_ready),
    .page_length        (page_length),
    .page_done          (),
    .hist_fetch_en      (),
    .hist_fetch_row     (),
    .hist_fetch_row_next(),
    .hist_fetch_lo_ok   (),
    .hist_fetch_hi_ok   (),
    .hist_fetch_rot     (),
    .hist_fetch_dest    (),
    .hist_cmp_equal     (hist_cmp_equal),
    .hist_cmp_less      (hist_cmp_less),
    .hist_ahead_en      (),
    .hist_ahead_row     (),
    .hist_shift         (),
    .hist_shift_offset  (),
    .hist_literal       (hist_literal),
    .head_clear         (),
    .head_lookup        (),
    .head_lookup_next   (),
    .head_insert        (),
    .head_insert_pos    (),
    .head_lookup_done   (head_lookup_done),
    .head_root_valid    (head_root_valid),
    .head_root_pos      (head_root_pos),
    .rep_valid          (rep_valid),
    .rep_len            (rep_len),
    .rep_dist           (rep_dist),
    .pos_valid          (pos_valid),
    .pos_literal        (pos_literal),
    .pos_taken          (pos_taken),
    .pos_len            (pos_len),
    .pos_dist           (pos_dist),
    .pos_last           (pos_last),
    .page_end           (page_end),
    .col_ready          (col_ready)
  );

  // Outputs {busy, col_ready, valid, count, taken, len, dist, last}. The
  // list read data comes from each copy's own macros and is left out.
  logic [39:0] golden;
  logic [39:0] mutant;

  assign golden[38] = col_ready;

  lz_match_collect u_golden (
    .clk          (clk),
    .rst          (unit_rst),
    .test_enable  (1'b0),
    .rep_valid    (rep_valid),
    .rep_len      (rep_len),
    .rep_dist     (rep_dist),
    .pos_valid    (pos_valid),
    .pos_literal  (pos_literal),
    .pos_taken    (pos_taken),
    .pos_len      (pos_len),
    .pos_dist     (pos_dist),
    .pos_last     (pos_last),
    .page_end     (page_end),
    .col_ready    (col_ready),
    .ml_valid     (golden[37]),
    .ml_count     (golden[36:28]),
    .ml_taken     (golden[27]),
    .ml_taken_len (golden[26:14]),
    .ml_taken_dist(golden[13:1]),
    .ml_last      (golden[0]),
    .ml_done      (ml_done),
    .ml_rd_en     (ml_rd_en),
    .ml_rd_addr   (ml_rd_addr),
    .ml_rd_data   (),
    .busy         (golden[39])
  );

  lz_match_collect_mutant u_mutant (
    .clk          (clk),
    .rst          (unit_rst),
    .test_enable  (1'b0),
    .rep_valid    (rep_valid),
    .rep_len      (rep_len),
    .rep_dist     (rep_dist),
    .pos_valid    (pos_valid),
    .pos_literal  (pos_literal),
    .pos_taken    (pos_taken),
    .pos_len      (pos_len),
    .pos_dist     (pos_dist),
    .pos_last     (pos_last),
    .page_end     (page_end),
    .col_ready    (mutant[38]),
    .ml_valid     (mutant[37]),
    .ml_count     (mutant[36:28]),
    .ml_taken     (mutant[27]),
    .ml_taken_len (mutant[26:14]),
    .ml_taken_dist(mutant[13:1]),
    .ml_last      (mutant[0]),
    .ml_done      (ml_done),
    .ml_rd_en     (ml_rd_en),
    .ml_rd_addr   (ml_rd_addr),
    .ml_rd_data   (),
    .busy         (mutant[39])
  );

  assign differ = started & (golden != mutant);

endmodule
