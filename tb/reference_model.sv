// Reference model of the transpose buffer's loads, as seen at its ports
package transpose_reference;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINE_BYTES = 64;
  localparam int REGISTER_BYTES = 1024;
  localparam int CHUNK_BYTES = 32;
  localparam int REGISTERS = 32;
  localparam int PARTITIONS = 4;
  localparam int CREDITS = 64;
  localparam int FAULT_REPORT_CYCLES = 5;

  // Line contents are a hash of the load's serial number, the beat and the
  // byte, so that no beat data has to be stored between send and check.
  function automatic logic [7:0] line_byte(int unsigned serial, int unsigned beat, int unsigned position);
    int unsigned h;
    h = serial * 32'h9E37_79B1;
    h = h ^ ((beat + 32'h7F4A_7C15) * 32'h85EB_CA77);
    h = h ^ ((position + 32'h0000_0101) * 32'hC2B2_AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  // poison held by register bytes that no load has written
  function automatic logic [7:0] poison_byte(int unsigned register_index, int unsigned position);
    return line_byte(32'hDEAD_0000 + register_index, 32'hFFFF_FFFF, position);
  endfunction

  // one expected vector-length report
  class report_value;
    int length;
    bit fault;
    bit trap;
    int cause;
    bit final_report;
    longint beat_cycle;
    longint deadline;

    function bit same(report_value other);
      return length == other.length && fault == other.fault && trap == other.trap && cause == other.cause;
    endfunction

    function string image();
      return $sformatf("length %0d fault %0b trap %0b cause %0d final %0b", length, fault, trap, cause, final_report);
    endfunction
  endclass

  // One load: descriptor, fault pattern, and what the ports must show for it.
  class load_reference;
    // descriptor as sent on cmd_*
    int id;
    int fields;
    int eew;
    int vl;
    int vd;
    int offset;
    bit strided;
    int stride;
    bit ff;

    // bench controls
    string label;
    int gap_before;
    int fault_code[];
    int send_order[$];
    int send_index;

    // set at acceptance
    int serial;
    bit ff_effective;
    bit ff_either;
    longint accept_cycle;
    bit accepted;
    bit cut;

    // progress at the ports
    int kept_beat;
    int kept_cause;
    bit arrived[];
    int arrived_count;
    longint first_arrival_cycle;
    longint last_arrival_cycle;
    report_value pending_reports[$];
    int write_index[PARTITIONS];
    longint partition_write_cycle[PARTITIONS];
    int writes_left;
    int write_total;

    function new(int id, int fields, int eew, int vl, int vd, int offset, bit strided, int stride, bit ff);
      this.id = id;
      this.fields = fields;
      this.eew = eew;
      this.vl = vl;
      this.vd = vd;
      this.offset = offset;
      this.strided = strided;
      this.stride = stride;
      this.ff = ff;
      label = "";
      gap_before = 0;
      fault_code = new[beats()];
      foreach (fault_code[s]) fault_code[s] = 0;
      send_index = 0;
      serial = 0;
      ff_effective = 0;
      ff_either = 0;
      accept_cycle = 0;
      accepted = 0;
      cut = 0;
      kept_beat = -1;
      kept_cause = 0;
      arrived = new[beats()];
      foreach (arrived[s]) arrived[s] = 0;
      arrived_count = 0;
      first_arrival_cycle = 0;
      last_arrival_cycle = 0;
      foreach (write_index[p]) write_index[p] = 0;
      writes_left = 0;
      write_total = 0;
    endfunction

    // shape
    function int element_bytes();
      return 1 << eew;
    endfunction

    function int segment_bytes();
      return fields * element_bytes();
    endfunction

    function int max_vl();
      return REGISTER_BYTES / element_bytes();
    endfunction

    function int beats();
      if (vl == 0) return 0;
      if (strided) return 2 * vl;
      return (offset + vl * segment_bytes() + LINE_BYTES - 1) / LINE_BYTES;
    endfunction

    // Line pacing. A partition takes at most lanes x 8 bytes of its own
    // fields from one line or piece, and lanes x 4 of each field when it
    // holds two fields. The piece is the largest of 64, 32 and 16 bytes that
    // keeps every piece of every line of the stream within those limits.
    function int piece_bytes(int lanes);
      int size;
      int stream_bytes;
      bit fits;
      stream_bytes = max_vl() * segment_bytes();
      for (size = LINE_BYTES; size > 16; size /= 2) begin
        fits = 1;
        for (int start = 0; start < stream_bytes && fits; start += size)
          for (int p = 0; p < PARTITIONS && fits; p++)
            if (piece_share(start, size, p, -1) > 8 * lanes ||
                (fields > 4 && (piece_share(start, size, p, 0) > 4 * lanes || piece_share(start, size, p, 1) > 4 * lanes)))
              fits = 0;
        if (fits) break;
      end
      return size;
    endfunction

    // bytes of partition p's fields (h = 0 or 1, or -1 for both) in stream bytes start to start + size - 1
    function int piece_share(int start, int size, int partition, int h);
      int count;
      int field;
      count = 0;
      for (int b = start; b < start + size; b++) begin
        field = (b / element_bytes()) % fields;
        if (field % PARTITIONS == partition && (h < 0 || field / PARTITIONS == h)) count++;
      end
      return count;
    endfunction

    // line cycles of the load: the last line goes only up to the piece with the last stream byte
    function int line_cycles(int lanes);
      int stream_bytes;
      int size;
      if (vl == 0) return 0;
      size = piece_bytes(lanes);
      stream_bytes = vl * segment_bytes();
      return (stream_bytes + size - 1) / size;
    endfunction

    function int segment_start(int element);
      return (offset + element * stride) % LINE_BYTES;
    endfunction

    // A strided element's second line carries no data when its segment ends in the first.
    function bit carries_data(int beat);
      if (!strided) return 1;
      if (beat % 2 == 0) return 1;
      return segment_start(beat / 2) + segment_bytes() > LINE_BYTES;
    endfunction

    function int fault_element(int beat);
      int position;
      if (strided) return beat / 2;
      position = LINE_BYTES * beat - offset;
      if (position < 0) return 0;
      return position / segment_bytes();
    endfunction

    function void set_fault(int beat, int code);
      fault_code[beat] = code;
    endfunction

    function string image();
      return $sformatf("%s serial %0d id %0d nf %0d eew %0d vl %0d vd %0d offset %0d strided %0b stride %0d ff %0b (effective %0b) beats %0d",
                       label, serial, id, fields, 8 << eew, vl, vd, offset, strided, stride, ff, ff_effective, beats());
    endfunction

    function string fault_image();
      string text;
      text = "";
      foreach (fault_code[s])
        if (fault_code[s] != 0) text = {text, $sformatf(" beat %0d code %0d%s", s, fault_code[s], carries_data(s) ? "" : " (no data)")};
      if (text == "") text = " none";
      return {"faults:", text};
    endfunction

    // lowest faulting beat that carries data, over the whole pattern
    function int final_fault_beat();
      for (int s = 0; s < beats(); s++)
        if (fault_code[s] != 0 && carries_data(s)) return s;
      return -1;
    endfunction

    function report_value value_for(int beat, int cause);
      report_value value;
      int element;
      value = new;
      value.final_report = 0;
      value.beat_cycle = 0;
      value.deadline = 0;
      if (beat < 0) begin
        value.length = vl;
        value.fault = 0;
        value.trap = 0;
        value.cause = 0;
      end else begin
        element = fault_element(beat);
        value.length = element;
        value.cause = cause;
        value.fault = ff_effective && element > 0;
        value.trap = !(ff_effective && element > 0);
      end
      return value;
    endfunction

    function report_value final_value();
      report_value value;
      int beat;
      beat = final_fault_beat();
      value = value_for(beat, beat < 0 ? 0 : fault_code[beat]);
      value.final_report = 1;
      return value;
    endfunction

    function int final_length();
      report_value value;
      value = final_value();
      return value.length;
    endfunction

    // Records a beat's handshake and returns the report that it causes, if any.
    function report_value arrive(int beat, longint cycle);
      report_value previous;
      report_value current;
      if (arrived_count == 0) first_arrival_cycle = cycle;
      last_arrival_cycle = cycle;
      arrived[beat] = 1;
      arrived_count++;
      if (fault_code[beat] == 0 || !carries_data(beat)) return null;
      if (kept_beat >= 0 && beat > kept_beat) return null;
      previous = value_for(kept_beat, kept_cause);
      current = value_for(beat, fault_code[beat]);
      kept_beat = beat;
      kept_cause = fault_code[beat];
      if (previous.length == current.length && previous.cause == current.cause) return null;
      current.beat_cycle = cycle;
      current.deadline = cycle + FAULT_REPORT_CYCLES;
      return current;
    endfunction

    // memory position of byte k of field f of element e
    function void locate(int field, int element, int k, output int beat, output int position);
      int address;
      if (strided) begin
        address = segment_start(element) + field * element_bytes() + k;
        beat = 2 * element + address / LINE_BYTES;
      end else begin
        address = offset + element * segment_bytes() + field * element_bytes() + k;
        beat = address / LINE_BYTES;
      end
      position = address % LINE_BYTES;
    endfunction

    function logic [7:0] register_byte(int field, int position);
      int beat;
      int line_position;
      locate(field, position / element_bytes(), position % element_bytes(), beat, line_position);
      return line_byte(serial, beat, line_position);
    endfunction

    function logic [511:0] beat_data(int beat);
      logic [511:0] data;
      for (int j = 0; j < LINE_BYTES; j++)
        if (fault_code[beat] != 0)
          data[8*j +: 8] = line_byte(serial ^ 32'h5A5A_5A5A, beat, j);
        else
          data[8*j +: 8] = line_byte(serial, beat, j);
      return data;
    endfunction

    // register writes
    function int register_of(int field);
      return (vd + field) % REGISTERS;
    endfunction

    function int chunks(int length);
      return (length * element_bytes() + CHUNK_BYTES - 1) / CHUNK_BYTES;
    endfunction

    function int partition_fields(int partition);
      return (partition < fields ? 1 : 0) + (partition + 4 < fields ? 1 : 0);
    endfunction

    function int write_count(int partition);
      return partition_fields(partition) * chunks(final_length());
    endfunction

    function void expected_write(int partition, int index, output int register_index, output int chunk,
                                 output logic [31:0] be, output logic [255:0] data);
      int length;
      int per_field;
      int field;
      int position;
      length = final_length();
      per_field = chunks(length);
      field = partition + 4 * (index / per_field);
      chunk = index % per_field;
      register_index = register_of(field);
      be = '0;
      data = '0;
      for (int j = 0; j < CHUNK_BYTES; j++) begin
        position = CHUNK_BYTES * chunk + j;
        if (position < length * element_bytes()) begin
          be[j] = 1'b1;
          data[8*j +: 8] = register_byte(field, position);
        end
      end
    endfunction

    function void start_writes();
      writes_left = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        write_index[p] = 0;
        writes_left += write_count(p);
      end
      write_total = writes_left;
    endfunction
  endclass

  // a beat on its way from the L2 to the response port
  class beat_record;
    load_reference load;
    int beat;
    int stream_number;
    longint issued_cycle;
    longint ready_cycle;
  endclass

endpackage
