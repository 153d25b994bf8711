// Single-port SRAM wrapper: picks the macro of the requested shape and gates
// its clock
module lz_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  // Clock gate
  // The macro gets an edge only where ce is high, so its read data holds
  // between accesses. Nothing may rely on that: read data is valid only in
  // the cycle after a read (ce=1, we=0). The gate is not forced on in reset
  // as the others are, since no flop sits behind it and every ce register
  // is cleared then, and forced edges would cost each macro its full clock
  // power while the core is held in reset.
  logic gated_clk;

  lz_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .rst        (1'b0),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Macro
  generate
    if (WORDS == 64 && BITS == 256) begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 2048 && BITS == 39) begin : g_2048x39
      fakeram7_2048x39 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 256 && BITS == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk     (gated_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
  endgenerate

  // Both checks sample at the falling edge, where the gated clock is still
  // high if the rising edge passed, to stay clear of the race at the rising
  // edge in zero-delay simulation. $past(ce) is then the enable that the
  // gate latched for that edge.
  a_gate_open: assert property (@(negedge clk) disable iff (rst)
    $past(ce) |-> gated_clk);
  a_gate_closed: assert property (@(negedge clk)
    !$past(ce | test_enable) |-> !gated_clk);
  a_gate_low: assert property (@(posedge clk) disable iff (rst)
    !gated_clk);

endmodule
