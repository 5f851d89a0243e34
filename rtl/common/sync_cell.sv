// Two-flop synchronizer for one bit
module sync_cell (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // Neither stage has a reset, so the output follows the foreign signal
  // even while this domain is in reset and has settled when reset ends.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
