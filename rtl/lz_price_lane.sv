// Price lane: one match candidate per cycle, four stages
//
// A candidate's length is cut to the chunk end, its length and distance prices
// are looked up and added, and the cost at the end of the match is read from
// the engine's window of later costs and added last. By the time a candidate
// reaches the last stage, window entry 0 holds the cost WINDOW_BASE positions
// after its own. A dropped candidate still flows through, with offer_valid low.
module lz_price_lane
  import lz_pkg::*;
#(
  parameter int WINDOW_BASE = 4,
  parameter int WINDOW = 61
) (
  input  logic clk,

  // Candidate
  input  logic                 cand_valid,
  input  logic [LEN_BITS-1:0]  cand_length,
  input  logic [DIST_BITS-1:0] cand_distance,
  input  logic [8:0]           cand_remaining,

  // Tables and later costs
  input  logic [LEN_ENTRIES-1:0][PRICE_BITS-1:0]  len_prices,
  input  logic [SLOT_ENTRIES-1:0][PRICE_BITS-1:0] slot_prices,
  input  logic [WINDOW-1:0][COST_BITS-1:0]        window,
  input  logic                                    window_shift,

  // Priced candidate
  output logic                 offer_valid,
  output logic [COST_BITS-1:0] offer_cost,
  output logic [6:0]           offer_length,
  output logic [DIST_BITS-1:0] offer_distance
);

  localparam int MAX_LENGTH = 64;
  localparam int MIN_LENGTH = 4;

  // Tables padded to a power of two, so no index can pass their end
  logic [PRICE_BITS-1:0] len_table [64];
  logic [PRICE_BITS-1:0] slot_table [32];

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      len_table[k] = (k < LEN_ENTRIES) ? len_prices[k] : '0;
    end
    for (int k = 0; k < 32; k++) begin
      slot_table[k] = (k < SLOT_ENTRIES) ? slot_prices[k] : '0;
    end
  end

  // Stage A: cut length
  logic [LEN_BITS-1:0] cut_length;
  logic [6:0]          short_length;

  logic                 a_valid;
  logic [6:0]           a_length;
  logic [DIST_BITS-1:0] a_distance;

  assign cut_length = (cand_length > LEN_BITS'(cand_remaining)) ? LEN_BITS'(cand_remaining) : cand_length;
  assign short_length = (cut_length > LEN_BITS'(MAX_LENGTH)) ? 7'(MAX_LENGTH) : cut_length[6:0];

  always_ff @(posedge clk) begin
    a_valid <= cand_valid & (cut_length >= LEN_BITS'(MIN_LENGTH));
    a_length <= short_length;
    a_distance <= cand_distance;
  end

  // Stage B: slot, length price, window select
  logic [DIST_BITS-1:0]  offset;
  logic [3:0]            top_bit;
  logic                  next_bit;
  logic [4:0]            slot;
  logic [3:0]            extra_bits;
  logic [5:0]            len_index;
  logic [WINDOW-1:0]     select;

  logic                  b_valid;
  logic [6:0]            b_length;
  logic [DIST_BITS-1:0]  b_distance;
  logic [4:0]            b_slot;
  logic [3:0]            b_extra_bits;
  logic [PRICE_BITS-1:0] b_len_price;
  logic [WINDOW-1:0]     b_select;

  assign offset = a_distance - DIST_BITS'(1);

  always_comb begin
    top_bit = '0;
    next_bit = 1'b0;
    for (int k = 2; k < DIST_BITS; k++) begin
      if (offset[k]) begin
        top_bit = 4'(k);
        next_bit = offset[k - 1];
      end
    end
  end

  assign slot = (top_bit == 4'd0) ? offset[4:0] : {top_bit, next_bit};
  assign extra_bits = (top_bit == 4'd0) ? 4'd0 : top_bit - 4'd1;
  assign len_index = 6'(a_length - 7'(MIN_LENGTH));

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      select[k] = a_valid & (a_length == 7'(k + WINDOW_BASE));
    end
  end

  always_ff @(posedge clk) begin
    b_valid <= a_valid;
    b_length <= a_length;
    b_distance <= a_distance;
    b_slot <= slot;
    b_extra_bits <= extra_bits;
    b_len_price <= len_table[len_index];
    b_select <= select;
  end

  // Stage C: match price, window read
  // When the window shifts at the end of this cycle, entry k is read from
  // k - 1 now, and a read of entry 0, whose cost is being made this cycle,
  // is left to the next stage.
  logic [13:0]          match_price;
  logic [WINDOW-1:0]    take;
  logic [COST_BITS-1:0] window_cost;

  logic                 c_valid;
  logic [6:0]           c_length;
  logic [DIST_BITS-1:0] c_distance;
  logic [13:0]          c_match_price;
  logic [COST_BITS-1:0] c_window_cost;
  logic                 c_newest;

  assign match_price = 14'(b_len_price) + 14'(slot_table[b_slot]) + {6'd0, b_extra_bits, 4'd0};
  assign take = window_shift ? {1'b0, b_select[WINDOW-1:1]} : b_select;

  always_comb begin
    window_cost = '0;
    for (int k = 0; k < WINDOW; k++) begin
      window_cost = window_cost | (window[k] & {COST_BITS{take[k]}});
    end
  end

  always_ff @(posedge clk) begin
    c_valid <= b_valid;
    c_length <= b_length;
    c_distance <= b_distance;
    c_match_price <= match_price;
    c_window_cost <= window_cost;
    c_newest <= window_shift & b_select[0];
  end

  // Stage D: add the cost at the match end
  logic [COST_BITS-1:0] end_cost;

  assign end_cost = c_newest ? window[0] : c_window_cost;

  always_ff @(posedge clk) begin
    offer_valid <= c_valid;
    offer_cost <= end_cost + COST_BITS'(c_match_price);
    offer_length <= c_length;
    offer_distance <= c_distance;
  end

endmodule
