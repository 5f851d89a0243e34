// AHB-Lite slave with the configuration and status registers
//
// We take the address phase into a capture register whenever HREADY is
// high and decode it there, then carry out the access in the data phase
// with zero wait states. Writes use HWDATA at the end of the data phase,
// and reads drive the whole word. The status registers show the latest
// snapshot from the core domain, which arrives with an update pulse.
module ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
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
  output logic        ff_enable,
  input  logic        config_synced,
  input  logic        core_in_reset,
  input  logic        snapshot_update,
  input  logic        snapshot_busy,
  input  logic [15:0] snapshot_loads,
  input  logic [15:0] snapshot_traps,
  input  logic [3:0]  snapshot_last_trap_id,
  input  logic [1:0]  snapshot_last_trap_cause,
  input  logic [10:0] snapshot_last_trap_length
);

  localparam logic [31:0] ID_VALUE = 32'h5442_0001;

  // register numbers (address bits 4:2)
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ = 3'd3;
  localparam logic [2:0] REG_LOADS = 3'd4;
  localparam logic [2:0] REG_TRAPS = 3'd5;
  localparam logic [2:0] REG_LAST_TRAP = 3'd6;
  localparam logic [2:0] REG_NONE = 3'd7;

  logic [2:0]  address_index;
  logic        address_low_byte;
  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_index;
  logic        access_low_byte;
  logic [1:0]  access_hold;
  logic        ready;
  logic        write_low_byte;
  logic        ctrl_write;
  logic        irq_write;
  logic        irq_enable;
  logic        trap_pending;
  logic        snapshot_valid;
  logic        reference_valid;
  logic [15:0] trap_reference;
  logic        trap_event;
  logic [31:0] read_data;
  logic        unused_bus_bits;

  // address decode
  assign address_index = ahb_haddr[11:5] == 7'd0 ? ahb_haddr[4:2] : REG_NONE;

  // byte lane 0 written (sizes above a halfword write the whole word)
  assign address_low_byte = ahb_hsize[2:1] != 2'd0 || (ahb_hsize[0] ? !ahb_haddr[1] : ahb_haddr[1:0] == 2'd0);

  // Capture the address phase whenever HREADY is high. In reset with HREADY
  // low, a captured access is kept for two more edges and then cleared.
  // That keeps one taken while the reset synchronizer is still releasing
  // (HREADYOUT holds its data phase until reset ends), and it clears
  // whatever the capture held at power-up.
  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      access_valid <= ahb_hsel && ahb_htrans[1];
      access_write <= ahb_hwrite;
      access_index <= address_index;
      access_low_byte <= address_low_byte;
      access_hold <= 2'b11;
    end else if (!fabric_rst_n) begin
      access_hold <= {access_hold[0], 1'b0};
      if (!access_hold[1]) begin
        access_valid <= 1'b0;
      end
    end
  end

  // ready, low in reset and in the cycle after it
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign ahb_hreadyout = ready && fabric_rst_n;
  assign ahb_hresp = 1'b0;

  // data phase writes
  assign write_low_byte = access_valid && access_write && access_low_byte && ready;
  assign ctrl_write = write_low_byte && access_index == REG_CTRL;
  assign irq_write = write_low_byte && access_index == REG_IRQ;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ff_enable <= 1'b1;
      irq_enable <= 1'b0;
    end else if (ctrl_write) begin
      ff_enable <= ahb_hwdata[0];
      irq_enable <= ahb_hwdata[1];
    end
  end

  // snapshot state
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n || core_in_reset) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_update) begin
      snapshot_valid <= 1'b1;
    end
  end

  // The trap count restarts at zero with a core reset, so the reference
  // follows it there. After a fabric reset the first snapshot only sets
  // the reference, since the count it holds is not new.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      reference_valid <= 1'b0;
    end else if (core_in_reset || snapshot_update) begin
      reference_valid <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (core_in_reset) begin
      trap_reference <= 16'd0;
    end else if (snapshot_update) begin
      trap_reference <= snapshot_traps;
    end
  end

  assign trap_event = snapshot_update && !core_in_reset && reference_valid && snapshot_traps != trap_reference;

  // IRQ.TRAP, a new trap wins over a clear in the same cycle
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      trap_pending <= 1'b0;
    end else if (trap_event) begin
      trap_pending <= 1'b1;
    end else if (irq_write && ahb_hwdata[0]) begin
      trap_pending <= 1'b0;
    end
  end

  // status outputs
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      status_irq <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      status_irq <= trap_pending && irq_enable;
      status_busy <= snapshot_valid && snapshot_busy;
    end
  end

  // Read data. The snapshot fields read as zero until a snapshot has
  // arrived since the last reset of either domain.
  always_comb begin
    read_data = 32'd0;
    case (access_index)
      REG_ID: begin
        read_data = ID_VALUE;
      end
      REG_CTRL: begin
        read_data[0] = ff_enable;
        read_data[1] = irq_enable;
      end
      REG_STATUS: begin
        read_data[0] = status_busy;
        read_data[1] = core_in_reset;
        read_data[2] = config_synced;
        read_data[3] = snapshot_valid;
      end
      REG_IRQ: begin
        read_data[0] = trap_pending;
      end
      REG_LOADS: begin
        if (snapshot_valid) begin
          read_data[15:0] = snapshot_loads;
        end
      end
      REG_TRAPS: begin
        if (snapshot_valid) begin
          read_data[15:0] = snapshot_traps;
        end
      end
      REG_LAST_TRAP: begin
        if (snapshot_valid) begin
          read_data[10:0] = snapshot_last_trap_length;
          read_data[13:12] = snapshot_last_trap_cause;
          read_data[19:16] = snapshot_last_trap_id;
        end
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

  assign ahb_hrdata = access_valid && !access_write ? read_data : 32'd0;

  // HTRANS[0] and the upper write bits have no register behind them
  assign unused_bus_bits = &{1'b0, ahb_htrans[0], ahb_hwdata[31:2]};

endmodule
