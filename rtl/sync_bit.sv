// Two-flop synchronizer for one bit, built from non-scan kit flops.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_n;  // inverted by the first stage's QN

  // The second stage inverts again, so q has the polarity of d without a gate between the flops.
  DFFHQNx1_ASAP7_75t_R u_stage_0 (
    .CLK (clk),
    .D   (d),
    .QN  (first_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK (clk),
    .D   (first_n),
    .QN  (q)
  );

endmodule
