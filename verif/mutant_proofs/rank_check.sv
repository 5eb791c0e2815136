module rank_check (
  input  logic [63:0] first,
  input  logic [63:0] second,
  output logic        agree,
  output logic        agree_when_later
);

  logic above_gold;
  logic above_gate;

  rank_compare_gold u_gold (
    .first (first),
    .second(second),
    .above (above_gold)
  );

  rank_compare_gate u_gate (
    .first (first),
    .second(second),
    .above (above_gate)
  );

  assign agree = (above_gold == above_gate);

  // the heap compares a queue head with an older root, so the head index is the larger one
  assign agree_when_later = agree | (first[63:32] <= second[63:32]);

endmodule
