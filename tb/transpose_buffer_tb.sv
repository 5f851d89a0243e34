// Self-checking testbench of the transpose buffer
module transpose_buffer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import transpose_reference::*;

  localparam int LANES = transpose_pkg::LANES;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CORE_CYCLES = 32;
  localparam int CORE_RESET_FABRIC_CYCLES = 6;
  localparam int FABRIC_RESET_FABRIC_CYCLES = 8;
  localparam int FABRIC_RESET_CORE_CYCLES = 16;
  // Outputs sampled at the second edge after core_rst_n falls belong to work
  // that the reset cuts off and are ignored. From the third edge they are 0.
  localparam int RESET_OUTPUT_CYCLES = 2;
  // the partitions' writes stop one edge later, behind their own reset register
  localparam int RESET_WRITE_CYCLES = 3;
  localparam int READY_SETTLE_CYCLES = 8;
  // core cycles swept by resets over a CTRL transfer and a status snapshot
  localparam int CROSSING_STEPS = 48;
  // edge after core_rst_n rises at which the ready outputs are first sampled 1
  localparam int READY_RETURN_EDGES = 5;
  localparam int ZERO_REPORT_CYCLES = 16;
  localparam int STALL_CYCLES = 2000;
  localparam int MAX_ERRORS = 8;
  localparam real INPUT_DELAY_NS = 0.05;

  // AHB register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ = 12'h00C;
  localparam logic [11:0] ADDRESS_LOADS = 12'h010;
  localparam logic [11:0] ADDRESS_TRAPS = 12'h014;
  localparam logic [11:0] ADDRESS_LAST_TRAP = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5442_0001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  // clocks and resets
  real period_ns = 0.909;
  realtime core_edge_time = 0.0;
  realtime fabric_edge_time = 0.0;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  // command port
  logic cmd_valid;
  wire cmd_ready;
  logic [3:0] cmd_id;
  logic [2:0] cmd_nf;
  logic [1:0] cmd_eew;
  logic [10:0] cmd_vl;
  logic [4:0] cmd_vd;
  logic [5:0] cmd_offset;
  logic cmd_strided;
  logic [5:0] cmd_stride;
  logic cmd_ff;

  // response port
  logic rsp_valid;
  wire rsp_ready;
  logic [5:0] rsp_tag;
  logic [1:0] rsp_fault;
  logic [511:0] rsp_data;
  wire rsp_credit;

  // vector-length report
  wire vl_valid;
  wire [3:0] vl_id;
  wire [10:0] vl_length;
  wire vl_fault;
  wire vl_trap;
  wire [1:0] vl_cause;
  wire vl_final;

  // register-file writes
  wire [3:0] vrf_wr_valid;
  wire [19:0] vrf_wr_reg;
  wire [19:0] vrf_wr_chunk;
  wire [127:0] vrf_wr_be;
  wire [1023:0] vrf_wr_data;

  // AHB-Lite and status
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire status_irq;
  wire status_busy;

  // scan
  logic scan_en;
  logic test_mode;
  logic [20:0] scan_in;
  wire [20:0] scan_out;

  // The bus ready is this slave's own only in its data phases, as behind an
  // AHB-Lite interconnect with a default slave.
  logic bus_data_phase = 1'b0;
  assign ahb_hready = bus_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fabric_clk) begin
    logic data_phase;
    data_phase = ahb_hready ? (ahb_hsel && ahb_htrans[1]) : bus_data_phase;
    #(INPUT_DELAY_NS);
    bus_data_phase = data_phase;
  end

  transpose_buffer dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_id(cmd_id),
    .cmd_nf(cmd_nf),
    .cmd_eew(cmd_eew),
    .cmd_vl(cmd_vl),
    .cmd_vd(cmd_vd),
    .cmd_offset(cmd_offset),
    .cmd_strided(cmd_strided),
    .cmd_stride(cmd_stride),
    .cmd_ff(cmd_ff),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_fault(rsp_fault),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit),
    .vl_valid(vl_valid),
    .vl_id(vl_id),
    .vl_length(vl_length),
    .vl_fault(vl_fault),
    .vl_trap(vl_trap),
    .vl_cause(vl_cause),
    .vl_final(vl_final),
    .vrf_wr_valid(vrf_wr_valid),
    .vrf_wr_reg(vrf_wr_reg),
    .vrf_wr_chunk(vrf_wr_chunk),
    .vrf_wr_be(vrf_wr_be),
    .vrf_wr_data(vrf_wr_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .status_irq(status_irq),
    .status_busy(status_busy),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  bit trace;
  longint fabric_cycle = 0;
  longint fabric_release_cycle = 0;
  string test_name;
  int seed;
  int errors;
  longint unsigned random_state;

  // requester and L2 model, and the values that they drive after the next edge
  logic next_cmd_valid;
  logic [3:0] next_cmd_id;
  logic [2:0] next_cmd_nf;
  logic [1:0] next_cmd_eew;
  logic [10:0] next_cmd_vl;
  logic [4:0] next_cmd_vd;
  logic [5:0] next_cmd_offset;
  logic next_cmd_strided;
  logic [5:0] next_cmd_stride;
  logic next_cmd_ff;
  logic next_rsp_valid;
  logic [5:0] next_rsp_tag;
  logic [1:0] next_rsp_fault;
  logic [511:0] next_rsp_data;
  load_reference pending_commands[$];
  load_reference loads[$];
  // beats to send first, in this order, across loads
  load_reference order_loads[$];
  int order_beats[$];
  beat_record issue_queue[$];
  beat_record in_flight[$];
  beat_record presented;
  load_reference presented_command;
  int credits;
  int stream_number;
  int serial_counter;
  int next_id;
  int command_gap;
  int next_slot;
  bit hold_commands;
  bit hold_beats;
  int latency_min;
  int latency_max;
  bit reorder;
  int beat_idle_percent;

  // core reset tracking
  logic [19:0] held_reg;
  logic [19:0] held_chunk;
  logic [127:0] held_be;
  logic [1023:0] held_data;
  logic [19:0] held_vl;
  bit powered_up = 1'b0;
  longint cycle;
  bit core_in_reset;
  longint reset_assert_cycle;
  longint release_cycle;
  longint last_progress_cycle;
  longint ready_return_cycle;
  longint fabric_reset_edges;

  // fault-only-first enable held by the core domain, as the bench knows it
  bit ff_enable_model;
  bit ff_settled;
  // loads accepted this many cycles after a core reset ends may see either value
  int ff_either_cycles;

  // counters seen through the status registers
  int loads_completed;
  int traps_completed;
  int last_trap_length;
  int last_trap_cause;
  int last_trap_id;

  // figures
  int worst_fault_cycles;
  int fault_reports;
  longint final_cycles[$];
  int beats_accepted;
  bit check_one_beat_a_cycle;
  int beat_gaps;
  bit record_credits;
  logic [63:0] tag_outstanding;
  longint credit_count;
  longint credit_cycles[$];

  // register file seen at vrf_wr_* and the one that the model expects
  logic [7:0] register_file [REGISTERS][REGISTER_BYTES];
  logic [7:0] expected_file [REGISTERS][REGISTER_BYTES];

  // ---------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d time %0t: %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  task automatic start_case(string name);
    $display("CASE %s (cycle %0d)", name, cycle);
  endtask

  // ---------------------------------------------------------------------
  // bench random numbers (own generator, independent of $urandom)

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // clocks

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk) core_edge_time = $realtime;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.37;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = ~fabric_clk;
      if (fabric_clk) fabric_edge_time = $realtime;
    end
  end

  // Reset inputs never change within 30 ps of a rising edge of either
  // clock, because the bench samples the ports at those edges.
  function automatic bit near_edge();
    real since_core;
    real since_fabric;
    since_core = $realtime - core_edge_time;
    since_fabric = $realtime - fabric_edge_time;
    return since_core < 0.03 || period_ns - since_core < 0.03 || since_fabric < 0.03 || FABRIC_PERIOD_NS - since_fabric < 0.03;
  endfunction

  task automatic set_core_reset(bit value);
    while (near_edge()) #0.02;
    core_rst_n = value;
  endtask

  task automatic set_fabric_reset(bit value);
    while (near_edge()) #0.02;
    fabric_rst_n = value;
  endtask

  // ---------------------------------------------------------------------
  // load construction

  function automatic load_reference new_load(int fields, int eew, int vl, int vd, int offset,
                                             bit strided, int stride, bit ff);
    load_reference load;
    load = new(next_id, fields, eew, vl, vd, offset, strided, stride, ff);
    next_id = (next_id + 1) % 16;
    return load;
  endfunction

  function automatic int vl_max(int eew);
    return REGISTER_BYTES >> eew;
  endfunction

  function automatic void queue_load(load_reference load);
    pending_commands.push_back(load);
  endfunction

  // slot that the next queued load with vl > 0 will take
  function automatic int slot_of_next();
    int slot;
    slot = next_slot;
    foreach (pending_commands[i])
      if (pending_commands[i].vl > 0) slot ^= 1;
    return slot;
  endfunction

  function automatic bit bench_idle();
    return pending_commands.size() == 0 && loads.size() == 0 && issue_queue.size() == 0 &&
           in_flight.size() == 0 && presented == null && presented_command == null;
  endfunction

  function automatic void describe_state();
    $display("  pending commands %0d, loads %0d, beats to issue %0d, in flight %0d, credits %0d",
             pending_commands.size(), loads.size(), issue_queue.size(), in_flight.size(), credits);
    foreach (loads[i]) begin
      if (i >= 3) break;
      $display("  load %s", loads[i].image());
      $display("    %s; beats arrived %0d of %0d; writes left %0d (partitions %0d %0d %0d %0d made); reports due %0d",
               loads[i].fault_image(), loads[i].arrived_count, loads[i].beats(), loads[i].writes_left,
               loads[i].write_index[0], loads[i].write_index[1], loads[i].write_index[2], loads[i].write_index[3],
               loads[i].pending_reports.size());
    end
  endfunction

  task automatic wait_idle(int max_cycles = 30000);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > max_cycles) begin
        fail($sformatf("watchdog: loads not complete after %0d cycles", max_cycles));
        describe_state();
        return;
      end
    end
    repeat (8) @(posedge core_clk);
    if (credits != CREDITS && !core_in_reset)
      fail($sformatf("idle with %0d credits, expected %0d", credits, CREDITS));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------
  // register file

  function automatic void reset_register_files();
    for (int r = 0; r < REGISTERS; r++)
      for (int b = 0; b < REGISTER_BYTES; b++) begin
        register_file[r][b] = poison_byte(r, b);
        expected_file[r][b] = poison_byte(r, b);
      end
  endfunction

  function automatic void check_registers(load_reference load);
    int length;
    int register_index;
    int bytes;
    length = load.final_length();
    bytes = length * load.element_bytes();
    for (int f = 0; f < load.fields; f++) begin
      register_index = load.register_of(f);
      for (int b = 0; b < bytes; b++)
        expected_file[register_index][b] = load.register_byte(f, b);
      for (int b = 0; b < REGISTER_BYTES; b++)
        if (register_file[register_index][b] !== expected_file[register_index][b]) begin
          fail($sformatf("register v%0d byte %0d is %02h, expected %02h (%s) after %s", register_index, b,
                         register_file[register_index][b], expected_file[register_index][b],
                         b < bytes ? "load data" : "must keep its old value", load.image()));
          break;
        end
    end
  endfunction

  // ---------------------------------------------------------------------
  // write monitor

  function automatic load_reference writing_load();
    foreach (loads[i])
      if (loads[i].writes_left > 0) return loads[i];
    return null;
  endfunction

  function automatic void check_write(int partition, int register_index, int chunk, logic [31:0] be, logic [255:0] data);
    load_reference load;
    int expected_register;
    int expected_chunk;
    logic [31:0] expected_be;
    logic [255:0] expected_data;
    logic [255:0] mask;
    string where;
    string bad_bytes;
    where = $sformatf("partition %0d write v%0d chunk %0d be %08h", partition, register_index, chunk, be);
    if (be == '0) fail({where, ": byte enables all 0"});
    load = writing_load();
    if (load == null) begin
      fail({where, ": no load has a write outstanding"});
      return;
    end
    if (load.write_index[partition] >= load.write_count(partition)) begin
      fail({where, $sformatf(": partition has made all %0d writes of the oldest load, whose other partitions are not done (writes in load order): %s",
                             load.write_count(partition), load.image())});
      return;
    end
    load.expected_write(partition, load.write_index[partition], expected_register, expected_chunk, expected_be, expected_data);
    for (int j = 0; j < CHUNK_BYTES; j++) mask[8*j +: 8] = {8{expected_be[j]}};
    if (register_index != expected_register || chunk != expected_chunk || be != expected_be ||
        (data & mask) != expected_data) begin
      bad_bytes = "";
      for (int j = 0; j < CHUNK_BYTES; j++)
        if (expected_be[j] && data[8*j +: 8] != expected_data[8*j +: 8])
          bad_bytes = {bad_bytes, $sformatf(" %0d:%02h/%02h", j, data[8*j +: 8], expected_data[8*j +: 8])};
      fail({where, $sformatf(": expected write %0d of the partition, v%0d chunk %0d be %08h, for %s; %s",
                             load.write_index[partition], expected_register, expected_chunk, expected_be,
                             load.image(), load.fault_image())});
      if (bad_bytes != "") $display("  wrong bytes (byte:seen/expected):%s", bad_bytes);
    end
    for (int j = 0; j < CHUNK_BYTES; j++)
      if (be[j]) register_file[register_index][CHUNK_BYTES * chunk + j] = data[8*j +: 8];
    // a partition drains a load at one write a cycle once it has started
    if (load.write_index[partition] > 0 && cycle != load.partition_write_cycle[partition] + 1)
      fail({where, $sformatf(": %0d cycles after the partition's previous write of the load, expected the next cycle, for %s",
                             cycle - load.partition_write_cycle[partition], load.image())});
    // A load's writes follow its marker, which waits five cycles after the
    // load's last beat, so no write meets a fault of its own load.
    if (load.writes_left == load.write_total && cycle < load.last_arrival_cycle + FAULT_REPORT_CYCLES)
      fail({where, $sformatf(": first write of the load %0d cycles after its last beat, for %s",
                             cycle - load.last_arrival_cycle, load.image())});
    load.partition_write_cycle[partition] = cycle;
    load.write_index[partition]++;
    load.writes_left--;
    last_progress_cycle = cycle;
    if (load.writes_left == 0) check_registers(load);
  endfunction

  function automatic void monitor_writes();
    int registers[PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++) begin
      registers[p] = -1;
      if (vrf_wr_valid[p]) begin
        registers[p] = vrf_wr_reg[5*p +: 5];
        check_write(p, vrf_wr_reg[5*p +: 5], vrf_wr_chunk[5*p +: 5], vrf_wr_be[32*p +: 32], vrf_wr_data[256*p +: 256]);
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int q = p + 1; q < PARTITIONS; q++)
        if (registers[p] >= 0 && registers[p] == registers[q])
          fail($sformatf("partitions %0d and %0d write v%0d in one cycle", p, q, registers[p]));
  endfunction

  // ---------------------------------------------------------------------
  // report monitor

  function automatic void complete_load(load_reference load, report_value value);
    if (load.vl > 0)
      foreach (loads[i]) begin
        if (loads[i] == load) break;
        if (loads[i].vl > 0 && !loads[i].cut)
          fail($sformatf("final report of %s before that of the older %s", load.image(), loads[i].image()));
      end
    if (load.vl > 0) final_cycles.push_back(cycle);
    loads_completed = (loads_completed + 1) % 65536;
    if (value.trap) begin
      traps_completed = (traps_completed + 1) % 65536;
      last_trap_length = value.length;
      last_trap_cause = value.cause;
      last_trap_id = load.id;
    end
    foreach (loads[i])
      if (loads[i] == load) begin
        loads.delete(i);
        break;
      end
  endfunction

  // A load that may see either value of FF_EN is held to the value that its
  // first fault report shows.
  function automatic void resolve_ff_either(load_reference load, report_value value, report_value expected);
    load.ff_either = 0;
    if (expected.length == 0 || value.fault == expected.fault) return;
    load.ff_effective = !load.ff_effective;
    expected.fault = load.ff_effective;
    expected.trap = !load.ff_effective;
    foreach (load.pending_reports[i])
      if (load.pending_reports[i].length > 0) begin
        load.pending_reports[i].fault = load.ff_effective;
        load.pending_reports[i].trap = !load.ff_effective;
      end
  endfunction

  function automatic void monitor_reports();
    report_value value;
    report_value expected;
    load_reference load;
    load_reference first;
    int latency;
    if (!vl_valid) return;
    last_progress_cycle = cycle;
    value = new;
    value.length = vl_length;
    value.fault = vl_fault;
    value.trap = vl_trap;
    value.cause = vl_cause;
    value.final_report = vl_final;
    load = null;
    first = null;
    if (!vl_final) begin
      foreach (loads[i])
        if (loads[i].id == vl_id && loads[i].pending_reports.size() > 0) begin
          load = loads[i];
          break;
        end
      if (load == null) begin
        fail($sformatf("fault report id %0d (%s) that no load expects", vl_id, value.image()));
        return;
      end
      expected = load.pending_reports.pop_front();
      if (load.ff_either) resolve_ff_either(load, value, expected);
      if (load.writes_left < load.write_total)
        fail($sformatf("fault report id %0d after the load's register writes began, for %s", vl_id, load.image()));
      latency = int'(cycle - expected.beat_cycle);
      if (latency > worst_fault_cycles) worst_fault_cycles = latency;
      fault_reports++;
      if (!value.same(expected))
        fail($sformatf("fault report id %0d: %s, expected %s, for %s; %s", vl_id, value.image(),
                       expected.image(), load.image(), load.fault_image()));
      return;
    end
    foreach (loads[i])
      if (loads[i].id == vl_id) begin
        if (first == null) first = loads[i];
        if (loads[i].pending_reports.size() == 0 && loads[i].writes_left == 0 &&
            loads[i].arrived_count == loads[i].beats() && loads[i].final_value().same(value)) begin
          load = loads[i];
          break;
        end
      end
    if (load == null) begin
      if (first == null)
        fail($sformatf("final report id %0d (%s) for no outstanding load", vl_id, value.image()));
      else begin
        expected = first.final_value();
        fail($sformatf("final report id %0d: %s, expected %s with %0d beats arrived of %0d, %0d writes and %0d fault reports outstanding, for %s; %s",
                       vl_id, value.image(), expected.image(), first.arrived_count, first.beats(),
                       first.writes_left, first.pending_reports.size(), first.image(), first.fault_image()));
        complete_load(first, expected);
      end
      return;
    end
    complete_load(load, value);
  endfunction

  function automatic void check_deadlines();
    foreach (loads[i]) begin
      if (loads[i].cut) continue;
      if (loads[i].pending_reports.size() > 0 && loads[i].pending_reports[0].deadline < cycle) begin
        fail($sformatf("fault report (%s) not sent within %0d cycles of its beat, for %s; %s",
                       loads[i].pending_reports[0].image(), FAULT_REPORT_CYCLES, loads[i].image(), loads[i].fault_image()));
        void'(loads[i].pending_reports.pop_front());
      end
      if (loads[i].vl == 0 && cycle > loads[i].accept_cycle + ZERO_REPORT_CYCLES) begin
        fail($sformatf("no final report within %0d cycles for %s", ZERO_REPORT_CYCLES, loads[i].image()));
        loads[i].accept_cycle = cycle;
      end
    end
    if (loads.size() > 0 && cycle > last_progress_cycle + STALL_CYCLES) begin
      fail($sformatf("watchdog: no beat, write or report for %0d cycles", STALL_CYCLES));
      describe_state();
      last_progress_cycle = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------
  // requester: commands

  function automatic void accept_command(load_reference load);
    beat_record record;
    serial_counter++;
    load.serial = serial_counter;
    load.accepted = 1;
    load.accept_cycle = cycle;
    load.ff_effective = load.ff && !load.strided && ff_enable_model;
    load.ff_either = load.ff && !load.strided && cycle < ready_return_cycle + ff_either_cycles;
    if (load.ff && !load.strided && !ff_settled && !load.ff_either && load.final_fault_beat() >= 0)
      fail({"bench sequence error: fault-only-first load with a fault accepted while FF_EN is changing: ", load.image()});
    load.start_writes();
    loads.push_back(load);
    if (trace) $display("ACCEPT cycle %0d slot %0d %s; %s", cycle, load.vl > 0 ? next_slot : -1, load.image(), load.fault_image());
    last_progress_cycle = cycle;
    if (load.vl > 0) begin
      next_slot ^= 1;
      for (int s = 0; s < load.beats(); s++) begin
        record = new;
        record.load = load;
        record.beat = s;
        record.stream_number = 0;
        record.issued_cycle = 0;
        record.ready_cycle = 0;
        issue_queue.push_back(record);
      end
    end
  endfunction

  task automatic drive_command();
    load_reference load;
    if (presented_command == null && pending_commands.size() > 0 && !hold_commands) begin
      if (command_gap > 0) command_gap--;
      else presented_command = pending_commands[0];
    end
    load = presented_command;
    if (load != null) begin
      next_cmd_valid = 1'b1;
      next_cmd_id = load.id[3:0];
      next_cmd_nf = 3'(load.fields - 1);
      next_cmd_eew = load.eew[1:0];
      next_cmd_vl = load.vl[10:0];
      next_cmd_vd = load.vd[4:0];
      next_cmd_offset = load.offset[5:0];
      next_cmd_strided = load.strided;
      next_cmd_stride = load.stride[5:0];
      next_cmd_ff = load.ff;
    end else begin
      next_cmd_valid = 1'b0;
      next_cmd_id = 4'(random32());
      next_cmd_nf = 3'(random32());
      next_cmd_eew = 2'(random32());
      next_cmd_vl = 11'(random32());
      next_cmd_vd = 5'(random32());
      next_cmd_offset = 6'(random32());
      next_cmd_strided = 1'(random32());
      next_cmd_stride = 6'(random32());
      next_cmd_ff = 1'(random32());
    end
  endtask

  // ---------------------------------------------------------------------
  // requester and L2: beats

  function automatic bit may_send(beat_record record);
    load_reference load;
    load = record.load;
    if (record.ready_cycle > cycle) return 0;
    if (order_loads.size() > 0)
      return order_loads[0] == load && order_beats[0] == record.beat;
    if (load.send_order.size() == 0) return 1;
    return load.send_order[load.send_index] == record.beat;
  endfunction

  function automatic beat_record choose_beat();
    int candidates[$];
    int pick;
    beat_record record;
    foreach (in_flight[i])
      if (may_send(in_flight[i])) begin
        candidates.push_back(i);
        if (!reorder) break;
      end
    if (candidates.size() == 0) return null;
    pick = candidates[random_below(candidates.size())];
    record = in_flight[pick];
    in_flight.delete(pick);
    if (record.load.send_order.size() > 0) record.load.send_index++;
    if (order_loads.size() > 0) begin
      void'(order_loads.pop_front());
      void'(order_beats.pop_front());
    end
    return record;
  endfunction

  function automatic void accept_beat(beat_record record);
    report_value report;
    int tag;
    tag = record.stream_number % CREDITS;
    if (tag_outstanding[tag])
      fail($sformatf("two beats with tag %0d outstanding: the requester sent one before the slot's credit returned", tag));
    tag_outstanding[tag] = 1'b1;
    if (record.issued_cycle <= release_cycle)
      fail($sformatf("beat with tag %0d issued at cycle %0d accepted after the core reset released at cycle %0d",
                     record.stream_number % CREDITS, record.issued_cycle, release_cycle));
    report = record.load.arrive(record.beat, cycle);
    if (report != null) record.load.pending_reports.push_back(report);
    beats_accepted++;
    last_progress_cycle = cycle;
  endfunction

  task automatic drive_beats();
    beat_record record;
    if (issue_queue.size() > 0 && credits > 0) begin
      record = issue_queue.pop_front();
      record.stream_number = stream_number;
      record.issued_cycle = cycle;
      record.ready_cycle = cycle + random_range(latency_min, latency_max);
      stream_number++;
      credits--;
      in_flight.push_back(record);
    end
    if (presented == null && !hold_beats && !chance(beat_idle_percent)) presented = choose_beat();
    record = presented;
    if (record != null) begin
      next_rsp_valid = 1'b1;
      next_rsp_tag = 6'(record.stream_number % CREDITS);
      next_rsp_fault = record.load.fault_code[record.beat][1:0];
      next_rsp_data = record.load.beat_data(record.beat);
    end else begin
      next_rsp_valid = 1'b0;
      next_rsp_tag = 6'(random32());
      next_rsp_fault = 2'(random32());
      next_rsp_data = {16{random32()}};
    end
  endtask

  // ---------------------------------------------------------------------
  // core reset as the requester and the checkers see it

  function automatic void enter_core_reset();
    core_in_reset = 1;
    reset_assert_cycle = cycle;
    foreach (loads[i]) loads[i].cut = 1;
  endfunction

  function automatic void requester_reset();
    foreach (pending_commands[i]) pending_commands[i].cut = 1;
    pending_commands.delete();
    issue_queue.delete();
    in_flight.delete();
    order_loads.delete();
    order_beats.delete();
    presented = null;
    presented_command = null;
    command_gap = 0;
    credits = CREDITS;
    stream_number = 0;
    next_slot = 0;
    tag_outstanding = '0;
    credit_count = 0;
  endfunction

  function automatic void leave_core_reset();
    core_in_reset = 0;
    powered_up = 1;
    release_cycle = cycle;
    loads.delete();
    loads_completed = 0;
    traps_completed = 0;
    last_trap_length = 0;
    last_trap_cause = 0;
    last_trap_id = 0;
    for (int r = 0; r < REGISTERS; r++)
      for (int b = 0; b < REGISTER_BYTES; b++)
        expected_file[r][b] = register_file[r][b];
    last_progress_cycle = cycle;
  endfunction

  // ---------------------------------------------------------------------
  // core clock: requester, L2 and checkers

  initial begin
    cycle = 0;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n && !core_in_reset) enter_core_reset();
    if (core_rst_n && core_in_reset) leave_core_reset();

    // outputs other than the valids hold their values between reports and writes
    if (powered_up && !core_in_reset && cycle - release_cycle > 2) begin
      for (int p = 0; p < PARTITIONS; p++)
        if (!vrf_wr_valid[p] && (vrf_wr_reg[5*p +: 5] != held_reg[5*p +: 5] || vrf_wr_chunk[5*p +: 5] != held_chunk[5*p +: 5] ||
            vrf_wr_be[32*p +: 32] != held_be[32*p +: 32] || vrf_wr_data[256*p +: 256] != held_data[256*p +: 256]))
          fail($sformatf("vrf_wr_* of partition %0d change while vrf_wr_valid[%0d] is 0", p, p));
      if (!vl_valid && {vl_id, vl_length, vl_fault, vl_trap, vl_cause, vl_final} != held_vl)
        fail("vl_* change while vl_valid is 0");
    end
    held_reg = vrf_wr_reg;
    held_chunk = vrf_wr_chunk;
    held_be = vrf_wr_be;
    held_data = vrf_wr_data;
    held_vl = {vl_id, vl_length, vl_fault, vl_trap, vl_cause, vl_final};
    if (!powered_up) begin
      // nothing is judged before the first reset has acted
    end else if (core_in_reset && cycle - reset_assert_cycle >= RESET_OUTPUT_CYCLES) begin
      if (vl_valid) fail($sformatf("vl_valid at edge %0d after core_rst_n fell (id %0d)", cycle - reset_assert_cycle + 1, vl_id));
      if (rsp_credit) fail($sformatf("rsp_credit at edge %0d after core_rst_n fell", cycle - reset_assert_cycle + 1));
      if (vrf_wr_valid != 0 && cycle - reset_assert_cycle >= RESET_WRITE_CYCLES)
        fail($sformatf("vrf_wr_valid %b at edge %0d after core_rst_n fell", vrf_wr_valid, cycle - reset_assert_cycle + 1));
    end else if (!core_in_reset || cycle == reset_assert_cycle) begin
      monitor_writes();
      monitor_reports();
    end

    if (core_in_reset) begin
      if (powered_up && cmd_ready) fail("cmd_ready high while core_rst_n is low");
      if (powered_up && rsp_ready) fail("rsp_ready high while core_rst_n is low");
      requester_reset();
      next_cmd_valid = 1'b0;
      next_rsp_valid = 1'b0;
    end else begin
      // The ready outputs return only when the core logic has left reset,
      // first sampled 1 at the fifth or sixth edge after the release.
      if (powered_up && ready_return_cycle < release_cycle && cmd_ready && rsp_ready) begin
        ready_return_cycle = cycle;
        if (trace) $display("READY cycle %0d: %0d edges after core_rst_n rose", cycle, cycle - release_cycle + 1);
        if (!test_mode && (cycle - release_cycle + 1 < READY_RETURN_EDGES || cycle - release_cycle + 1 > READY_RETURN_EDGES + 1))
          fail($sformatf("cmd_ready and rsp_ready sampled 1 at edge %0d after core_rst_n rose, expected %0d or %0d",
                         cycle - release_cycle + 1, READY_RETURN_EDGES, READY_RETURN_EDGES + 1));
      end
      if (powered_up && ready_return_cycle < release_cycle && (cmd_ready || rsp_ready))
        fail("cmd_ready and rsp_ready return to 1 in different cycles after a core reset");
      if (powered_up && cycle - release_cycle > READY_SETTLE_CYCLES && !rsp_ready) fail("rsp_ready low outside core reset");
      if (cmd_valid && cmd_ready) begin
        accept_command(presented_command);
        void'(pending_commands.pop_front());
        presented_command = null;
        if (pending_commands.size() > 0) command_gap = pending_commands[0].gap_before;
      end
      if (rsp_valid && rsp_ready) begin
        accept_beat(presented);
        presented = null;
      end else if (check_one_beat_a_cycle && rsp_valid) beat_gaps++;
      if (rsp_credit && powered_up) begin
        // credits come back in sequence order, one for each slot read
        if (!tag_outstanding[credit_count % CREDITS])
          fail($sformatf("rsp_credit for slot %0d, which holds no beat", credit_count % CREDITS));
        tag_outstanding[credit_count % CREDITS] = 1'b0;
        credit_count++;
        if (record_credits) credit_cycles.push_back(cycle);
        credits++;
        if (credits > CREDITS) begin
          fail($sformatf("rsp_credit pulse with all %0d credits at the requester", CREDITS));
          credits = CREDITS;
        end
      end
      check_deadlines();
      drive_command();
      drive_beats();
    end
  end

  // Inputs change a little after each edge, so that no order of processes
  // at the edge can decide what the design samples.
  always @(posedge core_clk) begin
    #(INPUT_DELAY_NS);
    cmd_valid = next_cmd_valid;
    cmd_id = next_cmd_id;
    cmd_nf = next_cmd_nf;
    cmd_eew = next_cmd_eew;
    cmd_vl = next_cmd_vl;
    cmd_vd = next_cmd_vd;
    cmd_offset = next_cmd_offset;
    cmd_strided = next_cmd_strided;
    cmd_stride = next_cmd_stride;
    cmd_ff = next_cmd_ff;
    rsp_valid = next_rsp_valid;
    rsp_tag = next_rsp_tag;
    rsp_fault = next_rsp_fault;
    rsp_data = next_rsp_data;
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master

  // While fabric_rst_n is low, ahb_hreadyout is 0 at every edge and the
  // status outputs are 0 once the first edge has applied the reset.
  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (!fabric_rst_n) begin
      fabric_release_cycle = fabric_cycle;
      fabric_reset_edges++;
      if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high while fabric_rst_n is low");
      if (fabric_reset_edges > 1 && (status_irq !== 1'b0 || status_busy !== 1'b0))
        fail($sformatf("status_irq %b, status_busy %b at fabric edge %0d after fabric_rst_n fell", status_irq, status_busy,
                       fabric_reset_edges));
    end else begin
      fabric_reset_edges = 0;
    end
    if (powered_up && fabric_rst_n && ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
  end

  // The master is in the fabric reset domain: a reset ends its transfer at once.
  always @(negedge fabric_rst_n) begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  end

  // at_once drives the address phase now rather than after the next edge
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] write_data,
                              output logic [31:0] read_data, input bit at_once = 0);
    int waited;
    longint address_cycle;
    read_data = '0;
    if (!at_once) begin
      do @(posedge fabric_clk); while (!fabric_rst_n);
      #(INPUT_DELAY_NS);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
      if (!fabric_rst_n) begin
        ahb_abort();
        return;
      end
    end while (ahb_hready !== 1'b1 && waited < 200);
    address_cycle = fabric_cycle;
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random32());
    ahb_hwrite = 1'(random32());
    ahb_hsize = 3'b010;
    ahb_hwdata = write ? write_data : random32();
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
      if (!fabric_rst_n) begin
        ahb_abort();
        return;
      end
    end while (ahb_hready !== 1'b1 && waited < 200);
    if (waited >= 200) fail($sformatf("AHB transfer at %03h never completed", address));
    if (waited > 1 && address_cycle > fabric_release_cycle + 4)
      fail($sformatf("AHB transfer at %03h took %0d wait states", address, waited - 1));
    read_data = ahb_hrdata;
    #(INPUT_DELAY_NS);
    ahb_hwdata = random32();
  endtask

  task automatic ahb_abort();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!fabric_rst_n) @(posedge fabric_clk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'b010, bit at_once = 0);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, size, data, unused, at_once);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input bit at_once = 0);
    ahb_transfer(1'b0, address, 3'b010, 32'h0, data, at_once);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF,
                            bit at_once = 0);
    logic [31:0] data;
    ahb_read(address, data, at_once);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("AHB read %03h (%s) gave %08h, expected %08h under mask %08h", address, what, data, expected, mask));
  endtask

  task automatic ahb_idle_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // status snapshot as the core domain should show it once it has crossed
  task automatic expect_status_counters(string what);
    ahb_expect(ADDRESS_LOADS, 32'(loads_completed), {what, ": LOADS"}, 32'h0000_FFFF);
    ahb_expect(ADDRESS_TRAPS, 32'(traps_completed), {what, ": TRAPS"}, 32'h0000_FFFF);
  endtask

  task automatic expect_last_trap(string what);
    ahb_expect(ADDRESS_LAST_TRAP, 32'(last_trap_length) | (32'(last_trap_cause) << 12) | (32'(last_trap_id) << 16),
               {what, ": LAST_TRAP"}, 32'h000F_37FF);
  endtask

  // ---------------------------------------------------------------------
  // resets

  // releases land between clock edges, away from either clock's edges
  task automatic pulse_core_reset(int cycles);
    set_core_reset(1'b0);
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.3);
    set_core_reset(1'b1);
  endtask

  task automatic pulse_fabric_reset(int fabric_cycles);
    set_fabric_reset(1'b0);
    repeat (fabric_cycles) @(posedge fabric_clk);
    #(FABRIC_PERIOD_NS * 0.3);
    set_fabric_reset(1'b1);
  endtask

  // The specification's minimum core reset, in core cycles, meeting both of its clock counts.
  function automatic int core_reset_cycles();
    int by_fabric;
    by_fabric = int'($ceil(CORE_RESET_FABRIC_CYCLES * FABRIC_PERIOD_NS / period_ns));
    return by_fabric > CORE_RESET_CORE_CYCLES ? by_fabric : CORE_RESET_CORE_CYCLES;
  endfunction

  function automatic int fabric_reset_fabric_minimum();
    int by_core;
    by_core = int'($ceil(FABRIC_RESET_CORE_CYCLES * period_ns / FABRIC_PERIOD_NS));
    return by_core > FABRIC_RESET_FABRIC_CYCLES ? by_core : FABRIC_RESET_FABRIC_CYCLES;
  endfunction

  // The specification's minimum lengths in time. A pulse of that length
  // starts anywhere between edges, and its release moves off the edges by
  // at most a few tens of ps, so it is never shorter.
  function automatic real core_reset_minimum_ns();
    real by_core;
    real by_fabric;
    by_core = CORE_RESET_CORE_CYCLES * period_ns;
    by_fabric = CORE_RESET_FABRIC_CYCLES * FABRIC_PERIOD_NS;
    return by_core > by_fabric ? by_core : by_fabric;
  endfunction

  function automatic real fabric_reset_minimum_ns();
    real by_core;
    real by_fabric;
    by_core = FABRIC_RESET_CORE_CYCLES * period_ns;
    by_fabric = FABRIC_RESET_FABRIC_CYCLES * FABRIC_PERIOD_NS;
    return by_core > by_fabric ? by_core : by_fabric;
  endfunction

  task automatic core_reset_minimum();
    set_core_reset(1'b0);
    #(core_reset_minimum_ns());
    set_core_reset(1'b1);
  endtask

  task automatic fabric_reset_minimum();
    set_fabric_reset(1'b0);
    #(fabric_reset_minimum_ns());
    set_fabric_reset(1'b1);
  endtask

  // the fabric reset falls up to eight core cycles after the core reset
  task automatic both_resets_minimum(real fabric_delay_ns = -1.0);
    if (fabric_delay_ns < 0.0) fabric_delay_ns = period_ns * random_below(8) + 0.1;
    fork
      core_reset_minimum();
      begin
        #(fabric_delay_ns);
        fabric_reset_minimum();
      end
    join
  endtask

  task automatic settle_after_reset();
    wait_cycles(READY_SETTLE_CYCLES + 4);
  endtask

  // ---------------------------------------------------------------------
  // random loads

  function automatic int random_vl(int eew);
    int choice;
    choice = random_below(100);
    if (choice < 6) return 0;
    if (choice < 50) return random_range(1, 16);
    if (choice < 80) return random_range(1, vl_max(eew) / 4);
    if (choice < 92) return random_range(1, vl_max(eew));
    return vl_max(eew);
  endfunction

  function automatic int random_stride(int fields, int eew);
    int element;
    element = 1 << eew;
    case (random_below(6))
      0: return 0;
      1: return element % 64;
      2: return (fields * element) % 64;
      3: return (fields * element + 1) % 64;
      4: return 63;
      default: return random_below(64);
    endcase
  endfunction

  function automatic void add_random_faults(load_reference load, int count);
    for (int i = 0; i < count && load.beats() > 0; i++)
      load.set_fault(random_below(load.beats()), random_range(1, 3));
  endfunction

  function automatic load_reference random_load(int fault_percent, int strided_percent);
    load_reference load;
    int fields;
    int eew;
    bit strided;
    fields = random_range(1, 8);
    eew = random_below(4);
    strided = chance(strided_percent);
    load = new_load(fields, eew, random_vl(eew), random_below(32), random_below(64), strided,
                    strided ? random_stride(fields, eew) : 0, ff_settled ? chance(50) : 1'b0);
    if (chance(fault_percent)) add_random_faults(load, chance(70) ? 1 : random_range(2, 3));
    return load;
  endfunction

  task automatic random_traffic(int count, int fault_percent, int strided_percent, int gap_percent);
    load_reference load;
    for (int i = 0; i < count; i++) begin
      load = random_load(fault_percent, strided_percent);
      load.label = "random";
      if (chance(gap_percent)) load.gap_before = random_range(1, 40);
      queue_load(load);
    end
  endtask

  task automatic set_link(int minimum, int maximum, bit shuffle, int idle_percent);
    latency_min = minimum;
    latency_max = maximum;
    reorder = shuffle;
    beat_idle_percent = idle_percent;
  endtask

  // ---------------------------------------------------------------------
  // directed run

  function automatic int offset_of_class(int offset_class, int fields, int eew);
    int element;
    element = 1 << eew;
    case (offset_class)
      0: return 0;
      1: return element * random_range(1, 64 / element - 1);
      2: begin
        if (element > 1) return element * random_range(0, 64 / element - 1) + random_range(1, element - 1);
        return (fields > 1) ? (fields * random_range(0, 63 / fields) + random_range(1, fields - 1)) % 64 : random_range(1, 62);
      end
      default: return 63;
    endcase
  endfunction

  task automatic case_shapes();
    load_reference load;
    start_case("shapes_nf_eew_offsets");
    set_link(0, 15, 1, 10);
    for (int fields = 1; fields <= 8; fields++)
      for (int eew = 0; eew < 4; eew++)
        for (int offset_class = 0; offset_class < 4; offset_class++) begin
          load = new_load(fields, eew, random_range(1, vl_max(eew) / 8), random_below(32),
                          offset_of_class(offset_class, fields, eew), 0, 0, chance(50));
          load.label = "shapes";
          queue_load(load);
        end
    load = new_load(8, 3, vl_max(3), 3, 0, 0, 0, 0);
    load.label = "shapes_full";
    queue_load(load);
    load = new_load(3, 1, vl_max(1), 30, 17, 0, 0, 0);
    load.label = "shapes_full";
    queue_load(load);
    load = new_load(5, 0, vl_max(0), 9, 63, 0, 0, 0);
    load.label = "shapes_full";
    queue_load(load);
    wait_idle();
  endtask

  task automatic case_r6_short_loads();
    load_reference load;
    start_case("r6_short_loads");
    set_link(0, 3, 1, 0);
    for (int fields = 1; fields <= 8; fields++)
      for (int eew = 0; eew < 4; eew++)
        for (int vl = 1; vl <= 8; vl++) begin
          load = new_load(fields, eew, vl, random_below(32), 0, 0, 0, 0);
          load.label = "r6_short_loads";
          queue_load(load);
        end
    wait_idle();
    start_case("r6_vl1000_8bit");
    set_link(0, 15, 1, 0);
    for (int i = 0; i < 3; i++) begin
      load = new_load(i == 0 ? 8 : i == 1 ? 1 : 3, 0, 1000, 8 * i, 0, 0, 0, 0);
      load.label = "r6_vl1000_8bit";
      queue_load(load);
    end
    wait_idle();
  endtask

  task automatic case_r9_zero_length();
    load_reference load;
    start_case("r9_zero_length");
    set_link(0, 15, 1, 0);
    load = new_load(8, 0, 1024, 0, 0, 0, 0, 0);
    queue_load(load);
    load = new_load(4, 1, 0, 8, 0, 0, 0, 0);
    queue_load(load);
    load = new_load(8, 2, 256, 16, 0, 0, 0, 0);
    queue_load(load);
    for (int i = 0; i < 6; i++) begin
      load = new_load(random_range(1, 8), random_below(4), 0, random_below(32), random_below(64), chance(30), random_below(64), 0);
      queue_load(load);
    end
    load = new_load(2, 3, 40, 4, 8, 0, 0, 1);
    load.set_fault(5, 1);
    queue_load(load);
    load = new_load(1, 0, 0, 1, 0, 0, 0, 0);
    queue_load(load);
    load = new_load(3, 2, 20, 12, 4, 0, 0, 0);
    load.set_fault(2, 2);
    queue_load(load);
    foreach (pending_commands[i]) pending_commands[i].label = "r9_zero_length";
    wait_idle();
  endtask

  task automatic case_r1_beat0_faults();
    load_reference load;
    int fields;
    int eew;
    start_case("r1_beat0_faults");
    set_link(0, 15, 1, 0);
    for (int offset = 1; offset < 64; offset++) begin
      fields = 1 + offset % 8;
      eew = (offset / 8) % 4;
      load = new_load(fields, eew, (128 + fields * (1 << eew) - 1) / (fields * (1 << eew)) + 1,
                      random_below(32), offset, 0, 0, offset % 4 != 0);
      load.set_fault(0, 1 + offset % 3);
      if (offset % 5 == 0) load.set_fault(load.beats() - 1, 2);
      load.label = "r1_beat0_faults";
      queue_load(load);
    end
    wait_idle();
  endtask

  task automatic case_r2_page_edge();
    load_reference load;
    start_case("r2_page_edge");
    set_link(0, 15, 1, 0);
    // segments in bytes 56 to 63: the next line is never read
    load = new_load(2, 2, 16, 6, 56, 1, 0, 0);
    for (int e = 0; e < 16; e++) load.set_fault(2 * e + 1, 1);
    load.label = "r2_page_edge";
    queue_load(load);
    // one byte further: every segment reaches the faulting line
    load = new_load(2, 2, 16, 6, 57, 1, 0, 0);
    for (int e = 0; e < 16; e++) load.set_fault(2 * e + 1, 1);
    load.label = "r2_page_edge_reaching";
    queue_load(load);
    // only element 5 reaches its second line
    load = new_load(2, 2, 8, 20, 0, 1, 12, 0);
    for (int e = 0; e < 8; e++) load.set_fault(2 * e + 1, 2);
    load.label = "r2_page_edge_element5";
    queue_load(load);
    wait_idle();
  endtask

  function automatic load_reference one_line_load(int vd);
    return new_load(8, 0, 8, vd, 0, 0, 0, 0);
  endfunction

  task automatic case_r5_three_loads();
    load_reference load;
    start_case("r5_three_loads");
    set_link(0, 0, 0, 0);
    wait_idle();
    if (slot_of_next() != 1) begin
      load = one_line_load(24);
      load.label = "r5_filler";
      queue_load(load);
    end
    load = one_line_load(0);
    load.label = "r5_z_slot1";
    queue_load(load);
    load = one_line_load(8);
    load.label = "r5_a_slot0";
    queue_load(load);
    load = one_line_load(16);
    load.set_fault(0, 1);
    load.label = "r5_b_slot1_trap";
    queue_load(load);
    wait_idle();
  endtask

  task automatic case_c1_flush_gap();
    load_reference load;
    int fields;
    int eew;
    int vl;
    start_case("c1_flush_gap");
    set_link(0, 0, 0, 0);
    for (int i = 0; i < 24; i++) begin
      fields = random_range(1, 8);
      eew = random_below(4);
      do vl = random_range(1, vl_max(eew) / 4); while ((vl << eew) % 32 == 0);
      load = new_load(fields, eew, vl, random_below(32), i < 12 ? 0 : random_below(64), 0, 0, 0);
      load.label = "c1_ends_inside_chunk";
      queue_load(load);
      load = new_load(random_range(1, 8), random_below(4), random_range(8, 64), random_below(32), 0, 0, 0, 0);
      load.label = "c1_next_load";
      queue_load(load);
    end
    wait_idle();
  endtask

  task automatic case_c2_register_overlap();
    load_reference load;
    start_case("c2_register_overlap");
    set_link(0, 2, 0, 0);
    load = new_load(8, 0, 1024, 0, 0, 0, 0, 0);
    load.label = "c2_long_older";
    queue_load(load);
    load = new_load(8, 0, 1, 0, 0, 0, 0, 0);
    load.label = "c2_short_younger_same_registers";
    queue_load(load);
    load = new_load(8, 0, 1024, 0, 0, 0, 0, 0);
    load.label = "c2_long_older";
    queue_load(load);
    load = new_load(8, 1, 3, 4, 0, 0, 0, 0);
    load.label = "c2_short_younger_overlapping";
    queue_load(load);
    load = new_load(1, 3, 128, 12, 0, 0, 0, 0);
    load.label = "c2_long_older";
    queue_load(load);
    load = new_load(1, 3, 1, 12, 0, 0, 0, 0);
    load.label = "c2_short_younger_same_register";
    queue_load(load);
    wait_idle();
  endtask

  task automatic case_c4_cause_order();
    load_reference load;
    start_case("c4_cause_order");
    set_link(0, 0, 0, 0);
    // higher beat first: length and cause change twice
    load = new_load(1, 0, 512, 2, 0, 0, 0, 0);
    load.set_fault(5, 2);
    load.set_fault(3, 1);
    load.send_order = '{5, 0, 1, 2, 4, 6, 7, 3};
    load.label = "c4_lower_beat_last";
    queue_load(load);
    // same element from both beats of a strided element: only the cause changes
    load = new_load(2, 2, 8, 10, 60, 1, 0, 0);
    load.set_fault(7, 2);
    load.set_fault(6, 1);
    load.send_order = '{7, 0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 15};
    load.label = "c4_same_element_cause_changes";
    queue_load(load);
    // same element and cause: no second report
    load = new_load(2, 2, 8, 14, 60, 1, 0, 0);
    load.set_fault(7, 3);
    load.set_fault(6, 3);
    load.send_order = '{7, 6, 0, 1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 13, 14, 15};
    load.label = "c4_same_element_same_cause";
    queue_load(load);
    // fault-only-first truncation, lower beat last
    load = new_load(4, 1, 128, 18, 3, 0, 0, 1);
    load.set_fault(14, 3);
    load.set_fault(6, 1);
    load.send_order = '{14, 0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 15, 16, 6};
    load.label = "c4_truncation_lower_beat_last";
    queue_load(load);
    // lower beat first: no report for the later, higher one
    load = new_load(4, 1, 128, 22, 3, 0, 0, 1);
    load.set_fault(6, 1);
    load.set_fault(14, 3);
    load.send_order = '{6, 14, 0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13, 15, 16};
    load.label = "c4_truncation_lower_beat_first";
    queue_load(load);
    wait_idle();
  endtask

  // The younger one-beat load's beat arrives first and the older load's last
  // beat last, so the younger marker is ready first.
  task automatic case_c2_marker_order();
    load_reference older;
    load_reference younger;
    start_case("c2_marker_order");
    set_link(0, 0, 0, 0);
    for (int i = 0; i < 6; i++) begin
      older = new_load(8, 0, 24, 8 + 2 * (i % 2), 0, 0, 0, 0);
      older.label = "c2_marker_order_older";
      younger = new_load(8, 0, 8, 8, 0, 0, 0, 0);
      younger.label = "c2_marker_order_younger";
      if (i >= 2) begin
        older.set_fault(2, 1);
        older.label = "c2_marker_order_older_fault";
      end
      order_loads = '{younger, older, older, older};
      order_beats = '{0, 0, 1, 2};
      queue_load(older);
      queue_load(younger);
      wait_idle();
    end
  endtask

  // A long load holds slot 0 while a one-line load C waits for it. The load
  // between them in slot 1 traps at element 0 and drains at once, so C's
  // marker can follow C's line closely through the partitions.
  task automatic case_late_line_marker();
    load_reference load;
    int fields;
    int eew;
    start_case("late_line_marker");
    set_link(0, 0, 0, 0);
    for (int i = 0; i < 12; i++) begin
      wait_idle();
      if (slot_of_next() != 0) begin
        load = one_line_load(24);
        load.label = "late_line_filler";
        queue_load(load);
      end
      load = new_load(8, 0, 256, 0, 0, 0, 0, 0);
      load.label = "late_line_long";
      queue_load(load);
      load = one_line_load(16);
      load.set_fault(0, 1);
      load.label = "late_line_trap_at_0";
      queue_load(load);
      fields = 1 + i % 8;
      eew = i % 4;
      load = new_load(fields, eew, random_range(1, 64 / (fields << eew) > 0 ? 64 / (fields << eew) : 1), 8, 0, 0, 0, 0);
      load.label = "late_line_short";
      queue_load(load);
    end
    wait_idle();
  endtask

  // Four one-line loads at a time, the command queue's depth, with their
  // beats delivered youngest first, so that every beat is in before the
  // first head read.
  task automatic case_back_to_back_markers();
    load_reference round[4];
    int fields;
    int eew;
    start_case("back_to_back_markers");
    set_link(0, 0, 0, 0);
    for (int i = 0; i < 12; i++) begin
      wait_idle();
      for (int k = 0; k < 4; k++) begin
        fields = random_range(1, 8);
        eew = random_below(4);
        while ((fields << eew) > 64) eew--;
        round[k] = new_load(fields, eew, random_range(1, 64 / (fields << eew)), random_below(32), 0, 0, 0, 0);
        if (chance(25)) round[k].set_fault(0, random_range(1, 3));
        round[k].label = "back_to_back_markers";
      end
      for (int k = 3; k >= 0; k--) begin
        order_loads.push_back(round[k]);
        order_beats.push_back(0);
      end
      for (int k = 0; k < 4; k++) queue_load(round[k]);
    end
    wait_idle();
  endtask

  task automatic case_repeated_ids();
    load_reference load;
    start_case("repeated_ids");
    set_link(0, 15, 1, 5);
    for (int i = 0; i < 8; i++) begin
      load = new_load(random_range(1, 8), random_below(4), i % 3 == 1 ? 0 : random_range(1, 40), random_below(32), random_below(64), 0, 0, 0);
      load.id = 7;
      if (i == 4) load.set_fault(1, 2);
      load.label = "repeated_ids";
      queue_load(load);
    end
    wait_idle();
  endtask

  // every nf x eew pair, in an order drawn by the bench's own generator
  function automatic void shuffled_shapes(output int shapes[32]);
    int pick;
    int swap;
    foreach (shapes[i]) shapes[i] = i;
    for (int i = 31; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = shapes[i];
      shapes[i] = shapes[pick];
      shapes[pick] = swap;
    end
  endfunction

  // Whole chunks, and at least 24 line cycles, so that the other slot has
  // drained by the load's last line and the next load follows without a gap.
  function automatic load_reference chunk_aligned_load(int fields, int eew);
    int minimum;
    int chunks;
    minimum = fields == 1 ? 24 : (48 + fields - 1) / fields;
    chunks = random_range(minimum, CHUNK_BYTES);
    return new_load(fields, eew, chunks * (CHUNK_BYTES >> eew), random_below(32), 0, 0, 0, 0);
  endfunction

  // A load that ends on a chunk boundary is followed at once by the next
  // load's lines. One- and two-field loads complete a bank word in every
  // bank on their first line, while the banks still take the last words of
  // the load before.
  task automatic case_back_to_back_chunk_ends();
    load_reference load;
    int shapes[32];
    int fields;
    int eew;
    start_case("back_to_back_chunk_ends");
    set_link(0, 0, 0, 0);
    shuffled_shapes(shapes);
    for (int i = 0; i < 32; i++) begin
      load = chunk_aligned_load(1 + shapes[i] / 4, shapes[i] % 4);
      load.label = "chunk_end_first";
      queue_load(load);
      fields = i % 2 == 0 ? random_range(1, 2) : random_range(1, 8);
      eew = random_below(4);
      load = new_load(fields, eew, chance(50) ? random_range(1, vl_max(eew)) : (CHUNK_BYTES >> eew) * random_range(1, 4),
                      random_below(32), 0, 0, 0, 0);
      load.label = "chunk_end_next";
      queue_load(load);
    end
    wait_idle();
  endtask

  // A load that ends on a chunk boundary inside a line, followed at once by
  // the next load. The last line's units past the end start words of the
  // next chunk, which the combiner must drop when the next load's first line
  // arrives, with no flush gap between them. Only odd field counts with an
  // odd number of chunks end inside a line.
  task automatic case_l1_chunk_end_mid_line();
    load_reference load;
    int offsets[3] = '{0, 5, 37};
    start_case("l1_chunk_end_mid_line");
    set_link(0, 0, 0, 0);
    foreach (offsets[i]) begin
      load = new_load(7, 0, 32, 0, offsets[i], 0, 0, 0);
      load.label = "l1_review_first";
      queue_load(load);
      load = new_load(8, 3, 128, 8, 0, 0, 0, 0);
      load.label = "l1_review_next";
      queue_load(load);
    end
    for (int fields = 1; fields <= 7; fields += 2) begin
      for (int eew = 0; eew < 4; eew++) begin
        for (int chunks = 1; chunks <= 3; chunks += 2) begin
          load = new_load(fields, eew, chunks * (CHUNK_BYTES >> eew), random_below(32), random_below(64), 0, 0, 0);
          load.label = "l1_first";
          queue_load(load);
          load = new_load(random_range(1, 8), random_below(4), (CHUNK_BYTES >> eew) * random_range(1, 4),
                          random_below(32), 0, 0, 0, 0);
          load.label = "l1_next";
          queue_load(load);
        end
      end
    end
    wait_idle();
  endtask

  task automatic run_directed();
    case_shapes();
    case_r6_short_loads();
    case_r9_zero_length();
    case_r1_beat0_faults();
    case_r2_page_edge();
    case_r5_three_loads();
    case_c1_flush_gap();
    case_c2_register_overlap();
    case_c4_cause_order();
    case_c2_marker_order();
    case_late_line_marker();
    case_back_to_back_markers();
    case_repeated_ids();
    case_back_to_back_chunk_ends();
    case_l1_chunk_end_mid_line();
  endtask

  // ---------------------------------------------------------------------
  // random run

  task automatic run_random();
    start_case($sformatf("random_seed_%0d", seed));
    set_link(0, 15, 1, 15);
    random_traffic(90, 30, 30, 20);
    wait_idle();
    start_case($sformatf("random_dense_seed_%0d", seed));
    set_link(0, 15, 1, 0);
    random_traffic(60, 30, 30, 0);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // workload and unaligned runs

  function automatic int mean_final_interval(int skip);
    longint span;
    int count;
    count = final_cycles.size() - 1 - skip;
    if (count < 1) return -1;
    span = final_cycles[final_cycles.size() - 1] - final_cycles[skip];
    return int'((span + count - 1) / count);
  endfunction

  task automatic stream_eight_field_loads(string name, int count, int offset_choice);
    load_reference load;
    int eew;
    final_cycles.delete();
    for (int i = 0; i < count; i++) begin
      eew = i % 4;
      load = new_load(8, eew, vl_max(eew), 8 * (i % 4), offset_choice < 0 ? random_range(1, 63) : offset_choice, 0, 0, 0);
      load.label = name;
      queue_load(load);
    end
    wait_idle();
  endtask

  task automatic run_workload();
    int mean;
    start_case("workload_aligned_stream");
    set_link(8, 8, 0, 0);
    stream_eight_field_loads("workload_aligned_stream", 16, 0);
    mean = mean_final_interval(3);
    $display("FIGURE load_cycles %0d", mean);
    if (mean < 0 || mean > 128)
      fail($sformatf("aligned eight-field loads take %0d cycles each, the specification allows 128", mean));
  endtask

  // Aligned loads of one field count that fill a register each, streamed
  // back to back. The head frees one reorder slot a line, so the credit
  // pulses of a load show its line pacing, which must be the lines times the
  // pieces a line of the specification. The final reports give the cycles a
  // load, which the drain of 32 cycles a field can hold above the fill.
  task automatic measure_field_rate(int fields, int eew);
    load_reference load;
    int mean;
    int fill;
    int beats;
    int expected;
    longint span;
    string name;
    name = $sformatf("rate_%0d_fields_%0d_bit", fields, 8 << eew);
    start_case(name);
    set_link(8, 8, 0, 0);
    wait_idle();
    final_cycles.delete();
    credit_cycles.delete();
    record_credits = 1;
    for (int i = 0; i < 10; i++) begin
      load = new_load(fields, eew, vl_max(eew), 8 * (i % 4), 0, 0, 0, 0);
      load.label = name;
      queue_load(load);
    end
    beats = load.beats();
    expected = load.line_cycles(LANES);
    wait_idle();
    record_credits = 0;
    mean = mean_final_interval(3);
    // The first beats of a load can be read into the aligner before the
    // load's slot is free, so the pacing is taken from its fifth beat on.
    span = 0;
    for (int i = 2; i < 10; i++) span += credit_cycles[(i + 1) * beats - 1] - credit_cycles[i * beats + 4];
    fill = int'((span * beats + 4 * (beats - 5)) / (8 * (beats - 5)));
    $display("FIGURE fill_cycles_%0d_fields %0d", fields, fill);
    $display("FIGURE load_cycles_%0d_fields %0d", fields, mean);
    $display("  %0d-field loads of %0d-bit elements: fill %0d cycles (%0d-byte pieces with %0d lanes give %0d), %0d cycles a load",
             fields, 8 << eew, fill, load.piece_bytes(LANES), LANES, expected, mean);
    if (fill != expected)
      fail($sformatf("%0d-field loads of %0d-bit elements fill in %0d cycles, the line pacing gives %0d with %0d lanes",
                     fields, 8 << eew, fill, expected, LANES));
  endtask

  task automatic run_unaligned();
    int mean;
    int eew;
    load_reference load;
    start_case("r12_unaligned_stream");
    set_link(4, 4, 0, 0);
    check_one_beat_a_cycle = 1;
    beat_gaps = 0;
    stream_eight_field_loads("r12_unaligned_stream", 12, -1);
    check_one_beat_a_cycle = 0;
    mean = mean_final_interval(3);
    $display("FIGURE unaligned_load_cycles %0d", mean);
    if (mean < 0 || mean > 129)
      fail($sformatf("unaligned eight-field loads take %0d cycles each, expected 129", mean));
    if (beat_gaps != 0) fail($sformatf("%0d beats offered were not taken in their cycle", beat_gaps));
    measure_field_rate(1, 0);
    measure_field_rate(2, 2);
    measure_field_rate(5, 1);
    measure_field_rate(6, 3);
    start_case("unaligned_other_shapes");
    set_link(0, 15, 1, 0);
    for (int i = 0; i < 24; i++) begin
      eew = random_below(4);
      load = new_load(random_range(1, 8), eew, random_range(1, vl_max(eew)), random_below(32), random_range(1, 63), 0, 0, 0);
      load.label = "unaligned_other_shapes";
      queue_load(load);
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // fault and strided runs

  function automatic int beat_of_element(load_reference load, int element);
    if (load.strided) return 2 * element;
    return (load.offset + element * load.segment_bytes()) / LINE_BYTES;
  endfunction

  task automatic run_faults();
    load_reference load;
    int element;
    int eew;
    bit strided;
    start_case("faults_first_middle_last");
    set_link(0, 15, 1, 0);
    for (int i = 0; i < 48; i++) begin
      eew = random_below(4);
      strided = i % 4 == 3;
      load = new_load(random_range(1, 8), eew, random_range(4, vl_max(eew) / 2), random_below(32), random_below(64), strided,
                      strided ? random_below(64) : 0, i % 2 == 0);
      case ((i / 2) % 3)
        0: element = 0;
        1: element = load.vl / 2;
        default: element = load.vl - 1;
      endcase
      load.set_fault(beat_of_element(load, element), random_range(1, 3));
      if (element == 0) load.label = "fault_element_first";
      else if (element == load.vl - 1) load.label = "fault_element_last";
      else load.label = "fault_element_middle";
      queue_load(load);
    end
    wait_idle();
    start_case("faults_two_in_one_load");
    for (int i = 0; i < 24; i++) begin
      eew = random_below(4);
      strided = i % 3 == 2;
      load = new_load(random_range(1, 8), eew, random_range(8, vl_max(eew) / 2), random_below(32), random_below(64), strided,
                      strided ? random_below(64) : 0, i % 2 == 0);
      add_random_faults(load, 2);
      load.label = "faults_two_in_one_load";
      queue_load(load);
    end
    wait_idle();
    start_case("faults_both_slots");
    set_link(0, 2, 1, 0);
    for (int i = 0; i < 24; i++) begin
      load = new_load(random_range(1, 8), random_below(4), random_range(2, 24), random_below(32), random_below(64), 0, 0, i % 4 < 2);
      load.set_fault(random_below(load.beats()), random_range(1, 3));
      load.label = "faults_both_slots";
      queue_load(load);
    end
    wait_idle();
    start_case("faults_random");
    set_link(0, 15, 1, 5);
    random_traffic(40, 80, 30, 10);
    wait_idle();
    $display("FIGURE fault_cycles %0d", worst_fault_cycles);
    if (fault_reports == 0) fail("no fault report was seen");
  endtask

  task automatic run_strided();
    load_reference load;
    int fields;
    int eew;
    start_case("strided_classes");
    set_link(0, 15, 1, 5);
    for (int i = 0; i < 96; i++) begin
      fields = 1 + i % 8;
      eew = (i / 8) % 4;
      load = new_load(fields, eew, random_range(1, 24), random_below(32), random_below(64), 1, random_stride(fields, eew), chance(50));
      if (chance(35)) add_random_faults(load, random_range(1, 2));
      load.label = "strided_classes";
      queue_load(load);
    end
    wait_idle();
    start_case("strided_no_data_beats_fault");
    for (int i = 0; i < 16; i++) begin
      load = new_load(random_range(1, 4), random_below(3), random_range(4, 32), random_below(32), random_below(16), 1, random_below(64), 0);
      for (int s = 1; s < load.beats(); s += 2)
        if (!load.carries_data(s)) load.set_fault(s, random_range(1, 3));
      load.label = "strided_no_data_beats_fault";
      queue_load(load);
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // core reset run

  task automatic reset_and_check_recovery(string name);
    load_reference load;
    settle_after_reset();
    for (int i = 0; i < 3; i++) begin
      load = random_load(20, 20);
      load.label = {name, "_after"};
      queue_load(load);
    end
    wait_idle();
  endtask

  // The link is slow, so that most of the 64 issued beats are still on it
  // when the reset comes.
  task automatic case_r4_stale_beats();
    load_reference load;
    int accepted_before;
    start_case("r4_stale_beats");
    for (int i = 0; i < 3; i++) begin
      set_link(16, 16, 1, 70);
      accepted_before = beats_accepted;
      load = new_load(8, 0, 1024, 0, 0, 0, 0, 0);
      load.label = "r4_cut_load";
      queue_load(load);
      while (beats_accepted < accepted_before + 5 + 15 * i && errors == 0) @(posedge core_clk);
      $display("  reset at stream beat %0d with %0d beats of the load accepted", stream_number, beats_accepted - accepted_before);
      #(period_ns * 0.4);
      core_reset_minimum();
      set_link(0, 15, 1, 5);
      reset_and_check_recovery("r4_stale_beats");
    end
  endtask

  // Presents one command or beat from the cycle that starts at the edge
  // after the next falling edge, and asserts core reset (offset + phase)
  // cycles after that edge.
  task automatic reset_in_handshake(bit response, int offset, real phase);
    load_reference load;
    wait_idle();
    if (response) hold_beats = 1;
    else hold_commands = 1;
    load = new_load(2, 1, 20, random_below(32), 0, 0, 0, 0);
    load.label = response ? "r7_response_handshake" : "r7_command_handshake";
    queue_load(load);
    if (response) begin
      while (in_flight.size() < 2) @(posedge core_clk);
      wait_cycles(2);
    end
    @(negedge core_clk);
    fork
      begin
        #(period_ns);
        hold_beats = 0;
        hold_commands = 0;
      end
      begin
        #((1.5 + offset + phase) * period_ns);
        set_core_reset(1'b0);
      end
    join
    hold_beats = 0;
    hold_commands = 0;
    #(core_reset_minimum_ns());
    set_core_reset(1'b1);
    settle_after_reset();
  endtask

  task automatic case_r7_reset_in_handshake();
    load_reference load;
    for (int k = 0; k < 2; k++) begin
      start_case(k == 0 ? "r7_reset_in_command_handshake" : "r7_reset_in_response_handshake");
      set_link(0, 0, 0, 0);
      for (int offset = -1; offset <= 1; offset++)
        for (int i = 0; i < 3; i++) reset_in_handshake(k == 1, offset, i == 0 ? 0.05 : i == 1 ? 0.5 : 0.95);
      set_link(0, 15, 1, 0);
      reset_and_check_recovery(k == 0 ? "r7_reset_in_command_handshake" : "r7_reset_in_response_handshake");
    end
  endtask

  // A core reset alone, at its minimum length, while loads run and the
  // fabric side keeps reading the status. Every access must complete with
  // zero wait states, and the reads must show CORE_IN_RESET.
  task automatic case_core_reset_mid_traffic();
    bit polling;
    int in_reset_reads;
    start_case("core_reset_mid_traffic");
    set_link(0, 15, 1, 5);
    set_ctrl(32'h2);
    for (int i = 0; i < 4; i++) begin
      random_traffic(12, 30, 30, 10);
      wait_cycles(random_range(20, 600));
      polling = 1;
      in_reset_reads = 0;
      fork
        begin
          #(period_ns * (0.1 + 0.8 * random_below(100) / 100.0));
          if (i == 3) pulse_core_reset(CORE_RESET_CORE_CYCLES + 16);
          else core_reset_minimum();
          wait_cycles(16);
          polling = 0;
        end
        while (polling) begin
          logic [31:0] status;
          ahb_read(ADDRESS_STATUS, status);
          if (status[1]) in_reset_reads++;
        end
      join
      if (in_reset_reads == 0) fail("no STATUS read during a core reset showed CORE_IN_RESET");
      ahb_expect(ADDRESS_CTRL, 32'h2, "CTRL kept over a core reset in mid-traffic");
      ff_settled = 0;
      wait_ctrl_synced();
      ff_settled = 1;
      reset_and_check_recovery("core_reset_mid_traffic");
    end
    set_ctrl(32'h1);
  endtask

  // A command is offered from the first edge after the release, so it
  // meets the first cycle in which cmd_ready is 1 again and must be taken
  // at that edge. Its first beat follows in the next cycle, the earliest
  // that the interface allows.
  task automatic case_first_cycle_after_core_reset();
    load_reference load;
    start_case("core_reset_first_cycle_after");
    for (int i = 0; i < 6; i++) begin
      set_link(0, 0, 0, 0);
      random_traffic(6, 0, 0, 0);
      wait_cycles(random_range(20, 200));
      #(period_ns * (0.1 + 0.15 * i));
      core_reset_minimum();
      load = new_load(i == 4 ? 2 : 8, 0, i == 4 ? 0 : 64, 3, 9, 0, 0, 0);
      load.label = "core_reset_first_cycle_after";
      queue_load(load);
      while (!load.accepted && errors == 0) @(posedge core_clk);
      if (load.accept_cycle != ready_return_cycle)
        fail($sformatf("command offered since the release taken at cycle %0d, cmd_ready returned at cycle %0d",
                       load.accept_cycle, ready_return_cycle));
      wait_idle();
      if (load.vl > 0 && load.first_arrival_cycle != load.accept_cycle + 1)
        fail($sformatf("first beat after a core reset taken at cycle %0d, its command at cycle %0d",
                       load.first_arrival_cycle, load.accept_cycle));
    end
  endtask

  // Core reset a few lines into an eight-field load, while the partitions'
  // combiner words are partly filled, then dense loads that fill every word
  // on every line.
  task automatic case_reset_partial_words();
    load_reference load;
    int accepted_before;
    start_case("core_reset_partial_words");
    for (int i = 0; i < 24; i++) begin
      set_link(0, 0, 0, 0);
      accepted_before = beats_accepted;
      load = new_load(8, 0, 1024, 0, 0, 0, 0, 0);
      load.label = "partial_words_cut";
      queue_load(load);
      // cut in chunk 0, or in a later chunk than the next load's first line
      while (beats_accepted < accepted_before + (i < 8 ? 1 + i : 25 + i) && errors == 0) @(posedge core_clk);
      wait_cycles(i % 3);
      #(period_ns * 0.4);
      core_reset_minimum();
      settle_after_reset();
      for (int k = 0; k < 3; k++) begin
        load = new_load(2, 0, 512, 4 * k, 0, 0, 0, 0);
        load.label = "partial_words_dense";
        queue_load(load);
      end
      load = new_load(8, 0, 64, 16, 0, 0, 0, 0);
      load.label = "partial_words_after";
      queue_load(load);
      wait_idle();
    end
  endtask

  // A core reset cuts a full-length load of every shape a few lines in,
  // while combiner words of many banks and fields are partly filled.
  task automatic case_core_reset_every_shape();
    load_reference load;
    int shapes[32];
    int fields;
    int eew;
    int vl;
    int accepted_before;
    start_case("core_reset_every_shape");
    shuffled_shapes(shapes);
    for (int i = 0; i < 32; i++) begin
      fields = 1 + shapes[i] / 4;
      eew = shapes[i] % 4;
      set_link(0, 0, 0, 0);
      accepted_before = beats_accepted;
      load = new_load(fields, eew, vl_max(eew), random_below(32), 0, 0, 0, 0);
      load.label = "every_shape_cut";
      queue_load(load);
      while (beats_accepted < accepted_before + random_range(1, 12) && errors == 0) @(posedge core_clk);
      wait_cycles(random_below(4));
      #(period_ns * 0.4);
      core_reset_minimum();
      settle_after_reset();

      // back-to-back loads after the reset
      load = chunk_aligned_load(random_range(5, 8), random_below(4));
      load.label = "every_shape_chunk_end";
      queue_load(load);
      eew = random_below(4);
      load = new_load(random_range(1, 2), eew, random_range(1, vl_max(eew)), random_below(32), 0, 0, 0, 0);
      load.label = "every_shape_whole_words";
      queue_load(load);
      eew = random_below(4);
      do vl = random_range(1, vl_max(eew) / 2); while ((vl << eew) % CHUNK_BYTES == 0);
      load = new_load(random_range(1, 8), eew, vl, random_below(32), 0, 0, 0, 0);
      load.label = "every_shape_inside_chunk";
      queue_load(load);
      eew = shapes[i] % 4;
      load = new_load(fields, eew, random_range(1, vl_max(eew)), random_below(32), 0, 0, 0, 0);
      load.label = "every_shape_again";
      queue_load(load);
      wait_idle();
    end
  endtask

  // FF_EN settled, then a core reset alone at its minimum length with CTRL
  // written to the other value in it. A transfer of the old value that was
  // crossing when the reset came must not reach the core copy afterwards,
  // because the copy restarts at 1 and takes CTRL.FF_EN from the first
  // transfer after the reset. The probes are offered from the release on,
  // back to back when 1 was written. When 0 was written, the reset value
  // may still be seen for 10 cycles after cmd_ready returns, so probes 1 to
  // 3 are taken 8, 9 and 10 cycles after probe 0, and the last of them
  // must see the 0.
  task automatic case_ctrl_write_in_core_reset();
    load_reference probes[$];
    logic [31:0] written;
    start_case("core_reset_ctrl_write");
    set_link(0, 0, 0, 0);
    for (int i = 0; i < 8; i++) begin
      written = i % 2 == 0 ? 32'h1 : 32'h0;
      set_ctrl(written ^ 32'h1);
      #(FABRIC_PERIOD_NS * random_below(100) / 100.0);
      fork
        core_reset_minimum();
        begin
          ahb_idle_cycles(random_range(1, 5));
          ahb_write(ADDRESS_CTRL, written);
          ff_enable_model = written[0];
          if (!written[0]) ff_either_cycles = 10;
        end
      join
      queue_ff_probes("core_reset_ctrl_write", probes, written[0] ? 0 : 7);
      wait_idle();
      ff_either_cycles = 0;
      if (probes[0].accept_cycle != ready_return_cycle || probes[3].accept_cycle != ready_return_cycle + (written[0] ? 3 : 10))
        fail($sformatf("probes 0 and 3 taken at cycles %0d and %0d, cmd_ready returned at cycle %0d",
                       probes[0].accept_cycle, probes[3].accept_cycle, ready_return_cycle));
      if (trace)
        foreach (probes[k])
          $display("  FF_EN %0b written in reset: probe %0d accepted %0d cycles after cmd_ready returned, FF_EN %0b",
                   written[0], k, probes[k].accept_cycle - ready_return_cycle, probes[k].ff_effective);
    end
    set_ctrl(32'h1);
    set_link(0, 15, 1, 5);
  endtask

  task automatic run_core_reset();
    case_r4_stale_beats();
    case_reset_partial_words();
    case_core_reset_every_shape();
    case_r7_reset_in_handshake();
    case_core_reset_mid_traffic();
    case_first_cycle_after_core_reset();
    case_ctrl_write_in_core_reset();
  endtask

  // ---------------------------------------------------------------------
  // fabric reset run

  task automatic wait_ctrl_synced();
    logic [31:0] status;
    int tries;
    tries = 0;
    ahb_idle_cycles(12);
    do begin
      ahb_read(ADDRESS_STATUS, status);
      tries++;
    end while (!status[2] && tries < 40);
    ahb_idle_cycles(4);
    ahb_read(ADDRESS_STATUS, status);
    if (!status[2]) fail("STATUS.CTRL_SYNCED never set");
  endtask

  // A changed FF_EN, the only bit that the core domain holds, cannot have
  // crossed by the cycle after its write.
  task automatic set_ctrl(logic [31:0] value);
    logic [31:0] previous;
    logic [31:0] status;
    ff_settled = 0;
    ahb_read(ADDRESS_CTRL, previous);
    ahb_write(ADDRESS_CTRL, value);
    ahb_read(ADDRESS_STATUS, status, 1'b1);
    if (previous[0] != value[0] && status[2])
      fail($sformatf("STATUS.CTRL_SYNCED set in the cycle after CTRL changed from %08h to %08h", previous, value));
    wait_ctrl_synced();
    ff_enable_model = value[0];
    ff_settled = 1;
  endtask

  // one fault-only-first load with a mid fault shows the core copy of FF_EN
  task automatic check_ff_behaviour(string name);
    load_reference load;
    load = new_load(4, 0, 64, 5, 0, 0, 0, 1);
    load.set_fault(2, 1);
    load.label = name;
    queue_load(load);
    wait_idle();
  endtask

  // Eight fault-only-first loads of one 64-bit field with vl 16, sent in
  // order. Beat 1 faults, so k = 8 and each load truncates to 8 with FF_EN
  // at 1 and traps at 8 with FF_EN at 0. The second load is offered gap
  // cycles after the first is taken.
  function automatic void queue_ff_probes(string name, ref load_reference probes[$], input int gap = 0);
    load_reference load;
    probes.delete();
    for (int k = 0; k < 8; k++) begin
      load = new_load(1, 3, 16, 4 * k, 0, 0, 0, 1);
      load.set_fault(1, random_range(1, 3));
      load.label = name;
      if (k == 1) load.gap_before = gap;
      queue_load(load);
      probes.push_back(load);
    end
  endfunction

  task automatic run_fabric_reset();
    load_reference load;
    logic [31:0] data;
    bit polling;
    // A fabric reset alone, at its minimum length, while loads run and AHB
    // reads are under way. Loads must go on unchanged.
    start_case("fabric_reset_mid_traffic");
    set_link(0, 15, 1, 5);
    for (int i = 0; i < 3; i++) begin
      ahb_write(ADDRESS_CTRL, 32'h3);
      random_traffic(12, 30, 30, 10);
      wait_cycles(random_range(100, 300));
      polling = 1;
      fork
        begin
          @(negedge fabric_clk);
          #(0.2 + 0.5 * i);
          fabric_reset_minimum();
          ahb_idle_cycles(6);
          polling = 0;
        end
        while (polling) ahb_read(i == 1 ? ADDRESS_LOADS : ADDRESS_STATUS, data);
      join
      ahb_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after fabric reset");
      ahb_expect(ADDRESS_IRQ, 32'h0, "IRQ after fabric reset");
      ahb_expect(ADDRESS_ID, ID_VALUE, "ID after fabric reset");
      wait_idle();
      wait_cycles(60);
      expect_status_counters("after fabric reset in mid-traffic");
    end

    start_case("c3_access_after_fabric_reset");
    ff_settled = 0;
    for (int k = 0; k < 3; k++) begin
      set_fabric_reset(1'b0);
      repeat (fabric_reset_fabric_minimum()) @(posedge fabric_clk);
      #(FABRIC_PERIOD_NS * 0.4);
      set_fabric_reset(1'b1);
      // address phase from the release itself, sampled at the first edge,
      // from that edge, sampled at the second, or in the first cycle after
      // ahb_hreadyout returns
      if (k == 2) begin
        do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
        #(INPUT_DELAY_NS);
      end
      ahb_write(ADDRESS_CTRL, 32'h2, 3'b010, k != 1);
      ahb_expect(ADDRESS_CTRL, 32'h2, "CTRL written in the first cycle after fabric reset", 32'hFFFF_FFFF, 1'b1);
      fabric_reset_minimum();
      ahb_read(ADDRESS_ID, data, 1'b1);
      if (data !== ID_VALUE) fail($sformatf("ID read in the first cycle after fabric reset gave %08h", data));
    end
    wait_ctrl_synced();
    ff_settled = 1;
    ff_enable_model = 1;

    start_case("fabric_reset_restores_ff_enable");
    set_ctrl(32'h0);
    check_ff_behaviour("ff_disabled");
    ff_settled = 0;
    fabric_reset_minimum();
    ahb_idle_cycles(2);
    wait_ctrl_synced();
    ff_enable_model = 1;
    ff_settled = 1;
    check_ff_behaviour("ff_enabled_by_fabric_reset");

    start_case("command_during_fabric_reset");
    set_fabric_reset(1'b0);
    for (int i = 0; i < 4; i++) begin
      load = new_load(random_range(1, 8), random_below(4), random_range(1, 30), random_below(32), random_below(64), 0, 0, 0);
      load.label = "command_during_fabric_reset";
      queue_load(load);
    end
    while (pending_commands.size() > 0) @(posedge core_clk);
    #(FABRIC_PERIOD_NS * 0.4);
    set_fabric_reset(1'b1);
    wait_idle();
    ahb_idle_cycles(4);
    wait_cycles(60);
    expect_status_counters("after commands during fabric reset");

    start_case("fabric_reset_in_data_phase");
    ff_settled = 0;
    for (int k = 0; k < 4; k++) begin
      reset_in_data_phase(k % 2 == 0, k % 2 == 0 ? ADDRESS_CTRL : ADDRESS_ID, 32'h2, 0.1 + 0.2 * k, data);
      if (k % 2 == 1 && data !== 32'h0)
        fail($sformatf("read of ID whose data phase a fabric reset cut returned %08h, expected 0", data));
      ahb_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after a write whose data phase a fabric reset cut");
    end
    wait_ctrl_synced();
    ff_enable_model = 1;
    ff_settled = 1;
    check_ff_behaviour("fabric_reset_in_data_phase");
  endtask

  // The address phase is taken, then fabric_rst_n falls at the given
  // fraction of the data phase's first cycle. The data phase must end with
  // OKAY once ahb_hreadyout returns.
  task automatic reset_in_data_phase(bit write, logic [11:0] address, logic [31:0] write_data, real phase,
                                     output logic [31:0] read_data);
    int waited;
    do @(posedge fabric_clk); while (!fabric_rst_n);
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(posedge fabric_clk);
    if (ahb_hready !== 1'b1) fail("bus not ready for the address phase before the fabric reset");
    #(INPUT_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    #(FABRIC_PERIOD_NS * phase);
    fabric_reset_minimum();
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < 200);
    if (waited >= 200) fail($sformatf("data phase at %03h cut by a fabric reset never completed", address));
    if (ahb_hresp !== 1'b0) fail($sformatf("data phase at %03h cut by a fabric reset ended without OKAY", address));
    read_data = ahb_hrdata;
    #(INPUT_DELAY_NS);
    ahb_hwdata = random32();
  endtask

  // ---------------------------------------------------------------------
  // both resets run

  task automatic check_quiet_after_reset(string name, int cycles);
    logic [31:0] data;
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      if (vl_valid || vrf_wr_valid != 0 || rsp_credit) fail({name, ": output active with no input after reset"});
      if (i > READY_SETTLE_CYCLES && (!cmd_ready || !rsp_ready)) fail({name, ": ready low after reset"});
    end
    if (status_irq !== 1'b0) fail({name, ": status_irq set after reset"});
    if (status_busy !== 1'b0) fail({name, ": status_busy set after reset with no load"});
    ahb_expect(ADDRESS_ID, ID_VALUE, {name, ": ID"});
    ahb_expect(ADDRESS_CTRL, CTRL_RESET, {name, ": CTRL"});
    ahb_expect(ADDRESS_STATUS, 32'hC, {name, ": STATUS"}, 32'hF);
    ahb_expect(ADDRESS_IRQ, 32'h0, {name, ": IRQ"});
    ahb_expect(ADDRESS_LOADS, 32'h0, {name, ": LOADS"}, 32'h0000_FFFF);
    ahb_expect(ADDRESS_TRAPS, 32'h0, {name, ": TRAPS"}, 32'h0000_FFFF);
    ahb_expect(ADDRESS_LAST_TRAP, 32'h0, {name, ": LAST_TRAP"}, 32'h000F_37FF);
  endtask

  task automatic run_both_resets();
    logic [31:0] value;
    start_case("resets_minimum_length");
    set_link(0, 15, 1, 5);
    for (int i = 0; i < 3; i++) begin
      ahb_write(ADDRESS_CTRL, 32'h3);
      random_traffic(10, 30, 30, 10);
      wait_cycles(random_range(50, 400));
      #(period_ns * random_range(5, 95) / 100.0);
      case (i)
        0: begin
          core_reset_minimum();
          reset_and_check_recovery("core_reset_minimum");
          ahb_expect(ADDRESS_CTRL, 32'h3, "CTRL kept over core reset");
        end
        1: begin
          fabric_reset_minimum();
          ahb_idle_cycles(2);
          ahb_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after fabric reset");
          wait_idle();
        end
        default: begin
          both_resets_minimum();
          reset_and_check_recovery("both_resets_minimum");
          ahb_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after both resets");
        end
      endcase
      wait_cycles(60);
      expect_status_counters("after minimum-length reset");
    end

    start_case("r8_reset_random_start");
    for (int i = 0; i < 2; i++) begin
      ff_settled = 0;
      ahb_write(ADDRESS_CTRL, 32'h2);
      random_traffic(8, 50, 30, 0);
      wait_cycles(random_range(30, 300));
      #(period_ns * random_below(100) / 100.0);
      both_resets_minimum();
      ff_enable_model = 1;
      check_quiet_after_reset("r8_reset_random_start", 120);
      ff_settled = 1;
      reset_and_check_recovery("r8_reset_random_start");
    end

    // Each reset at its minimum length, alone and together, falling in
    // every core cycle of a CTRL transfer to the core domain and of one
    // status snapshot period: a write of CTRL starts each step, and the
    // reset follows it by one more core cycle each time.
    start_case("reset_in_crossing_cycles");
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < CROSSING_STEPS; step++) begin
        logic [31:0] written;
        written = (step % 2 == 0) ? 32'h0 : 32'h3;
        // the snapshot of the last final report arrives within 16 fabric cycles
        ahb_idle_cycles(18);
        ahb_write(ADDRESS_IRQ, 32'h1);
        ff_settled = 0;
        fork
          ahb_write(ADDRESS_CTRL, written);
          begin
            @(posedge fabric_clk);
            #(period_ns * (step + 0.13 + 0.21 * (step % 4)));
            case (kind)
              0: core_reset_minimum();
              1: fabric_reset_minimum();
              default: both_resets_minimum();
            endcase
          end
        join
        settle_after_reset();
        ahb_idle_cycles(2);
        ahb_read(ADDRESS_CTRL, value);
        if (kind == 0 && value !== written)
          fail($sformatf("CTRL reads %08h after a core reset alone %0d cycles into its transfer, written %08h", value, step, written));
        if (kind != 0 && value !== CTRL_RESET)
          fail($sformatf("CTRL reads %08h after a fabric reset %0d cycles into a CTRL transfer", value, step));
        wait_ctrl_synced();
        ahb_expect(ADDRESS_IRQ, 32'h0, $sformatf("IRQ after a reset %0d cycles into a CTRL transfer", step));
        ff_enable_model = value[0];
        ff_settled = 1;
        check_ff_behaviour("reset_in_crossing_cycles");
        wait_cycles(40);
        expect_status_counters("after reset in crossing");
      end

    start_case("reset_test_mode_bypass");
    test_mode_resets();
    set_link(0, 15, 1, 5);
    random_traffic(8, 30, 30, 10);
    wait_idle();
    ff_settled = 0;
    fork
      core_reset_minimum();
      fabric_reset_minimum();
      begin
        #(period_ns);
        test_mode = 1'b0;
      end
    join
    settle_after_reset();
    wait_ctrl_synced();
    ff_enable_model = 1;
    ff_settled = 1;
    reset_and_check_recovery("reset_test_mode_bypass");
  endtask

  // With test_mode set the synchronizers pass the reset inputs through, so
  // the ready outputs return two edges sooner than in functional mode: by
  // the third edge sampled after the release at the latest.
  task automatic test_mode_resets();
    int core_edges;
    int fabric_edges;
    wait_idle();
    ff_settled = 0;
    set_core_reset(1'b0);
    set_fabric_reset(1'b0);
    #(period_ns);
    test_mode = 1'b1;
    repeat (core_reset_cycles()) @(posedge core_clk);
    repeat (fabric_reset_fabric_minimum()) @(posedge fabric_clk);
    if (cmd_ready !== 1'b0 || rsp_ready !== 1'b0 || ahb_hreadyout !== 1'b0)
      fail("ready output high while both resets are low in test mode");

    fork
      begin
        set_core_reset(1'b1);
        core_edges = 0;
        do begin
          @(posedge core_clk);
          core_edges++;
        end while (!(cmd_ready === 1'b1 && rsp_ready === 1'b1) && core_edges < 20);
      end
      begin
        set_fabric_reset(1'b1);
        fabric_edges = 0;
        do begin
          @(posedge fabric_clk);
          fabric_edges++;
        end while (ahb_hreadyout !== 1'b1 && fabric_edges < 20);
      end
    join
    if (trace) $display("TEST MODE release: ready at core edge %0d, hreadyout at fabric edge %0d", core_edges, fabric_edges);
    if (core_edges > 3) fail($sformatf("cmd_ready and rsp_ready sampled 1 only at core edge %0d after a release in test mode", core_edges));
    if (fabric_edges > 3) fail($sformatf("ahb_hreadyout sampled 1 only at fabric edge %0d after a release in test mode", fabric_edges));
    settle_after_reset();
    wait_ctrl_synced();
    ff_enable_model = 1;
    ff_settled = 1;
  endtask

  // ---------------------------------------------------------------------
  // AHB run

  task automatic trapping_load(string name);
    load_reference load;
    load = new_load(2, 0, 40, random_below(32), 0, 0, 0, 0);
    load.set_fault(1, 2);
    load.label = name;
    queue_load(load);
    wait_idle();
    wait_cycles(60);
  endtask

  task automatic run_ahb();
    logic [11:0] unmapped;
    logic [31:0] data;
    load_reference load;
    start_case("ahb_register_map");
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID");
    ahb_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL reset value");
    ahb_expect(ADDRESS_STATUS, 32'hC, "STATUS after reset, snapshot and CTRL crossed");
    ahb_expect(ADDRESS_IRQ, 32'h0, "IRQ reset value");
    ahb_expect(ADDRESS_LOADS, 32'h0, "LOADS reset value");
    ahb_expect(ADDRESS_TRAPS, 32'h0, "TRAPS reset value");
    ahb_expect(ADDRESS_LAST_TRAP, 32'h0, "LAST_TRAP reset value");
    for (int i = 0; i < 5; i++) begin
      unmapped = i == 0 ? 12'h01C : i == 1 ? 12'h020 : i == 2 ? 12'h100 : i == 3 ? 12'h804 : 12'hFFC;
      ahb_write(unmapped, 32'hFFFF_FFFF);
      ahb_expect(unmapped, 32'h0, "unmapped address");
    end
    ahb_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after writes elsewhere");
    ahb_write(ADDRESS_ID, 32'h0);
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_LOADS, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_TRAPS, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_LAST_TRAP, 32'hFFFF_FFFF);
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    ahb_expect(ADDRESS_LOADS, 32'h0, "LOADS after a write");
    ahb_expect(ADDRESS_TRAPS, 32'h0, "TRAPS after a write");
    ahb_expect(ADDRESS_LAST_TRAP, 32'h0, "LAST_TRAP after a write");
    ff_settled = 0;
    ahb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    ahb_expect(ADDRESS_CTRL, 32'h3, "CTRL after writing all ones");
    ahb_write(ADDRESS_CTRL, 32'h0000_0000, 3'b000);
    ahb_expect(ADDRESS_CTRL, 32'h0, "CTRL after a byte write of 0");
    ahb_write(ADDRESS_CTRL + 12'd1, 32'h0000_FF00, 3'b000);
    ahb_expect(ADDRESS_CTRL, 32'h0, "CTRL after a byte write to byte 1");
    ahb_write(ADDRESS_CTRL + 12'd2, 32'h0003_0000, 3'b001);
    ahb_expect(ADDRESS_CTRL, 32'h0, "CTRL after a halfword write to the upper half");
    ahb_write(ADDRESS_CTRL, 32'hFFFF_0002, 3'b001);
    ahb_expect(ADDRESS_CTRL, 32'h2, "CTRL after a halfword write to the lower half");
    ahb_write(ADDRESS_CTRL, 32'h0000_0001, 3'b000);
    ahb_expect(ADDRESS_CTRL, 32'h1, "CTRL after a byte write of 1");
    wait_ctrl_synced();
    ff_enable_model = 1;
    ff_settled = 1;

    start_case("ahb_status_counters");
    set_link(0, 15, 1, 5);
    random_traffic(12, 40, 30, 0);
    wait_idle();
    wait_cycles(60);
    expect_status_counters("after random loads");
    expect_last_trap("after random loads");

    start_case("ahb_irq_w1c");
    ahb_write(ADDRESS_IRQ, 32'h1);
    ahb_idle_cycles(4);
    ahb_expect(ADDRESS_IRQ, 32'h0, "IRQ after clearing");
    set_ctrl(32'h1);
    trapping_load("ahb_irq_disabled");
    ahb_expect(ADDRESS_IRQ, 32'h1, "IRQ.TRAP after a trap");
    if (status_irq !== 1'b0) fail("status_irq set while IRQ_EN is 0");
    expect_last_trap("after a trap");
    set_ctrl(32'h3);
    ahb_idle_cycles(2);
    if (status_irq !== 1'b1) fail("status_irq low with IRQ.TRAP and IRQ_EN set");
    ahb_write(ADDRESS_IRQ, 32'h0);
    ahb_idle_cycles(2);
    ahb_expect(ADDRESS_IRQ, 32'h1, "IRQ after writing 0");
    if (status_irq !== 1'b1) fail("status_irq cleared by writing 0 to IRQ");
    ahb_write(ADDRESS_IRQ, 32'h1);
    ahb_idle_cycles(2);
    ahb_expect(ADDRESS_IRQ, 32'h0, "IRQ after writing 1");
    if (status_irq !== 1'b0) fail("status_irq still set after clearing IRQ.TRAP");
    trapping_load("ahb_irq_enabled");
    ahb_idle_cycles(2);
    if (status_irq !== 1'b1) fail("status_irq low after a trap with IRQ_EN set");
    ahb_expect(ADDRESS_IRQ, 32'h1, "IRQ.TRAP after a second trap");
    ahb_write(ADDRESS_IRQ, 32'h1);
    ahb_idle_cycles(2);
    if (status_irq !== 1'b0) fail("status_irq still set after clearing IRQ.TRAP");
    expect_status_counters("after traps");

    start_case("ahb_last_trap_kept");
    trapping_load("ahb_last_trap_kept");
    load = new_load(4, 0, 64, 5, 0, 0, 0, 1);
    load.set_fault(2, 3);
    load.label = "ahb_truncated_not_trap";
    queue_load(load);
    load = new_load(2, 1, 30, 9, 7, 0, 0, 0);
    load.label = "ahb_clean_load";
    queue_load(load);
    wait_idle();
    wait_cycles(60);
    expect_last_trap("after a truncated and a clean load");
    expect_status_counters("after a truncated and a clean load");

    start_case("ahb_ctrl_write_during_load");
    set_link(2, 6, 1, 40);
    load = new_load(8, 0, 1024, 0, 0, 0, 0, 1);
    load.set_fault(120, 1);
    load.label = "ahb_ctrl_write_during_load";
    queue_load(load);
    while (!load.accepted) @(posedge core_clk);
    ff_settled = 0;
    ahb_write(ADDRESS_CTRL, 32'h0);
    ahb_idle_cycles(10);
    ahb_read(ADDRESS_STATUS, data);
    if (!data[0]) fail("STATUS.BUSY low while a load runs");
    if (status_busy !== 1'b1) fail("status_busy low while a load runs");
    wait_idle();
    wait_ctrl_synced();
    ff_enable_model = 0;
    ff_settled = 1;
    set_link(0, 15, 1, 5);
    check_ff_behaviour("ahb_ff_disabled_after_write");
    ahb_idle_cycles(8);
    ahb_read(ADDRESS_STATUS, data);
    if (data[0]) fail("STATUS.BUSY set with no load");
    if (status_busy !== 1'b0) fail("status_busy set with no load");

    // Several CTRL writes inside one transfer to the core: the core copy of
    // FF_EN must end at the last value written.
    start_case("ahb_ctrl_writes_in_one_transfer");
    for (int i = 0; i < 4; i++) begin
      ff_settled = 0;
      ahb_write(ADDRESS_CTRL, 32'h0);
      ahb_write(ADDRESS_CTRL, 32'h1);
      ahb_write(ADDRESS_CTRL, 32'h0);
      if (i % 2 == 1) ahb_write(ADDRESS_CTRL, 32'h1);
      wait_ctrl_synced();
      ff_enable_model = i % 2;
      ff_settled = 1;
      check_ff_behaviour("ahb_ctrl_writes_in_one_transfer");
    end

    // FF_EN written 0 and then 1 two fabric cycles after that write, so that
    // a transfer of the 0 may start before the 1 is written. CTRL_SYNCED may
    // read 1 only once no such transfer is left to land, and then stays 1.
    start_case("ahb_ctrl_synced_over_transfer");
    set_ctrl(32'h1);
    set_link(0, 0, 0, 0);
    for (int i = 0; i < 8; i++) begin
      load_reference probes[$];
      longint written_cycle;
      int reads;
      bit late;
      ahb_idle_cycles(i);
      ff_settled = 0;
      ahb_write(ADDRESS_CTRL, 32'h0);
      ahb_write(ADDRESS_CTRL, 32'h1);
      written_cycle = fabric_cycle;
      reads = 0;
      late = 0;
      do begin
        ahb_read(ADDRESS_STATUS, data, 1'b1);
        reads++;
        if (!data[2] && !late && fabric_cycle - written_cycle >= 17) begin
          late = 1;
          fail($sformatf("STATUS.CTRL_SYNCED still 0 %0d fabric cycles after the CTRL write", fabric_cycle - written_cycle));
        end
      end while (!data[2] && reads < 40);
      if (trace) $display("  CTRL_SYNCED read 1 %0d fabric cycles after the CTRL write", fabric_cycle - written_cycle);
      ff_enable_model = 1;
      ff_settled = 1;
      queue_ff_probes("ahb_ctrl_synced_over_transfer", probes);
      while (!bench_idle()) begin
        ahb_read(ADDRESS_STATUS, data, 1'b1);
        if (!data[2]) begin
          fail("STATUS.CTRL_SYNCED read 0 after it had read 1, with no CTRL write since");
          break;
        end
      end
      wait_idle();
    end
    set_link(0, 15, 1, 5);

    // Clears of IRQ.TRAP every third fabric cycle while a trap's snapshot
    // arrives. A clear in the arrival cycle loses to the trap, so the trap
    // always shows, on status_irq or in IRQ.TRAP.
    start_case("ahb_irq_clear_meets_trap");
    set_ctrl(32'h3);
    for (int i = 0; i < 12; i++) begin
      bit irq_seen;
      load = new_load(2, 0, 40, random_below(32), 0, 0, 0, 0);
      load.set_fault(1, 2);
      load.label = "ahb_irq_clear_meets_trap";
      queue_load(load);
      while (loads.size() > 0 || pending_commands.size() > 0) @(posedge core_clk);
      ahb_idle_cycles(i % 3);
      irq_seen = 0;
      fork
        repeat (12) ahb_write(ADDRESS_IRQ, 32'h1);
        repeat (40) begin
          @(posedge fabric_clk);
          if (status_irq) irq_seen = 1;
        end
      join
      ahb_read(ADDRESS_IRQ, data);
      if (!irq_seen && !data[0]) fail("a trap never showed in IRQ.TRAP or on status_irq while IRQ.TRAP was being cleared");
      ahb_write(ADDRESS_IRQ, 32'h1);
      wait_idle();
    end
    set_ctrl(32'h1);

    start_case("ahb_during_core_reset");
    set_ctrl(32'h2);
    set_core_reset(1'b0);
    ahb_idle_cycles(6);
    ahb_expect(ADDRESS_STATUS, 32'h2, "STATUS during core reset", 32'hE);
    ahb_expect(ADDRESS_CTRL, 32'h2, "CTRL during core reset");
    ahb_expect(ADDRESS_LOADS, 32'h0, "LOADS during core reset");
    ahb_expect(ADDRESS_TRAPS, 32'h0, "TRAPS during core reset");
    ahb_expect(ADDRESS_LAST_TRAP, 32'h0, "LAST_TRAP during core reset");
    ahb_write(ADDRESS_CTRL, 32'h1);
    ahb_expect(ADDRESS_CTRL, 32'h1, "CTRL written during core reset");
    ahb_expect(ADDRESS_ID, ID_VALUE, "ID during core reset");
    repeat (core_reset_cycles()) @(posedge core_clk);
    #(period_ns * 0.3);
    set_core_reset(1'b1);
    ff_enable_model = 1;
    settle_after_reset();
    wait_ctrl_synced();
    ahb_expect(ADDRESS_STATUS, 32'hC, "STATUS after core reset", 32'hE);
    expect_status_counters("after core reset");
    check_ff_behaviour("ahb_after_core_reset");
    wait_cycles(60);
    expect_status_counters("after a load following core reset");
  endtask

  // ---------------------------------------------------------------------
  // one load from plusargs, repeated, for reproducing a failure

  task automatic run_one();
    load_reference load;
    int fields = 8;
    int eew = 0;
    int vl = 8;
    int vd = 0;
    int offset = 0;
    int strided = 0;
    int stride = 0;
    int ff = 0;
    int fault_beat = -1;
    int fault_code = 1;
    int count = 1;
    int start;
    string list;
    string item;
    void'($value$plusargs("nf=%d", fields));
    void'($value$plusargs("eew=%d", eew));
    void'($value$plusargs("vl=%d", vl));
    void'($value$plusargs("vd=%d", vd));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("strided=%d", strided));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("ff=%d", ff));
    void'($value$plusargs("fault_beat=%d", fault_beat));
    void'($value$plusargs("fault_code=%d", fault_code));
    void'($value$plusargs("count=%d", count));
    start_case("one");
    set_link(0, 0, 0, 0);
    void'($value$plusargs("latency_max=%d", latency_max));
    if ($test$plusargs("reorder")) reorder = 1;
    void'($value$plusargs("idle=%d", beat_idle_percent));
    // +loads=nf/eew/vl/vd/offset/strided/stride/ff/fault_beat/fault_code,... queues those loads first
    if ($value$plusargs("loads=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          item = list.substr(start, i - 1);
          start = i + 1;
          fault_beat = -1;
          void'($sscanf(item, "%d/%d/%d/%d/%d/%d/%d/%d/%d/%d", fields, eew, vl, vd, offset, strided, stride, ff, fault_beat, fault_code));
          load = new_load(fields, eew, vl, vd, offset, strided, stride, ff);
          if (fault_beat >= 0) load.set_fault(fault_beat, fault_code);
          load.label = "one";
          queue_load(load);
        end
      count = 0;
    end
    for (int i = 0; i < count; i++) begin
      load = new_load(fields, eew, vl, vd, offset, strided, stride, ff);
      if (fault_beat >= 0) load.set_fault(fault_beat, fault_code);
      load.label = "one";
      queue_load(load);
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // exhaustive shapes, for searching a failure

  task automatic run_sweep();
    load_reference load;
    int vl_choice;
    int strided = 0;
    void'($value$plusargs("strided=%d", strided));
    start_case("sweep");
    set_link(0, 3, 1, 0);
    for (int fields = 1; fields <= 8; fields++)
      for (int eew = 0; eew < 4; eew++)
        for (int offset = 0; offset < 64; offset += 1 + (eew == 0 ? 0 : 2)) begin
          vl_choice = random_range(1, vl_max(eew) / 4);
          load = new_load(fields, eew, vl_choice, random_below(32), offset, strided, random_below(64), 0);
          load.label = "sweep";
          queue_load(load);
          if (pending_commands.size() > 16) wait_idle();
        end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------
  // main sequence

  initial begin
    errors = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    test_name = "directed";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 8; i++) void'(random32());

    // Both resets start high and fall at 1 ns, so that the synchronizers see
    // a falling edge whatever state the design starts in.
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    cmd_valid = 1'b0;
    cmd_id = '0;
    cmd_nf = '0;
    cmd_eew = '0;
    cmd_vl = '0;
    cmd_vd = '0;
    cmd_offset = '0;
    cmd_strided = 1'b0;
    cmd_stride = '0;
    cmd_ff = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_fault = '0;
    rsp_data = '0;
    next_cmd_valid = 1'b0;
    next_cmd_id = '0;
    next_cmd_nf = '0;
    next_cmd_eew = '0;
    next_cmd_vl = '0;
    next_cmd_vd = '0;
    next_cmd_offset = '0;
    next_cmd_strided = 1'b0;
    next_cmd_stride = '0;
    next_cmd_ff = 1'b0;
    next_rsp_valid = 1'b0;
    next_rsp_tag = '0;
    next_rsp_fault = '0;
    next_rsp_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    presented = null;
    presented_command = null;
    credits = CREDITS;
    stream_number = 0;
    serial_counter = 0;
    next_id = 0;
    command_gap = 0;
    next_slot = 0;
    hold_commands = 0;
    hold_beats = 0;
    latency_min = 0;
    latency_max = 15;
    reorder = 1;
    beat_idle_percent = 0;
    core_in_reset = 0;
    reset_assert_cycle = 0;
    release_cycle = 0;
    last_progress_cycle = 0;
    ff_enable_model = 1;
    ff_settled = 1;
    ff_either_cycles = 0;
    loads_completed = 0;
    traps_completed = 0;
    last_trap_length = 0;
    last_trap_cause = 0;
    last_trap_id = 0;
    worst_fault_cycles = 0;
    fault_reports = 0;
    beats_accepted = 0;
    check_one_beat_a_cycle = 0;
    beat_gaps = 0;
    record_credits = 0;
    tag_outstanding = '0;
    credit_count = 0;
    ready_return_cycle = -1;
    fabric_reset_edges = 0;
    reset_register_files();

    $display("RUN test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    // Power-up from whatever state the registers hold, each reset at its
    // minimum length: the core reset alone first in the core reset run, the
    // fabric reset alone first in the fabric reset run, both together in
    // the others.
    #1.0;
    case (test_name)
      "core_reset": begin
        core_reset_minimum();
        wait_cycles(20);
        fabric_reset_minimum();
      end
      "fabric_reset": begin
        fabric_reset_minimum();
        ahb_idle_cycles(8);
        core_reset_minimum();
      end
      default: both_resets_minimum(0.4);
    endcase
    settle_after_reset();
    // Until its reset the core side runs from its random start, and a trap
    // that it reports while the fabric logic is in reset may set IRQ.TRAP
    // (Transpose buffer interface, section Resets). The fabric reset run
    // therefore clears IRQ.TRAP after the core reset; a trap set after both
    // resets is still caught by the quiet check below.
    if (test_name == "fabric_reset") ahb_write(ADDRESS_IRQ, 32'h1);
    if (test_name != "workload") check_quiet_after_reset("power-up", 40);

    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "workload": run_workload();
      "faults": run_faults();
      "unaligned": run_unaligned();
      "strided": run_strided();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "ahb": run_ahb();
      "one": run_one();
      "sweep": run_sweep();
      default: fail({"unknown test ", test_name});
    endcase

    wait_idle();
    $display("SUMMARY test=%s cycles %0d loads %0d beats %0d fault reports %0d worst fault cycles %0d errors %0d",
             test_name, cycle, serial_counter, beats_accepted, fault_reports, worst_fault_cycles, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // overall watchdog in simulated time
  initial begin
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: run longer than %0d ns", limit_ns));
    describe_state();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
