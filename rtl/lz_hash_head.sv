// Hash and head table: a lookup hashes four bytes of the window, reads the head
// word and offers the root of the hashed slot. An insert writes the last word
// looked up back with the new position in that slot. A word whose valid flop is
// clear reads as four empty roots, and all flops clear at once when a page starts.
module lz_hash_head (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [39:0] key_bytes,
  input  logic        lookup,
  input  logic        lookup_next,
  input  logic        insert,
  input  logic [12:0] insert_pos,
  output logic        lookup_done,
  output logic        root_valid,
  output logic [12:0] root_pos
);

  // Hash
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [7:0]  byte2;
  logic [7:0]  byte3;
  logic [9:0]  hash;

  // Head table inputs
  logic        head_ce;
  logic        head_we;
  logic [7:0]  head_addr;
  logic [63:0] head_wdata;
  logic [63:0] head_rdata;

  // Lookup pipeline
  logic        l1_valid;
  logic [7:0]  l1_index;
  logic [1:0]  l1_slot;
  logic        l2_valid;
  logic [7:0]  l2_index;
  logic [1:0]  l2_slot;
  logic [63:0] word_q;
  logic [7:0]  index_q;
  logic [1:0]  slot_q;
  logic [63:0] word_new;

  logic [255:0] word_valid;

  // lookup_next hashes bytes p+1 to p+4, for the next position
  assign byte0 = lookup_next ? key_bytes[15:8] : key_bytes[7:0];
  assign byte1 = lookup_next ? key_bytes[23:16] : key_bytes[15:8];
  assign byte2 = lookup_next ? key_bytes[31:24] : key_bytes[23:16];
  assign byte3 = lookup_next ? key_bytes[39:32] : key_bytes[31:24];
  assign hash = {2'b00, byte0} ^ {byte1, 2'b00} ^ {1'b0, byte2, 1'b0} ^ {byte3[4:0], 2'b00, byte3[7:5]};

  // Write-back word
  // The slot is picked by comparison rather than by a variable part-select,
  // which some tools turn into shifts with negative offsets.
  always_comb begin
    word_new = word_q;
    for (int k = 0; k < 4; k++) begin
      if (slot_q == 2'(k)) begin
        word_new[16*k +: 16] = {1'b1, 2'b00, insert_pos};
      end
    end
  end

  // Head table request
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ce <= 1'b0;
      head_we <= 1'b0;
    end else begin
      head_ce <= lookup | insert;
      head_we <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      head_addr <= index_q;
      head_wdata <= word_new;
    end else begin
      head_addr <= hash[9:2];
    end
  end

  lz_sram_sp #(
    .WORDS (256),
    .BITS  (64)
  ) u_head (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .ce          (head_ce),
    .we          (head_we),
    .addr        (head_addr),
    .wdata       (head_wdata),
    .rdata       (head_rdata)
  );

  // Lookup pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      lookup_done <= 1'b0;
    end else begin
      l1_valid <= lookup;
      l2_valid <= l1_valid;
      lookup_done <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_index <= hash[9:2];
    l1_slot <= hash[1:0];
    l2_index <= l1_index;
    l2_slot <= l1_slot;
  end

  // Captured word, empty while its valid flop is clear
  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= '0;
      index_q <= '0;
      slot_q <= '0;
    end else if (l2_valid) begin
      word_q <= word_valid[l2_index] ? head_rdata : 64'd0;
      index_q <= l2_index;
      slot_q <= l2_slot;
    end
  end

  always_comb begin
    root_valid = 1'b0;
    root_pos = '0;
    for (int k = 0; k < 4; k++) begin
      if (slot_q == 2'(k)) begin
        root_valid = word_q[16*k + 15];
        root_pos = word_q[16*k +: 13];
      end
    end
  end

  // Word-valid flops
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      word_valid <= '0;
    end else if (insert) begin
      word_valid[index_q] <= 1'b1;
    end
  end

  a_one_request: assert property (@(posedge clk) disable iff (rst)
    !(lookup && insert));
  a_insert_idle: assert property (@(posedge clk) disable iff (rst)
    !insert || !(l1_valid || l2_valid || clear));
  a_head_capture: assert property (@(posedge clk) disable iff (rst)
    !l2_valid || $past(head_ce && !head_we));

endmodule
