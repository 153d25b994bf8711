// Page input: takes 32-byte beats, writes one history row per beat and counts
// the page length. The search starts once the page has ended, and tready stays
// low from then until the walker reports the page done. A page that runs past
// 256 beats is cut at 8192 bytes and its remaining beats are accepted and dropped.
module lz_page_in (
  input  logic         clk,
  input  logic         rst,

  // Page stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // History row write
  output logic         hist_wr_en,
  output logic [7:0]   hist_wr_row,
  output logic [255:0] hist_wr_data,

  // Loaded page
  output logic         page_ready,
  output logic [13:0]  page_length,
  output logic [8:0]   page_rows,
  input  logic         page_done,

  // Status
  output logic         err_oversize,
  output logic         err_keep,
  output logic         busy
);

  typedef enum logic [1:0] {
    MODE_LOAD,
    MODE_HOLD,
    MODE_DISCARD
  } mode_t;

  mode_t        mode;
  mode_t        mode_next;
  logic         ready_q;
  logic         accept;
  logic [8:0]   beat_count;
  logic         page_ends;
  logic         page_overflows;
  logic         at_last_beat;

  // Beat register
  logic [255:0] data_q;
  logic [31:0]  keep_q;
  logic         last_q;
  logic         counted_q;
  logic         checked_q;
  logic         first_q;
  logic         final_q;

  // Page state
  logic         searching;
  logic         searching_next;
  logic [13:0]  length_q;
  logic [5:0]   beat_bytes;
  logic         keep_legal;
  logic [32:0]  keep_plus_one;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign page_ends = accept & (mode == MODE_LOAD) & s_axis_tlast;
  assign page_overflows = accept & (mode == MODE_LOAD) & ~s_axis_tlast & at_last_beat;

  // Row write goes with the beat register load
  assign hist_wr_en = accept & (mode == MODE_LOAD);
  assign hist_wr_row = beat_count[7:0];
  assign hist_wr_data = data_q;

  // Mode
  always_comb begin
    searching_next = searching;
    if (counted_q & final_q) begin
      searching_next = 1'b1;
    end
    if (page_done) begin
      searching_next = 1'b0;
    end
  end

  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_LOAD: begin
        if (page_ends) begin
          mode_next = MODE_HOLD;
        end else if (page_overflows) begin
          mode_next = MODE_DISCARD;
        end
      end
      MODE_HOLD: begin
        if (page_done) begin
          mode_next = MODE_LOAD;
        end
      end
      default: begin
        if (accept & s_axis_tlast) begin
          if (searching_next) begin
            mode_next = MODE_HOLD;
          end else begin
            mode_next = MODE_LOAD;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_LOAD;
      ready_q <= 1'b0;
      searching <= 1'b0;
      beat_count <= '0;
      at_last_beat <= 1'b0;
    end else begin
      mode <= mode_next;
      ready_q <= (mode_next == MODE_LOAD) | (mode_next == MODE_DISCARD);
      searching <= searching_next;
      if (page_ends | page_overflows) begin
        beat_count <= '0;
        at_last_beat <= 1'b0;
      end else if (hist_wr_en) begin
        beat_count <= beat_count + 9'd1;
        at_last_beat <= (beat_count == 9'd254);
      end
    end
  end

  // ready_q is cleared only at a clock edge, so tready also drops with the
  // asynchronous assertion of rst.
  assign s_axis_tready = ready_q & ~rst;

  // Beat register, loaded every cycle so that tvalid has no fanout to it
  always_ff @(posedge clk) begin
    data_q <= s_axis_tdata;
    keep_q <= s_axis_tkeep;
    last_q <= s_axis_tlast;
    first_q <= (beat_count == 9'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counted_q <= 1'b0;
      checked_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      counted_q <= hist_wr_en;
      checked_q <= accept;
      final_q <= page_ends | page_overflows;
    end
  end

  // Byte count and keep check
  assign keep_plus_one = {1'b0, keep_q} + 33'd1;

  always_comb begin
    beat_bytes = 6'd32;
    if (last_q) begin
      beat_bytes = 6'd0;
      for (int i = 31; i >= 0; i--) begin
        if (!keep_q[i]) begin
          beat_bytes = 6'(i);
        end
      end
      if (&keep_q) begin
        beat_bytes = 6'd32;
      end
    end
  end

  always_comb begin
    if (last_q) begin
      keep_legal = (({1'b0, keep_q} & keep_plus_one) == 33'd0);
    end else begin
      keep_legal = &keep_q;
    end
  end

  // Page length
  always_ff @(posedge clk) begin
    if (rst) begin
      length_q <= '0;
    end else if (counted_q) begin
      if (first_q) begin
        length_q <= {8'd0, beat_bytes};
      end else begin
        length_q <= length_q + {8'd0, beat_bytes};
      end
    end
  end

  assign page_ready = searching;
  assign page_length = length_q;
  assign page_rows = 9'((length_q + 14'd31) >> 5);

  // Error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      err_keep <= 1'b0;
      err_oversize <= 1'b0;
    end else begin
      err_keep <= checked_q & ~keep_legal;
      err_oversize <= page_overflows;
    end
  end

  assign busy = searching | (mode != MODE_LOAD) | (beat_count != 9'd0) | counted_q;

endmodule
