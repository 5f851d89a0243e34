// AHB-Lite registers in the fabric domain and their crossings to the core domain
module ahb_unit (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_async_n,
  input  logic        core_rst_pin_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        status_irq,
  output logic        status_busy,
  input  logic        core_busy,
  input  logic        core_final_valid,
  input  logic        core_final_trap,
  input  logic [3:0]  core_final_id,
  input  logic [1:0]  core_final_cause,
  input  logic [10:0] core_final_length,
  output logic        core_ff_enable
);

  logic        core_running;
  logic        core_in_reset;
  logic        ff_enable;
  logic        config_synced;
  logic [15:0] core_loads;
  logic [15:0] core_traps;
  logic [3:0]  core_last_trap_id;
  logic [1:0]  core_last_trap_cause;
  logic [10:0] core_last_trap_length;
  logic        snapshot_update;
  logic        snapshot_busy;
  logic [15:0] snapshot_loads;
  logic [15:0] snapshot_traps;
  logic [3:0]  snapshot_last_trap_id;
  logic [1:0]  snapshot_last_trap_cause;
  logic [10:0] snapshot_last_trap_length;

  // core reset seen from the fabric domain
  sync_cell u_core_reset_sync (
    .clk      (fabric_clk),
    .async_in (core_rst_async_n),
    .sync_out (core_running)
  );

  assign core_in_reset = !core_running;

  ahb_slave u_slave (
    .fabric_clk                (fabric_clk),
    .fabric_rst_n              (fabric_rst_n),
    .ahb_hsel                  (ahb_hsel),
    .ahb_haddr                 (ahb_haddr),
    .ahb_htrans                (ahb_htrans),
    .ahb_hwrite                (ahb_hwrite),
    .ahb_hsize                 (ahb_hsize),
    .ahb_hready                (ahb_hready),
    .ahb_hwdata                (ahb_hwdata),
    .ahb_hreadyout             (ahb_hreadyout),
    .ahb_hresp                 (ahb_hresp),
    .ahb_hrdata                (ahb_hrdata),
    .status_irq                (status_irq),
    .status_busy               (status_busy),
    .ff_enable                 (ff_enable),
    .config_synced             (config_synced),
    .core_in_reset             (core_in_reset),
    .snapshot_update           (snapshot_update),
    .snapshot_busy             (snapshot_busy),
    .snapshot_loads            (snapshot_loads),
    .snapshot_traps            (snapshot_traps),
    .snapshot_last_trap_id     (snapshot_last_trap_id),
    .snapshot_last_trap_cause  (snapshot_last_trap_cause),
    .snapshot_last_trap_length (snapshot_last_trap_length)
  );

  config_crossing u_config (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .ff_enable      (ff_enable),
    .core_in_reset  (core_in_reset),
    .core_rst_pin_n (core_rst_pin_n),
    .config_synced  (config_synced),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_ff_enable (core_ff_enable)
  );

  status_counters u_counters (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_final_valid  (core_final_valid),
    .core_final_trap   (core_final_trap),
    .core_final_id     (core_final_id),
    .core_final_cause  (core_final_cause),
    .core_final_length (core_final_length),
    .loads             (core_loads),
    .traps             (core_traps),
    .last_trap_id      (core_last_trap_id),
    .last_trap_cause   (core_last_trap_cause),
    .last_trap_length  (core_last_trap_length)
  );

  status_crossing u_status (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .core_busy             (core_busy),
    .core_loads            (core_loads),
    .core_traps            (core_traps),
    .core_last_trap_id     (core_last_trap_id),
    .core_last_trap_cause  (core_last_trap_cause),
    .core_last_trap_length (core_last_trap_length),
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_rst_n),
    .busy                  (snapshot_busy),
    .loads                 (snapshot_loads),
    .traps                 (snapshot_traps),
    .last_trap_id          (snapshot_last_trap_id),
    .last_trap_cause       (snapshot_last_trap_cause),
    .last_trap_length      (snapshot_last_trap_length),
    .update                (snapshot_update)
  );

endmodule
