// Line bus driver
//
// The chain driver sends each aligned line to partition 0 from a register, with
// its slot, element position and load descriptor. Loads take the two slots in
// turn and start only on a free slot. A line that would give a partition more
// than its lanes take goes out as half or quarter pieces: the first piece is the
// line itself, and each further one shifts the bus register down. Once a
// load's lines are out and its fault outcome is final, its completion marker
// follows, but only after the previous load has drained in every partition. The
// slot is freed when all four partitions have reported its drain done and the
// final report has been sent.
module chain_driver
  import transpose_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // aligned lines
  input  logic                                 line_valid,
  output logic                                 line_ready,
  output logic                                 line_accept,
  input  logic                                 line_collect,
  input  logic [LINE_BITS-1:0]                 line_data,
  input  logic [63:0]                          line_load,
  input  logic                                 line_first,
  input  logic                                 line_last,
  input  logic [1:0]                           line_entry,
  input  logic                                 line_half,
  input  logic                                 line_split,
  input  logic [1:0]                           line_piece,
  input  logic [1:0]                           line_tail,

  // load descriptors and outcomes
  input  logic [CMD_DEPTH-1:0][2:0]            entry_nf,
  input  logic [CMD_DEPTH-1:0][1:0]            entry_eew,
  input  logic [CMD_DEPTH-1:0][4:0]            entry_vd,
  input  logic [CMD_DEPTH-1:0]                 entry_gap,
  input  logic [CMD_DEPTH-1:0][6:0]            entry_step_elem,
  input  logic [CMD_DEPTH-1:0][2:0]            entry_step_phase,
  input  logic [CMD_DEPTH-1:0][VL_BITS-1:0]    result_length,
  input  logic [CMD_DEPTH-1:0]                 result_trap,

  // partitions
  input  logic [PARTITIONS-1:0][SLOTS-1:0]     drain_done,

  // final reports
  output logic                                 final_valid,
  output logic [1:0]                           final_entry,
  input  logic                                 final_ack,

  // line bus to partition 0
  output logic                                 bus_valid,
  output logic [LINE_BITS-1:0]                 bus_data,
  output logic                                 bus_slot,
  output logic                                 bus_half,
  output logic                                 bus_last,
  output logic [ELEM_BITS-1:0]                 bus_elem,
  output logic [2:0]                           bus_phase,
  output logic [2:0]                           bus_nf,
  output logic [1:0]                           bus_eew,
  output logic [4:0]                           bus_vd,
  output logic                                 bus_mark_valid,
  output logic                                 bus_mark_slot,
  output logic [VL_BITS-1:0]                   bus_mark_vl,
  output logic                                 bus_mark_trap
);

  // cycles between a load's last line and its marker, beyond the fault unit's latency
  localparam int MARK_WAIT = 3;
  localparam int GAP_BITS = $clog2(FLUSH_GAP + 1);

  logic                                next_slot;
  logic                                current_slot;
  logic [1:0]                          piece;
  logic [ELEM_BITS-1:0]                elem_count;
  logic [2:0]                          phase_count;
  logic [GAP_BITS-1:0]                 gap_count;
  logic                                gap_clear;
  logic                                mark_turn;
  logic                                final_turn;

  logic [SLOTS-1:0]                    slot_busy;
  logic [SLOTS-1:0][1:0]               slot_entry;
  logic [SLOTS-1:0]                    slot_lines_done;
  logic [SLOTS-1:0][1:0]               slot_wait;
  logic [SLOTS-1:0]                    slot_marked;
  logic [SLOTS-1:0][PARTITIONS-1:0]    slot_done;
  logic [SLOTS-1:0][PARTITIONS-1:0]    drain_by_slot;
  logic [PARTITIONS*SLOTS-1:0]         drain_flat;
  logic [PARTITIONS*SLOTS-1:0]         drain_regrouped;

  logic                                short_line;
  logic [1:0]                          line_last_piece;
  logic [1:0]                          last_piece;
  logic                                final_piece;
  logic [63:0]                         bus_load;
  logic                                first_send;
  logic                                slot_free;
  logic                                send;
  logic                                line_slot;
  logic                                send_last;
  logic [ELEM_BITS-1:0]                base_elem;
  logic [2:0]                          base_phase;
  logic [6:0]                          step_elem;
  logic [2:0]                          step_phase;
  logic [3:0]                          phase_sum;
  logic                                phase_wrap;
  logic                                mark_send;
  logic [SLOTS-1:0]                    slot_drained;

  // pieces of this line: a strided one-field line has 32 bytes, and a load's
  // last line ends with the piece that holds its last byte
  assign short_line = line_half && !line_split;
  assign line_last_piece = 2'(((3'd1 << line_piece) >> short_line) - 3'd1);
  assign last_piece = line_last ? line_tail : line_last_piece;
  assign final_piece = piece == last_piece;

  assign first_send = line_first && (piece == 2'd0);
  assign slot_free = !slot_busy[next_slot];

  // one line or piece per cycle; the aligner holds the line until its last piece
  assign line_accept = gap_clear && (!first_send || slot_free) && final_piece;
  assign send = line_valid && gap_clear && (!first_send || slot_free);
  assign line_ready = line_valid && line_accept;
  assign line_slot = first_send ? next_slot : current_slot;
  assign send_last = line_last && line_ready;

  assign step_elem = entry_step_elem[line_entry];
  assign step_phase = entry_step_phase[line_entry];

  assign base_elem = first_send ? '0 : elem_count;
  assign base_phase = first_send ? '0 : phase_count;
  assign phase_sum = 4'(base_phase) + 4'(step_phase);
  assign phase_wrap = phase_sum > 4'(entry_nf[line_entry]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 1'b0;
      current_slot <= 1'b0;
      piece <= 2'd0;
      gap_count <= '0;
      gap_clear <= 1'b1;
    end else begin
      if (send && first_send) begin
        next_slot <= !next_slot;
        current_slot <= next_slot;
      end
      if (send) begin
        piece <= final_piece ? 2'd0 : piece + 2'd1;
      end
      if (send_last && entry_gap[line_entry]) begin
        gap_count <= GAP_BITS'(FLUSH_GAP);
        gap_clear <= 1'b0;
      end else if (!gap_clear) begin
        gap_count <= gap_count - GAP_BITS'(1);
        gap_clear <= gap_count == GAP_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      elem_count <= base_elem + ELEM_BITS'(step_elem) + ELEM_BITS'(phase_wrap);
      phase_count <= phase_wrap ? 3'(phase_sum - 4'(entry_nf[line_entry]) - 4'd1) : phase_sum[2:0];
    end
  end

  // line bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= send;
    end
  end

  // Bytes are loaded one by one, so that a strided load can collect its segments
  // here between sends. Later pieces shift the register itself, because a
  // strided line exists nowhere else. A half moves the upper 32 bytes down.
  // Quarters 1 and 3 move bytes 16 to 31 down and quarter 2 moves the upper
  // half, so that only bytes 0 to 15 have a third source. Bytes past a piece
  // are left as they are.
  assign bus_load = (send || line_collect) ? line_load : 64'd0;

  always_ff @(posedge clk) begin
    if (send && (piece != 2'd0)) begin
      if ((LANES < 4) && (line_piece == 2'd2) && piece[0]) begin
        bus_data[LINE_BITS/4-1:0] <= bus_data[LINE_BITS/2-1:LINE_BITS/4];
      end else begin
        bus_data[LINE_BITS/2-1:0] <= bus_data[LINE_BITS-1:LINE_BITS/2];
      end
    end else begin
      for (int j = 0; j < 64; j++) begin
        if (bus_load[j]) begin
          bus_data[8*j +: 8] <= line_data[8*j +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      bus_slot <= line_slot;
      bus_half <= line_piece != 2'd0;
      bus_last <= send_last;
      bus_elem <= base_elem;
      bus_phase <= base_phase;
      bus_nf <= entry_nf[line_entry];
      bus_eew <= entry_eew[line_entry];
      bus_vd <= entry_vd[line_entry];
    end
  end

  // completion markers, in load order, never while the other slot drains
  assign mark_send = slot_busy[mark_turn] && slot_lines_done[mark_turn] && (slot_wait[mark_turn] == 2'd0)
                   && !slot_marked[mark_turn] && !(slot_marked[!mark_turn] && !slot_drained[!mark_turn]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_mark_valid <= 1'b0;
    end else begin
      bus_mark_valid <= mark_send;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_send) begin
      bus_mark_slot <= mark_turn;
      bus_mark_vl <= result_length[slot_entry[mark_turn]];
      bus_mark_trap <= result_trap[slot_entry[mark_turn]];
    end
  end

  // drain reports from the partitions, regrouped by slot
  assign drain_flat = drain_done;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        drain_regrouped[s*PARTITIONS + p] = drain_flat[p*SLOTS + s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_by_slot <= '0;
    end else begin
      drain_by_slot <= drain_regrouped;
    end
  end

  // final report of the older slot
  assign final_valid = slot_marked[final_turn] && slot_drained[final_turn];
  assign final_entry = slot_entry[final_turn];

  // slot table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_lines_done <= '0;
      slot_marked <= '0;
      slot_done <= '0;
      slot_drained <= '0;
      mark_turn <= 1'b0;
      final_turn <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (final_ack && (final_turn == 1'(s))) begin
          slot_busy[s] <= 1'b0;
          slot_lines_done[s] <= 1'b0;
          slot_marked[s] <= 1'b0;
          slot_done[s] <= '0;
          slot_drained[s] <= 1'b0;
        end else begin
          if (send && first_send && (next_slot == 1'(s))) begin
            slot_busy[s] <= 1'b1;
          end
          if (send_last && (line_slot == 1'(s))) begin
            slot_lines_done[s] <= 1'b1;
          end
          if (mark_send && (mark_turn == 1'(s))) begin
            slot_marked[s] <= 1'b1;
          end
          slot_done[s] <= slot_done[s] | drain_by_slot[s];
          // The drained flag is registered beside slot_done instead of decoded
          // from it, which keeps the AND of the partitions out of the final
          // acknowledge loop.
          slot_drained[s] <= (slot_done[s] | drain_by_slot[s]) == {PARTITIONS{1'b1}};
        end
      end
      if (mark_send) begin
        mark_turn <= !mark_turn;
      end
      if (final_ack) begin
        final_turn <= !final_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (send && first_send && (next_slot == 1'(s))) begin
        slot_entry[s] <= line_entry;
      end
      if (send_last && (line_slot == 1'(s))) begin
        slot_wait[s] <= 2'(MARK_WAIT);
      end else if (slot_wait[s] != 2'd0) begin
        slot_wait[s] <= slot_wait[s] - 2'd1;
      end
    end
  end

  logic checks_on;

  check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // slot protocol
  always_ff @(posedge clk) begin
    if (checks_on) begin
      marker_after_drain: assert (!mark_send || !slot_marked[!mark_turn] || slot_drained[!mark_turn]);
      for (int s = 0; s < SLOTS; s++) begin
        assert ((drain_by_slot[s] == '0) || (slot_marked[s] && ((slot_done[s] & drain_by_slot[s]) == '0)));
        drained_copy: assert (slot_drained[s] == (slot_done[s] == {PARTITIONS{1'b1}}));
      end
      gap_flag: assert (gap_clear == (gap_count == '0));
      line_on_own_slot: assert (!send || first_send || slot_busy[current_slot]);
      piece_in_line: assert (!line_valid || (last_piece <= line_last_piece));
    end
  end

endmodule
