// Registers of every reset and enable form that synthesis gates
module reset_gates (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic       shift,
  input  logic [3:0] data,
  output logic [3:0] reset_first,
  output logic [3:0] reset_set,
  output logic [3:0] enable_first,
  output logic [3:0] enable_only,
  output logic [3:0] reset_only
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_first <= 4'd0;
    end else if (load) begin
      reset_first <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_set <= 4'b1010;
    end else if (load || shift) begin
      reset_set <= shift ? {reset_set[2:0], reset_set[3]} : data;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      if (!rst_n) begin
        enable_first <= 4'd0;
      end else begin
        enable_first <= data ^ enable_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      enable_only <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_only <= 4'd0;
    end else begin
      reset_only <= reset_only + 4'd1;
    end
  end

endmodule
