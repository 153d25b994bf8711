// Single-port SRAM wrapper: picks the macro of the requested shape
module lz_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  // Read data is valid in the cycle after a read (ce=1, we=0) and only then.
  generate
    if (WORDS == 64 && BITS == 256) begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 2048 && BITS == 39) begin : g_2048x39
      fakeram7_2048x39 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 256 && BITS == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
  endgenerate

endmodule
