// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,   // reset pin, asynchronous
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_0_n;  // QN of the first stage, high while in reset
  logic stage_1;    // QN of the second stage, low while in reset

  // The kit flop has only QN. The first stage clears (QN high) and the second sets (QN low),
  // so both stages hold the asserted level during reset and no inverter is needed between them.
  DFFASRHQNx1_ASAP7_75t_R u_stage_0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage_0_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK    (clk),
    .D      (stage_0_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage_1)
  );

  // In test mode the pin drives the reset directly, so scan patterns control it.
  assign rst_out_n = test_mode ? rst_in_n : stage_1;

endmodule
