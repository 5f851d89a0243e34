// Drain sequencer: once a slot's marker has arrived and none of its writes
// is left in the crossbar or the combiner, reads one chunk a cycle from all
// four banks, field p first and then field p + 4, and carries the chunk's
// register, byte count and drain-done flag alongside the bank read.
module drain_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks,
  input  logic [1:0]   part_index,

  input  logic         line_valid,
  input  logic         line_slot,
  input  logic [2:0]   line_nf,
  input  logic [1:0]   line_eew,
  input  logic [4:0]   line_vd,
  input  logic         mark_valid,
  input  logic         mark_slot,
  input  logic [10:0]  mark_vl,
  input  logic [1:0]   busy,

  output logic         read_enable,
  output logic [6:0]   read_address,

  output logic         drain_valid,
  output logic         drain_field,
  output logic [1:0]   drain_eew,
  output logic [5:0]   drain_bytes,
  output logic [4:0]   drain_reg,
  output logic [4:0]   drain_chunk,
  output logic [1:0]   drain_done
);

  // load descriptor and final vector length of each slot
  logic [2:0]  slot_nf [2];
  logic [1:0]  slot_eew [2];
  logic [4:0]  slot_vd [2];
  logic [10:0] slot_vl [2];
  logic [1:0]  marked;

  always_ff @(posedge clk) begin
    if (line_valid) begin
      slot_nf[line_slot] <= line_nf;
      slot_eew[line_slot] <= line_eew;
      slot_vd[line_slot] <= line_vd;
    end
    if (mark_valid)
      slot_vl[mark_slot] <= mark_vl;
  end

  // drain state
  logic        active;
  logic        slot;
  logic        field;
  logic [4:0]  chunk;
  logic [4:0]  last_chunk;
  logic        two_fields;
  logic        empty;
  logic [4:0]  tail_bytes;

  // start on a marked slot with nothing left to write
  logic        start;
  logic        start_slot;
  logic [13:0] start_bytes;
  logic [9:0]  start_chunks;

  assign start_slot = marked[1];
  assign start = ~active & marked[start_slot] & ~busy[start_slot];
  assign start_bytes = 14'(slot_vl[start_slot]) << slot_eew[start_slot];
  assign start_chunks = 10'((start_bytes + 14'd31) >> 5);

  logic final_read;
  assign final_read = empty | ((chunk == last_chunk) & (field | ~two_fields));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      marked <= '0;
    end else begin
      if (mark_valid)
        marked[mark_slot] <= 1'b1;
      if (start)
        active <= 1'b1;
      else if (active & final_read) begin
        active <= 1'b0;
        marked[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      field <= 1'b0;
      chunk <= '0;
      last_chunk <= 5'(start_chunks - 10'd1);
      two_fields <= ({1'b1, part_index} <= slot_nf[start_slot]);
      empty <= (start_chunks == '0) | ({1'b0, part_index} > slot_nf[start_slot]);
      tail_bytes <= start_bytes[4:0];
    end else if (active) begin
      if (chunk == last_chunk) begin
        field <= 1'b1;
        chunk <= '0;
      end else begin
        chunk <= chunk + 5'd1;
      end
    end
  end

  // bank read and its chunk, one cycle ahead of the read data
  logic       issue_valid;
  logic       issue_field;
  logic [1:0] issue_eew;
  logic [5:0] issue_bytes;
  logic [4:0] issue_reg;
  logic [4:0] issue_chunk;
  logic [1:0] issue_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      issue_valid <= 1'b0;
      issue_done <= '0;
    end else begin
      read_enable <= active & ~empty;
      issue_valid <= active & ~empty;
      issue_done <= (active & final_read) ? (slot ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (active & ~empty) begin
      read_address <= {slot, field, chunk};
      issue_field <= field;
      issue_eew <= slot_eew[slot];
      issue_bytes <= ((chunk == last_chunk) && (tail_bytes != '0)) ? {1'b0, tail_bytes} : 6'd32;
      issue_reg <= slot_vd[slot] + {2'b00, field, part_index};
      issue_chunk <= chunk;
    end
  end

  // aligned with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_done <= '0;
    end else begin
      drain_valid <= issue_valid;
      drain_done <= issue_done;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      drain_field <= issue_field;
      drain_eew <= issue_eew;
      drain_bytes <= issue_bytes;
      drain_reg <= issue_reg;
      drain_chunk <= issue_chunk;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (checks) begin
      // the top never has markers of both slots outstanding
      assert (marked != 2'b11);
      assert (!mark_valid || !marked[mark_slot]);
    end
  end

endmodule
