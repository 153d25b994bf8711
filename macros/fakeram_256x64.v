// Simulation model of the fakeram_256x64 macro (single port, no write mask)
module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]   addr_in,
  input  [63:0]   wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // Read data is defined only after a read, so writes and idle cycles
  // drive X to expose any logic that relies on a held output.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
