// Sending side of a four-phase handshake with held data
module handshake_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] held_data
);

  logic start;
  logic done;

  // A new transfer starts only once the acknowledge of the last one has
  // been seen low, which is also what brings a transfer back after either
  // side was reset.
  assign start = !request && !acknowledge;
  assign done = request && acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // Held data has no reset and never loads in reset, because the receiver
  // can still be taking it from a request that our reset has just dropped.
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      held_data <= source_data;
    end
  end

endmodule
