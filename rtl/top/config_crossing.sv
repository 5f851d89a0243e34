// CTRL.FF_EN from the fabric domain to the core domain
module config_crossing (
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic ff_enable,
  input  logic core_in_reset,
  input  logic core_rst_pin_n,
  output logic config_synced,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_ff_enable
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic sent_ff_enable;
  logic sent_done;
  logic received_ff_enable;
  logic received_update;
  logic synced_valid;
  logic synced_ff_enable;
  logic core_released;
  logic sender_rst_n;
  logic received_once;

  // fabric side
  sync_cell u_acknowledge_sync (
    .clk      (fabric_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // The sender stays idle while the core reset input is low, so that the
  // first transfer after a core reset carries FF_EN as it stands then. It
  // takes the input directly rather than the core synchronizer's output,
  // to save that synchronizer's cycles on the way back to the core.
  sync_cell u_core_released_sync (
    .clk      (fabric_clk),
    .async_in (core_rst_pin_n),
    .sync_out (core_released)
  );

  assign sender_rst_n = fabric_rst_n && core_released;

  handshake_sender #(
    .WIDTH (1)
  ) u_sender (
    .clk         (fabric_clk),
    .rst_n       (sender_rst_n),
    .source_data (ff_enable),
    .acknowledge (acknowledge_sync),
    .request     (request),
    .held_data   (sent_ff_enable)
  );

  assign sent_done = request && acknowledge_sync;

  // A core reset puts the core copy back to its reset value, so nothing
  // counts as delivered until a transfer completes after that reset.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || core_in_reset) begin
      synced_valid <= 1'b0;
    end else if (sent_done) begin
      synced_valid <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (sent_done) begin
      synced_ff_enable <= sent_ff_enable;
    end
  end

  // A transfer in flight lands after the last one, so its value counts too.
  assign config_synced = synced_valid && synced_ff_enable == ff_enable && (!request || sent_ff_enable == ff_enable);

  // core side
  sync_cell u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  handshake_receiver #(
    .WIDTH (1)
  ) u_receiver (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (request_sync),
    .data_async  (sent_ff_enable),
    .acknowledge (acknowledge),
    .data        (received_ff_enable),
    .update      (received_update)
  );

  // The core copy is 1 from the reset until the first transfer, and then
  // the received value, from the edge that captures it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      received_once <= 1'b0;
    end else if (received_update) begin
      received_once <= 1'b1;
    end
  end

  assign core_ff_enable = received_once || received_update ? received_ff_enable : 1'b1;

endmodule
