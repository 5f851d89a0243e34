// Status snapshot from the core domain to the fabric domain
module status_crossing (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic [15:0] core_loads,
  input  logic [15:0] core_traps,
  input  logic [3:0]  core_last_trap_id,
  input  logic [1:0]  core_last_trap_cause,
  input  logic [10:0] core_last_trap_length,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        busy,
  output logic [15:0] loads,
  output logic [15:0] traps,
  output logic [3:0]  last_trap_id,
  output logic [1:0]  last_trap_cause,
  output logic [10:0] last_trap_length,
  output logic        update
);

  localparam int WIDTH = 50;

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] snapshot;
  logic [WIDTH-1:0] sent_snapshot;
  logic [WIDTH-1:0] received_snapshot;

  assign snapshot = {
    core_busy,
    core_loads,
    core_traps,
    core_last_trap_id,
    core_last_trap_cause,
    core_last_trap_length
  };

  // core side
  sync_cell u_acknowledge_sync (
    .clk      (core_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  handshake_sender #(
    .WIDTH (WIDTH)
  ) u_sender (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .source_data (snapshot),
    .acknowledge (acknowledge_sync),
    .request     (request),
    .held_data   (sent_snapshot)
  );

  // fabric side
  sync_cell u_request_sync (
    .clk      (fabric_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  handshake_receiver #(
    .WIDTH (WIDTH)
  ) u_receiver (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .request     (request_sync),
    .data_async  (sent_snapshot),
    .acknowledge (acknowledge),
    .data        (received_snapshot),
    .update      (update)
  );

  assign {busy, loads, traps, last_trap_id, last_trap_cause, last_trap_length} = received_snapshot;

endmodule
