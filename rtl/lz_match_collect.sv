// Match collector: keeps the last four reports of the position being searched
// and writes its 128-bit match-list word into the buffer being filled. A chunk
// closes on its 256th word, on the page's last word, on a taken match or on an
// empty page, and the two buffers alternate between filling and pricing.
module lz_match_collect (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Walker results
  input  logic         rep_valid,
  input  logic [12:0]  rep_len,
  input  logic [12:0]  rep_dist,
  input  logic         pos_valid,
  input  logic [7:0]   pos_literal,
  input  logic         pos_taken,
  input  logic [12:0]  pos_len,
  input  logic [12:0]  pos_dist,
  input  logic         pos_last,
  input  logic         page_end,
  output logic         col_ready,

  // Match lists to the price engine
  output logic         ml_valid,
  output logic [8:0]   ml_count,
  output logic         ml_taken,
  output logic [12:0]  ml_taken_len,
  output logic [12:0]  ml_taken_dist,
  output logic         ml_last,
  input  logic         ml_done,
  input  logic         ml_rd_en,
  input  logic [7:0]   ml_rd_addr,
  output logic [127:0] ml_rd_data,

  output logic         busy
);

  // Kept reports, {distance, length} each
  logic [2:0]   rep_count;
  logic [25:0]  rep_list [4];
  logic [2:0]   list_count;
  logic [25:0]  list [4];

  // Chunk state
  logic         fill_sel;
  logic         fill_open;
  logic [8:0]   fill_count;
  logic [1:0]   full;
  logic         read_sel;
  logic         closed_q;
  logic         closed_sel_q;
  logic [8:0]   desc_count [2];
  logic         desc_taken [2];
  logic [12:0]  desc_len [2];
  logic [12:0]  desc_dist [2];
  logic         desc_last [2];

  // Event decode
  logic         word_write;
  logic         close;
  logic         close_taken;
  logic         close_last;
  logic [8:0]   close_count;
  logic         fill_sel_next;
  logic         fill_open_next;
  logic [8:0]   fill_count_next;
  logic [1:0]   full_after;

  // List buffer inputs
  logic [1:0]   wr_ce;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic [127:0] word;
  logic [1:0]   list_ce;
  logic [7:0]   list_addr [2];
  logic [127:0] list_rdata [2];
  logic         rd_sel_q;

  // Report list including this cycle's report
  always_comb begin
    list_count = rep_count;
    for (int j = 0; j < 4; j++) begin
      list[j] = rep_list[j];
    end
    if (rep_valid) begin
      if (rep_count == 3'd4) begin
        list[0] = rep_list[1];
        list[1] = rep_list[2];
        list[2] = rep_list[3];
        list[3] = {rep_dist, rep_len};
      end else begin
        list[rep_count[1:0]] = {rep_dist, rep_len};
        list_count = rep_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_count <= '0;
    end else if (pos_valid) begin
      rep_count <= '0;
    end else begin
      rep_count <= list_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      rep_list[j] <= list[j];
    end
  end

  // Match-list word
  always_comb begin
    word = '0;
    word[7:0] = pos_literal;
    word[10:8] = list_count;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < list_count) begin
        word[12 + 26*j +: 26] = list[j];
      end
    end
  end

  // Events
  assign word_write = pos_valid & ~pos_taken;
  assign close_taken = pos_valid & pos_taken;
  assign close_last = page_end | (pos_valid & pos_last);
  assign close = close_taken | page_end | (word_write & (pos_last | (fill_count == 9'd255)));

  always_comb begin
    close_count = fill_count;
    if (word_write) begin
      close_count = fill_count + 9'd1;
    end
  end

  always_comb begin
    fill_sel_next = fill_sel;
    fill_open_next = fill_open;
    fill_count_next = fill_count;
    full_after = full;
    if (word_write) begin
      fill_open_next = 1'b1;
      fill_count_next = fill_count + 9'd1;
    end
    if (close) begin
      fill_sel_next = ~fill_sel;
      fill_open_next = 1'b0;
      fill_count_next = '0;
      full_after[fill_sel] = 1'b1;
    end
  end

  // A chunk that is open always has room for one more word, so the walker
  // only waits when the next word would need the other buffer.
  assign col_ready = fill_open_next | ~full_after[fill_sel_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_sel <= 1'b0;
      fill_open <= 1'b0;
      fill_count <= '0;
      full <= '0;
      read_sel <= 1'b0;
    end else begin
      fill_sel <= fill_sel_next;
      fill_open <= fill_open_next;
      fill_count <= fill_count_next;
      full <= full_after;
      if (ml_done) begin
        full[read_sel] <= 1'b0;
        read_sel <= ~read_sel;
      end
    end
  end

  // Descriptors
  always_ff @(posedge clk) begin
    if (close) begin
      desc_count[fill_sel] <= close_count;
      desc_taken[fill_sel] <= close_taken;
      desc_len[fill_sel] <= close_taken ? pos_len : 13'd0;
      desc_dist[fill_sel] <= close_taken ? pos_dist : 13'd0;
      desc_last[fill_sel] <= close_last;
    end
  end

  // The last word of a chunk is written in the cycle after its close, so the
  // chunk is offered one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_q <= 1'b0;
    end else begin
      closed_q <= close;
    end
  end

  always_ff @(posedge clk) begin
    closed_sel_q <= fill_sel;
  end

  assign ml_valid = full[read_sel] & ~(closed_q & (closed_sel_q == read_sel));
  assign ml_count = desc_count[read_sel];
  assign ml_taken = desc_taken[read_sel];
  assign ml_taken_len = desc_len[read_sel];
  assign ml_taken_dist = desc_dist[read_sel];
  assign ml_last = desc_last[read_sel];

  // Word write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ce <= '0;
    end else begin
      wr_ce[0] <= word_write & ~fill_sel;
      wr_ce[1] <= word_write & fill_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      wr_addr <= fill_count[7:0];
      wr_data <= word;
    end
  end

  // List buffers; the price engine reads the oldest full one
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      list_ce[i] = wr_ce[i] | (ml_rd_en & (read_sel == 1'(i)));
      list_addr[i] = wr_ce[i] ? wr_addr : ml_rd_addr;
    end
  end

  lz_sram_sp #(
    .WORDS (256),
    .BITS  (128)
  ) u_list0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .ce          (list_ce[0]),
    .we          (wr_ce[0]),
    .addr        (list_addr[0]),
    .wdata       (wr_data),
    .rdata       (list_rdata[0])
  );

  lz_sram_sp #(
    .WORDS (256),
    .BITS  (128)
  ) u_list1 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .ce          (list_ce[1]),
    .we          (wr_ce[1]),
    .addr        (list_addr[1]),
    .wdata       (wr_data),
    .rdata       (list_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (ml_rd_en) begin
      rd_sel_q <= read_sel;
    end
  end

  assign ml_rd_data = rd_sel_q ? list_rdata[1] : list_rdata[0];

  assign busy = fill_open | (|full) | pos_valid | page_end;

  a_one_event: assert property (@(posedge clk) disable iff (rst)
    !(pos_valid && page_end));
  a_buffer_free: assert property (@(posedge clk) disable iff (rst)
    !(pos_valid || page_end) || fill_open || !full[fill_sel]);
  a_list_port: assert property (@(posedge clk) disable iff (rst)
    !(ml_rd_en && wr_ce[read_sel]));

  // The list word that the price engine captures comes from the list that
  // was read in the cycle before.
  a_list_read_data: assert property (@(posedge clk) disable iff (rst)
    $past(ml_rd_en) |-> (rd_sel_q ? $past(list_ce[1] && !wr_ce[1]) : $past(list_ce[0] && !wr_ce[0])));
  a_read_valid: assert property (@(posedge clk) disable iff (rst)
    !(ml_rd_en || ml_done) || ml_valid);

endmodule
