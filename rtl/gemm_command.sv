// ============================================================================
// gemm_command.sv -- command decoder, registers and response queue
// ============================================================================

module gemm_command
  import gemm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        engine_rst_next_n,
  input  logic        array_ready_next,
  input  logic        test_mode,

  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  input  logic        rsp_ready,

  output logic        run_valid,
  input  logic        run_ready,
  output job_t        run_job,
  output logic [3:0]  run_tensor,
  output logic [7:0]  run_tag,
  input  logic        jobs_idle,

  input  logic        done_valid,
  input  logic [7:0]  done_so,
  input  logic [3:0]  done_tensor,
  input  logic [7:0]  done_tag,
  input  logic [31:0] done_amax,
  output logic        done_taken,

  output logic [3:0]  state_tensor,
  output logic        state_write,
  output logic [31:0] state_data,
  input  logic [31:0] state_value,
  output logic        entry_read,
  output logic        entry_write,
  output logic [7:0]  entry_address,
  output logic [31:0] entry_data,
  input  logic [31:0] entry_value,
  input  logic        history_idle
);

  localparam int RESPONSE_DEPTH = 4;

  // No-operation, the zero word that pads a command burst
  localparam logic [7:0] OP_NOP = 8'h00;

  localparam logic [31:0] INFO_VALUE = {16'h4745, 8'(CONTEXTS), 8'(K)};

  function automatic logic [63:0] response_word(
    input logic [7:0]  kind,
    input logic [7:0]  field_high,
    input logic [7:0]  field_low,
    input logic [7:0]  tag,
    input logic [31:0] value
  );
    return {kind, field_high, field_low, tag, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Port registers and skid buffer
  // ---------------------------------------------------------------------------

  logic        ready_q;
  logic        port_taken;
  logic [63:0] port_word;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [63:0] skid_word [2];
  logic        skid_push;
  logic        skid_pop;
  logic        word_valid;
  logic [63:0] word;
  logic        consume;
  logic [2:0]  queue_count_next;

  // cmd_ready is a plain register, so it falls one cycle after a word starts
  // to wait. The skid buffer holds the waiting word and the one more word
  // that can arrive in that cycle. The reset port register closes the port
  // in the cycle after rst_n is first sampled low, before the stretch acts.
  assign cmd_ready = ready_q && port_rst_n;

  always_ff @(posedge clk)
    port_word <= cmd_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_taken <= 1'b0;
    else
      port_taken <= cmd_valid && cmd_ready;
  end

  assign word_valid = skid_count != 2'd0 || port_taken;
  assign word       = (skid_count != 2'd0) ? skid_word[0] : port_word;

  assign skid_push       = port_taken && (skid_count != 2'd0 || !consume);
  assign skid_pop        = skid_count != 2'd0 && consume;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_word[0] <= (skid_count == 2'd2) ? skid_word[1] : port_word;
      skid_word[1] <= port_word;
    end else if (skid_push && skid_count == 2'd0) begin
      skid_word[0] <= port_word;
    end else if (skid_push) begin
      skid_word[1] <= port_word;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= engine_rst_next_n && array_ready_next && queue_count_next != 3'(RESPONSE_DEPTH)
            && skid_count_next == 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------

  logic [7:0]  header_opcode;
  logic [7:0]  header_index;
  logic [7:0]  header_length;
  logic [7:0]  header_tag;
  logic        header_nop;
  logic        header_known;
  logic        length_ok;
  logic [8:0]  write_end;
  logic        write_range_ok;
  logic        read_index_ok;
  logic        header_state;
  logic [7:0]  header_error;
  logic        header_fails;
  logic        run_refused;

  logic [2:0]  config_format;
  logic [7:0]  config_scale_a;
  logic [7:0]  config_scale_b;
  logic [11:0] config_steps;
  logic [15:0] config_pairs;
  logic [3:0]  config_tensor;
  logic [11:0] config_row_base;
  logic [11:0] config_row_stride;
  logic [11:0] config_col_base;
  logic [11:0] config_col_stride;

  assign header_opcode = word[63:56];
  assign header_index  = word[55:48];
  assign header_length = word[47:40];
  assign header_tag    = word[39:32];
  assign header_nop    = header_opcode == OP_NOP;

  always_comb begin
    header_known = 1'b1;
    length_ok    = 1'b0;
    case (header_opcode)
      OP_WRITE_REG:  length_ok = header_length != 8'd0;
      OP_READ_REG:   length_ok = header_length == 8'd0;
      OP_WRITE_HIST: length_ok = header_length == 8'd1;
      OP_READ_HIST:  length_ok = header_length == 8'd0;
      OP_RUN:        length_ok = header_length == 8'd0;
      OP_SYNC:       length_ok = header_length == 8'd0;
      default:       header_known = 1'b0;
    endcase
  end

  // Writable: the staged registers and HIST_STATE, and the whole range of a
  // packet must fall in one of the two blocks.
  assign write_end      = {1'b0, header_index} + {1'b0, header_length} - 9'd1;
  assign write_range_ok = (write_end <= {1'b0, REG_COL_STRIDE})
                       || (header_index[7:4] == 4'h1 && write_end <= 9'h1F);
  assign header_state   = header_index[7:4] == 4'h1;
  assign read_index_ok  = header_index <= REG_COL_STRIDE || header_state || header_index == REG_INFO;

  // A NOP stays out of header_known, and its code is BAD_LENGTH whatever its
  // length: a NOP without data never reads it, and the code then needs no
  // length term.
  always_comb begin
    if (header_nop)
      header_error = ERR_BAD_LENGTH;
    else if (!header_known)
      header_error = ERR_BAD_OPCODE;
    else if (!length_ok)
      header_error = ERR_BAD_LENGTH;
    else if (header_opcode == OP_WRITE_REG && !write_range_ok)
      header_error = ERR_BAD_REGISTER;
    else if (header_opcode == OP_READ_REG && !read_index_ok)
      header_error = ERR_BAD_REGISTER;
    else if (header_opcode == OP_RUN && run_refused)
      header_error = ERR_REFUSED_RUN;
    else
      header_error = 8'd0;
  end

  // Error test for a header without data, where the write range cannot
  // apply. It keeps the range adder off the path to cmd_ready.
  assign header_fails = !header_known
                     || !length_ok
                     || (header_opcode == OP_READ_REG && !read_index_ok)
                     || (header_opcode == OP_RUN && run_refused);

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (header_index)
      REG_FORMAT:     read_value[2:0]  = config_format;
      REG_SCALE_A:    read_value[7:0]  = config_scale_a;
      REG_SCALE_B:    read_value[7:0]  = config_scale_b;
      REG_STEPS:      read_value[11:0] = config_steps;
      REG_PAIRS:      read_value[15:0] = config_pairs;
      REG_TENSOR:     read_value[3:0]  = config_tensor;
      REG_ROW_BASE:   read_value[11:0] = config_row_base;
      REG_ROW_STRIDE: read_value[11:0] = config_row_stride;
      REG_COL_BASE:   read_value[11:0] = config_col_base;
      REG_COL_STRIDE: read_value[11:0] = config_col_stride;
      REG_INFO:       read_value       = INFO_VALUE;
      default:        read_value       = state_value;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic        packet_active;
  logic [7:0]  packet_opcode;
  logic [7:0]  packet_target;
  logic [7:0]  packet_tag;
  logic [7:0]  packet_left;
  logic [7:0]  packet_error;
  logic        packet_last;
  logic        target_state;
  logic        header_clk;

  assign packet_last  = packet_left == 8'd1;
  assign target_state = packet_target[7:4] == 4'h1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_active <= 1'b0;
    else if (consume && !packet_active)
      packet_active <= header_length != 8'd0;
    else if (consume && packet_last)
      packet_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (consume && !packet_active) begin
      packet_target <= header_index;
      packet_left   <= header_length;
    end else if (consume) begin
      packet_target <= packet_target + 8'd1;
      packet_left   <= packet_left - 8'd1;
    end
  end

  gemm_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (consume && !packet_active),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (consume && !packet_active) begin
      packet_opcode <= header_opcode;
      packet_tag    <= header_tag;
      packet_error  <= header_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Command actions
  // ---------------------------------------------------------------------------

  logic        hold_valid;
  logic [1:0]  read_wait;
  logic [63:0] hold_word;
  logic        hold_free;
  logic        hold_load;
  logic        hold_data_wait;
  logic [63:0] hold_next;
  logic        history_quiet;
  logic        config_write;
  logic        push_done;
  logic        push_hold;

  // History accesses wait for every earlier job to complete and for the
  // refresh to finish, so they act after those commits.
  assign history_quiet = jobs_idle && history_idle;

  assign hold_free = (!hold_valid && read_wait == 2'd0) || push_hold;

  assign state_tensor  = packet_active ? packet_target[3:0] : header_index[3:0];
  assign state_data    = word[31:0];
  assign entry_address = packet_active ? packet_target : header_index;
  assign entry_data    = word[31:0];

  always_comb begin
    consume        = 1'b0;
    run_valid      = 1'b0;
    config_write   = 1'b0;
    state_write    = 1'b0;
    entry_write    = 1'b0;
    entry_read     = 1'b0;
    hold_load      = 1'b0;
    hold_data_wait = 1'b0;
    hold_next      = response_word(RSP_ERROR, header_error, header_opcode, header_tag, 32'd0);

    if (word_valid && !packet_active) begin
      if (header_length != 8'd0) begin
        consume = 1'b1;
      end else if (header_nop) begin
        consume = 1'b1;
      end else if (header_fails) begin
        consume   = hold_free;
        hold_load = hold_free;
      end else begin
        case (header_opcode)
          OP_READ_REG: begin
            hold_next = response_word(RSP_REG_DATA, header_index, 8'd0, header_tag, read_value);
            consume   = hold_free && (!header_state || history_quiet);
            hold_load = consume;
          end
          OP_READ_HIST: begin
            hold_next      = response_word(RSP_HIST_DATA, header_index, 8'd0, header_tag, 32'd0);
            consume        = hold_free && history_quiet;
            entry_read     = consume;
            hold_data_wait = consume;
          end
          // A RUN waits while a response is held, so that its JOB_DONE,
          // which enters the queue ahead of a held response, never
          // overtakes the response of a command before it.
          OP_RUN: begin
            run_valid = hold_free;
            consume   = run_ready && hold_free;
          end
          // SYNC, the only opcode left that is legal without data
          default: begin
            hold_next = response_word(RSP_SYNC_DONE, 8'd0, 8'd0, header_tag, 32'd0);
            consume   = hold_free && jobs_idle;
            hold_load = consume;
          end
        endcase
      end
    end else if (word_valid) begin
      if (packet_error != 8'd0) begin
        hold_next = response_word(RSP_ERROR, packet_error, packet_opcode, packet_tag, 32'd0);
        consume   = !packet_last || hold_free;
        hold_load = packet_last && hold_free;
      end else if (packet_opcode == OP_WRITE_HIST) begin
        consume     = history_quiet;
        entry_write = consume;
      end else if (target_state) begin
        consume     = history_quiet;
        state_write = consume;
      end else begin
        consume      = 1'b1;
        config_write = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staged configuration
  // ---------------------------------------------------------------------------

  logic config_clk;

  assign run_refused = config_steps == 12'd0 || config_pairs == 16'd0;

  gemm_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (!rst_n || config_write),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_format     <= '0;
      config_scale_a    <= '0;
      config_scale_b    <= '0;
      config_steps      <= '0;
      config_pairs      <= '0;
      config_tensor     <= '0;
      config_row_base   <= '0;
      config_row_stride <= '0;
      config_col_base   <= '0;
      config_col_stride <= '0;
    end else if (config_write) begin
      case (packet_target)
        REG_FORMAT:     config_format     <= word[2:0];
        REG_SCALE_A:    config_scale_a    <= word[7:0];
        REG_SCALE_B:    config_scale_b    <= word[7:0];
        REG_STEPS:      config_steps      <= word[11:0];
        REG_PAIRS:      config_pairs      <= word[15:0];
        REG_TENSOR:     config_tensor     <= word[3:0];
        REG_ROW_BASE:   config_row_base   <= word[11:0];
        REG_ROW_STRIDE: config_row_stride <= word[11:0];
        REG_COL_BASE:   config_col_base   <= word[11:0];
        // COL_STRIDE, the last index the range check lets through
        default:        config_col_stride <= word[11:0];
      endcase
    end
  end

  always_comb begin
    run_job            = '0;
    run_job.steps      = config_steps;
    run_job.pairs      = config_pairs;
    run_job.a_fmt      = config_format[0];
    run_job.b_fmt      = config_format[1];
    run_job.out_fmt    = config_format[2];
    run_job.scale_sum  = $signed({config_scale_a[7], config_scale_a}) + $signed({config_scale_b[7], config_scale_b});
    run_job.row_base   = config_row_base;
    run_job.row_stride = config_row_stride;
    run_job.col_base   = config_col_base;
    run_job.col_stride = config_col_stride;
  end

  assign run_tensor = config_tensor;
  assign run_tag    = header_tag;

  // ---------------------------------------------------------------------------
  // Command response register
  // ---------------------------------------------------------------------------

  // A READ_HIST response is loaded without its entry, which follows from the
  // SRAM two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      read_wait  <= 2'd0;
    end else begin
      read_wait <= {read_wait[0], hold_data_wait};
      if (hold_load || read_wait[1])
        hold_valid <= 1'b1;
      else if (push_hold)
        hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load || hold_data_wait)
      hold_word <= hold_next;
    else if (read_wait[1])
      hold_word[31:0] <= entry_value;
  end

  // ---------------------------------------------------------------------------
  // Response queue
  // ---------------------------------------------------------------------------

  logic [2:0]  queue_count;
  logic        queue_full;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        push;
  logic        pop;
  logic [63:0] push_word;
  logic [63:0] queue_entry [RESPONSE_DEPTH];
  logic [63:0] after_head;
  logic [63:0] head_word;
  logic        head_valid;

  // JOB_DONE goes first: it frees a context that a waiting RUN may need.
  // Room is judged before this cycle's pop to keep rsp_ready off the push
  // decision.
  assign queue_full = queue_count == 3'(RESPONSE_DEPTH);
  assign push_done  = done_valid && !queue_full;
  assign push_hold  = hold_valid && !done_valid && !queue_full;
  assign done_taken = push_done;
  assign push       = push_done || push_hold;
  assign push_word  = push_done ? response_word(RSP_JOB_DONE, done_so, {4'd0, done_tensor}, done_tag, done_amax) : hold_word;

  assign pop              = rsp_valid && rsp_ready;
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count   <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  for (genvar e = 0; e < RESPONSE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry_q;

    gemm_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 2'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= push_word;

    assign queue_entry[e] = entry_q;
  end

  // The oldest entry is copied into a head register that drives rsp_data, so
  // the port sees a plain register and rsp_ready only selects its next value.
  assign after_head = (queue_count >= 3'd2) ? queue_entry[read_pointer + 2'd1] : push_word;

  always_ff @(posedge clk) begin
    if (pop)
      head_word <= after_head;
    else if (queue_count == 3'd0 && push)
      head_word <= push_word;
  end

  always_ff @(posedge clk)
    head_valid <= engine_rst_next_n && queue_count_next != 3'd0;

  assign rsp_valid = head_valid && port_rst_n;
  assign rsp_data  = head_word;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  skid_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(skid_count == 2'd2 && port_taken));

endmodule
