// Segment aligner
//
// The aligner turns the in-order beats of each load into the dense segment stream,
// one 64-byte line at a time. Every beat passes one byte rotator. On a unit-stride
// load the rotation is the offset, and each line merges the held previous beat with
// the current one. On a strided load the rotation moves element e's segment from
// byte (offset + e x stride) mod 64 of beats 2e and 2e+1 straight to its stream
// position (e x S) mod 64, and the segment's bytes are collected in the line bus
// register itself, which is sent once the segment reaches the line's end.
module aligner
  import transpose_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // in-order beats
  input  logic                                 beat_valid,
  input  logic [LINE_BITS-1:0]                 beat_data,
  output logic                                 beat_consume,

  // load descriptors
  input  logic [CMD_DEPTH-1:0]                 align_pending,
  output logic                                 align_take,
  output logic [1:0]                           align_take_index,
  input  logic [CMD_DEPTH-1:0][2:0]            entry_nf,
  input  logic [CMD_DEPTH-1:0][1:0]            entry_eew,
  input  logic [CMD_DEPTH-1:0][5:0]            entry_offset,
  input  logic [CMD_DEPTH-1:0]                 entry_strided,
  input  logic [CMD_DEPTH-1:0][5:0]            entry_stride,
  input  logic [CMD_DEPTH-1:0][11:0]           entry_beats,
  input  logic [CMD_DEPTH-1:0]                 entry_extra,
  input  logic [CMD_DEPTH-1:0][1:0]            entry_piece,
  input  logic [CMD_DEPTH-1:0][1:0]            entry_tail,

  // dense lines, or line bytes collected without a send
  output logic                                 line_valid,
  input  logic                                 line_ready,
  input  logic                                 line_accept,
  output logic                                 line_collect,
  output logic [LINE_BITS-1:0]                 line_data,
  output logic [63:0]                          line_load,
  output logic                                 line_first,
  output logic                                 line_last,
  output logic [1:0]                           line_entry,
  output logic                                 line_half,
  output logic                                 line_split,
  output logic [1:0]                           line_piece,
  output logic [1:0]                           line_tail
);

  // current load
  logic                  load_valid;
  logic [1:0]            load_index;
  logic                  strided;
  logic                  aligned;
  logic [6:0]            size;
  logic [5:0]            stride;
  logic [5:0]            delta;
  logic [11:0]           beats_left;
  logic                  last_beat;
  logic                  flush_after;
  logic                  first_beat;
  logic                  odd_beat;
  logic                  wrap_sent;
  logic                  flush_pending;
  logic                  no_line_yet;

  // current element: rotation, segment start in the beat, stream position in the line
  logic [5:0]            rotation;
  logic [2:0][3:0]       rotation_select;
  logic [5:0]            next_rotation;
  logic [5:0]            source;
  logic [5:0]            place;
  logic [6:0]            place_end;
  logic [6:0]            next_place_end;
  logic [5:0]            next_place;
  logic [5:0]            next_source;
  logic [6:0]            room_end;
  logic                  reach;

  logic [LINE_BITS-1:0]  held;

  // rotator and masks
  logic [LINE_BITS-1:0]  rotated;
  logic [63:0]           first_mask;
  logic [63:0]           window;
  logic [63:0]           wrapped;

  logic                  would_emit;
  logic                  wrap;
  logic                  emit;
  logic                  load_done;
  logic [1:0]            take_index;
  logic [6:0]            take_size;
  logic                  take_half;

  // byte j of the rotated beat is byte (j + rotation) mod 64, two rotation bits a
  // step; the selects are kept decoded in flops, as they fan out to every line bit
  always_comb begin
    logic [LINE_BITS-1:0] stage;
    logic [3:0]           select;
    stage = beat_data;
    for (int k = 0; k < 3; k++) begin
      select = rotation_select[k];
      stage = ({LINE_BITS{select[0]}} & stage)
            | ({LINE_BITS{select[1]}} & ((stage >> (8 << (2*k))) | (stage << (LINE_BITS - (8 << (2*k))))))
            | ({LINE_BITS{select[2]}} & ((stage >> (16 << (2*k))) | (stage << (LINE_BITS - (16 << (2*k))))))
            | ({LINE_BITS{select[3]}} & ((stage >> (24 << (2*k))) | (stage << (LINE_BITS - (24 << (2*k))))));
    end
    rotated = stage;
  end

  // byte ranges [place, place_end) and [place, room_end), modulo 64
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      wrapped[j] = 6'(j) < place;
      if (place_end[6]) begin
        window[j] = !wrapped[j] || (6'(j) < place_end[5:0]);
      end else begin
        window[j] = !wrapped[j] && (6'(j) < place_end[5:0]);
      end
      if (room_end[6]) begin
        first_mask[j] = !wrapped[j] || (6'(j) < room_end[5:0]);
      end else begin
        first_mask[j] = !wrapped[j] && (6'(j) < room_end[5:0]);
      end
    end
  end

  // merge with the held beat
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      line_data[8*j +: 8] = (flush_pending || first_mask[j]) ? held[8*j +: 8] : rotated[8*j +: 8];
    end
  end

  // A strided line of one-field loads is a half line of 32 bytes. A segment that
  // runs past the line's end is written in two cycles: its bytes in this line go
  // out with the line, the rest is collected in the next cycle.
  assign wrap = strided && flush_after;

  always_comb begin
    if (flush_pending) begin
      would_emit = 1'b1;
    end else if (strided) begin
      would_emit = odd_beat && !wrap_sent && (reach || last_beat);
    end else begin
      would_emit = aligned || !first_beat;
    end
  end

  assign line_valid = load_valid && (flush_pending || (beat_valid && would_emit));
  assign emit = line_valid && line_ready;
  // the chain driver's accept leaves out line_valid, which holds whenever it is used here
  assign beat_consume = load_valid && beat_valid && !flush_pending
                      && (!would_emit || (line_accept && !wrap));
  assign line_collect = beat_consume && strided && odd_beat && !would_emit;
  assign load_done = (flush_pending && line_ready) || (beat_consume && last_beat && !flush_after);

  always_comb begin
    if (!strided) begin
      line_load = '1;
    end else if (flush_pending) begin
      line_load = '0;
    end else if (line_collect) begin
      line_load = window;
    end else begin
      line_load = window & ~wrapped;
    end
  end

  assign line_first = no_line_yet;
  assign line_last = flush_pending || (last_beat && !flush_after);
  assign line_entry = load_index;

  // held beat
  always_ff @(posedge clk) begin
    if (beat_consume && (!strided || !odd_beat)) begin
      held <= rotated;
    end
  end

  // next load
  assign take_index = load_done ? load_index + 2'd1 : load_index;
  assign align_take = (!load_valid || load_done) && align_pending[take_index];
  assign align_take_index = take_index;
  assign take_size = 7'(4'(entry_nf[take_index]) + 4'd1) << entry_eew[take_index];
  assign take_half = entry_nf[take_index] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_index <= '0;
      flush_pending <= 1'b0;
      wrap_sent <= 1'b0;
    end else begin
      if (align_take) begin
        load_valid <= 1'b1;
        load_index <= take_index;
        flush_pending <= 1'b0;
      end else if (load_done) begin
        load_valid <= 1'b0;
        load_index <= take_index;
        flush_pending <= 1'b0;
      end else if (beat_consume && last_beat && flush_after) begin
        flush_pending <= 1'b1;
      end
      if (emit && wrap) begin
        wrap_sent <= 1'b1;
      end else if (beat_consume) begin
        wrap_sent <= 1'b0;
      end
    end
  end

  function automatic logic [2:0][3:0] decoded(input logic [5:0] amount);
    logic [2:0][3:0] select;
    for (int k = 0; k < 3; k++) begin
      select[k] = 4'd1 << amount[2*k +: 2];
    end
    return select;
  endfunction

  // a half line restarts at 0 where the full line would go on at 32
  assign next_rotation = align_take ? entry_offset[take_index]
                       : rotation + delta + {line_half && place_end[5], 5'd0};

  // element position, modulo 32 for half lines
  assign next_place_end = (line_half ? 7'(place_end[4:0]) : 7'(place_end[5:0])) + size;
  assign next_place = line_half ? 6'(place_end[4:0]) : place_end[5:0];
  assign next_source = source + stride;

  // load and element state
  always_ff @(posedge clk) begin
    if (align_take) begin
      strided <= entry_strided[take_index];
      aligned <= entry_offset[take_index] == 6'd0;
      line_half <= take_half;
      line_split <= take_half && !entry_strided[take_index];
      line_piece <= entry_piece[take_index];
      line_tail <= entry_tail[take_index];
      size <= take_size;
      stride <= entry_stride[take_index];
      delta <= entry_stride[take_index] - take_size[5:0];
      beats_left <= entry_beats[take_index];
      last_beat <= entry_beats[take_index] == 12'd1;
      if (entry_strided[take_index]) begin
        flush_after <= take_size > 7'd64;
      end else begin
        flush_after <= (entry_offset[take_index] != 6'd0) && !entry_extra[take_index];
      end
      first_beat <= 1'b1;
      odd_beat <= 1'b0;
      no_line_yet <= 1'b1;
      rotation <= next_rotation;
      rotation_select <= decoded(next_rotation);
      source <= entry_offset[take_index];
      place <= '0;
      place_end <= take_size;
      reach <= take_half ? take_size[5] : take_size[6];

      // end of the bytes still in the first beat: 64 - start, none when aligned
      if (!entry_strided[take_index] && (entry_offset[take_index] == 6'd0)) begin
        room_end <= 7'd0;
      end else begin
        room_end <= 7'd64 - 7'(entry_offset[take_index]);
      end
    end else begin
      if (beat_consume) begin
        beats_left <= beats_left - 12'd1;
        last_beat <= beats_left == 12'd2;
        first_beat <= 1'b0;
        odd_beat <= strided && !odd_beat;
      end
      if (emit) begin
        no_line_yet <= 1'b0;
      end
      if (beat_consume && strided && odd_beat) begin
        rotation <= next_rotation;
        rotation_select <= decoded(next_rotation);
        source <= next_source;
        place <= next_place;
        place_end <= next_place_end;
        reach <= line_half ? next_place_end[5] : next_place_end[6];
        room_end <= 7'(next_place) + 7'd64 - 7'(next_source);
        flush_after <= next_place_end > 7'd64;
      end
    end
  end

  logic checks_on;

  check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // strided loads have whole elements, and half lines never wrap
  always_ff @(posedge clk) begin
    if (checks_on) begin
      strided_even_beats: assert (!(load_valid && strided && last_beat && beat_consume) || odd_beat);
      rotation_decoded: assert (!load_valid || (rotation_select == decoded(rotation)));
      half_line_no_wrap: assert (!(load_valid && strided && line_half) || (place_end <= 7'd32));
    end
  end

endmodule
