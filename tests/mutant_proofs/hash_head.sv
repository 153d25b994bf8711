// Hash and head unit against its mutated copy, on the same inputs
module proof_hash_head (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [39:0] key_bytes,
  input  logic        lookup,
  input  logic        lookup_next,
  input  logic        insert,
  input  logic [12:0] insert_pos,
  output logic        differ
);

  logic        started = 1'b0;
  logic        unit_rst;
  logic [14:0] golden;
  logic [14:0] mutant;

  always_ff @(posedge clk) started <= 1'b1;
  assign unit_rst = rst | ~started;

  lz_hash_head u_golden (
    .clk        (clk),
    .rst        (unit_rst),
    .test_enable(1'b0),
    .clear      (clear),
    .key_bytes  (key_bytes),
    .lookup     (lookup),
    .lookup_next(lookup_next),
    .insert     (insert),
    .insert_pos (insert_pos),
    .lookup_done(golden[14]),
    .root_valid (golden[13]),
    .root_pos   (golden[12:0])
  );

  lz_hash_head_mutant u_mutant (
    .clk        (clk),
    .rst        (unit_rst),
    .test_enable(1'b0),
    .clear      (clear),
    .key_bytes  (key_bytes),
    .lookup     (lookup),
    .lookup_next(lookup_next),
    .insert     (insert),
    .insert_pos (insert_pos),
    .lookup_done(mutant[14]),
    .root_valid (mutant[13]),
    .root_pos   (mutant[12:0])
  );

  assign differ = started & (golden != mutant);

endmodule
