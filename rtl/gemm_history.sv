// ============================================================================
// gemm_history.sv -- amax history, window refresh and SRAM port
// ============================================================================

module gemm_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        commit_valid,
  input  logic [3:0]  commit_tensor,
  input  logic [31:0] commit_amax,
  output logic        commit_ready,

  input  logic [3:0]  state_tensor,
  input  logic        state_write,
  input  logic [31:0] state_data,
  output logic [31:0] state_value,

  input  logic        entry_read,
  input  logic        entry_write,
  input  logic [7:0]  entry_address,
  input  logic [31:0] entry_data,
  output logic [31:0] entry_value,

  output logic        idle,

  input  logic [3:0]  window_tensor,
  output logic [7:0]  window_key,
  output logic        window_stale
);

  localparam int TENSORS = 16;

  // An entry's key is ceil(log2) of its magnitude plus 127, so 1 to 255, and
  // 0 for an entry that counts as zero (exponent field 0 or 255). The key of
  // the window maximum is the maximum of the keys.
  function automatic logic [7:0] magnitude_key(input logic [31:0] value);
    logic [7:0] exponent;
    exponent = value[30:23];
    if (exponent == 8'd0 || exponent == 8'd255)
      return 8'd0;
    return exponent + {7'd0, |value[22:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Per-tensor state
  // ---------------------------------------------------------------------------

  logic [3:0]         slot_pointer [TENSORS];
  logic [4:0]         valid_count  [TENSORS];
  logic [3:0]         window_field [TENSORS];
  logic [7:0]         maximum_key  [TENSORS];
  logic [TENSORS-1:0] stale;

  assign state_value = {12'd0, window_field[state_tensor], 7'd0, valid_count[state_tensor], slot_pointer[state_tensor]};

  assign window_key   = maximum_key[window_tensor];
  assign window_stale = stale[window_tensor];

  // ---------------------------------------------------------------------------
  // Command requests
  // ---------------------------------------------------------------------------

  logic        request_state;
  logic        request_entry;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  // A state or entry write is registered before its refresh starts, to keep
  // the command decode and the tensor select in separate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_state <= 1'b0;
      request_entry <= 1'b0;
    end else begin
      request_state <= state_write;
      request_entry <= entry_write;
    end
  end

  always_ff @(posedge clk) begin
    if (state_write) begin
      request_address <= {state_tensor, 4'd0};
      request_data    <= state_data;
    end else if (entry_write) begin
      request_address <= entry_address;
      request_data    <= entry_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Refresh start
  // ---------------------------------------------------------------------------

  logic        issue_active;
  logic        issue_first;
  logic        issue_write;
  logic        issue_last;
  logic [3:0]  issue_tensor;
  logic [7:0]  issue_write_address;
  logic [31:0] issue_write_data;
  logic [7:0]  issue_initial;
  logic [3:0]  issue_slot;
  logic [4:0]  issue_reads;
  logic        issue_clk;

  logic        can_start;
  logic        start_commit;
  logic        start_state;
  logic        start_entry;
  logic        start;
  logic [3:0]  start_tensor;
  logic [3:0]  pointer_source;
  logic [4:0]  count_source;
  logic [3:0]  window_source;
  logic [4:0]  written_count;
  logic [4:0]  commit_count;
  logic [4:0]  window_count;
  logic [4:0]  window_length;
  logic [4:0]  window_entries;
  logic [4:0]  start_reads;

  // Commits come first. Command accesses are only issued while no job is
  // busy and the refresh is idle, so they never meet a commit here.
  assign can_start    = !issue_active || issue_last;
  assign commit_ready = can_start;
  assign start_commit = commit_valid && can_start;
  assign start_state  = !commit_valid && request_state;
  assign start_entry  = !commit_valid && request_entry;
  assign start        = start_commit || start_state || start_entry;

  always_comb begin
    if (commit_valid)
      start_tensor = commit_tensor;
    else
      start_tensor = request_address[7:4];
  end

  assign written_count = (request_data[8:4] > 5'd16) ? 5'd16 : request_data[8:4];

  always_comb begin
    pointer_source = slot_pointer[start_tensor];
    count_source   = valid_count[start_tensor];
    window_source  = window_field[start_tensor];
    if (start_state) begin
      pointer_source = request_data[3:0];
      count_source   = written_count;
      window_source  = request_data[19:16];
    end
  end

  // A commit writes its amax and reads only the other entries still in the
  // window, which keeps commit and refresh within 16 accesses.
  assign commit_count   = (count_source == 5'd16) ? 5'd16 : count_source + 5'd1;
  assign window_count   = start_commit ? commit_count : count_source;
  assign window_length  = {1'b0, window_source} + 5'd1;
  assign window_entries = (window_count < window_length) ? window_count : window_length;
  assign start_reads    = start_commit ? window_entries - 5'd1 : window_entries;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // The first entry of a sequence is the write (commit or WRITE_HIST) or an
  // empty slot, then one read a cycle from the newest slot backwards.
  assign issue_last = issue_active && (issue_first ? (issue_reads == 5'd0) : (issue_reads == 5'd1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_active <= 1'b0;
    else if (start)
      issue_active <= 1'b1;
    else if (issue_last)
      issue_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_first <= 1'b1;
      issue_slot  <= pointer_source - 4'd1;
      issue_reads <= start_reads;
    end else if (issue_active) begin
      issue_first <= 1'b0;
      if (!issue_first) begin
        issue_slot  <= issue_slot - 4'd1;
        issue_reads <= issue_reads - 5'd1;
      end
    end
  end

  gemm_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (start) begin
      issue_write         <= start_commit || start_entry;
      issue_tensor        <= start_tensor;
      issue_write_address <= start_commit ? {commit_tensor, pointer_source} : request_address;
      issue_write_data    <= start_commit ? commit_amax : request_data;
      issue_initial       <= start_commit ? magnitude_key(commit_amax) : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------

  logic        engine_access;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] read_data;

  assign engine_access = issue_active && (!issue_first || issue_write);
  assign sram_enable   = engine_access || entry_read;
  assign sram_write    = issue_active && issue_first && issue_write;

  always_comb begin
    if (!engine_access)
      sram_address = entry_address;
    else if (issue_first)
      sram_address = issue_write_address;
    else
      sram_address = {issue_tensor, issue_slot};
  end

  gemm_hist_ram u_ram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (issue_write_data),
    .read_data  (read_data)
  );

  assign entry_value = read_data;

  // ---------------------------------------------------------------------------
  // Read pipeline and window maximum
  // ---------------------------------------------------------------------------

  logic       read_valid [2];
  logic       read_first [2];
  logic       read_data_used [2];
  logic       read_last [2];
  logic [3:0] read_tensor [2];
  logic [7:0] read_initial [2];
  logic [7:0] running_key;
  logic [7:0] merge_base;
  logic [7:0] merge_candidate;
  logic [7:0] merged_key;
  logic       running_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= issue_active;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_first[0]     <= issue_first;
    read_data_used[0] <= !issue_first;
    read_last[0]      <= issue_last;
    read_tensor[0]    <= issue_tensor;
    read_initial[0]   <= issue_initial;
    read_first[1]     <= read_first[0];
    read_data_used[1] <= read_data_used[0];
    read_last[1]      <= read_last[0];
    read_tensor[1]    <= read_tensor[0];
    read_initial[1]   <= read_initial[0];
  end

  assign merge_base      = read_first[1] ? read_initial[1] : running_key;
  assign merge_candidate = read_data_used[1] ? magnitude_key(read_data) : 8'd0;
  assign merged_key      = (merge_candidate > merge_base) ? merge_candidate : merge_base;

  gemm_clock_gate u_running_gate (
    .clk       (clk),
    .enable    (read_valid[1]),
    .test_mode (test_mode),
    .gated_clk (running_clk)
  );

  always_ff @(posedge running_clk) begin
    if (read_valid[1])
      running_key <= merged_key;
  end

  assign idle = !issue_active && !read_valid[0] && !read_valid[1] && !request_state && !request_entry;

  // ---------------------------------------------------------------------------
  // State updates
  // ---------------------------------------------------------------------------

  logic key_clk;
  logic window_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENSORS; t++) begin
        slot_pointer[t] <= 4'd0;
        valid_count[t]  <= 5'd0;
      end
      stale <= '0;
    end else begin
      if (read_valid[1] && read_last[1])
        stale[read_tensor[1]] <= 1'b0;
      if (start)
        stale[start_tensor] <= 1'b1;
      if (state_write)
        stale[state_tensor] <= 1'b1;
      if (entry_write)
        stale[entry_address[7:4]] <= 1'b1;
      if (start_commit) begin
        slot_pointer[start_tensor] <= pointer_source + 4'd1;
        valid_count[start_tensor]  <= commit_count;
      end
      if (start_state) begin
        slot_pointer[start_tensor] <= request_data[3:0];
        valid_count[start_tensor]  <= written_count;
      end
    end
  end

  gemm_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (!rst_n || (read_valid[1] && read_last[1])),
    .test_mode (test_mode),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENSORS; t++)
        maximum_key[t] <= 8'd0;
    end else if (read_valid[1] && read_last[1]) begin
      maximum_key[read_tensor[1]] <= merged_key;
    end
  end

  gemm_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (!rst_n || start_state),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TENSORS; t++)
        window_field[t] <= 4'd15;
    end else if (start_state) begin
      window_field[start_tensor] <= request_data[19:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  command_access_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (state_write || entry_write || entry_read) |-> (idle && !commit_valid));

  command_one_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({state_write, entry_write, entry_read}));

endmodule
