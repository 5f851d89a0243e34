// Fault unit
//
// A faulting beat is matched to its load by sequence number, and its beat number s
// within the load gives the first faulting element: max(0, floor((64s - offset) / S))
// on a unit-stride load and floor(s / 2) on a strided one. We divide by a multiply
// with the rounded-up reciprocal of the odd factor of the field count, followed by
// a shift. Each load keeps its lowest faulting beat and that beat's cause, and every
// change of the kept element or cause is reported in the fourth cycle after the beat
// was registered at the port.
module fault_unit
  import transpose_pkg::*;
#(
  parameter int SEQ_BITS = 14
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // registered beat
  input  logic                                 in_valid,
  input  logic [TAG_BITS-1:0]                  in_tag,
  input  logic [1:0]                           in_fault,
  input  logic [SEQ_BITS-1:0]                  head_seq,

  // load descriptors
  input  logic [CMD_DEPTH-1:0]                 entry_valid,
  input  logic [1:0]                           entry_oldest,
  input  logic                                 entry_alloc,
  input  logic [1:0]                           entry_alloc_index,
  input  logic [CMD_DEPTH-1:0][3:0]            entry_id,
  input  logic [CMD_DEPTH-1:0][2:0]            entry_nf,
  input  logic [CMD_DEPTH-1:0][1:0]            entry_eew,
  input  logic [CMD_DEPTH-1:0][VL_BITS-1:0]    entry_vl,
  input  logic [CMD_DEPTH-1:0][5:0]            entry_offset,
  input  logic [CMD_DEPTH-1:0]                 entry_strided,
  input  logic [CMD_DEPTH-1:0][5:0]            entry_stride,
  input  logic [CMD_DEPTH-1:0]                 entry_ff,
  input  logic [CMD_DEPTH-1:0][SEQ_BITS-1:0]   entry_start,

  // fault report
  output logic                                 report_pending,
  output logic                                 report_valid,
  output logic [3:0]                           report_id,
  output logic [VL_BITS-1:0]                   report_length,
  output logic                                 report_truncated,
  output logic [1:0]                           report_cause,

  // outcome of each load so far
  output logic [CMD_DEPTH-1:0][VL_BITS-1:0]    result_length,
  output logic [CMD_DEPTH-1:0]                 result_truncated,
  output logic [CMD_DEPTH-1:0]                 result_trap,
  output logic [CMD_DEPTH-1:0][1:0]            result_cause
);

  localparam int X_BITS = 13;
  localparam int M_BITS = 15;
  localparam int P_BITS = 29;

  function automatic logic [2*P_BITS-1:0] carry_save(input logic [P_BITS-1:0] a,
                                                     input logic [P_BITS-1:0] b,
                                                     input logic [P_BITS-1:0] c);
    logic [P_BITS-1:0] sum;
    logic [P_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // stage 1: sequence number of the beat, within 64 of the head
  logic                  f1_valid;
  logic [SEQ_BITS-1:0]   f1_seq;
  logic [1:0]            f1_cause;
  logic                  tag_wrapped;

  assign tag_wrapped = in_tag < head_seq[TAG_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= in_valid && (in_fault != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    f1_seq <= {head_seq[SEQ_BITS-1:TAG_BITS] + (SEQ_BITS-TAG_BITS)'(tag_wrapped), in_tag};
    f1_cause <= in_fault;
  end

  // stage 2: youngest load that starts at or before the beat
  logic [CMD_DEPTH-1:0][SEQ_BITS-1:0]  distance;
  logic [CMD_DEPTH-1:0][6:0]           distance_less;
  logic [CMD_DEPTH-1:0]                at_start;
  logic [CMD_DEPTH-1:0]                match;
  logic [CMD_DEPTH-1:0]                chosen;
  logic [CMD_DEPTH-1:0][1:0]           rank;
  logic [CMD_DEPTH-1:0][X_BITS-1:0]    entry_dividend;
  logic [1:0]                          pick;
  logic [X_BITS-1:0]                   dividend;
  logic [10:0]                         f2_beat_next;
  logic [M_BITS-1:0]                   reciprocal;
  logic                                odd_one;
  logic [2:0]                          shift;
  logic [6:0]                          divisor;
  logic [6:0]                          size;
  logic                                spans;

  always_comb begin
    logic [SEQ_BITS-1:0] start;
    logic [SEQ_BITS-1:0] difference;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      start = entry_start[i];
      difference = f1_seq - start;
      distance[i] = difference;
      distance_less[i] = f1_seq[6:0] + ~start[6:0];
      at_start[i] = f1_seq == start;
      match[i] = entry_valid[i] && !difference[SEQ_BITS-1];
    end
  end

  // one-hot pick of the youngest match, by age rank from the oldest entry
  always_comb begin
    for (int i = 0; i < CMD_DEPTH; i++) begin
      rank[i] = 2'(i) - entry_oldest;
    end
    for (int i = 0; i < CMD_DEPTH; i++) begin
      chosen[i] = match[i];
      for (int j = 0; j < CMD_DEPTH; j++) begin
        if (match[j] && (rank[j] > rank[i])) begin
          chosen[i] = 1'b0;
        end
      end
    end
    pick = '0;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      if (chosen[i]) begin
        pick = pick | 2'(i);
      end
    end
  end

  // dividend 64s - offset, zero on the first beat; s itself when strided
  always_comb begin
    logic [10:0] difference;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      difference = 11'(distance[i]);
      if (entry_strided[i]) begin
        entry_dividend[i] = X_BITS'(difference[10:0]);
      end else if (at_start[i]) begin
        entry_dividend[i] = '0;
      end else if (entry_offset[i] == 6'd0) begin
        entry_dividend[i] = {difference[6:0], 6'd0};
      end else begin
        entry_dividend[i] = {distance_less[i], 6'd0 - entry_offset[i]};
      end
    end
  end

  always_comb begin
    dividend = '0;
    f2_beat_next = '0;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      dividend = dividend | ({X_BITS{chosen[i]}} & entry_dividend[i]);
      f2_beat_next = f2_beat_next | ({11{chosen[i]}} & 11'(distance[i]));
    end
  end

  // field count split into odd factor and power of two, per entry ahead of the pick
  logic [CMD_DEPTH-1:0][M_BITS-1:0]    entry_reciprocal;
  logic [CMD_DEPTH-1:0]                entry_odd_one;
  logic [CMD_DEPTH-1:0][2:0]           entry_shift;
  logic [CMD_DEPTH-1:0][6:0]           entry_divisor;
  logic [CMD_DEPTH-1:0][6:0]           entry_size;
  logic [CMD_DEPTH-1:0]                entry_spans;

  // Field count as {odd factor is one, reciprocal of the odd factor, power of two},
  // indexed by nf from 7 down to 0. 21846, 13108 and 9363 are 2^16 / 3, 5 and 7
  // rounded up; the product's bits from 16 + shift upward are the exact quotient
  // for every dividend below 8192.
  localparam logic [7:0][18:0] FIELD_FACTOR = {
    {1'b1, 15'd0, 3'd3}, {1'b0, 15'd9363, 3'd0}, {1'b0, 15'd21846, 3'd1}, {1'b0, 15'd13108, 3'd0},
    {1'b1, 15'd0, 3'd2}, {1'b0, 15'd21846, 3'd0}, {1'b1, 15'd0, 3'd1}, {1'b1, 15'd0, 3'd0}
  };

  always_comb begin
    for (int i = 0; i < CMD_DEPTH; i++) begin
      {entry_odd_one[i], entry_reciprocal[i], entry_shift[i]} = FIELD_FACTOR[entry_nf[i]];
      entry_shift[i] = entry_shift[i] + 3'(entry_eew[i]);
      entry_size[i] = 7'(4'(entry_nf[i]) + 4'd1) << entry_eew[i];
      entry_spans[i] = (7'(entry_offset[i]) + entry_size[i]) > 7'd64;
      entry_divisor[i] = entry_size[i];
      if (entry_strided[i]) begin
        entry_odd_one[i] = 1'b1;
        entry_reciprocal[i] = '0;
        entry_shift[i] = 3'd1;
        entry_divisor[i] = 7'd2;
      end
    end
  end

  always_comb begin
    reciprocal = '0;
    odd_one = 1'b0;
    shift = '0;
    divisor = '0;
    size = '0;
    spans = 1'b0;
    for (int i = 0; i < CMD_DEPTH; i++) begin
      size = size | ({7{chosen[i]}} & entry_size[i]);
      spans = spans | (chosen[i] & entry_spans[i]);
      reciprocal = reciprocal | ({M_BITS{chosen[i]}} & entry_reciprocal[i]);
      odd_one = odd_one | (chosen[i] & entry_odd_one[i]);
      shift = shift | ({3{chosen[i]}} & entry_shift[i]);
      divisor = divisor | ({7{chosen[i]}} & entry_divisor[i]);
    end
  end

  logic                  f2_valid;
  logic [1:0]            f2_entry;
  logic [1:0]            f2_cause;
  logic [10:0]           f2_beat;
  logic [X_BITS-1:0]     f2_dividend;
  logic [M_BITS-1:0]     f2_reciprocal;
  logic                  f2_odd_one;
  logic [2:0]            f2_shift;
  logic [6:0]            f2_divisor;
  logic [6:0]            f2_size;
  logic                  f2_spans;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_entry <= pick;
    f2_cause <= f1_cause;
    f2_beat <= f2_beat_next;
    f2_dividend <= dividend;
    f2_reciprocal <= reciprocal;
    f2_odd_one <= odd_one;
    f2_shift <= shift;
    f2_divisor <= divisor;
    f2_size <= size;
    f2_spans <= spans;
  end

  // stage 3: partial products reduced to two rows
  logic [X_BITS-1:0][P_BITS-1:0]  rows;
  logic [8:0][P_BITS-1:0]         level1;
  logic [5:0][P_BITS-1:0]         level2;
  logic [3:0][P_BITS-1:0]         level3;
  logic [2:0][P_BITS-1:0]         level4;
  logic [1:0][P_BITS-1:0]         level5;
  logic [5:0]                     element_low;
  logic [5:0]                     segment_start;

  always_comb begin
    for (int i = 0; i < X_BITS; i++) begin
      rows[i] = f2_dividend[i] ? (P_BITS'(f2_reciprocal) << i) : '0;
    end
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = carry_save(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = carry_save(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
  end

  // start of the element's segment in its first line, for the second-beat rule
  assign element_low = f2_beat[6:1];
  assign segment_start = 6'(element_low * entry_stride[f2_entry]) + entry_offset[f2_entry];

  logic                  f3_valid;
  logic [1:0]            f3_entry;
  logic [1:0]            f3_cause;
  logic [10:0]           f3_beat;
  logic [P_BITS-1:0]     f3_sum;
  logic [P_BITS-1:0]     f3_carry;
  logic [2:0]            f3_shift;
  logic                  f3_nonzero;
  logic [5:0]            f3_segment_start;
  logic [6:0]            f3_size;
  logic                  f3_spans;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_entry <= f2_entry;
    f3_cause <= f2_cause;
    f3_beat <= f2_beat;
    f3_shift <= f2_shift;
    f3_nonzero <= f2_dividend >= X_BITS'(f2_divisor);
    f3_segment_start <= segment_start;
    f3_size <= f2_size;
    f3_spans <= f2_spans;
    if (f2_odd_one) begin
      f3_sum <= P_BITS'(f2_dividend) << 16;
      f3_carry <= '0;
    end else begin
      f3_sum <= level5[0];
      f3_carry <= level5[1];
    end
  end

  // stage 4: element, kept fault and report
  logic [CMD_DEPTH-1:0]                kept_valid;
  logic [CMD_DEPTH-1:0][10:0]          kept_beat;
  logic [CMD_DEPTH-1:0][1:0]           kept_cause;
  logic [CMD_DEPTH-1:0][VL_BITS-1:0]   kept_element;
  logic [CMD_DEPTH-1:0]                kept_truncated;

  logic [P_BITS-1:0]     product;
  logic [VL_BITS-1:0]    element;
  logic                  second_beat_empty;
  logic                  lower;
  logic                  same_element;
  logic                  update;
  logic                  truncated;

  assign product = f3_sum + f3_carry;
  assign element = VL_BITS'(product >> (5'd16 + 5'(f3_shift)));


  // a second beat that the segment does not reach carries no data
  assign second_beat_empty = entry_strided[f3_entry] && f3_beat[0]
                           && ((7'(f3_segment_start) + f3_size) <= 7'd64);

  assign lower = !kept_valid[f3_entry] || (f3_beat < kept_beat[f3_entry]);
  assign update = f3_valid && !second_beat_empty && lower;

  // beats that map to the element already kept
  always_comb begin
    if (entry_strided[f3_entry]) begin
      same_element = (f3_beat >> 1) == (kept_beat[f3_entry] >> 1);
    end else begin
      same_element = (f3_beat == 11'd0) && (kept_beat[f3_entry] == 11'd1) && f3_spans;
    end
  end

  assign truncated = entry_ff[f3_entry] && f3_nonzero;

  assign report_valid = update
                      && (!kept_valid[f3_entry] || !same_element || (f3_cause != kept_cause[f3_entry]));
  assign report_pending = f3_valid;
  assign report_id = entry_id[f3_entry];
  assign report_length = element;
  assign report_truncated = truncated;
  assign report_cause = f3_cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else begin
      for (int i = 0; i < CMD_DEPTH; i++) begin
        if (entry_alloc && (entry_alloc_index == 2'(i))) begin
          kept_valid[i] <= 1'b0;
        end else if (update && (f3_entry == 2'(i))) begin
          kept_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CMD_DEPTH; i++) begin
      if (update && (f3_entry == 2'(i))) begin
        kept_beat[i] <= f3_beat;
        kept_cause[i] <= f3_cause;
        kept_element[i] <= element;
        kept_truncated[i] <= truncated;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CMD_DEPTH; i++) begin
      result_length[i] = kept_valid[i] ? kept_element[i] : entry_vl[i];
      result_truncated[i] = kept_valid[i] && kept_truncated[i];
      result_trap[i] = kept_valid[i] && !kept_truncated[i];
      result_cause[i] = kept_valid[i] ? kept_cause[i] : 2'd0;
    end
  end

  logic checks_on;

  check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // every faulting beat belongs to a load in the queue, and faults below its length
  always_ff @(posedge clk) begin
    if (checks_on) begin
      beat_has_load: assert (!f1_valid || (match != '0));
      element_in_range: assert (!update || (element < entry_vl[f3_entry]));
      alloc_not_busy: assert (!(entry_alloc && update && (entry_alloc_index == f3_entry)));
    end
  end

endmodule
