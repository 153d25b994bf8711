// Price tables: literal, length and distance-slot prices
//
// Each of the 343 entries is a 12-bit register behind its own clock gate, which
// opens only for a write to that entry or in reset. A write from the bridge is
// applied only in a cycle in which the engine is not pricing, and while it waits
// it holds the engine off its next chunk, so a chunk always sees one table set.
// One read multiplexer serves both the engine's literal reads and the bridge's
// reads. The engine reads at most once every two cycles and goes first.
module lz_price_tables
  import lz_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Bridge
  input  logic                  tbl_req,
  input  logic                  tbl_write,
  input  logic [8:0]            tbl_index,
  input  logic [PRICE_BITS-1:0] tbl_wdata,
  output logic                  tbl_ack,
  output logic [PRICE_BITS-1:0] tbl_rdata,

  // Price engine
  input  logic                                    pricing,
  output logic                                    write_pending,
  input  logic                                    lit_read,
  input  logic [7:0]                              lit_index,
  output logic [PRICE_BITS-1:0]                   lit_price,
  output logic [LEN_ENTRIES-1:0][PRICE_BITS-1:0]  len_prices,
  output logic [SLOT_ENTRIES-1:0][PRICE_BITS-1:0] slot_prices
);

  function automatic logic [PRICE_BITS-1:0] entry_default(int index);
    if (index < LEN_BASE) begin
      return LIT_DEFAULT;
    end
    if (index < SLOT_BASE) begin
      return LEN_DEFAULT_BASE + LEN_DEFAULT_STEP * PRICE_BITS'(index - LEN_BASE);
    end
    return SLOT_DEFAULT;
  endfunction

  logic [PRICE_BITS-1:0] entry [PRICE_ENTRIES];

  logic served;
  logic request;
  logic write_apply;
  logic read_grant;

  logic [8:0]            read_index;
  logic [PRICE_BITS-1:0] read_table [512];
  logic [PRICE_BITS-1:0] read_value;
  logic [PRICE_BITS-1:0] read_data;

  // Request handshake
  // served stays set until the bridge drops tbl_req, so a request is answered
  // exactly once however long the bridge takes to see the ack.
  assign request = tbl_req & ~served;
  assign write_pending = request & tbl_write;
  assign write_apply = write_pending & ~pricing;
  assign read_grant = request & ~tbl_write & ~lit_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      served <= tbl_req & (served | write_apply | read_grant);
      tbl_ack <= write_apply | read_grant;
    end
  end

  // Entries
  for (genvar i = 0; i < PRICE_ENTRIES; i++) begin : g_entry
    localparam logic [PRICE_BITS-1:0] DEFAULT = entry_default(i);

    logic entry_write;
    logic entry_clk;
    logic [PRICE_BITS-1:0] value;

    assign entry_write = write_apply & (tbl_index == 9'(i));

    lz_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write),
      .rst        (rst),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        value <= DEFAULT;
      end else begin
        value <= tbl_wdata;
      end
    end

    assign entry[i] = value;
  end

  for (genvar k = 0; k < LEN_ENTRIES; k++) begin : g_len
    assign len_prices[k] = entry[LEN_BASE + k];
  end

  for (genvar k = 0; k < SLOT_ENTRIES; k++) begin : g_slot
    assign slot_prices[k] = entry[SLOT_BASE + k];
  end

  // Shared read
  assign read_index = lit_read ? {1'b0, lit_index} : tbl_index;

  for (genvar i = 0; i < 512; i++) begin : g_read
    if (i < PRICE_ENTRIES) begin : g_used
      assign read_table[i] = entry[i];
    end else begin : g_unused
      assign read_table[i] = '0;
    end
  end

  assign read_value = read_table[read_index];

  always_ff @(posedge clk) begin
    read_data <= read_value;
  end

  assign tbl_rdata = read_data;
  assign lit_price = read_data;

endmodule
