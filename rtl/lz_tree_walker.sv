// Tree walker: searches the page one position at a time. A descent reads a
// candidate's node and compares 32 bytes per four-cycle step, then follows the
// smaller or larger link, relinking so that p becomes the root of its tree.
// Finished node words wait in four held registers until a cycle in which the
// node banks are idle, and every node read is checked against them.
module lz_tree_walker (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Loaded page
  input  logic         page_ready,
  input  logic [13:0]  page_length,
  output logic         page_done,

  // History
  output logic         hist_fetch_en,
  output logic [7:0]   hist_fetch_row,
  output logic [7:0]   hist_fetch_row_next,
  output logic         hist_fetch_lo_ok,
  output logic         hist_fetch_hi_ok,
  output logic [4:0]   hist_fetch_rot,
  output logic [1:0]   hist_fetch_dest,
  input  logic [31:0]  hist_cmp_equal,
  input  logic [31:0]  hist_cmp_less,
  output logic         hist_ahead_en,
  output logic [8:0]   hist_ahead_row,
  output logic         hist_shift,
  output logic [4:0]   hist_shift_offset,
  input  logic [7:0]   hist_literal,

  // Head table
  output logic         head_clear,
  output logic         head_lookup,
  output logic         head_lookup_next,
  output logic         head_insert,
  output logic [12:0]  head_insert_pos,
  input  logic         head_lookup_done,
  input  logic         head_root_valid,
  input  logic [12:0]  head_root_pos,

  // Match collector
  output logic         rep_valid,
  output logic [12:0]  rep_len,
  output logic [12:0]  rep_dist,
  output logic         pos_valid,
  output logic [7:0]   pos_literal,
  output logic         pos_taken,
  output logic [12:0]  pos_len,
  output logic [12:0]  pos_dist,
  output logic         pos_last,
  output logic         page_end,
  input  logic         col_ready
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_LOAD,
    ST_POS,
    ST_STEP,
    ST_EXT,
    ST_PAGE_END,
    ST_DRAIN,
    ST_FINISH
  } state_t;

  typedef enum logic [1:0] {
    HEAD_NONE,
    HEAD_WAIT,
    HEAD_READY
  } head_state_t;

  typedef enum logic [1:0] {
    AHEAD_FRESH,
    AHEAD_STALE,
    AHEAD_WAIT1,
    AHEAD_WAIT2
  } ahead_state_t;

  // Fetch destinations {load window, high half}
  localparam logic [1:0] DEST_CMP_LO = 2'b00;
  localparam logic [1:0] DEST_CMP_HI = 2'b01;
  localparam logic [1:0] DEST_LOAD_LO = 2'b10;
  localparam logic [1:0] DEST_LOAD_HI = 2'b11;

  // Links are {valid, position}
  localparam logic [13:0] NULL_LINK = 14'd0;

  localparam int HELD_RELINK = 0;
  localparam int HELD_SMALL = 1;
  localparam int HELD_LARGE = 2;
  localparam int HELD_P = 3;

  function automatic logic [22:0] geometry(input logic [13:0] addr, input logic [7:0] last);
    logic [8:0] row;
    logic [8:0] row_next;
    row = addr[13:5];
    row_next = row + 9'd1;
    return {row[7:0], row_next[7:0], row <= {1'b0, last}, row_next <= {1'b0, last}, addr[4:0]};
  endfunction

  state_t       state;
  logic [2:0]   phase;

  // Page and position
  logic [13:0]  page_len;
  logic [13:0]  pos;
  logic [13:0]  lim;
  logic [13:0]  rem;
  logic [13:0]  offset;
  logic         second;
  logic         pos_at_end;
  logic         pos_searched;
  logic         pos_last_now;

  // Candidate
  logic [12:0]  cand;
  logic [12:0]  distance;
  logic [13:0]  cand_link;
  logic [13:0]  cand_left;
  logic [13:0]  cand_right;
  logic [4:0]   depth;
  logic [6:0]   best;

  // Pending owners and p's own links
  logic         small_is_p;
  logic [12:0]  small_pos;
  logic [13:0]  small_left;
  logic [13:0]  small_right;
  logic         large_is_p;
  logic [12:0]  large_pos;
  logic [13:0]  large_left;
  logic [13:0]  large_right;
  logic [13:0]  p_left;
  logic [13:0]  p_right;

  // Held node writes
  logic [3:0]   held_valid;
  logic [3:0][12:0] held_pos;
  logic [3:0][13:0] held_left;
  logic [3:0][13:0] held_right;
  logic [3:0]   push_valid;
  logic [3:0][12:0] push_pos;
  logic [3:0][13:0] push_left;
  logic [3:0][13:0] push_right;
  logic [3:0]   held_hit;
  logic         drain_allowed;
  logic         drain;
  logic [1:0]   drain_slot;

  // Node banks
  logic         node_read;
  logic [12:0]  node_read_addr;
  logic [3:0]   node_ce;
  logic         node_we;
  logic [10:0]  node_addr;
  logic [38:0]  node_wdata;
  logic [38:0]  node_rdata [4];
  logic         node_capture;
  logic [38:0]  node_word;
  logic         fwd_hit;
  logic [13:0]  fwd_left;
  logic [13:0]  fwd_right;

  // Compare reduction
  logic [31:0]  mask;
  logic         rem_is_32;
  logic         rem_over_32;
  logic [5:0]   rem_limit;
  logic [5:0][31:0] tree_same;
  logic [5:0][31:0] tree_smaller;
  logic         same;
  logic         differs;
  logic         smaller;
  logic         at_end;
  logic         go_on;
  logic [4:0]   mismatch_index;
  logic [5:0]   stop_index;
  logic [13:0]  match_len;

  // Step decision
  logic         decide;
  logic [13:0]  next_link;
  logic         depth_cap;
  logic         d_continue;
  logic         d_null_end;
  logic         d_second;
  logic         d_extend;
  logic         d_taken64;
  logic         d_equal_end;
  logic         d_report;
  logic         relink_small;
  logic         relink_large;
  logic         replace;
  logic [13:0]  p_left_final;
  logic [13:0]  p_right_final;

  // Link compares made ahead of the decision
  logic         small_right_is_cand;
  logic         large_left_is_cand;
  logic         small_right_is_left;
  logic         large_left_is_right;

  // Fetch geometry {row, next row, row in page, next row in page, byte offset},
  // ready a cycle ahead for each way a decision can go
  logic [7:0]   last_row;
  logic [22:0]  geo_left;
  logic [22:0]  geo_right;
  logic [22:0]  geo_straight;
  logic [1:0]   straight_dest;
  logic [22:0]  geo_root;
  logic [13:0]  cand_ahead_addr;
  logic [22:0]  geo_cand_ahead;
  logic [13:0]  straight_addr;
  logic         plain_en;
  logic [1:0]   plain_dest;
  logic [22:0]  geo_plain;
  logic         take_left;
  logic         take_right;
  logic         take_straight;
  logic [22:0]  geo_fetch;

  // Extension decision
  logic         ext_decide;
  logic [13:0]  ext_next_pos;
  logic [13:0]  pos_offset;

  // Position start
  logic         word_ready;
  logic         literal_go;
  logic         root_go;
  logic         empty_go;
  logic         position_ends;

  // Head and window control
  head_state_t  head_state;
  logic [13:0]  head_pos;
  logic         want_current;
  logic         want_next;
  ahead_state_t ahead_state;
  logic         ahead_fresh;
  logic         load_ahead;
  logic         refresh_ahead;

  // Position flags from the bytes left
  assign pos_at_end = (lim == 14'd0);
  assign pos_searched = (lim >= 14'd4);
  assign pos_last_now = (lim == 14'd1);

  // Compare reduction: a tree over the 32 bytes, the earlier half deciding
  // unless it is all equal. Bytes past the page end count as equal.
  always_comb begin
    tree_same = '0;
    tree_smaller = '0;
    tree_same[0] = hist_cmp_equal | ~mask;
    tree_smaller[0] = hist_cmp_less & mask;
    for (int level = 1; level < 6; level++) begin
      for (int j = 0; j < (32 >> level); j++) begin
        tree_same[level][j] = tree_same[level-1][2*j] & tree_same[level-1][2*j+1];
        tree_smaller[level][j] = tree_same[level-1][2*j] ? tree_smaller[level-1][2*j+1] : tree_smaller[level-1][2*j];
      end
    end
  end

  assign same = tree_same[5][0];
  assign smaller = tree_smaller[5][0];
  assign differs = ~same;
  assign at_end = same & ~rem_over_32;
  assign go_on = same & rem_over_32;

  // Equal prefix length of this step
  always_comb begin
    mismatch_index = 5'd31;
    for (int i = 31; i >= 0; i--) begin
      if (!hist_cmp_equal[i]) begin
        mismatch_index = 5'(i);
      end
    end
  end

  assign stop_index = differs ? {1'b0, mismatch_index} : rem_limit;
  assign match_len = offset + {8'd0, stop_index};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      mask[i] <= (rem > 14'(i));
    end
    rem_is_32 <= (rem == 14'd32);
    rem_over_32 <= (rem > 14'd32);
    rem_limit <= (rem > 14'd32) ? 6'd32 : rem[5:0];
  end

  // Step decision
  assign decide = (state == ST_STEP) & (phase == 3'd3);
  assign cand_link = {1'b1, cand};
  assign next_link = smaller ? cand_right : cand_left;
  assign depth_cap = (depth == 5'd16);
  assign d_continue = decide & differs & next_link[13] & ~depth_cap;
  assign d_null_end = decide & differs & ~d_continue;
  assign d_second = decide & go_on & ~second;
  assign d_extend = decide & go_on & second;
  assign d_taken64 = decide & same & rem_is_32 & second;
  assign d_equal_end = decide & at_end & ~d_taken64;
  assign d_report = (d_continue | d_null_end | d_equal_end) & (match_len > {7'd0, best});
  assign relink_small = decide & differs & smaller;
  assign relink_large = decide & differs & ~smaller;
  assign replace = d_equal_end | d_taken64 | d_extend;

  // p's links as the descent leaves them
  always_comb begin
    p_left_final = p_left;
    p_right_final = p_right;
    if (relink_small & small_is_p) begin
      p_left_final = cand_link;
    end
    if (relink_large & large_is_p) begin
      p_right_final = cand_link;
    end
    if (replace & small_is_p) begin
      p_left_final = cand_left;
    end
    if (replace & large_is_p) begin
      p_right_final = cand_right;
    end
  end

  // Extension decision
  assign ext_decide = (state == ST_EXT) & (phase == 3'd4);
  assign ext_next_pos = pos_offset + {8'd0, stop_index};

  // Position start
  assign word_ready = (head_state == HEAD_READY) & (head_pos == pos);
  assign ahead_fresh = (ahead_state == AHEAD_FRESH);
  assign literal_go = (state == ST_POS) & ~pos_at_end & ~pos_searched & col_ready & ahead_fresh;
  assign root_go = (state == ST_POS) & ~pos_at_end & pos_searched & word_ready & head_root_valid & col_ready & ~(&held_valid);
  assign empty_go = (state == ST_POS) & ~pos_at_end & pos_searched & word_ready & ~head_root_valid & col_ready & ahead_fresh & ~held_valid[HELD_P];
  assign position_ends = d_null_end | d_equal_end | literal_go | empty_go;

  // Pushes into the held writes
  always_comb begin
    push_valid = '0;
    for (int i = 0; i < 4; i++) begin
      push_pos[i] = '0;
      push_left[i] = NULL_LINK;
      push_right[i] = NULL_LINK;
    end

    // Owner that takes the candidate
    if (relink_small & ~small_is_p) begin
      push_valid[HELD_RELINK] = ~small_right_is_cand;
      push_pos[HELD_RELINK] = small_pos;
      push_left[HELD_RELINK] = small_left;
      push_right[HELD_RELINK] = cand_link;
    end
    if (relink_large & ~large_is_p) begin
      push_valid[HELD_RELINK] = ~large_left_is_cand;
      push_pos[HELD_RELINK] = large_pos;
      push_left[HELD_RELINK] = cand_link;
      push_right[HELD_RELINK] = large_right;
    end

    // Null or depth end: both pending links get null
    if (d_null_end) begin
      if (smaller) begin
        push_valid[HELD_SMALL] = cand_right[13];
        push_pos[HELD_SMALL] = cand;
        push_left[HELD_SMALL] = cand_left;
        push_valid[HELD_LARGE] = ~large_is_p & large_left[13];
        push_pos[HELD_LARGE] = large_pos;
        push_right[HELD_LARGE] = large_right;
      end else begin
        push_valid[HELD_SMALL] = ~small_is_p & small_right[13];
        push_pos[HELD_SMALL] = small_pos;
        push_left[HELD_SMALL] = small_left;
        push_valid[HELD_LARGE] = cand_left[13];
        push_pos[HELD_LARGE] = cand;
        push_right[HELD_LARGE] = cand_right;
      end
    end

    // Equal end: p replaces the candidate
    if (replace) begin
      push_valid[HELD_SMALL] = ~small_is_p & ~small_right_is_left;
      push_pos[HELD_SMALL] = small_pos;
      push_left[HELD_SMALL] = small_left;
      push_right[HELD_SMALL] = cand_left;
      push_valid[HELD_LARGE] = ~large_is_p & ~large_left_is_right;
      push_pos[HELD_LARGE] = large_pos;
      push_left[HELD_LARGE] = cand_right;
      push_right[HELD_LARGE] = large_right;
    end

    // p's own word
    if (d_null_end | replace | empty_go) begin
      push_valid[HELD_P] = 1'b1;
      push_pos[HELD_P] = pos[12:0];
      push_left[HELD_P] = empty_go ? NULL_LINK : p_left_final;
      push_right[HELD_P] = empty_go ? NULL_LINK : p_right_final;
    end
  end

  // Drain one held write whenever the node banks are otherwise idle
  assign drain_allowed = ~decide & ~root_go;
  assign drain = drain_allowed & (|held_valid);

  always_comb begin
    drain_slot = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (held_valid[i]) begin
        drain_slot = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (push_valid[i]) begin
          held_valid[i] <= 1'b1;
        end else if (drain & (drain_slot == 2'(i))) begin
          held_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_valid[i]) begin
        held_pos[i] <= push_pos[i];
        held_left[i] <= push_left[i];
        held_right[i] <= push_right[i];
      end
    end
  end

  // Node bank requests
  assign node_read = root_go | d_continue;
  assign node_read_addr = root_go ? head_root_pos : next_link[12:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      node_ce <= '0;
      node_we <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (node_read) begin
          node_ce[b] <= (node_read_addr[1:0] == 2'(b));
        end else begin
          node_ce[b] <= drain & (held_pos[drain_slot][1:0] == 2'(b));
        end
      end
      node_we <= ~node_read & drain;
    end
  end

  always_ff @(posedge clk) begin
    if (node_read) begin
      node_addr <= node_read_addr[12:2];
    end else begin
      node_addr <= held_pos[drain_slot][12:2];
    end
    node_wdata <= {held_left[drain_slot][12:0], held_right[drain_slot][12:0], 11'd0, held_left[drain_slot][13], held_right[drain_slot][13]};
  end

  for (genvar b = 0; b < 4; b++) begin : g_node
    lz_sram_sp #(
      .WORDS (2048),
      .BITS  (39)
    ) u_node (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .ce          (node_ce[b]),
      .we          (node_we),
      .addr        (node_addr),
      .wdata       (node_wdata),
      .rdata       (node_rdata[b])
    );
  end

  // Forwarding check in cycle 0 of a node step
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      held_hit[i] = held_valid[i] & (held_pos[i] == cand);
    end
  end

  always_ff @(posedge clk) begin
    fwd_hit <= |held_hit;
    fwd_left <= NULL_LINK;
    fwd_right <= NULL_LINK;
    for (int i = 0; i < 4; i++) begin
      if (held_hit[i]) begin
        fwd_left <= held_left[i];
        fwd_right <= held_right[i];
      end
    end
  end

  // A step's node word is read in cycle 0 and captured in cycle 1
  assign node_capture = (state == ST_STEP) & (phase == 3'd1) & ~second;
  assign node_word = node_rdata[cand[1:0]];

  // Position and descent state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      phase <= '0;
      page_len <= '0;
      pos <= '0;
      lim <= '0;
      page_done <= 1'b0;
    end else begin
      page_done <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (page_ready) begin
            page_len <= page_length;
            pos <= '0;
            lim <= page_length;
            phase <= '0;
            if (page_length == 14'd0) begin
              state <= ST_PAGE_END;
            end else begin
              state <= ST_LOAD;
            end
          end
        end

        ST_LOAD: begin
          phase <= phase + 3'd1;
          if (phase == 3'd4) begin
            state <= ST_POS;
          end
        end

        ST_POS: begin
          phase <= '0;
          if (pos_at_end) begin
            state <= ST_DRAIN;
          end else if (root_go) begin
            state <= ST_STEP;
          end
          if (literal_go | empty_go) begin
            pos <= pos + 14'd1;
            lim <= lim - 14'd1;
          end
        end

        ST_STEP: begin
          phase <= phase + 3'd1;
          if (decide) begin
            phase <= '0;
            if (d_null_end | d_equal_end) begin
              pos <= pos + 14'd1;
              lim <= lim - 14'd1;
              state <= ST_POS;
            end else if (d_taken64) begin
              pos <= page_len;
              lim <= '0;
              state <= ST_POS;
            end else if (d_extend) begin
              state <= ST_EXT;
            end
          end
        end

        ST_EXT: begin
          phase <= phase + 3'd1;
          if (ext_decide) begin
            phase <= '0;
            if (~go_on) begin
              pos <= ext_next_pos;
              lim <= rem - {8'd0, stop_index};
              if (rem == {8'd0, stop_index}) begin
                state <= ST_POS;
              end else begin
                state <= ST_LOAD;
              end
            end
          end
        end

        ST_PAGE_END: begin
          if (col_ready) begin
            state <= ST_DRAIN;
          end
        end

        ST_DRAIN: begin
          if (~(|held_valid) & (head_state != HEAD_WAIT) & (ahead_state != AHEAD_WAIT1) & (ahead_state != AHEAD_WAIT2)) begin
            page_done <= 1'b1;
            state <= ST_FINISH;
          end
        end

        default: begin
          if (~page_ready) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Candidate, compare offset and pending owners
  always_ff @(posedge clk) begin
    if (root_go) begin
      cand <= head_root_pos;
      offset <= '0;
      second <= 1'b0;
      depth <= 5'd1;
      best <= 7'd3;
      small_is_p <= 1'b1;
      large_is_p <= 1'b1;
      p_left <= NULL_LINK;
      p_right <= NULL_LINK;
    end

    if (d_continue) begin
      cand <= next_link[12:0];
      offset <= '0;
      second <= 1'b0;
      depth <= depth + 5'd1;
    end

    if (d_second) begin
      offset <= 14'd32;
      second <= 1'b1;
    end

    if (d_extend) begin
      offset <= 14'd64;
    end

    if (ext_decide & go_on) begin
      offset <= offset + 14'd32;
    end

    if (d_report) begin
      best <= match_len[6:0];
    end

    if (relink_small) begin
      small_is_p <= 1'b0;
      small_pos <= cand;
      small_left <= cand_left;
      small_right <= cand_right;
      p_left <= p_left_final;
    end

    if (relink_large) begin
      large_is_p <= 1'b0;
      large_pos <= cand;
      large_left <= cand_left;
      large_right <= cand_right;
      p_right <= p_right_final;
    end

    if ((state == ST_STEP) & (phase == 3'd0)) begin
      distance <= pos[12:0] - cand;
    end

    if (((state == ST_STEP) | (state == ST_EXT)) & (phase == 3'd0)) begin
      rem <= lim - offset;
    end

    if (node_capture) begin
      if (fwd_hit) begin
        cand_left <= fwd_left;
        cand_right <= fwd_right;
      end else begin
        cand_left <= {node_word[1], node_word[38:26]};
        cand_right <= {node_word[0], node_word[25:13]};
      end
    end
  end

  // Link compares and fetch geometry for the coming decision. Addresses are
  // registered a cycle before their geometry, which is ready by cycle 3.
  always_ff @(posedge clk) begin
    small_right_is_cand <= (small_right == cand_link);
    large_left_is_cand <= (large_left == cand_link);
    small_right_is_left <= (small_right == cand_left);
    large_left_is_right <= (large_left == cand_right);
    last_row <= 8'((page_len - 14'd1) >> 5);
    geo_left <= geometry({1'b0, cand_left[12:0]}, last_row);
    geo_right <= geometry({1'b0, cand_right[12:0]}, last_row);
    geo_root <= geometry({1'b0, head_root_pos}, last_row);
    cand_ahead_addr <= {1'b0, cand} + offset + 14'd32;
    geo_cand_ahead <= geometry(cand_ahead_addr, last_row);
    if ((state == ST_EXT) | second) begin
      straight_addr <= pos + offset + 14'd32;
      straight_dest <= DEST_LOAD_HI;
    end else begin
      straight_addr <= {1'b0, cand} + 14'd32;
      straight_dest <= DEST_CMP_HI;
    end
    geo_straight <= geometry(straight_addr, last_row);
    pos_offset <= pos + offset;
  end

  // Fetches outside a decision
  always_comb begin
    plain_en = 1'b0;
    geo_plain = geometry(pos, last_row);
    plain_dest = DEST_CMP_LO;
    if (root_go) begin
      plain_en = 1'b1;
      geo_plain = geo_root;
    end
    if ((state == ST_EXT) & (phase == 3'd0)) begin
      plain_en = 1'b1;
      geo_plain = geo_cand_ahead;
      plain_dest = DEST_CMP_HI;
    end
    if ((state == ST_LOAD) & (phase == 3'd0)) begin
      plain_en = 1'b1;
      plain_dest = DEST_LOAD_LO;
    end
    if ((state == ST_LOAD) & (phase == 3'd1)) begin
      plain_en = 1'b1;
      geo_plain = geometry(pos + 14'd32, last_row);
      plain_dest = DEST_LOAD_HI;
    end
  end

  // History requests
  assign take_left = d_continue & ~smaller;
  assign take_right = d_continue & smaller;
  assign take_straight = d_second | d_extend | (ext_decide & go_on);
  assign hist_fetch_en = take_left | take_right | take_straight | plain_en;
  assign geo_fetch = ({23{take_left}} & geo_left) | ({23{take_right}} & geo_right) | ({23{take_straight}} & geo_straight) | ({23{plain_en}} & geo_plain);
  assign hist_fetch_row = geo_fetch[22:15];
  assign hist_fetch_row_next = geo_fetch[14:7];
  assign hist_fetch_lo_ok = geo_fetch[6];
  assign hist_fetch_hi_ok = geo_fetch[5];
  assign hist_fetch_rot = geo_fetch[4:0];

  always_comb begin
    hist_fetch_dest = plain_dest;
    if (take_left | take_right) begin
      hist_fetch_dest = DEST_CMP_LO;
    end
    if (take_straight) begin
      hist_fetch_dest = straight_dest;
    end
  end

  // Window refresh: the row ahead is reloaded after the window crosses a row
  assign load_ahead = (state == ST_LOAD) & (phase == 3'd2);
  assign refresh_ahead = (ahead_state == AHEAD_STALE) & (((state == ST_STEP) & ~decide) | ((state == ST_POS) & ~root_go));
  assign hist_ahead_en = load_ahead | refresh_ahead;
  assign hist_ahead_row = {1'b0, pos[12:5]} + 9'd2;
  assign hist_shift = position_ends;
  assign hist_shift_offset = pos[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_state <= AHEAD_FRESH;
    end else if (hist_shift & (pos[4:0] == 5'd31)) begin
      ahead_state <= AHEAD_STALE;
    end else if (hist_ahead_en) begin
      ahead_state <= AHEAD_WAIT1;
    end else if (ahead_state == AHEAD_WAIT1) begin
      ahead_state <= AHEAD_WAIT2;
    end else if (ahead_state == AHEAD_WAIT2) begin
      ahead_state <= AHEAD_FRESH;
    end
  end

  // Head table: p's word is read ahead, during the previous descent
  assign want_current = (state == ST_POS) & ~pos_at_end & pos_searched & ~word_ready & (head_state != HEAD_WAIT);
  assign want_next = (state == ST_STEP) & (head_state == HEAD_NONE) & (lim >= 14'd5);
  assign head_lookup = want_current | want_next;
  assign head_lookup_next = ~want_current;
  assign head_insert = root_go | empty_go;
  assign head_insert_pos = pos[12:0];
  assign head_clear = (state == ST_IDLE) & page_ready & (page_length != 14'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_state <= HEAD_NONE;
      head_pos <= '0;
    end else if (head_clear) begin
      head_state <= HEAD_NONE;
    end else if (head_lookup) begin
      head_state <= HEAD_WAIT;
      head_pos <= want_current ? pos : pos + 14'd1;
    end else if (head_lookup_done) begin
      head_state <= HEAD_READY;
    end else if (head_insert) begin
      head_state <= HEAD_NONE;
    end
  end

  // Results to the collector
  always_ff @(posedge clk) begin
    if (rst) begin
      rep_valid <= 1'b0;
      pos_valid <= 1'b0;
      page_end <= 1'b0;
    end else begin
      rep_valid <= d_report;
      pos_valid <= position_ends | d_taken64 | (ext_decide & ~go_on);
      page_end <= (state == ST_PAGE_END) & col_ready;
    end
  end

  always_ff @(posedge clk) begin
    rep_len <= match_len[12:0];
    rep_dist <= distance;
    pos_literal <= hist_literal;
    pos_dist <= distance;
    if (ext_decide) begin
      pos_taken <= 1'b1;
      pos_len <= match_len[12:0];
      pos_last <= (rem == {8'd0, stop_index});
    end else if (d_taken64) begin
      pos_taken <= 1'b1;
      pos_len <= 13'd64;
      pos_last <= 1'b1;
    end else begin
      pos_taken <= 1'b0;
      pos_len <= '0;
      pos_last <= pos_last_now;
    end
  end

  // Held writes go only into free slots and never name the same node twice,
  // so the banks and the held registers always hold the newest word.
  a_push_free: assert property (@(posedge clk) disable iff (rst)
    (push_valid & held_valid) == 4'd0);
  a_held_distinct: assert property (@(posedge clk) disable iff (rst)
    !((held_valid[0] && held_valid[1] && held_pos[0] == held_pos[1]) ||
      (held_valid[0] && held_valid[2] && held_pos[0] == held_pos[2]) ||
      (held_valid[0] && held_valid[3] && held_pos[0] == held_pos[3]) ||
      (held_valid[1] && held_valid[2] && held_pos[1] == held_pos[2]) ||
      (held_valid[1] && held_valid[3] && held_pos[1] == held_pos[3]) ||
      (held_valid[2] && held_valid[3] && held_pos[2] == held_pos[3])));
  a_node_one_request: assert property (@(posedge clk) disable iff (rst)
    !(node_read && drain));
  a_node_one_bank: assert property (@(posedge clk) disable iff (rst)
    (node_ce & (node_ce - 4'd1)) == 4'd0);
  a_walker_capture: assert property (@(posedge clk) disable iff (rst)
    !node_capture || $past(node_ce[cand[1:0]] && !node_we));
  a_shift_fresh: assert property (@(posedge clk) disable iff (rst)
    !hist_shift || ahead_fresh);
  a_collector_room: assert property (@(posedge clk) disable iff (rst)
    !(root_go || literal_go || empty_go) || col_ready);

endmodule
