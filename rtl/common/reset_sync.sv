// Reset synchronizer with asynchronous assertion and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_qn;
  logic second_qn;

  // first stage: preset to QN = 1 in reset, loads QN = 0 once released
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // second stage: cleared to QN = 0 in reset, then follows the inverted first stage
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second_qn)
  );

  // the tester controls reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : second_qn;

endmodule
