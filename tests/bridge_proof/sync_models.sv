// Synchronizers with a first stage that may resolve either way
//
// The proof reads the design's own synchronizers under the names lz_sync_rtl
// and lz_reset_sync_rtl, and these wrappers take their place in the bridge and
// in the harness. By default a first stage whose input changed since the last
// edge of its clock may take the old value or the new one, chosen freely at
// every edge. SYNC_BOUNDED further limits the old value of a data
// synchronizer to the first period of the launching clock after the change,
// which is what the one-core-period bound on every crossing gives at the
// rated clocks. SYNC_IDEAL samples every input as it is.

module lz_sync #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   FROM_CORE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Left undriven on purpose, so the proof script makes it a free input. Each
  // bit is read once, because each read of an undriven net becomes its own
  // free value.
  (* anyseq *) logic [WIDTH-1:0] resolve_new;

  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] d_launched;
  logic [WIDTH-1:0] may_lag;
  logic [WIDTH-1:0] d_resolved;

  always_ff @(posedge clk) begin
    d_last <= d;
  end

  // d as it was before the last edge of the launching clock
  if (FROM_CORE) begin : g_from_core
    always_ff @(posedge proof_bridge.clk) begin
      d_launched <= d;
    end
  end else begin : g_from_apb
    always_ff @(posedge proof_bridge.pclk) begin
      d_launched <= d;
    end
  end

`ifdef SYNC_IDEAL
  assign may_lag = '0;
`elsif SYNC_BOUNDED
  assign may_lag = (d_last ^ d) & (d_launched ^ d);
`else
  assign may_lag = d_last ^ d;
`endif

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign d_resolved[i] = (may_lag[i] & ~resolve_new[i]) ? d_last[i] : d[i];
  end

`ifdef FROZEN_RTL
  lz_sync_rtl #(
    .WIDTH(WIDTH)
  ) u_rtl (
`else
  lz_sync_rtl #(
    .WIDTH      (WIDTH),
    .RESET_VALUE(RESET_VALUE)
  ) u_rtl (
`endif
    .clk(clk),
    .rst(rst),
    .d  (d_resolved),
    .q  (q)
  );

endmodule

module lz_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  (* anyseq *) logic resolve_new;

  logic arst_n_last;
  logic arst_n_resolved;

  always_ff @(posedge clk) begin
    arst_n_last <= arst_n;
  end

  // Only the release may be missed by an edge. The clear itself stays
  // asynchronous, and holding it a little longer only clears flops that the
  // last edge already found cleared.
`ifdef SYNC_IDEAL
  assign arst_n_resolved = arst_n;
`else
  assign arst_n_resolved = arst_n & (arst_n_last | resolve_new);
`endif

  lz_reset_sync_rtl u_rtl (
    .clk      (clk),
    .arst_n   (arst_n_resolved),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

endmodule
