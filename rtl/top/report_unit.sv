// Vector-length report port: fault reports first, then finals of loads and of zero-length loads
module report_unit
  import transpose_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // fault reports; pending marks a faulting beat that may report this cycle
  input  logic                                 fault_pending,
  input  logic                                 fault_valid,
  input  logic [3:0]                           fault_id,
  input  logic [VL_BITS-1:0]                   fault_length,
  input  logic                                 fault_truncated,
  input  logic [1:0]                           fault_cause,

  // finals of loads
  input  logic                                 final_valid,
  input  logic [1:0]                           final_entry,
  output logic                                 final_ack,
  input  logic [CMD_DEPTH-1:0][3:0]            entry_id,
  input  logic [CMD_DEPTH-1:0][VL_BITS-1:0]    result_length,
  input  logic [CMD_DEPTH-1:0]                 result_truncated,
  input  logic [CMD_DEPTH-1:0]                 result_trap,
  input  logic [CMD_DEPTH-1:0][1:0]            result_cause,

  // finals of zero-length loads
  input  logic                                 zero_valid,
  input  logic [3:0]                           zero_id,
  output logic                                 zero_ack,

  output logic                                 vl_valid,
  output logic [3:0]                           vl_id,
  output logic [VL_BITS-1:0]                   vl_length,
  output logic                                 vl_fault,
  output logic                                 vl_trap,
  output logic [1:0]                           vl_cause,
  output logic                                 vl_final
);

  // finals wait for any faulting beat in the last fault stage, reported or not,
  // which keeps the acknowledges off the fault unit's compare path
  assign final_ack = final_valid && !fault_pending;
  assign zero_ack = zero_valid && !fault_pending && !final_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vl_valid <= 1'b0;
    end else begin
      vl_valid <= fault_valid || final_ack || zero_ack;
    end
  end

  // fields reset too, so that no report output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vl_id <= '0;
      vl_length <= '0;
      vl_fault <= 1'b0;
      vl_trap <= 1'b0;
      vl_cause <= 2'd0;
      vl_final <= 1'b0;
    end else if (fault_valid) begin
      vl_id <= fault_id;
      vl_length <= fault_length;
      vl_fault <= fault_truncated;
      vl_trap <= !fault_truncated;
      vl_cause <= fault_cause;
      vl_final <= 1'b0;
    end else if (final_ack) begin
      vl_id <= entry_id[final_entry];
      vl_length <= result_length[final_entry];
      vl_fault <= result_truncated[final_entry];
      vl_trap <= result_trap[final_entry];
      vl_cause <= result_cause[final_entry];
      vl_final <= 1'b1;
    end else if (zero_ack) begin
      vl_id <= zero_id;
      vl_length <= '0;
      vl_fault <= 1'b0;
      vl_trap <= 1'b0;
      vl_cause <= 2'd0;
      vl_final <= 1'b1;
    end
  end

  logic checks_on;

  check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // one report per cycle
  always_ff @(posedge clk) begin
    if (checks_on) begin
      one_report: assert (32'(fault_valid) + 32'(final_ack) + 32'(zero_ack) <= 32'd1);
      report_while_pending: assert (!fault_valid || fault_pending);
    end
  end

endmodule
