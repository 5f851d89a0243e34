// Line bus register; its outputs feed this partition and the next one
module line_register (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic         in_slot,
  input  logic         in_half,
  input  logic         in_last,
  input  logic [9:0]   in_elem,
  input  logic [2:0]   in_phase,
  input  logic [2:0]   in_nf,
  input  logic [1:0]   in_eew,
  input  logic [4:0]   in_vd,
  input  logic         in_mark_valid,
  input  logic         in_mark_slot,
  input  logic [10:0]  in_mark_vl,
  input  logic         in_mark_trap,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic         out_slot,
  output logic         out_half,
  output logic         out_last,
  output logic [9:0]   out_elem,
  output logic [2:0]   out_phase,
  output logic [2:0]   out_nf,
  output logic [1:0]   out_eew,
  output logic [4:0]   out_vd,
  output logic         out_mark_valid,
  output logic         out_mark_slot,
  output logic [10:0]  out_mark_vl,
  output logic         out_mark_trap,

  output logic         tap_valid,
  output logic         tap_slot,
  output logic         tap_half,
  output logic         tap_last,
  output logic [9:0]   tap_elem,
  output logic [2:0]   tap_phase,
  output logic [2:0]   tap_nf,
  output logic [1:0]   tap_eew,
  output logic [4:0]   tap_vd
);

  // valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mark_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_mark_valid <= in_mark_valid;
    end
  end

  // A second copy of the valid and descriptor drives this partition's own
  // logic, so that the line_out ports see one load each.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else
      tap_valid <= in_valid;
  end

  // The copy loads every cycle, so that synthesis does not merge it with
  // the port register, which holds its value between lines.
  always_ff @(posedge clk) begin
    tap_slot <= in_slot;
    tap_half <= in_half;
    tap_last <= in_last;
    tap_elem <= in_elem;
    tap_phase <= in_phase;
    tap_nf <= in_nf;
    tap_eew <= in_eew;
    tap_vd <= in_vd;
  end

  // line and descriptor, qualified by out_valid
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
      out_slot <= in_slot;
      out_half <= in_half;
      out_last <= in_last;
      out_elem <= in_elem;
      out_phase <= in_phase;
      out_nf <= in_nf;
      out_eew <= in_eew;
      out_vd <= in_vd;
    end
  end

  // marker, qualified by out_mark_valid
  always_ff @(posedge clk) begin
    if (in_mark_valid) begin
      out_mark_slot <= in_mark_slot;
      out_mark_vl <= in_mark_vl;
      out_mark_trap <= in_mark_trap;
    end
  end

endmodule
