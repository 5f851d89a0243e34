// Skew crossbar: picks the bytes of fields p and p + 4 out of a line or piece
// and moves them towards their bank and word position. The first stage works
// out which line byte each of the 32 output slots takes, in the order of the
// field's elements; the second muxes the bytes and turns the groups of
// elements to their banks. The rotation inside each bank word is applied to
// the byte valids here and to the bytes at the write combiner's input. A slot
// only holds elements within the partition's intake of LANES x 8 bytes
// (LANES x 4 a field for five or more fields), which the top's pacing keeps to.
module skew_crossbar
  import transpose_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          checks,
  input  logic [1:0]    part_index,

  input  logic          line_valid,
  input  logic [511:0]  line_data,
  input  logic          line_slot,
  input  logic          line_half,
  input  logic          line_last,
  input  logic [9:0]    line_elem,
  input  logic [2:0]    line_phase,
  input  logic [2:0]    line_nf,
  input  logic [1:0]    line_eew,

  output logic          skew_valid,
  output logic          skew_slot,
  output logic          skew_last,
  output logic          skew_wide,
  output logic          skew_double,
  output logic [9:0]    skew_chunk,
  output logic [255:0]  skew_data,
  output logic [23:0]   skew_shift,
  output logic [63:0]   skew_current,
  output logic [63:0]   skew_next,

  output logic [1:0]    busy
);

  // Output slot s holds byte k of the word for bank b. Up to four fields:
  // slot 16 * (k / 4) + 4 * b + k % 4. Five or more fields give field h the
  // slots 16 * h + 4 * g + k % 4 with a tag bit k / 4; the group g is b, or
  // with 64-bit elements (b + 2 * (k / 4)) mod 4. In the first stage the
  // group is the element offset d mod 4 instead of the bank.

  // element offset and byte of the element that slot s takes in stage 1
  function automatic int slot_element(int slot, int fields_m1, int width);
    int group;
    int low;
    int position;
    group = (slot / 4) % 4;
    low = slot % 4;
    if (fields_m1 < 4) begin
      position = 4 * (slot / 16) + low;
      return 4 * (position >> width) + group;
    end else if (width == 3) begin
      return group % 2;
    end else begin
      return 4 * (low >> width) + group;
    end
  endfunction

  function automatic int slot_byte(int slot, int fields_m1, int width);
    int group;
    int low;
    group = (slot / 4) % 4;
    low = slot % 4;
    if (fields_m1 < 4)
      return (4 * (slot / 16) + low) % (1 << width);
    else if (width == 3)
      return 4 * (group / 2) + low;
    else
      return low % (1 << width);
  endfunction

  // whether the element that slot s takes lies within the intake
  function automatic logic slot_fits(int slot, int fields_m1, int width);
    int intake;
    intake = (fields_m1 < 4) ? INTAKE_BYTES : FIELD_INTAKE_BYTES;
    return (slot_element(slot, fields_m1, width) << width) < intake;
  endfunction

  // Line bytes that slot s can take for some field count and width, within
  // the intake and the piece. Only these get a term in the byte mux.
  function automatic logic [63:0] source_mask(int slot);
    logic [63:0] mask;
    mask = '0;
    for (int fields_m1 = 0; fields_m1 < 8; fields_m1++) begin
      for (int width = 0; width < 4; width++) begin
        int unit;
        int piece;
        piece = 64 >> piece_shift(3'(fields_m1), 2'(width));
        for (int first = 0; first <= fields_m1; first++) begin
          unit = first + slot_element(slot, fields_m1, width) * (fields_m1 + 1);
          if (slot_fits(slot, fields_m1, width) && (unit < (piece >> width)))
            mask[(unit << width) + slot_byte(slot, fields_m1, width)] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // stage 1: field geometry
  logic        wide;
  logic [3:0]  fields;
  logic [2:0]  field [2];
  logic [1:0]  present;
  logic [1:0]  behind;
  logic [2:0]  first_unit [2];
  logic [9:0]  first_elem [2];
  logic [12:0] first_byte [2];

  assign wide = line_nf[2];
  assign fields = {1'b0, line_nf} + 4'd1;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      field[h] = {h[0], part_index};
      present[h] = (field[h] <= line_nf);
      behind[h] = (field[h] < line_phase);
      first_unit[h] = behind[h] ? 3'(4'(field[h]) + fields - 4'(line_phase)) : field[h] - line_phase;
      first_elem[h] = line_elem + 10'(behind[h]);
      first_byte[h] = 13'(first_elem[h]) << line_eew;
    end
  end

  // stage 1: source byte of every slot
  logic [5:0]  source [32];
  logic [31:0] source_valid;
  logic [1:0]  piece;
  logic [6:0]  units;

  assign piece = line_half ? piece_shift(line_nf, line_eew) : 2'd0;
  assign units = (7'd64 >> piece) >> line_eew;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      logic       h;
      logic [7:0] unit;
      logic [5:0] offset;
      logic       fits;
      h = wide & s[4];
      unit = '0;
      offset = '0;
      fits = 1'b0;
      for (int width = 0; width < 4; width++) begin
        if (line_eew == 2'(width)) begin
          if (wide) begin
            unit = 8'(first_unit[h]) + 8'(slot_element(s, 4, width)) * 8'(fields);
            offset = 6'(slot_byte(s, 4, width));
            fits = slot_fits(s, 4, width);
          end else begin
            unit = 8'(first_unit[h]) + 8'(slot_element(s, 0, width)) * 8'(fields);
            offset = 6'(slot_byte(s, 0, width));
            fits = slot_fits(s, 0, width);
          end
        end
      end
      source[s] = 6'(unit << line_eew) | offset;
      source_valid[s] = line_valid & present[h] & fits & (unit < 8'(units));
    end
  end

  // stage 1 registers
  logic         select_valid;
  logic         select_slot;
  logic         select_last;
  logic         select_wide;
  logic [1:0]   select_eew;
  logic [4:0]   select_first [2];
  logic [4:0]   select_chunk [2];
  logic [511:0] select_data;
  logic [5:0]   select_source [32];
  logic [31:0]  select_source_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_source_valid <= '0;
    end else begin
      select_valid <= line_valid;
      select_source_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      select_slot <= line_slot;
      select_last <= line_last;
      select_wide <= wide;
      select_eew <= line_eew;
      select_data <= line_data;
      for (int h = 0; h < 2; h++) begin
        select_first[h] <= first_elem[h][4:0];
        select_chunk[h] <= first_byte[h][9:5];
      end
      for (int s = 0; s < 32; s++)
        select_source[s] <= source[s];
    end
  end

  // stage 2: byte mux
  logic [7:0] field_byte [32];

  for (genvar s = 0; s < 32; s++) begin : g_mux
    localparam logic [63:0] SOURCES = source_mask(s);
    always_comb begin
      field_byte[s] = '0;
      for (int j = 0; j < 64; j++) begin
        if (SOURCES[j] && select_source[s] == 6'(j))
          field_byte[s] = field_byte[s] | select_data[8*j +: 8];
      end
    end
  end

  // stage 2: position of the field's first element in its chunk
  logic       double;
  logic [4:0] first_in_chunk [2];
  logic [1:0] group_shift [2];
  logic [2:0] word_shift [2][4];

  assign double = select_wide & (select_eew == 2'd3);

  always_comb begin
    for (int h = 0; h < 2; h++)
      first_in_chunk[h] = select_first[h] & (5'h1F >> select_eew);
    group_shift[0] = select_first[0][1:0];
    group_shift[1] = select_wide ? select_first[1][1:0] + 2'd1 : select_first[0][1:0];
    for (int h = 0; h < 2; h++) begin
      for (int b = 0; b < 4; b++) begin
        logic [1:0] group;
        logic       carry;
        logic [1:0] element_low;
        logic [2:0] element_high;
        element_low = select_wide ? first_in_chunk[h][1:0] : first_in_chunk[0][1:0];
        element_high = select_wide ? first_in_chunk[h][4:2] : first_in_chunk[0][4:2];
        // the bank's element passes a multiple of four within the chunk
        group = 2'(b) - group_shift[select_wide ? h : 0];
        carry = (3'(element_low) + 3'(group)) >= 3'd4;
        word_shift[h][b] = 3'((element_high + 3'(carry)) << select_eew);
      end
    end
  end

  // stage 2: element groups to their banks
  logic [7:0]  grouped [32];
  logic [31:0] grouped_valid;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      logic [1:0] group;
      group = 2'(s / 4) - group_shift[s / 16];
      grouped[s] = field_byte[16 * (s / 16) + 4 * group + s % 4];
      grouped_valid[s] = select_source_valid[16 * (s / 16) + 4 * group + s % 4];
    end
  end

  // stage 2: byte valids at their word position. Up to four fields, the bank
  // word is the pair of slots 4b + i and 16 + 4b + i; five or more fields
  // rotate each field's four slots alone and keep the word half in a tag.
  // The bytes themselves are rotated the same way in the write combiner, so
  // that the byte mux and this rotation are not in one cycle.
  logic [31:0] placed_valid;
  logic [31:0] tag;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 8; k++) begin
        logic [2:0] source_k;
        logic [1:0] source_i;
        logic [2:0] shift;
        logic [4:0] whole;
        logic [4:0] split;
        shift = word_shift[k / 4][b];
        source_k = 3'(k) - word_shift[0][b];
        source_i = 2'(k % 4) - shift[1:0];
        whole = {source_k[2], 2'(b), source_k[1:0]};
        split = {1'(k / 4), 2'(b), source_i};
        if (select_wide) begin
          placed_valid[16 * (k / 4) + 4 * b + k % 4] = grouped_valid[split];
          if (double)
            tag[16 * (k / 4) + 4 * b + k % 4] = (2'(b) - group_shift[k / 4]) >= 2'd2;
          else
            tag[16 * (k / 4) + 4 * b + k % 4] = 1'((3'(source_i) + shift) >> 2);
        end else begin
          placed_valid[16 * (k / 4) + 4 * b + k % 4] = grouped_valid[whole];
          tag[16 * (k / 4) + 4 * b + k % 4] = k >= 4;
        end
      end
    end
  end

  // stage 2: byte enables of every combiner word (bank b, field h, byte k)
  logic [63:0] current;
  logic [63:0] next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 8; k++) begin
          logic [4:0] s;
          logic       hit;
          logic [4:0] element;
          if (!select_wide) begin
            s = 5'(16 * (k / 4) + 4 * b + k % 4);
            hit = (h == 0) & placed_valid[s];
          end else begin
            if (double)
              s = 5'(16 * h + 4 * ((b + 2 * (k / 4)) % 4) + k % 4);
            else
              s = 5'(16 * h + 4 * b + k % 4);
            hit = placed_valid[s] & (tag[s] == (k >= 4));
          end
          // elements before the field's first one belong to the next chunk
          element = 5'(4 * (k >> select_eew) + (b - h + 4) % 4);
          current[16*b + 8*h + k] = hit & (element >= first_in_chunk[h]);
          next[16*b + 8*h + k] = hit & (element < first_in_chunk[h]);
        end
      end
    end
  end

  // stage 2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_valid <= 1'b0;
      skew_current <= '0;
      skew_next <= '0;
    end else begin
      skew_valid <= select_valid;
      skew_current <= current;
      skew_next <= next;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      skew_slot <= select_slot;
      skew_last <= select_last;
      skew_wide <= select_wide;
      skew_double <= double;
      skew_chunk <= {select_chunk[1], select_chunk[0]};
      for (int s = 0; s < 32; s++)
        skew_data[8*s +: 8] <= grouped[s];
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < 4; b++)
          skew_shift[3*(4*h + b) +: 3] <= word_shift[h][b];
    end
  end

  // The pacing keeps every unit of the partition's fields within the slots:
  // the unit after a field's last slot lies past the end of the piece.
  logic [7:0] intake_units;

  assign intake_units = 8'((wide ? FIELD_INTAKE_BYTES : INTAKE_BYTES) >> line_eew);

  always_ff @(posedge clk) begin
    if (checks && line_valid) begin
      for (int h = 0; h < 2; h++) begin
        if (present[h] && (h == 0 || wide))
          assert (8'(first_unit[h]) + intake_units * 8'(fields) >= 8'(units));
      end
    end
  end

  // lines of each slot still in the crossbar
  assign busy[0] = (select_valid & ~select_slot) | (skew_valid & ~skew_slot);
  assign busy[1] = (select_valid & select_slot) | (skew_valid & skew_slot);

endmodule
