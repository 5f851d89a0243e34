// Load command queue
//
// The queue holds up to four load descriptors from acceptance until the load's
// final report has been sent. A command enters in two steps: the first works out
// the load's size, the second its beat count and the sequence
// number of its first beat, which follows the previous load's last beat. Loads of
// zero length take no entry; each waits in a one-entry register for its report.
module command_queue
  import transpose_pkg::*;
#(
  parameter int SEQ_BITS = 14
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // command port
  input  logic                                 cmd_accept,
  input  logic [3:0]                           cmd_id,
  input  logic [2:0]                           cmd_nf,
  input  logic [1:0]                           cmd_eew,
  input  logic [VL_BITS-1:0]                   cmd_vl,
  input  logic [4:0]                           cmd_vd,
  input  logic [5:0]                           cmd_offset,
  input  logic                                 cmd_strided,
  input  logic [5:0]                           cmd_stride,
  input  logic                                 cmd_ff,
  input  logic                                 ff_enable,
  output logic                                 ready_q,

  // zero-length loads
  output logic                                 zero_valid,
  output logic [3:0]                           zero_id,
  input  logic                                 zero_ack,

  // entries
  output logic [CMD_DEPTH-1:0]                 entry_valid,
  output logic [1:0]                           entry_oldest,
  output logic                                 entry_alloc,
  output logic [1:0]                           entry_alloc_index,
  output logic [CMD_DEPTH-1:0][3:0]            entry_id,
  output logic [CMD_DEPTH-1:0][2:0]            entry_nf,
  output logic [CMD_DEPTH-1:0][1:0]            entry_eew,
  output logic [CMD_DEPTH-1:0][VL_BITS-1:0]    entry_vl,
  output logic [CMD_DEPTH-1:0][4:0]            entry_vd,
  output logic [CMD_DEPTH-1:0][5:0]            entry_offset,
  output logic [CMD_DEPTH-1:0]                 entry_strided,
  output logic [CMD_DEPTH-1:0][5:0]            entry_stride,
  output logic [CMD_DEPTH-1:0]                 entry_ff,
  output logic [CMD_DEPTH-1:0][SEQ_BITS-1:0]   entry_start,
  output logic [CMD_DEPTH-1:0][11:0]           entry_beats,
  output logic [CMD_DEPTH-1:0]                 entry_extra,
  output logic [CMD_DEPTH-1:0]                 entry_gap,
  output logic [CMD_DEPTH-1:0][1:0]            entry_piece,
  output logic [CMD_DEPTH-1:0][1:0]            entry_tail,
  output logic [CMD_DEPTH-1:0][6:0]            entry_step_elem,
  output logic [CMD_DEPTH-1:0][2:0]            entry_step_phase,

  // aligner hand-over and retirement
  output logic [CMD_DEPTH-1:0]                 align_pending,
  input  logic                                 align_take,
  input  logic [1:0]                           align_take_index,
  input  logic                                 retire,

  output logic                                 busy
);

  // accepted command
  logic                  stage1_valid;
  logic [3:0]            stage1_id;
  logic [2:0]            stage1_nf;
  logic [1:0]            stage1_eew;
  logic [VL_BITS-1:0]    stage1_vl;
  logic [4:0]            stage1_vd;
  logic [5:0]            stage1_offset;
  logic                  stage1_strided;
  logic [5:0]            stage1_stride;
  logic                  stage1_ff;

  // with its size in bytes
  logic                  stage2_valid;
  logic [3:0]            stage2_id;
  logic [2:0]            stage2_nf;
  logic [1:0]            stage2_eew;
  logic [VL_BITS-1:0]    stage2_vl;
  logic [4:0]            stage2_vd;
  logic [5:0]            stage2_offset;
  logic                  stage2_strided;
  logic [5:0]            stage2_stride;
  logic                  stage2_ff;
  logic [13:0]           stage2_units;
  logic [4:0]            stage2_field_tail;

  logic                  accept_load;
  logic                  accept_zero;
  logic [4:0]            field_tail;
  logic [13:0]           stream_units;
  logic [13:0]           stream_bytes;
  logic [6:0]            step_elem;
  logic [2:0]            step_phase;
  logic [7:0]            unit_lines;
  logic [11:0]           load_beats;
  logic [5:0]            stream_last;
  logic                  spill;
  logic [1:0]            piece;
  logic [5:0]            tail_position;
  logic [1:0]            tail_piece;
  logic [SEQ_BITS-1:0]   load_start;
  logic [SEQ_BITS-1:0]   last_start;
  logic [11:0]           last_beats;
  logic [1:0]            write_index;
  logic [2:0]            occupancy;
  logic [2:0]            occupancy_kept;
  logic                  zero_kept;

  assign accept_zero = cmd_accept && (cmd_vl == '0);
  assign accept_load = cmd_accept && (cmd_vl != '0);

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept_load;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_load) begin
      stage1_id      <= cmd_id;
      stage1_nf      <= cmd_nf;
      stage1_eew     <= cmd_eew;
      stage1_vl      <= cmd_vl;
      stage1_vd      <= cmd_vd;
      stage1_offset  <= cmd_offset;
      stage1_strided <= cmd_strided;
      stage1_stride  <= cmd_stride;
      stage1_ff      <= cmd_ff && !cmd_strided && ff_enable;
    end
  end

  // element units of the whole segment stream, and the last bytes of one field
  assign stream_units = 14'(stage1_vl) * (14'(stage1_nf) + 14'd1);
  assign field_tail = 5'(stage1_vl) << stage1_eew;

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_id         <= stage1_id;
      stage2_nf         <= stage1_nf;
      stage2_eew        <= stage1_eew;
      stage2_vl         <= stage1_vl;
      stage2_vd         <= stage1_vd;
      stage2_offset     <= stage1_offset;
      stage2_strided    <= stage1_strided;
      stage2_stride     <= stage1_stride;
      stage2_ff         <= stage1_ff;
      stage2_units      <= stream_units;
      stage2_field_tail <= field_tail;
    end
  end

  // beat count: one per line touched, or two per element when strided
  assign stream_bytes = stage2_units << stage2_eew;
  assign unit_lines = 8'((stream_bytes + 14'(stage2_offset) + 14'd63) >> 6);
  assign load_beats = stage2_strided ? 12'({stage2_vl, 1'b0}) : 12'(unit_lines);

  // one beat more than dense lines when the last byte spills into the next line
  assign stream_last = stream_bytes[5:0] - 6'd1;
  assign spill = (7'(stream_last) + 7'(stage2_offset)) > 7'd63;

  // Piece of the last line that holds the load's last stream byte. A strided
  // one-field load comes from the aligner in lines of 32 bytes.
  assign piece = piece_shift(stage2_nf, stage2_eew);
  assign tail_position = 6'(stream_bytes - 14'd1) & ((stage2_strided && (stage2_nf == 3'd0)) ? 6'h1F : 6'h3F);
  assign tail_piece = 2'(tail_position >> (3'd6 - 3'(piece)));

  // Element units per line or piece as whole elements and leftover fields,
  // indexed by {nf, eew}
  function automatic logic [31:0][9:0] piece_steps();
    logic [31:0][9:0] steps;
    for (int nf = 0; nf < 8; nf++) begin
      for (int eew = 0; eew < 4; eew++) begin
        int units;
        units = (64 >> piece_shift(3'(nf), 2'(eew))) >> eew;
        steps[4*nf + eew] = {7'(units / (nf + 1)), 3'(units % (nf + 1))};
      end
    end
    return steps;
  endfunction

  localparam logic [31:0][9:0] PIECE_STEP = piece_steps();

  assign {step_elem, step_phase} = PIECE_STEP[{stage2_nf, stage2_eew}];

  assign load_start = last_start + SEQ_BITS'(last_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_start <= '0;
      last_beats <= '0;
    end else if (stage2_valid) begin
      last_start <= load_start;
      last_beats <= load_beats;
    end
  end

  // entry write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (stage2_valid) begin
      write_index <= write_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      entry_id[write_index]      <= stage2_id;
      entry_nf[write_index]      <= stage2_nf;
      entry_eew[write_index]     <= stage2_eew;
      entry_vl[write_index]      <= stage2_vl;
      entry_vd[write_index]      <= stage2_vd;
      entry_offset[write_index]  <= stage2_offset;
      entry_strided[write_index] <= stage2_strided;
      entry_stride[write_index]  <= stage2_stride;
      entry_ff[write_index]      <= stage2_ff;
      entry_start[write_index]   <= load_start;
      entry_beats[write_index]   <= load_beats;
      entry_extra[write_index]   <= spill;
      entry_gap[write_index]     <= stage2_field_tail != 5'd0;
      entry_piece[write_index]   <= piece;
      entry_tail[write_index]    <= tail_piece;
      entry_step_elem[write_index] <= step_elem;
      entry_step_phase[write_index] <= step_phase;
    end
  end

  assign entry_alloc = stage2_valid;
  assign entry_alloc_index = write_index;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      align_pending <= '0;
      entry_oldest <= '0;
    end else begin
      for (int i = 0; i < CMD_DEPTH; i++) begin
        if (stage2_valid && (write_index == 2'(i))) begin
          entry_valid[i] <= 1'b1;
          align_pending[i] <= 1'b1;
        end else begin
          if (retire && (entry_oldest == 2'(i))) begin
            entry_valid[i] <= 1'b0;
          end
          if (align_take && (align_take_index == 2'(i))) begin
            align_pending[i] <= 1'b0;
          end
        end
      end
      if (retire) begin
        entry_oldest <= entry_oldest + 2'd1;
      end
    end
  end

  // zero-length load waiting for its report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_valid <= 1'b0;
    end else if (accept_zero) begin
      zero_valid <= 1'b1;
    end else if (zero_ack) begin
      zero_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_zero) begin
      zero_id <= cmd_id;
    end
  end

  // commands held, in stages, entries or the zero-length register, until reported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_kept + 3'(cmd_accept);
    end
  end

  assign occupancy_kept = occupancy - 3'(retire) - 3'(zero_ack);
  assign zero_kept = zero_valid && !zero_ack;

  // registered ready, cleared while the zero-length register is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (cmd_accept) begin
      ready_q <= !accept_zero && !zero_kept && (occupancy_kept < 3'd3);
    end else begin
      ready_q <= !zero_kept && (occupancy_kept < 3'd4);
    end
  end

  assign busy = occupancy != 3'd0;

  logic checks_on;

  check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // queue invariants
  always_ff @(posedge clk) begin
    if (checks_on) begin
      entry_write_free: assert (!stage2_valid || !entry_valid[write_index]);
      retire_valid: assert (!retire || entry_valid[entry_oldest]);
      occupancy_bound: assert (occupancy <= 3'd4);
    end
  end

endmodule
