// Simulation model of the fakeram7_2048x39 macro (single port, no write mask)
module fakeram7_2048x39 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [10:0]   addr_in,
  input  [38:0]   wd_in,
  output reg [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  // Read data is defined only after a read, so writes and idle cycles
  // drive X to expose any logic that relies on a held output.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {39{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
