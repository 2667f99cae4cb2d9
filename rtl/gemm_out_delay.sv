// ============================================================================
// gemm_out_delay.sv -- deskew delay line with a valid bit
// ============================================================================

module gemm_out_delay #(
  parameter int STAGES = 1,
  parameter int WIDTH  = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  if (STAGES == 0) begin : g_wire
    assign out_valid = in_valid;
    assign out_data  = in_data;
  end else begin : g_stages
    logic [STAGES-1:0]            stage_valid;
    logic [STAGES-1:0][WIDTH-1:0] stage_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid[0] <= in_valid;
        for (int stage = 1; stage < STAGES; stage++)
          stage_valid[stage] <= stage_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      stage_data[0] <= in_data;
      for (int stage = 1; stage < STAGES; stage++)
        stage_data[stage] <= stage_data[stage-1];
    end

    assign out_valid = stage_valid[STAGES-1];
    assign out_data  = stage_data[STAGES-1];
  end

endmodule
