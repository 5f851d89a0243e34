// Write combiner: gathers the skewed bytes of each bank and field into one
// 64-bit word, so that every bank takes at most one write a cycle. A full word
// is written at once or waits in its register or in the bank's pending entry,
// and bytes of the next chunk force it out. After a load's last line, partly
// filled words are written with their byte mask in idle cycles.
module write_combiner (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          checks,

  input  logic          skew_valid,
  input  logic          skew_slot,
  input  logic          skew_last,
  input  logic          skew_wide,
  input  logic          skew_double,
  input  logic [9:0]    skew_chunk,
  input  logic [255:0]  skew_data,
  input  logic [23:0]   skew_shift,
  input  logic [63:0]   skew_current,
  input  logic [63:0]   skew_next,

  output logic [3:0]    write_enable,
  output logic [6:0]    write_address [4],
  output logic [63:0]   write_data [4],
  output logic [7:0]    write_bytes [4],

  output logic [1:0]    busy
);

  // Bytes of a word taken from the skewed line where take is set, else stored.
  function automatic logic [63:0] word_bytes(logic [63:0] stored, logic [63:0] arriving, logic [7:0] take);
    logic [63:0] result;
    for (int k = 0; k < 8; k++)
      result[8*k +: 8] = take[k] ? arriving[8*k +: 8] : stored[8*k +: 8];
    return result;
  endfunction

  // words, indexed by 2 * bank + field
  logic [63:0] word_data [8];
  logic [7:0]  word_valid [8];
  logic [6:0]  word_address [8];
  logic        flushing;

  // pending entries, one per bank, always full words
  logic [3:0]  pending_valid;
  logic [63:0] pending_data [4];
  logic [6:0]  pending_address [4];

  // Bytes to their word position, as the skew crossbar did for the valids:
  // up to four fields rotate the bank word made of slots 4b + i and
  // 16 + 4b + i, five or more fields rotate each field's four slots alone.
  logic [7:0] placed [32];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 8; k++) begin
        logic [2:0] source_k;
        logic [1:0] source_i;
        source_k = 3'(k) - skew_shift[3*b +: 3];
        source_i = 2'(k % 4) - skew_shift[3*(4*(k / 4) + b) +: 2];
        if (skew_wide)
          placed[16*(k / 4) + 4*b + k % 4] = skew_data[8*{1'(k / 4), 2'(b), source_i} +: 8];
        else
          placed[16*(k / 4) + 4*b + k % 4] = skew_data[8*{source_k[2], 2'(b), source_k[1:0]} +: 8];
      end
    end
  end

  // skewed bytes for every word byte (slot layout as in the skew crossbar)
  logic [63:0] incoming [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int k = 0; k < 8; k++) begin
        int bank;
        int field;
        bank = w / 2;
        field = w % 2;
        if (!skew_wide)
          incoming[w][8*k +: 8] = (field == 0) ? placed[16*(k / 4) + 4*bank + k % 4] : 8'h00;
        else if (skew_double)
          incoming[w][8*k +: 8] = placed[16*field + 4*((bank + 2*(k / 4)) % 4) + k % 4];
        else
          incoming[w][8*k +: 8] = placed[16*field + 4*bank + k % 4];
      end
    end
  end

  // merge into the words
  logic [7:0]  current [8];
  logic [7:0]  next [8];
  logic [7:0]  kept_valid [8];
  logic [7:0]  merge [8];
  logic [7:0]  load [8];
  logic [7:0]  merged_valid [8];
  logic [6:0]  merged_address [8];
  logic [7:0]  stored_full;
  logic [7:0]  move;
  logic [7:0]  only_next;
  logic [7:0]  updated_valid [8];
  logic [6:0]  updated_address [8];
  logic [7:0]  updated_full;
  logic [7:0]  updated_partial;
  logic        flush;

  // Partly filled words left when the next load's first line arrives hold
  // only units past the previous load's end: the top leaves idle cycles for
  // the flush after every load that ends inside a chunk. They are dropped.
  assign flush = (flushing & ~skew_valid) | (skew_valid & skew_last);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      logic [4:0] chunk;
      logic       any_next;
      logic       any_arrival;
      chunk = skew_chunk[5*(w % 2) +: 5];
      current[w] = skew_current[8*w +: 8];
      next[w] = skew_next[8*w +: 8];
      stored_full[w] = &word_valid[w];
      kept_valid[w] = (flushing & skew_valid & ~stored_full[w]) ? 8'h00 : word_valid[w];
      any_next = |next[w];
      any_arrival = |(current[w] | next[w]);
      // an empty word whose bytes all belong to the next chunk starts there
      only_next[w] = (kept_valid[w] == 8'h00) & (current[w] == 8'h00) & any_next;
      if (stored_full[w])
        merge[w] = 8'h00;
      else if (only_next[w])
        merge[w] = next[w];
      else
        merge[w] = current[w];
      merged_valid[w] = kept_valid[w] | merge[w];
      merged_address[w] = stored_full[w] ? word_address[w] : {skew_slot, 1'(w % 2), chunk + 5'(only_next[w])};
      move[w] = &merged_valid[w] & (stored_full[w] ? any_arrival : (any_next & ~only_next[w]));
      if (move[w]) begin
        updated_valid[w] = stored_full[w] ? (current[w] | next[w]) : next[w];
        updated_address[w] = {skew_slot, 1'(w % 2), chunk + 5'(stored_full[w] ? any_next : 1'b1)};
        load[w] = 8'hFF;
      end else begin
        updated_valid[w] = merged_valid[w];
        updated_address[w] = (|merge[w]) ? merged_address[w] : word_address[w];
        load[w] = merge[w];
      end
      updated_full[w] = &updated_valid[w];
      updated_partial[w] = flush & (|updated_valid[w]) & ~updated_full[w];
    end
  end

  // per bank: one write, and the next item in priority order to the pending
  // entry (pending, words forced out, full words, then flushes)
  logic [4:0]  write_pick [4];
  logic [4:0]  pending_pick [4];
  logic [1:0]  flush_pick [4];
  logic [4:0]  left_over [4];
  logic [7:0]  taken;

  always_comb begin
    taken = '0;
    for (int b = 0; b < 4; b++) begin
      logic [4:0] request;
      logic [4:0] rest;
      request = {updated_full[2*b + 1], updated_full[2*b], move[2*b + 1], move[2*b], pending_valid[b]};
      write_pick[b] = request & (~request + 5'd1);
      rest = request & ~write_pick[b];
      pending_pick[b] = rest & (~rest + 5'd1);
      left_over[b] = rest & ~pending_pick[b];
      flush_pick[b] = '0;
      if (request == '0) begin
        if (updated_partial[2*b])
          flush_pick[b] = 2'b01;
        else if (updated_partial[2*b + 1])
          flush_pick[b] = 2'b10;
      end
      taken[2*b] = write_pick[b][3] | pending_pick[b][3] | flush_pick[b][0];
      taken[2*b + 1] = write_pick[b][4] | pending_pick[b][4] | flush_pick[b][1];
    end
  end

  // word registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < 8; w++)
        word_valid[w] <= '0;
      flushing <= 1'b0;
    end else begin
      for (int w = 0; w < 8; w++)
        word_valid[w] <= taken[w] ? 8'h00 : updated_valid[w];
      if (skew_valid)
        flushing <= skew_last;
    end
  end

  // A byte is loaded only where new bytes arrive, so each byte has its own enable.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      for (int k = 0; k < 8; k++) begin
        if (load[w][k])
          word_data[w][8*k +: 8] <= incoming[w][8*k +: 8];
      end
      if (skew_valid)
        word_address[w] <= updated_address[w];
    end
  end

  // A word forced out keeps its stored bytes where nothing merges. A full
  // word left in place is written with the bytes it loads this cycle.
  logic [63:0] forced_data [8];
  logic [63:0] updated_data [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      forced_data[w] = word_bytes(word_data[w], incoming[w], merge[w]);
      updated_data[w] = word_bytes(word_data[w], incoming[w], load[w]);
    end
  end

  // pending entries
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= '0;
    else begin
      for (int b = 0; b < 4; b++)
        pending_valid[b] <= |pending_pick[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (|pending_pick[b]) begin
        unique case (1'b1)
          pending_pick[b][1]: begin
            pending_data[b] <= forced_data[2*b];
            pending_address[b] <= merged_address[2*b];
          end
          pending_pick[b][2]: begin
            pending_data[b] <= forced_data[2*b + 1];
            pending_address[b] <= merged_address[2*b + 1];
          end
          pending_pick[b][3]: begin
            pending_data[b] <= updated_data[2*b];
            pending_address[b] <= updated_address[2*b];
          end
          default: begin
            pending_data[b] <= updated_data[2*b + 1];
            pending_address[b] <= updated_address[2*b + 1];
          end
        endcase
      end
    end
  end

  // bank write registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= '0;
    else begin
      for (int b = 0; b < 4; b++)
        write_enable[b] <= (|write_pick[b]) | (|flush_pick[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if ((|write_pick[b]) | (|flush_pick[b])) begin
        unique case (1'b1)
          write_pick[b][0]: begin
            write_data[b] <= pending_data[b];
            write_address[b] <= pending_address[b];
            write_bytes[b] <= 8'hFF;
          end
          write_pick[b][1]: begin
            write_data[b] <= forced_data[2*b];
            write_address[b] <= merged_address[2*b];
            write_bytes[b] <= 8'hFF;
          end
          write_pick[b][2]: begin
            write_data[b] <= forced_data[2*b + 1];
            write_address[b] <= merged_address[2*b + 1];
            write_bytes[b] <= 8'hFF;
          end
          write_pick[b][3] | flush_pick[b][0]: begin
            write_data[b] <= updated_data[2*b];
            write_address[b] <= updated_address[2*b];
            write_bytes[b] <= updated_valid[2*b];
          end
          default: begin
            write_data[b] <= updated_data[2*b + 1];
            write_address[b] <= updated_address[2*b + 1];
            write_bytes[b] <= updated_valid[2*b + 1];
          end
        endcase
      end
    end
  end

  // writes of each slot still held here
  always_comb begin
    busy = '0;
    for (int w = 0; w < 8; w++) begin
      if (|word_valid[w])
        busy[word_address[w][6]] = 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      if (pending_valid[b])
        busy[pending_address[b][6]] = 1'b1;
      if (write_enable[b])
        busy[write_address[b][6]] = 1'b1;
    end
    if (skew_valid)
      busy[skew_slot] = 1'b1;
  end

  // checks
  always_ff @(posedge clk) begin
    if (checks) begin
      for (int b = 0; b < 4; b++) begin
        // a word forced out always finds the write port or the pending entry
        assert (left_over[b][2:1] == 2'b00);
        // the pending entry is written before it is loaded again
        assert (!pending_valid[b] || write_pick[b][0]);
        // one write a cycle
        assert ((({write_pick[b], flush_pick[b]}) & ({write_pick[b], flush_pick[b]} - 7'd1)) == '0);
      end
      for (int w = 0; w < 8; w++) begin
        // next-chunk bytes only arrive once the word's chunk is complete
        assert (!skew_valid || (next[w] == 8'h00) || only_next[w] || (&merged_valid[w]));
      end
    end
  end

endmodule
