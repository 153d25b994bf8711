// Price engine: backward price pass over one chunk at a time
//
// Positions are taken from the chunk end down to its start, one every PERIOD
// cycles. A position's eight match candidates go to the lanes in GROUPS cycles,
// a tree and an accumulator keep the cheapest, and the recurrence then weighs
// it against the literal, whose price needs the cost of the very next position.
// Matches need costs at least four positions on, so the lanes run LEAD
// positions ahead of the recurrence and read a window of later costs that
// starts LEAD + 1 positions after theirs. Each result is written as a choice
// word into one of two choice buffers, which the trace reads in turn.
module lz_price_engine
  import lz_pkg::*;
#(
  parameter int LANES = PRICE_LANES
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Match lists
  input  logic                       ml_valid,
  input  logic [8:0]                 ml_count,
  input  logic                       ml_taken,
  input  logic [LEN_BITS-1:0]        ml_taken_len,
  input  logic [DIST_BITS-1:0]       ml_taken_dist,
  input  logic                       ml_last,
  output logic                       ml_done,
  output logic                       ml_rd_en,
  output logic [7:0]                 ml_rd_addr,
  input  logic [MATCH_WORD_BITS-1:0] ml_rd_data,

  // Price tables
  output logic                                    pricing,
  input  logic                                    write_pending,
  output logic                                    lit_read,
  output logic [7:0]                              lit_index,
  input  logic [PRICE_BITS-1:0]                   lit_price,
  input  logic [LEN_ENTRIES-1:0][PRICE_BITS-1:0]  len_prices,
  input  logic [SLOT_ENTRIES-1:0][PRICE_BITS-1:0] slot_prices,

  // Trace
  output logic                 chunk_valid,
  output logic [8:0]           chunk_count,
  output logic                 chunk_taken,
  output logic [LEN_BITS-1:0]  chunk_taken_len,
  output logic [DIST_BITS-1:0] chunk_taken_dist,
  output logic                 chunk_last,
  input  logic                 chunk_done,
  input  logic                 choice_rd_en,
  input  logic [7:0]           choice_rd_addr,
  output logic [31:0]          choice_rd_data,
  output logic                 engine_busy
);

  // Schedule
  localparam int MATCH_CANDIDATES = CANDIDATES - 1;
  localparam int GROUPS = (MATCH_CANDIDATES + LANES - 1) / LANES;
  localparam int LEVELS = $clog2(LANES);
  localparam int LEAVES = 1 << LEVELS;
  localparam int PERIOD = (GROUPS > 2) ? GROUPS : 2;
  localparam int LEAD = (GROUPS + LEVELS + 3 + PERIOD - 1) / PERIOD - 1;
  localparam int WINDOW_BASE = LEAD + 1;
  localparam int WINDOW = 65 - WINDOW_BASE;
  localparam int PHASE_BITS = $clog2(PERIOD);

  // Cycles after a position's match-list read
  localparam int T_WORD = 1;
  localparam int T_ISSUE = 2;
  localparam int T_WINDOW = T_ISSUE + 4;
  localparam int T_OFFER = T_ISSUE + 5;
  localparam int T_ROOT = T_OFFER + LEVELS;
  localparam int T_BEST = T_ROOT + GROUPS;
  localparam int T_LIT = T_BEST - 3;
  localparam int T_REC = T_WINDOW - 1 + (LEAD + 1) * PERIOD;
  localparam int BYTE_TAP = T_LIT - 2 - PERIOD;

  localparam int KEY_BITS = 1 + COST_BITS + 4;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  typedef struct packed {
    logic [KEY_BITS-1:0]  key;
    logic [6:0]           length;
    logic [DIST_BITS-1:0] distance;
  } offer_t;

  state_t state;
  logic   start;
  logic   engine_enable;
  logic   engine_clk;

  logic [1:0]           full;
  logic                 write_buffer;
  logic                 read_buffer;
  logic [8:0]           desc_count [2];
  logic                 desc_taken [2];
  logic [LEN_BITS-1:0]  desc_taken_len [2];
  logic [DIST_BITS-1:0] desc_taken_dist [2];
  logic                 desc_last [2];

  // Clock gate
  assign start = (state == IDLE) & ml_valid & ~full[write_buffer] & ~write_pending;
  assign engine_enable = (state != IDLE) | (ml_valid & ~full[write_buffer]) | chunk_done;

  lz_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (engine_enable),
    .rst        (rst),
    .test_enable(test_enable),
    .gated_clk  (engine_clk)
  );

  // Choice buffers and their descriptors
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      full <= '0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (state == FINISH) begin
        full[write_buffer] <= 1'b1;
        write_buffer <= ~write_buffer;
      end
      if (chunk_done) begin
        full[read_buffer] <= 1'b0;
        read_buffer <= ~read_buffer;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start) begin
      desc_count[write_buffer] <= ml_count;
      desc_taken[write_buffer] <= ml_taken;
      desc_taken_len[write_buffer] <= ml_taken_len;
      desc_taken_dist[write_buffer] <= ml_taken_dist;
      desc_last[write_buffer] <= ml_last;
    end
  end

  assign chunk_valid = full[read_buffer];
  assign chunk_count = desc_count[read_buffer];
  assign chunk_taken = desc_taken[read_buffer];
  assign chunk_taken_len = desc_taken_len[read_buffer];
  assign chunk_taken_dist = desc_taken_dist[read_buffer];
  assign chunk_last = desc_last[read_buffer];

  // Sequencer
  logic [PHASE_BITS-1:0] phase;
  logic [8:0]            fetch_left;
  logic [7:0]            rec_position;
  logic [T_REC:1]        tag;
  logic                  rec_fire;

  assign rec_fire = tag[T_REC];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state <= IDLE;
      ml_rd_en <= 1'b0;
      tag <= '0;
    end else begin
      tag <= {tag[T_REC-1:1], ml_rd_en};
      ml_rd_en <= (state == RUN) & (phase == PHASE_BITS'(PERIOD - 1)) & (fetch_left != 9'd0);
      case (state)
        IDLE: begin
          if (start) begin
            state <= (ml_count == 9'd0) ? FINISH : RUN;
          end
        end
        RUN: begin
          if (rec_fire && rec_position == 8'd0) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start) begin
      phase <= PHASE_BITS'(PERIOD - 1);
      fetch_left <= ml_count;
      rec_position <= 8'(ml_count - 9'd1);
    end else begin
      phase <= (phase == PHASE_BITS'(PERIOD - 1)) ? '0 : phase + PHASE_BITS'(1);
      if (state == RUN && phase == PHASE_BITS'(PERIOD - 1) && fetch_left != 9'd0) begin
        fetch_left <= fetch_left - 9'd1;
        ml_rd_addr <= 8'(fetch_left - 9'd1);
      end
      if (rec_fire) begin
        rec_position <= rec_position - 8'd1;
      end
    end
  end

  assign ml_done = (state == FINISH);
  assign pricing = (state != IDLE);
  assign engine_busy = ml_valid | (state != IDLE) | (full != 2'b00);

  // Match-list word
  logic [115:0] word;
  logic [8:0]   word_remaining;

  always_ff @(posedge engine_clk) begin
    if (tag[T_WORD]) begin
      word <= ml_rd_data[115:0];
      word_remaining <= desc_count[write_buffer] - {1'b0, ml_rd_addr};
    end
  end

  // Candidates: number s + 1 is at index s
  localparam int SLOTS = GROUPS * LANES;

  logic [2:0]           report_count;
  logic [LEN_BITS-1:0]  report_length [KEPT_MATCHES];
  logic [DIST_BITS-1:0] report_distance [KEPT_MATCHES];
  logic                 cand_valid [SLOTS];
  logic [LEN_BITS-1:0]  cand_length [SLOTS];
  logic [DIST_BITS-1:0] cand_distance [SLOTS];

  assign report_count = word[10:8];

  always_comb begin
    for (int j = 0; j < KEPT_MATCHES; j++) begin
      report_length[j] = word[12 + 26 * j +: LEN_BITS];
      report_distance[j] = word[25 + 26 * j +: DIST_BITS];
    end
    for (int s = 0; s < SLOTS; s++) begin
      cand_valid[s] = 1'b0;
      cand_length[s] = '0;
      cand_distance[s] = '0;
      if (s < MATCH_CANDIDATES) begin
        cand_valid[s] = 3'(s / 2) < report_count;
        cand_distance[s] = report_distance[s / 2];
        if (s % 2 == 1) begin
          cand_length[s] = report_length[s / 2];
        end else if (s == 0) begin
          cand_length[s] = LEN_BITS'(4);
        end else begin
          cand_length[s] = report_length[s / 2 - 1] + LEN_BITS'(1);
        end
      end
    end
  end

  // Lengths above 64 would be cut to 64 here, which the rules never need
  always_ff @(posedge engine_clk) begin
    if (!rst && tag[T_WORD + 1]) begin
      assert (report_count <= 3'(KEPT_MATCHES));
      for (int j = 0; j < KEPT_MATCHES; j++) begin
        assert (report_length[j] <= LEN_BITS'(64));
      end
    end
  end

  // Issue one group a cycle
  logic                 issue_valid [LANES];
  logic [LEN_BITS-1:0]  issue_length [LANES];
  logic [DIST_BITS-1:0] issue_distance [LANES];
  logic [8:0]           issue_remaining;

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < LANES; k++) begin
      issue_valid[k] <= 1'b0;
      if (!rst) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (tag[T_ISSUE + g]) begin
            issue_valid[k] <= cand_valid[g * LANES + k];
          end
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (tag[T_ISSUE + g]) begin
          issue_length[k] <= cand_length[g * LANES + k];
          issue_distance[k] <= cand_distance[g * LANES + k];
        end
      end
    end
    issue_remaining <= word_remaining;
  end

  // Lanes
  logic [WINDOW-1:0][COST_BITS-1:0] window;
  offer_t                           leaf [LEAVES];
  logic [3:0]                       offer_group;

  // Group of the offers now leaving the lanes
  always_comb begin
    offer_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (tag[T_OFFER + g]) begin
        offer_group = 4'(g);
      end
    end
  end

  for (genvar k = 0; k < LEAVES; k++) begin : g_lane
    if (k < LANES) begin : g_used
      logic                 offer_valid;
      logic [COST_BITS-1:0] offer_cost;
      logic [6:0]           offer_length;
      logic [DIST_BITS-1:0] offer_distance;

      lz_price_lane #(
        .WINDOW_BASE(WINDOW_BASE),
        .WINDOW     (WINDOW)
      ) u_lane (
        .clk           (engine_clk),
        .cand_valid    (issue_valid[k]),
        .cand_length   (issue_length[k]),
        .cand_distance (issue_distance[k]),
        .cand_remaining(issue_remaining),
        .len_prices    (len_prices),
        .slot_prices   (slot_prices),
        .window        (window),
        .window_shift  (rec_fire),
        .offer_valid   (offer_valid),
        .offer_cost    (offer_cost),
        .offer_length  (offer_length),
        .offer_distance(offer_distance)
      );

      // Lowest cost first, then the higher candidate number
      logic [3:0] offer_number;

      assign offer_number = offer_group * 4'(LANES) + 4'(k + 1);
      assign leaf[k].key = offer_valid ? {1'b0, offer_cost, ~offer_number} : '1;
      assign leaf[k].length = offer_length;
      assign leaf[k].distance = offer_distance;
    end else begin : g_pad
      assign leaf[k] = '{key: '1, length: '0, distance: '0};
    end
  end

  // Minimum tree, one level a cycle
  offer_t node [LEAVES];

  for (genvar i = 1; i < LEAVES; i++) begin : g_node
    offer_t left;
    offer_t right;
    offer_t cheaper;

    if (2 * i >= LEAVES) begin : g_from_leaves
      assign left = leaf[2 * i - LEAVES];
      assign right = leaf[2 * i + 1 - LEAVES];
    end else begin : g_from_nodes
      assign left = node[2 * i];
      assign right = node[2 * i + 1];
    end

    always_ff @(posedge engine_clk) begin
      cheaper <= (right.key < left.key) ? right : left;
    end

    assign node[i] = cheaper;
  end

  assign node[0] = '{key: '1, length: '0, distance: '0};

  // Best match of the position, over its groups
  offer_t best;

  if (GROUPS == 1) begin : g_single
    always_ff @(posedge engine_clk) begin
      best <= node[1];
    end
  end else begin : g_groups
    always_ff @(posedge engine_clk) begin
      if (tag[T_ROOT] || node[1].key < best.key) begin
        best <= node[1];
      end
    end
  end

  // Literal price
  logic [7:0] byte_delay [BYTE_TAP + 1];

  always_ff @(posedge engine_clk) begin
    byte_delay[0] <= word[7:0];
    for (int k = 1; k <= BYTE_TAP; k++) begin
      byte_delay[k] <= byte_delay[k - 1];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      lit_read <= 1'b0;
    end else begin
      lit_read <= tag[T_LIT];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (tag[T_LIT]) begin
      lit_index <= byte_delay[BYTE_TAP];
    end
  end

  // The price is taken into a local register first, because the tables may
  // sit some way off and the margin subtract has no time to spare.
  logic [PRICE_BITS-1:0] lit_price_held;
  logic [7:0]            lit_byte_held;

  always_ff @(posedge engine_clk) begin
    if (tag[T_BEST - 1]) begin
      lit_price_held <= lit_price;
      lit_byte_held <= lit_index;
    end
  end

  // Margin of the best match over the literal price
  logic                  pick_match;
  logic [COST_BITS-1:0]  pick_cost;
  logic [6:0]            pick_length;
  logic [DIST_BITS-1:0]  pick_distance;
  logic [COST_BITS:0]    pick_margin;
  logic [PRICE_BITS-1:0] pick_lit_price;
  logic [7:0]            pick_byte;

  always_ff @(posedge engine_clk) begin
    if (tag[T_BEST]) begin
      pick_match <= ~best.key[KEY_BITS-1];
      pick_cost <= best.key[KEY_BITS-2:4];
      pick_length <= best.length;
      pick_distance <= best.distance;
      pick_margin <= {1'b0, best.key[KEY_BITS-2:4]} - (COST_BITS + 1)'(lit_price_held);
      pick_lit_price <= lit_price_held;
      pick_byte <= lit_byte_held;
    end
  end

  // Recurrence
  // The literal wins when cost[p+1] + lit < best, that is cost[p+1] < margin,
  // which needs no adder ahead of the compare. An equal price goes to the match.
  logic [COST_BITS-1:0] next_cost;
  logic [COST_BITS-1:0] literal_cost;
  logic                 literal_wins;

  assign next_cost = window[0];
  assign literal_cost = next_cost + COST_BITS'(pick_lit_price);
  assign literal_wins = ~pick_match | (~pick_margin[COST_BITS] & (next_cost < pick_margin[COST_BITS-1:0]));

  // Window of later costs, behind its own gate: it holds between positions
  // and would otherwise need a hold multiplexer on each of its bits.
  logic window_enable;
  logic window_clk;

  assign window_enable = start | rec_fire;

  lz_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_enable),
    .rst        (rst),
    .test_enable(test_enable),
    .gated_clk  (window_clk)
  );

  // Only entry 0 is cleared at a chunk start: it stands for the chunk end,
  // and no candidate reaches past it to the older entries.
  always_ff @(posedge window_clk) begin
    if (start) begin
      window[0] <= '0;
    end else begin
      window[0] <= literal_wins ? literal_cost : pick_cost;
    end
    window[WINDOW-1:1] <= window[WINDOW-2:0];
  end

  // Choice write
  logic                 choice_we;
  logic [7:0]           choice_addr;
  logic                 choice_match;
  logic [6:0]           choice_length;
  logic [DIST_BITS-1:0] choice_low;
  logic [31:0]          choice_data;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      choice_we <= 1'b0;
    end else begin
      choice_we <= rec_fire;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rec_fire) begin
      choice_addr <= rec_position;
      choice_match <= ~literal_wins;
      choice_length <= literal_wins ? 7'd0 : pick_length - 7'd1;
      choice_low <= literal_wins ? {5'd0, pick_byte} : pick_distance;
    end
  end

  assign choice_data = {choice_match, 6'd0, choice_length, 5'd0, choice_low};

  // Choice memories: the engine writes one while the trace reads the other
  logic        write_choice0;
  logic        write_choice1;
  logic        read_choice0;
  logic        read_choice1;
  logic [31:0] choice_rdata0;
  logic [31:0] choice_rdata1;

  assign write_choice0 = choice_we & ~write_buffer;
  assign write_choice1 = choice_we & write_buffer;
  assign read_choice0 = choice_rd_en & ~read_buffer;
  assign read_choice1 = choice_rd_en & read_buffer;

  lz_sram_sp #(
    .WORDS(256),
    .BITS (32)
  ) u_choice0 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .ce         (write_choice0 | read_choice0),
    .we         (write_choice0),
    .addr       (write_choice0 ? choice_addr : choice_rd_addr),
    .wdata      (choice_data),
    .rdata      (choice_rdata0)
  );

  lz_sram_sp #(
    .WORDS(256),
    .BITS (32)
  ) u_choice1 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .ce         (write_choice1 | read_choice1),
    .we         (write_choice1),
    .addr       (write_choice1 ? choice_addr : choice_rd_addr),
    .wdata      (choice_data),
    .rdata      (choice_rdata1)
  );

  assign choice_rd_data = read_buffer ? choice_rdata1 : choice_rdata0;

  // The list word is captured in the cycle after its read. The trace reads
  // the choice buffer that the engine is not writing.
  a_engine_capture: assert property (@(posedge clk) disable iff (rst)
    !tag[T_WORD] || $past(ml_rd_en));
  a_choice_port: assert property (@(posedge clk) disable iff (rst)
    !(choice_rd_en && choice_we && (read_buffer == write_buffer)));

  // The choice word that the trace captures comes from the buffer that was
  // read in the cycle before.
  a_choice_read_data: assert property (@(posedge clk) disable iff (rst)
    $past(choice_rd_en) |-> (read_buffer ? $past(read_choice1 && !write_choice1)
                                         : $past(read_choice0 && !write_choice0)));

endmodule
