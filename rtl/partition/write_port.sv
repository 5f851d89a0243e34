// Register-file write port and drain-done pulses, all from registers
module write_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_valid,
  input  logic [4:0]   drain_reg,
  input  logic [4:0]   drain_chunk,
  input  logic [1:0]   drain_done,
  input  logic [255:0] merge_data,
  input  logic [31:0]  merge_byte_enable,

  output logic         vrf_wr_valid,
  output logic [4:0]   vrf_wr_reg,
  output logic [4:0]   vrf_wr_chunk,
  output logic [31:0]  vrf_wr_be,
  output logic [255:0] vrf_wr_data,
  output logic [1:0]   done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrf_wr_valid <= 1'b0;
      done <= '0;
    end else begin
      vrf_wr_valid <= drain_valid;
      done <= drain_done;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      vrf_wr_reg <= drain_reg;
      vrf_wr_chunk <= drain_chunk;
      vrf_wr_be <= merge_byte_enable;
      vrf_wr_data <= merge_data;
    end
  end

endmodule
