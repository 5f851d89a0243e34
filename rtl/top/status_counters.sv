// Core-domain load and trap counters for the status registers
module status_counters (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_final_valid,
  input  logic        core_final_trap,
  input  logic [3:0]  core_final_id,
  input  logic [1:0]  core_final_cause,
  input  logic [10:0] core_final_length,
  output logic [15:0] loads,
  output logic [15:0] traps,
  output logic [3:0]  last_trap_id,
  output logic [1:0]  last_trap_cause,
  output logic [10:0] last_trap_length
);

  logic trapped;

  assign trapped = core_final_valid && core_final_trap;

  // completed loads
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      loads <= 16'd0;
    end else if (core_final_valid) begin
      loads <= loads + 16'd1;
    end
  end

  // trapped loads
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      traps <= 16'd0;
    end else if (trapped) begin
      traps <= traps + 16'd1;
    end
  end

  // last trap
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_trap_id <= 4'd0;
      last_trap_cause <= 2'd0;
      last_trap_length <= 11'd0;
    end else if (trapped) begin
      last_trap_id <= core_final_id;
      last_trap_cause <= core_final_cause;
      last_trap_length <= core_final_length;
    end
  end

endmodule
