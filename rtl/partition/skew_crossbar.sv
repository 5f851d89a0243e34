// Skew crossbar: picks the bytes of fields p and p + 4 out of a line and
// moves them to their position in the chunk. The first stage works out which
// line byte each of the 32 output slots takes, the second muxes the bytes and
// rotates them by the chunk position of the field's first element. With five
// or more fields each of the two fields gets 16 slots.
module skew_crossbar (
  input  logic          clk,
  input  logic          rst_n,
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
  output logic [1:0]    skew_eew,
  output logic [9:0]    skew_chunk,
  output logic [255:0]  skew_data,
  output logic [63:0]   skew_current,
  output logic [63:0]   skew_next,

  output logic [1:0]    busy
);

  // Line bytes that output slot s can take for some field count and width.
  // Only these get a term in the byte mux.
  function automatic logic [63:0] source_mask(int slot);
    logic [63:0] mask;
    mask = '0;
    for (int fields_m1 = 0; fields_m1 < 8; fields_m1++) begin
      for (int width = 0; width < 4; width++) begin
        int fields;
        int position;
        int element;
        int unit;
        fields = fields_m1 + 1;
        position = (fields_m1 >= 4) ? slot % 16 : slot;
        element = position >> width;
        for (int first = 0; first < fields; first++) begin
          unit = first + element * fields;
          if (unit < (64 >> width))
            mask[(unit << width) + position % (1 << width)] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // Chunk position of byte k of the word for bank b, field h.
  function automatic int chunk_position(int bank, int field, int k, int width);
    int bytes;
    bytes = 1 << width;
    return (4 * (k / bytes) + ((bank - field + 4) % 4)) * bytes + k % bytes;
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
  logic [6:0]  units;

  assign units = (line_half ? 7'd32 : 7'd64) >> line_eew;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      logic       h;
      logic [4:0] position;
      logic [4:0] element;
      logic [7:0] unit;
      logic [5:0] offset;
      logic [4:0] byte_mask;
      h = wide & s[4];
      position = wide ? 5'(s % 16) : 5'(s);
      element = position >> line_eew;
      byte_mask = 5'((1 << line_eew) - 1);
      unit = 8'(first_unit[h]) + 8'(element) * 8'(fields);
      offset = 6'(unit << line_eew) | 6'(position & byte_mask);
      source[s] = offset;
      source_valid[s] = line_valid & present[h] & (unit < 8'(units));
    end
  end

  // stage 1 registers
  logic         select_valid;
  logic         select_slot;
  logic         select_last;
  logic         select_wide;
  logic [1:0]   select_eew;
  logic [4:0]   select_base [2];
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
        select_base[h] <= first_byte[h][4:0];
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

  // stage 2: rotate to chunk position; five or more fields rotate each half alone
  logic [7:0]  rotated [32];
  logic [31:0] rotated_valid;

  always_comb begin
    logic [7:0]  stage [32];
    logic [7:0]  shifted [32];
    logic [31:0] stage_valid;
    logic [31:0] shifted_valid;
    stage = field_byte;
    stage_valid = select_source_valid;
    for (int i = 0; i < 5; i++) begin
      for (int s = 0; s < 32; s++) begin
        logic [4:0] whole;
        logic [4:0] split;
        logic       amount;
        whole = 5'((s - (1 << i) + 32) % 32);
        split = 5'((s / 16) * 16 + ((s % 16) - (1 << i) + 16) % 16);
        if (select_wide)
          amount = (i < 4) ? select_base[s / 16][i] : 1'b0;
        else
          amount = select_base[0][i];
        if (!amount) begin
          shifted[s] = stage[s];
          shifted_valid[s] = stage_valid[s];
        end else if (select_wide) begin
          shifted[s] = stage[split];
          shifted_valid[s] = stage_valid[split];
        end else begin
          shifted[s] = stage[whole];
          shifted_valid[s] = stage_valid[whole];
        end
      end
      stage = shifted;
      stage_valid = shifted_valid;
    end
    rotated = stage;
    rotated_valid = stage_valid;
  end

  // stage 2: which half and which chunk each rotated slot holds
  logic [31:0] upper;
  logic [31:0] wrapped;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      logic over;
      over = 1'b0;
      if (select_wide) begin
        over = (4'(s % 16) < select_base[s / 16][3:0]);
        upper[s] = select_base[s / 16][4] ^ over;
        wrapped[s] = select_base[s / 16][4] & over;
      end else begin
        upper[s] = s[4];
        wrapped[s] = (5'(s) < select_base[0]);
      end
    end
  end

  // stage 2: byte enables of every combiner word (bank b, field h, byte k)
  logic [63:0] current;
  logic [63:0] next;

  always_comb begin
    current = '0;
    next = '0;
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 8; k++) begin
          for (int width = 0; width < 4; width++) begin
            int         position;
            logic [4:0] s;
            logic       hit;
            position = chunk_position(b, h, k, width);
            hit = 1'b0;
            if (select_eew == 2'(width)) begin
              if (select_wide) begin
                s = 5'(16 * h + position % 16);
                hit = rotated_valid[s] & (upper[s] == position[4]);
              end else if (h == 0) begin
                s = 5'(position);
                hit = rotated_valid[s];
              end else begin
                s = 0;
              end
            end else begin
              s = 0;
            end
            current[16*b + 8*h + k] = current[16*b + 8*h + k] | (hit & ~wrapped[s]);
            next[16*b + 8*h + k] = next[16*b + 8*h + k] | (hit & wrapped[s]);
          end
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
      skew_eew <= select_eew;
      skew_chunk <= {select_chunk[1], select_chunk[0]};
      for (int s = 0; s < 32; s++)
        skew_data[8*s +: 8] <= rotated[s];
    end
  end

  // lines of each slot still in the crossbar
  assign busy[0] = (select_valid & ~select_slot) | (skew_valid & ~skew_slot);
  assign busy[1] = (select_valid & select_slot) | (skew_valid & skew_slot);

endmodule
