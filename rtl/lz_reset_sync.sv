// Reset synchronizer: asynchronous assertion, release after two edges
module lz_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  // These two flops are the only ones with an asynchronous clear. They are
  // left out of the scan chains, and scan_mode holds the output released.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign rst = ~stage2_n & ~scan_mode;

endmodule
