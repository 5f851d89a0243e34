// Enable for RTL assertions once a reset has acted
module check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // A simulation may start from random register contents, so the assertions wait
  // for a reset. The 16-bit code keeps a random start from enabling them early.
  localparam logic [15:0] ARMED = 16'hC3A5;

  logic [15:0] state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARMED;
    end
  end

  assign enable = rst_n && (state == ARMED);

endmodule
