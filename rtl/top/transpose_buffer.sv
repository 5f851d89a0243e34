// Transpose buffer top level
module transpose_buffer
  import transpose_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,

  // load commands
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [3:0]    cmd_id,
  input  logic [2:0]    cmd_nf,
  input  logic [1:0]    cmd_eew,
  input  logic [10:0]   cmd_vl,
  input  logic [4:0]    cmd_vd,
  input  logic [5:0]    cmd_offset,
  input  logic          cmd_strided,
  input  logic [5:0]    cmd_stride,
  input  logic          cmd_ff,

  // response link
  input  logic          rsp_valid,
  output logic          rsp_ready,
  input  logic [5:0]    rsp_tag,
  input  logic [1:0]    rsp_fault,
  input  logic [511:0]  rsp_data,
  output logic          rsp_credit,

  // vector-length report
  output logic          vl_valid,
  output logic [3:0]    vl_id,
  output logic [10:0]   vl_length,
  output logic          vl_fault,
  output logic          vl_trap,
  output logic [1:0]    vl_cause,
  output logic          vl_final,

  // register-file writes
  output logic [3:0]    vrf_wr_valid,
  output logic [19:0]   vrf_wr_reg,
  output logic [19:0]   vrf_wr_chunk,
  output logic [127:0]  vrf_wr_be,
  output logic [1023:0] vrf_wr_data,

  // AHB-Lite slave and status
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic          status_irq,
  output logic          status_busy,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  // the top's own chains, bits 20 to 16, are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]   scan_out
);

  localparam int SEQ_BITS = 14;

  // resets
  logic core_rst_async_n;
  logic fabric_rst_sync_n;
  logic core_rst_q;
  logic [PARTITIONS-1:0] partition_rst_q;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_async_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // the synchronized core reset, registered for the top and for each partition
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_async_n;
    partition_rst_q <= {PARTITIONS{core_rst_async_n}};
  end

  // command and response handshakes, refused from the cycle the reset asserts
  logic cmd_ready_q;
  logic rsp_ready_q;
  logic cmd_accept;
  logic rsp_accept;

  assign cmd_ready = cmd_ready_q && core_rst_async_n;
  assign rsp_ready = rsp_ready_q && core_rst_async_n;
  assign cmd_accept = cmd_valid && cmd_ready;
  assign rsp_accept = rsp_valid && rsp_ready;

  // command queue
  logic                                 ff_enable;
  logic                                 zero_valid;
  logic [3:0]                           zero_id;
  logic                                 zero_ack;
  logic [CMD_DEPTH-1:0]                 entry_valid;
  logic [1:0]                           entry_oldest;
  logic                                 entry_alloc;
  logic [1:0]                           entry_alloc_index;
  logic [CMD_DEPTH-1:0][3:0]            entry_id;
  logic [CMD_DEPTH-1:0][2:0]            entry_nf;
  logic [CMD_DEPTH-1:0][1:0]            entry_eew;
  logic [CMD_DEPTH-1:0][VL_BITS-1:0]    entry_vl;
  logic [CMD_DEPTH-1:0][4:0]            entry_vd;
  logic [CMD_DEPTH-1:0][5:0]            entry_offset;
  logic [CMD_DEPTH-1:0]                 entry_strided;
  logic [CMD_DEPTH-1:0][5:0]            entry_stride;
  logic [CMD_DEPTH-1:0]                 entry_ff;
  logic [CMD_DEPTH-1:0][SEQ_BITS-1:0]   entry_start;
  logic [CMD_DEPTH-1:0][11:0]           entry_beats;
  logic [CMD_DEPTH-1:0]                 entry_extra;
  logic [CMD_DEPTH-1:0]                 entry_gap;
  logic [CMD_DEPTH-1:0][1:0]            entry_piece;
  logic [CMD_DEPTH-1:0][1:0]            entry_tail;
  logic [CMD_DEPTH-1:0][6:0]            entry_step_elem;
  logic [CMD_DEPTH-1:0][2:0]            entry_step_phase;
  logic [CMD_DEPTH-1:0]                 align_pending;
  logic                                 align_take;
  logic [1:0]                           align_take_index;
  logic                                 final_ack;
  logic                                 core_busy;

  command_queue #(
    .SEQ_BITS (SEQ_BITS)
  ) u_cmd (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .cmd_accept        (cmd_accept),
    .cmd_id            (cmd_id),
    .cmd_nf            (cmd_nf),
    .cmd_eew           (cmd_eew),
    .cmd_vl            (cmd_vl),
    .cmd_vd            (cmd_vd),
    .cmd_offset        (cmd_offset),
    .cmd_strided       (cmd_strided),
    .cmd_stride        (cmd_stride),
    .cmd_ff            (cmd_ff),
    .ff_enable         (ff_enable),
    .ready_q           (cmd_ready_q),
    .zero_valid        (zero_valid),
    .zero_id           (zero_id),
    .zero_ack          (zero_ack),
    .entry_valid       (entry_valid),
    .entry_oldest      (entry_oldest),
    .entry_alloc       (entry_alloc),
    .entry_alloc_index (entry_alloc_index),
    .entry_id          (entry_id),
    .entry_nf          (entry_nf),
    .entry_eew         (entry_eew),
    .entry_vl          (entry_vl),
    .entry_vd          (entry_vd),
    .entry_offset      (entry_offset),
    .entry_strided     (entry_strided),
    .entry_stride      (entry_stride),
    .entry_ff          (entry_ff),
    .entry_start       (entry_start),
    .entry_beats       (entry_beats),
    .entry_extra       (entry_extra),
    .entry_gap         (entry_gap),
    .entry_piece       (entry_piece),
    .entry_tail        (entry_tail),
    .entry_step_elem   (entry_step_elem),
    .entry_step_phase  (entry_step_phase),
    .align_pending     (align_pending),
    .align_take        (align_take),
    .align_take_index  (align_take_index),
    .retire            (final_ack),
    .busy              (core_busy)
  );

  // reorder buffer
  logic                  in_valid;
  logic [TAG_BITS-1:0]   in_tag;
  logic [1:0]            in_fault;
  logic [SEQ_BITS-1:0]   head_seq;
  logic                  beat_valid;
  logic [LINE_BITS-1:0]  beat_data;
  logic                  beat_consume;

  reorder_buffer #(
    .SEQ_BITS (SEQ_BITS)
  ) u_rob (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .rsp_accept   (rsp_accept),
    .rsp_tag      (rsp_tag),
    .rsp_fault    (rsp_fault),
    .rsp_data     (rsp_data),
    .ready_q      (rsp_ready_q),
    .rsp_credit   (rsp_credit),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .in_fault     (in_fault),
    .head_seq     (head_seq),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_consume (beat_consume)
  );

  // fault unit
  logic                                 fault_pending;
  logic                                 fault_valid;
  logic [3:0]                           fault_id;
  logic [VL_BITS-1:0]                   fault_length;
  logic                                 fault_truncated;
  logic [1:0]                           fault_cause;
  logic [CMD_DEPTH-1:0][VL_BITS-1:0]    result_length;
  logic [CMD_DEPTH-1:0]                 result_truncated;
  logic [CMD_DEPTH-1:0]                 result_trap;
  logic [CMD_DEPTH-1:0][1:0]            result_cause;

  fault_unit #(
    .SEQ_BITS (SEQ_BITS)
  ) u_fault (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .in_valid          (in_valid),
    .in_tag            (in_tag),
    .in_fault          (in_fault),
    .head_seq          (head_seq),
    .entry_valid       (entry_valid),
    .entry_oldest      (entry_oldest),
    .entry_alloc       (entry_alloc),
    .entry_alloc_index (entry_alloc_index),
    .entry_id          (entry_id),
    .entry_nf          (entry_nf),
    .entry_eew         (entry_eew),
    .entry_vl          (entry_vl),
    .entry_offset      (entry_offset),
    .entry_strided     (entry_strided),
    .entry_stride      (entry_stride),
    .entry_ff          (entry_ff),
    .entry_start       (entry_start),
    .report_pending    (fault_pending),
    .report_valid      (fault_valid),
    .report_id         (fault_id),
    .report_length     (fault_length),
    .report_truncated  (fault_truncated),
    .report_cause      (fault_cause),
    .result_length     (result_length),
    .result_truncated  (result_truncated),
    .result_trap       (result_trap),
    .result_cause      (result_cause)
  );

  // aligner
  logic                  line_valid;
  logic                  line_ready;
  logic                  line_accept;
  logic                  line_collect;
  logic [LINE_BITS-1:0]  line_data;
  logic [63:0]           line_load;
  logic                  line_first;
  logic                  line_last;
  logic [1:0]            line_entry;
  logic                  line_half;
  logic                  line_split;
  logic [1:0]            line_piece;
  logic [1:0]            line_tail;

  aligner u_align (
    .clk              (core_clk),
    .rst_n            (core_rst_q),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_consume     (beat_consume),
    .align_pending    (align_pending),
    .align_take       (align_take),
    .align_take_index (align_take_index),
    .entry_nf         (entry_nf),
    .entry_eew        (entry_eew),
    .entry_offset     (entry_offset),
    .entry_strided    (entry_strided),
    .entry_stride     (entry_stride),
    .entry_beats      (entry_beats),
    .entry_extra      (entry_extra),
    .entry_piece      (entry_piece),
    .entry_tail       (entry_tail),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_accept      (line_accept),
    .line_collect     (line_collect),
    .line_data        (line_data),
    .line_load        (line_load),
    .line_first       (line_first),
    .line_last        (line_last),
    .line_entry       (line_entry),
    .line_half        (line_half),
    .line_split       (line_split),
    .line_piece       (line_piece),
    .line_tail        (line_tail)
  );

  // chain driver
  logic [PARTITIONS-1:0][SLOTS-1:0]  drain_done;
  logic                              final_valid;
  logic [1:0]                        final_entry;
  logic line_0_valid;
  logic [LINE_BITS-1:0] line_0_data;
  logic line_0_slot;
  logic line_0_half;
  logic line_0_last;
  logic [ELEM_BITS-1:0] line_0_elem;
  logic [2:0] line_0_phase;
  logic [2:0] line_0_nf;
  logic [1:0] line_0_eew;
  logic [4:0] line_0_vd;
  logic line_0_mark_valid;
  logic line_0_mark_slot;
  logic [VL_BITS-1:0] line_0_mark_vl;
  logic line_0_mark_trap;

  logic line_1_valid;
  logic [LINE_BITS-1:0] line_1_data;
  logic line_1_slot;
  logic line_1_half;
  logic line_1_last;
  logic [ELEM_BITS-1:0] line_1_elem;
  logic [2:0] line_1_phase;
  logic [2:0] line_1_nf;
  logic [1:0] line_1_eew;
  logic [4:0] line_1_vd;
  logic line_1_mark_valid;
  logic line_1_mark_slot;
  logic [VL_BITS-1:0] line_1_mark_vl;
  logic line_1_mark_trap;

  logic line_2_valid;
  logic [LINE_BITS-1:0] line_2_data;
  logic line_2_slot;
  logic line_2_half;
  logic line_2_last;
  logic [ELEM_BITS-1:0] line_2_elem;
  logic [2:0] line_2_phase;
  logic [2:0] line_2_nf;
  logic [1:0] line_2_eew;
  logic [4:0] line_2_vd;
  logic line_2_mark_valid;
  logic line_2_mark_slot;
  logic [VL_BITS-1:0] line_2_mark_vl;
  logic line_2_mark_trap;

  logic line_3_valid;
  logic [LINE_BITS-1:0] line_3_data;
  logic line_3_slot;
  logic line_3_half;
  logic line_3_last;
  logic [ELEM_BITS-1:0] line_3_elem;
  logic [2:0] line_3_phase;
  logic [2:0] line_3_nf;
  logic [1:0] line_3_eew;
  logic [4:0] line_3_vd;
  logic line_3_mark_valid;
  logic line_3_mark_slot;
  logic [VL_BITS-1:0] line_3_mark_vl;
  logic line_3_mark_trap;


  chain_driver u_chain (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .line_valid     (line_valid),
    .line_ready     (line_ready),
    .line_accept    (line_accept),
    .line_collect   (line_collect),
    .line_data      (line_data),
    .line_load      (line_load),
    .line_first     (line_first),
    .line_last      (line_last),
    .line_entry     (line_entry),
    .line_half      (line_half),
    .line_split     (line_split),
    .line_piece     (line_piece),
    .line_tail      (line_tail),
    .entry_nf       (entry_nf),
    .entry_eew      (entry_eew),
    .entry_vd       (entry_vd),
    .entry_gap      (entry_gap),
    .entry_step_elem  (entry_step_elem),
    .entry_step_phase (entry_step_phase),
    .result_length  (result_length),
    .result_trap    (result_trap),
    .drain_done     (drain_done),
    .final_valid    (final_valid),
    .final_entry    (final_entry),
    .final_ack      (final_ack),
    .bus_valid         (line_0_valid),
    .bus_data          (line_0_data),
    .bus_slot          (line_0_slot),
    .bus_half          (line_0_half),
    .bus_last          (line_0_last),
    .bus_elem          (line_0_elem),
    .bus_phase         (line_0_phase),
    .bus_nf            (line_0_nf),
    .bus_eew           (line_0_eew),
    .bus_vd            (line_0_vd),
    .bus_mark_valid    (line_0_mark_valid),
    .bus_mark_slot     (line_0_mark_slot),
    .bus_mark_vl       (line_0_mark_vl),
    .bus_mark_trap     (line_0_mark_trap)
  );

  // vector-length report
  report_unit u_report (
    .clk              (core_clk),
    .rst_n            (core_rst_q),
    .fault_pending    (fault_pending),
    .fault_valid      (fault_valid),
    .fault_id         (fault_id),
    .fault_length     (fault_length),
    .fault_truncated  (fault_truncated),
    .fault_cause      (fault_cause),
    .final_valid      (final_valid),
    .final_entry      (final_entry),
    .final_ack        (final_ack),
    .entry_id         (entry_id),
    .result_length    (result_length),
    .result_truncated (result_truncated),
    .result_trap      (result_trap),
    .result_cause     (result_cause),
    .zero_valid       (zero_valid),
    .zero_id          (zero_id),
    .zero_ack         (zero_ack),
    .vl_valid         (vl_valid),
    .vl_id            (vl_id),
    .vl_length        (vl_length),
    .vl_fault         (vl_fault),
    .vl_trap          (vl_trap),
    .vl_cause         (vl_cause),
    .vl_final         (vl_final)
  );

  // AHB-Lite slave, status and the crossings
  ahb_unit u_ahb (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_q),
    .core_rst_async_n  (core_rst_async_n),
    .core_rst_pin_n    (core_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .status_irq        (status_irq),
    .status_busy       (status_busy),
    .core_busy         (core_busy),
    .core_final_valid  (vl_valid && vl_final),
    .core_final_trap   (vl_trap),
    .core_final_id     (vl_id),
    .core_final_cause  (vl_cause),
    .core_final_length (vl_length),
    .core_ff_enable    (ff_enable)
  );

  // partition 0
  transpose_partition u_partition_0 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_rst_q[0]),
    .part_index         (2'd0),
    .line_in_valid         (line_0_valid),
    .line_in_data          (line_0_data),
    .line_in_slot          (line_0_slot),
    .line_in_half          (line_0_half),
    .line_in_last          (line_0_last),
    .line_in_elem          (line_0_elem),
    .line_in_phase         (line_0_phase),
    .line_in_nf            (line_0_nf),
    .line_in_eew           (line_0_eew),
    .line_in_vd            (line_0_vd),
    .line_in_mark_valid    (line_0_mark_valid),
    .line_in_mark_slot     (line_0_mark_slot),
    .line_in_mark_vl       (line_0_mark_vl),
    .line_in_mark_trap     (line_0_mark_trap),
    .line_out_valid        (line_1_valid),
    .line_out_data         (line_1_data),
    .line_out_slot         (line_1_slot),
    .line_out_half         (line_1_half),
    .line_out_last         (line_1_last),
    .line_out_elem         (line_1_elem),
    .line_out_phase        (line_1_phase),
    .line_out_nf           (line_1_nf),
    .line_out_eew          (line_1_eew),
    .line_out_vd           (line_1_vd),
    .line_out_mark_valid   (line_1_mark_valid),
    .line_out_mark_slot    (line_1_mark_slot),
    .line_out_mark_vl      (line_1_mark_vl),
    .line_out_mark_trap    (line_1_mark_trap),
    .vrf_wr_valid       (vrf_wr_valid[0]),
    .vrf_wr_reg         (vrf_wr_reg[4:0]),
    .vrf_wr_chunk       (vrf_wr_chunk[4:0]),
    .vrf_wr_be          (vrf_wr_be[31:0]),
    .vrf_wr_data        (vrf_wr_data[255:0]),
    .drain_done         (drain_done[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  // partition 1
  transpose_partition u_partition_1 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_rst_q[1]),
    .part_index         (2'd1),
    .line_in_valid         (line_1_valid),
    .line_in_data          (line_1_data),
    .line_in_slot          (line_1_slot),
    .line_in_half          (line_1_half),
    .line_in_last          (line_1_last),
    .line_in_elem          (line_1_elem),
    .line_in_phase         (line_1_phase),
    .line_in_nf            (line_1_nf),
    .line_in_eew           (line_1_eew),
    .line_in_vd            (line_1_vd),
    .line_in_mark_valid    (line_1_mark_valid),
    .line_in_mark_slot     (line_1_mark_slot),
    .line_in_mark_vl       (line_1_mark_vl),
    .line_in_mark_trap     (line_1_mark_trap),
    .line_out_valid        (line_2_valid),
    .line_out_data         (line_2_data),
    .line_out_slot         (line_2_slot),
    .line_out_half         (line_2_half),
    .line_out_last         (line_2_last),
    .line_out_elem         (line_2_elem),
    .line_out_phase        (line_2_phase),
    .line_out_nf           (line_2_nf),
    .line_out_eew          (line_2_eew),
    .line_out_vd           (line_2_vd),
    .line_out_mark_valid   (line_2_mark_valid),
    .line_out_mark_slot    (line_2_mark_slot),
    .line_out_mark_vl      (line_2_mark_vl),
    .line_out_mark_trap    (line_2_mark_trap),
    .vrf_wr_valid       (vrf_wr_valid[1]),
    .vrf_wr_reg         (vrf_wr_reg[9:5]),
    .vrf_wr_chunk       (vrf_wr_chunk[9:5]),
    .vrf_wr_be          (vrf_wr_be[63:32]),
    .vrf_wr_data        (vrf_wr_data[511:256]),
    .drain_done         (drain_done[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  // partition 2
  transpose_partition u_partition_2 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_rst_q[2]),
    .part_index         (2'd2),
    .line_in_valid         (line_2_valid),
    .line_in_data          (line_2_data),
    .line_in_slot          (line_2_slot),
    .line_in_half          (line_2_half),
    .line_in_last          (line_2_last),
    .line_in_elem          (line_2_elem),
    .line_in_phase         (line_2_phase),
    .line_in_nf            (line_2_nf),
    .line_in_eew           (line_2_eew),
    .line_in_vd            (line_2_vd),
    .line_in_mark_valid    (line_2_mark_valid),
    .line_in_mark_slot     (line_2_mark_slot),
    .line_in_mark_vl       (line_2_mark_vl),
    .line_in_mark_trap     (line_2_mark_trap),
    .line_out_valid        (line_3_valid),
    .line_out_data         (line_3_data),
    .line_out_slot         (line_3_slot),
    .line_out_half         (line_3_half),
    .line_out_last         (line_3_last),
    .line_out_elem         (line_3_elem),
    .line_out_phase        (line_3_phase),
    .line_out_nf           (line_3_nf),
    .line_out_eew          (line_3_eew),
    .line_out_vd           (line_3_vd),
    .line_out_mark_valid   (line_3_mark_valid),
    .line_out_mark_slot    (line_3_mark_slot),
    .line_out_mark_vl      (line_3_mark_vl),
    .line_out_mark_trap    (line_3_mark_trap),
    .vrf_wr_valid       (vrf_wr_valid[2]),
    .vrf_wr_reg         (vrf_wr_reg[14:10]),
    .vrf_wr_chunk       (vrf_wr_chunk[14:10]),
    .vrf_wr_be          (vrf_wr_be[95:64]),
    .vrf_wr_data        (vrf_wr_data[767:512]),
    .drain_done         (drain_done[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  // partition 3
  // the chain ends here, so the line bus outputs stay open
  /* verilator lint_off PINCONNECTEMPTY */
  transpose_partition u_partition_3 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_rst_q[3]),
    .part_index         (2'd3),
    .line_in_valid         (line_3_valid),
    .line_in_data          (line_3_data),
    .line_in_slot          (line_3_slot),
    .line_in_half          (line_3_half),
    .line_in_last          (line_3_last),
    .line_in_elem          (line_3_elem),
    .line_in_phase         (line_3_phase),
    .line_in_nf            (line_3_nf),
    .line_in_eew           (line_3_eew),
    .line_in_vd            (line_3_vd),
    .line_in_mark_valid    (line_3_mark_valid),
    .line_in_mark_slot     (line_3_mark_slot),
    .line_in_mark_vl       (line_3_mark_vl),
    .line_in_mark_trap     (line_3_mark_trap),
    .line_out_valid        (),
    .line_out_data         (),
    .line_out_slot         (),
    .line_out_half         (),
    .line_out_last         (),
    .line_out_elem         (),
    .line_out_phase        (),
    .line_out_nf           (),
    .line_out_eew          (),
    .line_out_vd           (),
    .line_out_mark_valid   (),
    .line_out_mark_slot    (),
    .line_out_mark_vl      (),
    .line_out_mark_trap    (),
    .vrf_wr_valid       (vrf_wr_valid[3]),
    .vrf_wr_reg         (vrf_wr_reg[19:15]),
    .vrf_wr_chunk       (vrf_wr_chunk[19:15]),
    .vrf_wr_be          (vrf_wr_be[127:96]),
    .vrf_wr_data        (vrf_wr_data[1023:768]),
    .drain_done         (drain_done[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the top's own chains are stitched after synthesis
  assign scan_out[20:16] = '0;

endmodule
