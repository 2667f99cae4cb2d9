// ============================================================================
// gemm_out_queue.sv -- bank write queue with its room counter
// ============================================================================

module gemm_out_queue
  import gemm_pkg::*;
#(
  parameter bit TWO_WRITES = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   row_push,
  input  logic [BANK_ADDR_W-1:0] row_addr,
  input  logic [63:0]            row_data,
  input  logic                   column_push,
  input  logic [BANK_ADDR_W-1:0] column_addr,
  input  logic [63:0]            column_data,

  input  logic                   room_take,
  output logic                   has_room,
  input  logic                   retire,
  output logic                   pair_written,

  output logic                   wr_valid,
  output logic [BANK_ADDR_W-1:0] wr_addr,
  output logic [63:0]            wr_data,
  input  logic                   wr_ready
);

  localparam int INDEX_W    = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W    = $clog2(QUEUE_DEPTH + 1);
  localparam int PAIR_WORDS = 4;

  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] reserved;
  logic [1:0]         pair_word;
  logic [2:0]         pairs_done;
  logic               pop;
  logic               pair_finish;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0]                  entry_load;
  logic [QUEUE_DEPTH-1:0]                  entry_clk;
  logic [QUEUE_DEPTH-1:0][BANK_ADDR_W-1:0] entry_addr;
  logic [QUEUE_DEPTH-1:0][63:0]            entry_data;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_gate
    gemm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .test_mode (test_mode),
      .gated_clk (entry_clk[entry])
    );
  end

  if (TWO_WRITES) begin : g_two_writes
    // The row word takes the write index and the column word the entry
    // after it. The choice between them sits in front of every entry.
    logic [INDEX_W-1:0]     column_index;
    logic [QUEUE_DEPTH-1:0] entry_row;

    assign column_index = write_index + INDEX_W'(row_push);

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic [BANK_ADDR_W-1:0] addr_held;
      logic [63:0]            data_held;

      assign entry_row[entry]  = row_push && (write_index == entry);
      assign entry_load[entry] = entry_row[entry] || (column_push && (column_index == entry));

      always_ff @(posedge entry_clk[entry]) begin
        if (entry_row[entry]) begin
          addr_held <= row_addr;
          data_held <= row_data;
        end else begin
          addr_held <= column_addr;
          data_held <= column_data;
        end
      end

      assign entry_addr[entry] = addr_held;
      assign entry_data[entry] = data_held;
    end
  end else begin : g_one_write
    // Row and column words never meet on this bank, so one choice serves
    // every entry.
    logic [BANK_ADDR_W-1:0] push_addr;
    logic [63:0]            push_data;

    assign push_addr = row_push ? row_addr : column_addr;
    assign push_data = row_push ? row_data : column_data;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic [BANK_ADDR_W-1:0] addr_held;
      logic [63:0]            data_held;

      assign entry_load[entry] = (row_push || column_push) && (write_index == entry);

      always_ff @(posedge entry_clk[entry]) begin
        addr_held <= push_addr;
        data_held <= push_data;
      end

      assign entry_addr[entry] = addr_held;
      assign entry_data[entry] = data_held;
    end

    one_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(row_push && column_push));
  end

  // --------------------------------------------------------------------------
  // Bank port
  // --------------------------------------------------------------------------

  assign wr_valid = rst_n && (count != '0);
  assign wr_addr  = entry_addr[read_index];
  assign wr_data  = entry_data[read_index];
  assign pop      = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      write_index <= write_index + INDEX_W'(row_push) + INDEX_W'(column_push);
      read_index  <= read_index + INDEX_W'(pop);
      count       <= count + COUNT_W'(row_push) + COUNT_W'(column_push) - COUNT_W'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Room counter
  // --------------------------------------------------------------------------

  // Counts words reserved and not yet written, so the entries in use never
  // exceed it and the queue cannot overflow.
  assign has_room = (reserved <= COUNT_W'(QUEUE_DEPTH - PAIR_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + (room_take ? COUNT_W'(PAIR_WORDS) : '0) - COUNT_W'(pop);
  end

  // --------------------------------------------------------------------------
  // Pair completion
  // --------------------------------------------------------------------------

  // Every pair puts exactly four words on every bank, in pair order, so each
  // fourth write finishes the oldest pair still open on this bank.
  assign pair_finish  = pop && (pair_word == 2'd3);
  assign pair_written = (pairs_done != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_word  <= 2'd0;
      pairs_done <= 3'd0;
    end else begin
      pair_word  <= pair_word + 2'(pop);
      pairs_done <= pairs_done + 3'(pair_finish) - 3'(retire);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (32'(count) + 32'(row_push) + 32'(column_push) <= 32'(QUEUE_DEPTH) + 32'(pop)));

  no_unreserved_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (count <= reserved));

endmodule
