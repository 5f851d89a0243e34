// Shared sizes of the transpose buffer
package transpose_pkg;

  // register file and load shape
  localparam int VLEN_BYTES = 1024;
  localparam int CHUNK_BYTES = 32;
  localparam int CHUNKS = VLEN_BYTES / CHUNK_BYTES;
  localparam int MAX_FIELDS = 8;
  localparam int VL_BITS = 11;
  localparam int ELEM_BITS = 10;

  // response line and reorder buffer
  localparam int LINE_BYTES = 64;
  localparam int LINE_BITS = LINE_BYTES * 8;
  localparam int ROB_DEPTH = 64;
  localparam int TAG_BITS = 6;
  localparam int CMD_DEPTH = 4;

  // element width codes of cmd_eew
  localparam logic [1:0] EEW_8 = 2'd0;
  localparam logic [1:0] EEW_16 = 2'd1;
  localparam logic [1:0] EEW_32 = 2'd2;
  localparam logic [1:0] EEW_64 = 2'd3;

  // partitions, lanes and banks
  localparam int PARTITIONS = 4;
  localparam int LANES = 3;
  localparam int BANKS = 4;
  localparam int SLOTS = 2;
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int PART_BYTES = CHUNK_BYTES;
  localparam int PART_BITS = PART_BYTES * 8;

  // bytes of its own fields that a partition takes from one line or piece
  localparam int INTAKE_BYTES = LANES * 8;
  localparam int FIELD_INTAKE_BYTES = LANES * 4;

  // Piece size of a line as a shift of 64 bytes (0 line, 1 half, 2 quarter),
  // from the field count less one and the element width code.
  function automatic logic [1:0] piece_shift(input logic [2:0] nf, input logic [1:0] eew);
    if (LANES >= 4)
      return (nf == 3'd0) ? 2'd1 : 2'd0;
    case (nf)
      3'd0: return 2'd2;
      3'd1: return 2'd1;
      3'd4: return 2'd1;
      3'd5: return (eew == EEW_64) ? 2'd1 : 2'd0;
      3'd6: return (eew == EEW_64) ? 2'd1 : 2'd0;
      default: return 2'd0;
    endcase
  endfunction

  // idle line cycles that the top leaves after a load's last line when
  // that load ends inside a chunk, so that the write combiner can flush
  localparam int FLUSH_GAP = 3;

  // scan chains
  localparam int PART_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_CHAINS = PARTITIONS * PART_CHAINS + TOP_CORE_CHAINS + 1;

endpackage
