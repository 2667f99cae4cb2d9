// ============================================================================
// gemm_reset.sv -- reset port register, stretch and array release
// ============================================================================

module gemm_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic engine_rst_n,
  output logic engine_rst_next_n,
  output logic array_rst_n,
  output logic array_ready,
  output logic array_ready_next
);

  // A one-cycle pulse on rst_n holds the engine for 16 cycles: one for the
  // port register and 15 more counted here after the port releases.
  localparam int STRETCH = 15;

  // Tile (3,3) is the last to leave reset. The A feeder registers the reset
  // and skews it, so row 3 is four stages behind array_rst_n; the tile's pin
  // register and three hops east add four more.
  localparam int TILE_ROWS    = 4;
  localparam int TILE_COLUMNS = 4;
  localparam int ARRAY_DELAY  = TILE_ROWS + 1 + (TILE_COLUMNS - 1);

  logic [3:0] stretch_count;
  logic       engine_rst_q;
  logic [3:0] array_count;
  logic       array_ready_q;

  // ---------------------------------------------------------------------------
  // Port register and stretch
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk)
    port_rst_n <= rst_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      stretch_count <= '0;
    else if (stretch_count != 4'(STRETCH))
      stretch_count <= stretch_count + 4'd1;
  end

  assign engine_rst_next_n = port_rst_n && (stretch_count == 4'(STRETCH));

  always_ff @(posedge clk)
    engine_rst_q <= engine_rst_next_n;

  assign engine_rst_n = engine_rst_q;
  assign array_rst_n  = engine_rst_q;

  // ---------------------------------------------------------------------------
  // Array release
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!engine_rst_q)
      array_count <= '0;
    else if (array_count != 4'(ARRAY_DELAY - 1))
      array_count <= array_count + 4'd1;
  end

  // Taken from the next reset value, so that ready falls together with
  // engine_rst_n and the port sees a plain register.
  assign array_ready_next = engine_rst_next_n && engine_rst_q && (array_count == 4'(ARRAY_DELAY - 1));

  always_ff @(posedge clk)
    array_ready_q <= array_ready_next;

  assign array_ready = array_ready_q;

endmodule
