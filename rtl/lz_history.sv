// Page history: row r of the page lives in bank r mod 4, so any 32 bytes span
// two banks. A fetch reads both rows, selects them, rotates them to the byte
// address and either compares them with the current window or loads them into
// it. The window holds bytes p to p+63 and shifts by one byte per position,
// taking the new byte from the row ahead of it.
module lz_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Row write from the page input
  input  logic         wr_en,
  input  logic [7:0]   wr_row,
  input  logic [255:0] wr_data,
  input  logic [8:0]   page_rows,

  // 32-byte fetch at any byte address
  input  logic         fetch_en,
  input  logic [7:0]   fetch_row,
  input  logic [7:0]   fetch_row_next,
  input  logic         fetch_lo_ok,
  input  logic         fetch_hi_ok,
  input  logic [4:0]   fetch_rot,
  input  logic [1:0]   fetch_dest,
  output logic [31:0]  cmp_equal,
  output logic [31:0]  cmp_less,

  // Current-position window
  input  logic         ahead_en,
  input  logic [8:0]   ahead_row,
  input  logic         shift,
  input  logic [4:0]   shift_offset,
  output logic [39:0]  cur_bytes
);

  // A fetch names the row of its first byte, the row after it, whether each
  // lies inside the page, and the byte offset in the first row. fetch_dest[1]
  // loads the window half fetch_dest[0]; otherwise the fetch is compared with
  // that half.

  // Bank inputs
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [5:0]   bank_addr [4];
  logic [255:0] bank_rdata [4];
  logic [3:0]   bank_ce_next;
  logic [3:0]   bank_we_next;
  logic [5:0]   bank_addr_next [4];

  // Bank hits
  logic         ahead_ok;
  logic [3:0]   fetch_lo_hit;
  logic [3:0]   fetch_hi_hit;
  logic [3:0]   ahead_hit;

  // Fetch pipeline
  logic         f1_valid;
  logic [1:0]   f1_dest;
  logic [4:0]   f1_rot;
  logic [3:0]   f1_sel_lo;
  logic [3:0]   f1_sel_hi;
  logic         f2_valid;
  logic [1:0]   f2_dest;
  logic [4:0]   f2_rot;
  logic [3:0]   f2_sel_lo;
  logic [3:0]   f2_sel_hi;
  logic         f3_valid;
  logic [1:0]   f3_dest;
  logic [4:0]   f3_rot;
  logic [255:0] row_lo;
  logic [255:0] row_hi;
  logic [255:0] row_lo_next;
  logic [255:0] row_hi_next;

  // Ahead pipeline
  logic         a1_valid;
  logic [3:0]   a1_sel;
  logic         a2_valid;
  logic [3:0]   a2_sel;
  logic [255:0] ahead;
  logic [255:0] ahead_next;

  // Window, rotator and compare
  logic [511:0] window;
  logic [511:0] window_pair;
  logic [255:0] rotated;
  logic [255:0] cur_half;
  logic [7:0]   new_byte;

  // Bank request
  assign ahead_ok = ahead_row < page_rows;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fetch_lo_hit[b] = (fetch_row[1:0] == 2'(b)) & fetch_lo_ok;
      fetch_hi_hit[b] = (fetch_row_next[1:0] == 2'(b)) & fetch_hi_ok;
      ahead_hit[b] = (ahead_row[1:0] == 2'(b)) & ahead_ok;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we_next[b] = wr_en & (wr_row[1:0] == 2'(b));
      bank_ce_next[b] = bank_we_next[b] | (fetch_en & (fetch_lo_hit[b] | fetch_hi_hit[b])) | (ahead_en & ahead_hit[b]);
      if (wr_en) begin
        bank_addr_next[b] = wr_row[7:2];
      end else if (fetch_en) begin
        if (fetch_row[1:0] == 2'(b)) begin
          bank_addr_next[b] = fetch_row[7:2];
        end else begin
          bank_addr_next[b] = fetch_row_next[7:2];
        end
      end else begin
        bank_addr_next[b] = ahead_row[7:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_ce_next;
      bank_we <= bank_we_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] <= bank_addr_next[b];
    end
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    lz_sram_sp #(
      .WORDS (64),
      .BITS  (256)
    ) u_bank (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       (wr_data),
      .rdata       (bank_rdata[b])
    );
  end

  // Fetch pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else begin
      f1_valid <= fetch_en;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
      a1_valid <= ahead_en;
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f1_dest <= fetch_dest;
    f1_rot <= fetch_rot;
    f1_sel_lo <= fetch_lo_hit;
    f1_sel_hi <= fetch_hi_hit;
    f2_dest <= f1_dest;
    f2_rot <= f1_rot;
    f2_sel_lo <= f1_sel_lo;
    f2_sel_hi <= f1_sel_hi;
    f3_dest <= f2_dest;
    f3_rot <= f2_rot;
    a1_sel <= ahead_hit;
    a2_sel <= a1_sel;
  end

  // Row capture; a row outside the page reads as zero
  always_comb begin
    row_lo_next = '0;
    row_hi_next = '0;
    ahead_next = '0;
    for (int b = 0; b < 4; b++) begin
      row_lo_next = row_lo_next | ({256{f2_sel_lo[b]}} & bank_rdata[b]);
      row_hi_next = row_hi_next | ({256{f2_sel_hi[b]}} & bank_rdata[b]);
      ahead_next = ahead_next | ({256{a2_sel[b]}} & bank_rdata[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      row_lo <= row_lo_next;
      row_hi <= row_hi_next;
    end
    if (a2_valid) begin
      ahead <= ahead_next;
    end
  end

  // Rotator
  assign window_pair = {row_hi, row_lo};
  assign rotated = 256'(window_pair >> {f3_rot, 3'b000});

  // Compare with the current window
  assign cur_half = f3_dest[0] ? window[511:256] : window[255:0];

  always_ff @(posedge clk) begin
    if (f3_valid & ~f3_dest[1]) begin
      for (int i = 0; i < 32; i++) begin
        cmp_equal[i] <= rotated[8*i +: 8] == cur_half[8*i +: 8];
        cmp_less[i] <= rotated[8*i +: 8] < cur_half[8*i +: 8];
      end
    end
  end

  // Window
  assign new_byte = ahead[{shift_offset, 3'b000} +: 8];

  always_ff @(posedge clk) begin
    if (f3_valid & f3_dest[1]) begin
      if (f3_dest[0]) begin
        window[511:256] <= rotated;
      end else begin
        window[255:0] <= rotated;
      end
    end else if (shift) begin
      window <= {new_byte, window[511:8]};
    end
  end

  assign cur_bytes = window[39:0];

  // Single-port banks: one request source per cycle
  a_one_source: assert property (@(posedge clk) disable iff (rst)
    ({wr_en, fetch_en, ahead_en} & ({wr_en, fetch_en, ahead_en} - 3'd1)) == 3'd0);
  a_load_or_shift: assert property (@(posedge clk) disable iff (rst)
    !(f3_valid && f3_dest[1] && shift));

  // Bank read data is valid only in the cycle after the read, so every bank
  // that a capture selects must have been read in the cycle before.
  a_history_capture: assert property (@(posedge clk) disable iff (rst)
    !f2_valid || ((f2_sel_lo | f2_sel_hi) & ~$past(bank_ce & ~bank_we)) == 4'd0);
  a_history_ahead_capture: assert property (@(posedge clk) disable iff (rst)
    !a2_valid || (a2_sel & ~$past(bank_ce & ~bank_we)) == 4'd0);

endmodule
