// Hyrrokkin-LZ shared parameters and formats
package lz_pkg;

  // Sizing
  localparam int PRICE_LANES = 8;

  // Match fields
  localparam int LEN_BITS = 13;
  localparam int DIST_BITS = 13;

  // Chunks and match lists
  localparam int KEPT_MATCHES = 4;
  localparam int MATCH_WORD_BITS = 128;

  // Prices
  localparam int PRICE_BITS = 12;
  localparam int COST_BITS = 21;
  localparam int LIT_ENTRIES = 256;
  localparam int LEN_ENTRIES = 61;
  localparam int SLOT_ENTRIES = 26;
  localparam int PRICE_ENTRIES = LIT_ENTRIES + LEN_ENTRIES + SLOT_ENTRIES;
  localparam int LEN_BASE = LIT_ENTRIES;
  localparam int SLOT_BASE = LIT_ENTRIES + LEN_ENTRIES;
  localparam int CANDIDATES = 1 + 2 * KEPT_MATCHES;

  // Reset defaults of the price tables
  localparam logic [PRICE_BITS-1:0] LIT_DEFAULT = 12'd128;
  localparam logic [PRICE_BITS-1:0] LEN_DEFAULT_BASE = 12'd48;
  localparam logic [PRICE_BITS-1:0] LEN_DEFAULT_STEP = 12'd2;
  localparam logic [PRICE_BITS-1:0] SLOT_DEFAULT = 12'd96;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAM = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_PAGES = 12'h010;
  localparam logic [11:0] REG_PRICE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4C5A_0002;

endpackage
