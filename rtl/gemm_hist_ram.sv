// ============================================================================
// gemm_hist_ram.sv -- amax history SRAM wrapper
// ============================================================================

module gemm_hist_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] sram_data;

  fakeram7_256x32 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (sram_data)
  );

  // The macro drives rd_out late in the cycle after a read, so it is
  // registered here before any logic uses it. read_data is valid two cycles
  // after the read is presented.
  always_ff @(posedge clk)
    read_data <= sram_data;

endmodule
