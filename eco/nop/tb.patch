--- a/tb/gemm_control_tb.sv
+++ b/tb/gemm_control_tb.sv
@@ -13,6 +13,7 @@
   localparam int READY_DELAY = 25;
   localparam int WATCHDOG_CYCLES = 400000;
   localparam logic [31:0] INFO_VALUE = {16'h4745, 8'(CONTEXTS), 8'(K)};
+  localparam logic [7:0]  OP_NOP     = 8'h00;
 
   real period_ns = 1.25;
 
@@ -562,9 +563,18 @@
     $display("test: errors");
     bad_index = '{8'h0A, 8'h0F, 8'h21, 8'h30, 8'hFF};
 
-    // Unknown opcodes, with data words that look like headers
+    // Opcode 00 is the NOP. Without data it sends nothing, so the first
+    // response after two of them is that of the unknown opcode 80, and with
+    // data it is BAD_LENGTH.
+    tag = new_tag();
+    send_packet('{header(OP_NOP, 8'h00, 8'd0, tag), 64'h0});
+    tag = new_tag();
+    expect_error('{header(8'h80, 8'h00, 8'd0, tag)}, ERR_BAD_OPCODE, "opcode 80 behind two NOPs");
     tag = new_tag();
-    expect_error('{header(8'h00, 8'h00, 8'd0, tag)}, ERR_BAD_OPCODE, "opcode 00");
+    expect_error('{header(OP_NOP, REG_INFO, 8'd2, tag), header(OP_READ_REG, REG_INFO, 8'd0, 16'h5555), 64'h0},
+                 ERR_BAD_LENGTH, "NOP length 2");
+
+    // Unknown opcodes, with data words that look like headers
     tag = new_tag();
     expect_error('{header(8'h07, 8'h01, 8'd2, tag), header(OP_READ_REG, REG_INFO, 8'd0, 16'h1111),
                    header(OP_SYNC, 8'h00, 8'd0, 16'h2222)}, ERR_BAD_OPCODE, "opcode 07 with data");
--- a/tb/gemm_engine_tb.sv
+++ b/tb/gemm_engine_tb.sv
@@ -85,6 +85,10 @@
   // Own generator for ready and gap decisions
   bit [31:0]     driver_state        = 32'h9E37_79B9;
 
+  // Own generator for the NOPs of the random mixes, so that their stimulus
+  // draws stay those of the release before
+  bit [31:0]     fill_state          = 32'h3C6E_F372;
+
   // Ready and gap policies
   int            rsp_ready_percent   = 100;
   bit            rsp_hold_low        = 0;
@@ -137,6 +141,7 @@
                            model.job_queue[0].data));
     if (test_name == "arith" || test_name == "random")
       void'(model.check_operand_kinds());
+    model.end_case();
     $display("FIGURE cycles %0d", model.cycle);
     if (model.errors != 0) begin
       $display("BENCH FAIL: test %s, %0d errors", test_name, model.errors);
@@ -154,6 +159,13 @@
     return int'(driver_state % 100) < percent;
   endfunction
 
+  function automatic bit [31:0] fill_random();
+    fill_state ^= fill_state << 13;
+    fill_state ^= fill_state >> 17;
+    fill_state ^= fill_state << 5;
+    return fill_state;
+  endfunction
+
   // ==========================================================================
   // Waiting
   // ==========================================================================
@@ -1040,7 +1052,8 @@
     model.read_register(REG_COL_STRIDE);
     model.read_register(16 + 15);
 
-    // Unknown opcodes; their data words look like packets and must be dropped
+    // Opcode 0 with data, which is BAD_LENGTH, and unknown opcodes; their
+    // data words look like packets and must be dropped
     data = '{32'h0, 32'h0};
     model.send_packet(8'h00, 0, data);
     data.delete();
@@ -1169,6 +1182,12 @@
     if (response_edges.size() != 3 || response_edges[2] > command_edges[2] + 8)
       model.fail($sformatf("history commands behind a refused RUN answered %0d edges after",
                            response_edges[response_edges.size() - 1] - command_edges[2]));
+
+    check_nop_between_packets();
+    check_nop_burst_tail();
+    check_nop_held_behind_sync();
+    check_nop_held_behind_run();
+    check_nop_length_error();
   endtask
 
   // One bank, then all banks, not ready for long stretches
@@ -1397,6 +1416,9 @@
     model.beat_limit = -1;
     rsp_hold_low     = 0;
     wait_quiet(3000);
+
+    check_nop_rsp_ready_low();
+    check_nop_queue_full();
   endtask
 
   // One-pair jobs at R = 8K on different tensors, no stall between them
@@ -1795,6 +1817,9 @@
     model.read_register(REG_HIST_STATE + 7);
     model.sync_command();
     wait_quiet(3000);
+
+    check_nop_first_cycle_after_reset();
+    check_nop_around_reset();
   endtask
 
   // Random mixes
@@ -1805,7 +1830,11 @@
     int          reset_at;
     int          pick;
     int          tensor;
+    int          fill_words;
+    int          fill_zeros = 0;
+    int          fill_nops  = 0;
 
+    model.start_case("nop_random_fill");
     operations = 1000;
     reset_at   = model.random_range(20, 45);
     for (int operation = 0; operation < operations; operation++) begin
@@ -1871,12 +1900,351 @@
       end else begin
         wait_cycles(model.random_range(1, 80));
       end
+
+      // Zero words as burst tails, now and then a NOP with its ignored
+      // fields set
+      if (fill_random() % 100 < 20) begin
+        fill_words = 1 + fill_random() % 7;
+        fill_zeros += fill_words;
+        model.zero_words(fill_words);
+      end
+      if (fill_random() % 100 < 5) begin
+        fill_nops++;
+        model.nop_word(8'(fill_random()), 8'(fill_random()), fill_random());
+      end
+
       if (model.random_chance(25))
         wait_cycles(model.random_range(1, 30));
     end
     model.sync_command();
     bank_hold_low = 8'h00;
     wait_quiet(6000);
+    end_nop_case();
+    $display("random fill: %0d zero words, %0d NOPs with their ignored fields set", fill_zeros,
+             fill_nops);
+    model.end_case();
+  endtask
+
+
+  // ==========================================================================
+  // NOP cases
+  // ==========================================================================
+
+  // A case ends 20 edges after the bench is quiet, so that a response nobody
+  // expects still fails the case that caused it
+  task automatic end_nop_case();
+    wait_cycles(20);
+    record_ports = 0;
+  endtask
+
+  // Recorded command words first to last taken at consecutive edges
+  function automatic void check_consecutive(input int first, input int last, input string label);
+    if (command_edges.size() <= last) begin
+      model.fail($sformatf("%s: %0d command words taken, expected %0d", label, command_edges.size(),
+                           last + 1));
+      return;
+    end
+    for (int index = first + 1; index <= last; index++)
+      if (command_edges[index] != command_edges[first] + index - first) begin
+        model.fail($sformatf("%s: word %0d taken %0d edges after word %0d", label, index,
+                             command_edges[index] - command_edges[first], first));
+        return;
+      end
+  endfunction
+
+  // Zero words and NOPs with every ignored field set, between packets that
+  // wait for nothing
+  task automatic check_nop_between_packets();
+    int first_word;
+
+    model.start_case("nop_between_packets");
+    start_recording();
+    first_word = model.words_pushed;
+    model.zero_words(2);
+    model.read_register(REG_STEPS);
+    model.zero_words(1);
+    model.write_register(REG_STEPS, 32'h5);
+    model.zero_words(3);
+    model.nop_command(REG_INFO);
+    model.read_register(REG_STEPS);
+    model.nop_command(8'hFF);
+    model.zero_words(1);
+    model.read_register(REG_INFO);
+    model.zero_words(2);
+    wait_quiet(3000);
+    end_nop_case();
+    check_consecutive(0, model.words_pushed - first_word - 1, "zero words between packets");
+    if (response_edges.size() != 3)
+      model.fail($sformatf("zero words between packets: %0d responses to three READ_REGs",
+                           response_edges.size()));
+    model.end_case();
+  endtask
+
+  // Buffers written in whole bursts of eight words, each ending in zero
+  // words, while a job runs: every word up to a tail of seven is taken one a
+  // cycle
+  task automatic check_nop_burst_tail();
+    job_config_t config_value;
+    int          first_word;
+    int          buffer_word;
+    int          words;
+
+    model.start_case("nop_burst_tail");
+    start_recording();
+    first_word            = model.words_pushed;
+    config_value          = model.default_config();
+    config_value.pairs    = 4;
+    config_value.tensor   = 12;
+    config_value.row_base = 1000;
+    config_value.col_base = 3000;
+    model.start_job(config_value, PROFILE_MODERATE);
+    model.end_burst(first_word);
+
+    buffer_word = model.words_pushed;
+    model.read_register(REG_STEPS);
+    model.read_register(REG_TENSOR);
+    model.write_register(REG_ROW_BASE, 32'h123);
+    model.read_register(REG_ROW_BASE);
+    model.end_burst(buffer_word);
+
+    buffer_word = model.words_pushed;
+    model.read_register(REG_INFO);
+    model.end_burst(buffer_word);
+
+    buffer_word = model.words_pushed;
+    model.write_register(REG_COL_BASE, 32'h456);
+    model.end_burst(buffer_word);
+    words = model.words_pushed - first_word;
+
+    buffer_word = model.words_pushed;
+    model.sync_command();
+    model.end_burst(buffer_word);
+    wait_quiet(3000);
+    end_nop_case();
+    check_consecutive(0, words - 1, "burst tails while a job runs");
+    model.end_case();
+  endtask
+
+  // A zero word transferred behind a waiting SYNC is held, and the word
+  // after it is taken at the edge that can first take SYNC_DONE
+  task automatic check_nop_held_behind_sync();
+    job_config_t config_value;
+    int          sync_done;
+
+    model.start_case("nop_held_behind_sync");
+    start_recording();
+    config_value          = model.default_config();
+    config_value.steps    = 2;
+    config_value.tensor   = 6;
+    config_value.row_base = 1100;
+    config_value.col_base = 3100;
+    model.start_job(config_value, PROFILE_MODERATE);
+    model.sync_command();
+    model.zero_words(1);
+    model.read_register(REG_INFO);
+    model.zero_words(2);
+    wait_quiet(3000);
+    end_nop_case();
+    check_consecutive(0, 13, "zero word behind a SYNC");
+    sync_done = response_index(RSP_SYNC_DONE);
+    if (sync_done < 0 || command_edges.size() != 17 || command_edges[14] != response_edges[sync_done])
+      model.fail($sformatf("word after a zero word held behind a waiting SYNC taken at edge %0d, SYNC_DONE at %0d",
+                           (command_edges.size() > 14) ? command_edges[14] : -1,
+                           (sync_done < 0) ? -1 : response_edges[sync_done]));
+    check_consecutive(14, 16, "zero words after a held zero word");
+    model.end_case();
+  endtask
+
+  // A zero word transferred behind a RUN that waits for the earlier job on
+  // its tensor is held. With the RUN carried out at edge c and the zero word
+  // at c + 1, the next word is taken at c + 2 and the job's first A beat at
+  // c + 3, the latency of a RUN that waits for nothing.
+  task automatic check_nop_held_behind_run();
+    job_config_t config_value;
+    int          second_pair;
+
+    model.start_case("nop_held_behind_run");
+    start_recording();
+    config_value          = model.default_config();
+    config_value.pairs    = 2;
+    config_value.tensor   = 7;
+    config_value.row_base = 1200;
+    config_value.col_base = 3200;
+    model.start_job(config_value, PROFILE_MODERATE);
+    config_value.row_base = 1240;
+    config_value.col_base = 3240;
+    second_pair           = model.pairs_pushed;
+    model.start_job(config_value, PROFILE_MODERATE);
+    model.zero_words(1);
+    model.read_register(REG_INFO);
+    model.zero_words(2);
+    wait_quiet(3000);
+    end_nop_case();
+    check_consecutive(0, 24, "zero word behind a waiting RUN");
+    if (command_edges.size() != 28 || !model.pair_start.exists(second_pair) ||
+        command_edges[25] != model.pair_start[second_pair] - 1)
+      model.fail($sformatf("word after a zero word held behind a waiting RUN taken at edge %0d, first A beat of its job at %0d",
+                           (command_edges.size() > 25) ? command_edges[25] : -1,
+                           model.pair_start.exists(second_pair) ? model.pair_start[second_pair] : -1));
+    check_consecutive(25, 27, "zero words after a held zero word");
+    model.end_case();
+  endtask
+
+  // NOPs with data are BAD_LENGTH, and their data words, which look like a
+  // READ_REG, a RUN, a SYNC and zero words, are dropped
+  task automatic check_nop_length_error();
+    logic [31:0] data [$];
+    int          last;
+
+    model.start_case("nop_length_error");
+    data = '{32'h0, 32'h0, 32'h0};
+    model.send_packet(OP_NOP, REG_STEPS, data);
+    last = model.command_queue.size() - 1;
+    model.command_queue[last - 2].data = {OP_READ_REG, 8'h03, 8'h00, 8'h66, 32'h0};
+    model.command_queue[last - 1].data = {OP_RUN, 8'h00, 8'h00, 8'h67, 32'h0};
+    model.command_queue[last].data     = 64'h0;
+    data = '{32'h0};
+    model.send_packet(OP_NOP, 8'h00, data);
+    model.command_queue[model.command_queue.size() - 1].data = {OP_SYNC, 8'h00, 8'h00, 8'h68, 32'h0};
+    data.delete();
+    for (int word = 0; word < 255; word++)
+      data.push_back(32'h0);
+    model.send_packet(OP_NOP, REG_INFO, data);
+    last = model.command_queue.size() - 1;
+    for (int word = 0; word < 255; word++)
+      model.command_queue[last - word].data = 64'h0;
+    model.read_register(REG_STEPS);
+    model.sync_command();
+    wait_quiet(3000);
+    end_nop_case();
+    model.end_case();
+  endtask
+
+  // With rsp_ready low from an empty queue, three bursts of a READ_REG and
+  // seven zero words: the three responses fit the queue, so all 24 words are
+  // taken one a cycle
+  task automatic check_nop_rsp_ready_low();
+    int first_word;
+
+    model.start_case("nop_rsp_ready_low");
+    start_recording();
+    rsp_hold_low = 1;
+    first_word   = model.words_pushed;
+    for (int burst = 0; burst < 3; burst++) begin
+      model.read_register(REG_TENSOR);
+      model.end_burst(first_word);
+    end
+    wait_cycles(60);
+    if (command_edges.size() != 24)
+      model.fail($sformatf("%0d of 24 burst words taken with rsp_ready low", command_edges.size()));
+    check_consecutive(0, 23, "burst tails with rsp_ready low");
+    rsp_hold_low = 0;
+    wait_quiet(3000);
+    end_nop_case();
+    model.end_case();
+  endtask
+
+  // Four READ_REGs fill the queue with rsp_ready low. Zero words behind them
+  // are taken until cmd_ready falls on the full queue, as READ_REGs would be.
+  // Once one response leaves, the rest are taken one a cycle, because they
+  // add no response.
+  task automatic check_nop_queue_full();
+    model.start_case("nop_queue_full");
+    start_recording();
+    rsp_hold_low = 1;
+    for (int index = 0; index < 4; index++)
+      model.read_register(index);
+    model.zero_words(12);
+    wait_cycles(40);
+    if (command_edges.size() != 6)
+      model.fail($sformatf("%0d words taken behind a full response queue, expected 6",
+                           command_edges.size()));
+    rsp_hold_low = 0;
+    wait_cycles(1);
+    rsp_hold_low = 1;
+    wait_cycles(40);
+    if (response_edges.size() != 1 || command_edges.size() != 16)
+      model.fail($sformatf("%0d responses sent and %0d of 16 words taken after one response left a full queue",
+                           response_edges.size(), command_edges.size()));
+    check_consecutive(6, 15, "zero words once the queue has room");
+    rsp_hold_low = 0;
+    wait_quiet(3000);
+    end_nop_case();
+    model.end_case();
+  endtask
+
+  // Zero words waiting at the port when a reset ends: the first is taken at
+  // edge r + READY_DELAY, and the rest one a cycle
+  task automatic check_nop_first_cycle_after_reset();
+    model.start_case("nop_first_cycle_after_reset");
+    pulse_reset(2);
+    start_recording();
+    model.zero_words(1);
+    model.nop_command(REG_INFO);
+    model.zero_words(2);
+    model.read_register(REG_INFO);
+    model.zero_words(1);
+    model.read_register(REG_HIST_STATE + 3);
+    model.zero_words(3);
+    wait_quiet(3000);
+    end_nop_case();
+    if (command_edges.size() != 10 || command_edges[0] != reset_edge_r + READY_DELAY)
+      model.fail($sformatf("first word after a reset, a zero word, taken at edge r+%0d",
+                           (command_edges.size() > 0) ? command_edges[0] - reset_edge_r : -1));
+    check_consecutive(0, 9, "zero words after a reset");
+    model.end_case();
+  endtask
+
+  // Burst tails while a job runs, and a reset at the header of a NOP with
+  // data, whose data words are then discarded: after the reset the first
+  // word is a header, and zero words, a job and SYNC follow
+  task automatic check_nop_around_reset();
+    job_config_t config_value;
+    logic [31:0] data [$];
+    int          first_word;
+    int          buffer_word;
+    int          resets_before;
+    int          reset_word_at;
+
+    model.start_case("nop_around_reset");
+    start_recording();
+    resets_before         = reset_count;
+    reset_word_delay      = 0;
+    reset_word_length     = 2;
+    first_word            = model.words_pushed;
+    config_value          = model.default_config();
+    config_value.pairs    = 4;
+    config_value.tensor   = 9;
+    config_value.row_base = 1300;
+    config_value.col_base = 3300;
+    model.start_job(config_value, PROFILE_MODERATE);
+    model.end_burst(first_word);
+    buffer_word = model.words_pushed;
+    model.read_register(REG_INFO);
+    model.end_burst(buffer_word);
+    model.read_register(REG_TENSOR);
+    model.zero_words(2);
+    reset_word    = model.words_pushed - first_word + 1;
+    reset_word_at = reset_word;
+    data = '{32'h0, 32'h0, 32'h0};
+    model.send_packet(OP_NOP, 8'h00, data);
+    model.zero_words(4);
+    wait_reset(resets_before);
+    $display("nop_around_reset: header of the NOP with data taken at edge %0d, reset from edge s %0d",
+             (command_edges.size() >= reset_word_at) ? command_edges[reset_word_at - 1] : -1, reset_edge_s);
+
+    first_word = model.words_pushed;
+    model.zero_words(3);
+    model.read_register(REG_HIST_STATE + 9);
+    config_value.pairs    = 1;
+    config_value.row_base = 1340;
+    config_value.col_base = 3340;
+    model.start_job(config_value, PROFILE_MODERATE);
+    model.sync_command();
+    model.end_burst(first_word);
+    wait_quiet(3000);
+    end_nop_case();
+    model.end_case();
   endtask
 
 
@@ -1892,10 +2260,13 @@
     model.verbose = $test$plusargs("verbose");
     model.stimulus_state = 32'h2545_F491 ^ (32'(seed) * 32'h0001_0DCD);
     driver_state   = 32'h9E37_79B9 ^ (32'(seed) * 32'h0002_6F2B);
+    fill_state     = 32'h3C6E_F372 ^ (32'(seed) * 32'h0003_1A5B);
     if (model.stimulus_state == 0)
       model.stimulus_state = 1;
     if (driver_state == 0)
       driver_state = 1;
+    if (fill_state == 0)
+      fill_state = 1;
 
     for (int address = 0; address < 256; address++) begin
       model.sram[address]       = 32'h0;
--- a/tb/gemm_tb_model_pkg.sv
+++ b/tb/gemm_tb_model_pkg.sv
@@ -12,6 +12,7 @@
   localparam int ERROR_PRINTS = 40;
 
   // Opcodes, response kinds and error codes
+  localparam logic [7:0] OP_NOP        = 8'h00;
   localparam logic [7:0] OP_WRITE_REG  = 8'h01;
   localparam logic [7:0] OP_READ_REG   = 8'h02;
   localparam logic [7:0] OP_WRITE_HIST = 8'h03;
@@ -168,6 +169,7 @@
     int            ordered_received  = 0;
     int            jobs_received     = 0;
     int            packets           = 0;
+    int            words_pushed      = 0;
     int            tag_counter       = 0;
     int            last_job          = -1;
 
@@ -201,6 +203,12 @@
     logic [7:0]    stimulus_a [];
     logic [7:0]    stimulus_b [];
 
+    // Named directed case under way, its error count at the start and its
+    // first error
+    string         case_name         = "";
+    int            case_errors       = 0;
+    string         case_first        = "";
+
     // ==========================================================================
     // Reporting
     // ==========================================================================
@@ -209,6 +217,27 @@
       errors++;
       if (errors <= ERROR_PRINTS)
         $display("ERROR cycle %0d: %s", cycle, message);
+      if (case_name != "" && case_first == "")
+        case_first = $sformatf("ERROR cycle %0d: %s", cycle, message);
+    endfunction
+
+    // A named case prints its verdict with its first error, so that a run
+    // that fails many cases still shows the line of each
+    function void start_case(input string name);
+      case_name   = name;
+      case_errors = errors;
+      case_first  = "";
+      $display("CASE %s start, cycle %0d", name, cycle);
+    endfunction
+
+    function void end_case();
+      if (case_name == "")
+        return;
+      if (errors == case_errors)
+        $display("CASE %s PASS", case_name);
+      else
+        $display("CASE %s FAIL, %0d errors, first %s", case_name, errors - case_errors, case_first);
+      case_name = "";
     endfunction
 
     // ==========================================================================
@@ -933,6 +962,10 @@
           else
             expect_ordered(response_word(RSP_SYNC_DONE, 8'h0, 8'h0, tag, 32'h0), 0, 0);
         end
+        OP_NOP: begin
+          if (length != 0)
+            expect_error(ERR_BAD_LENGTH, opcode, tag);
+        end
         default: expect_error(ERR_BAD_OPCODE, opcode, tag);
       endcase
 
@@ -946,6 +979,30 @@
         word.run_beats = 0;
         command_queue.push_back(word);
       end
+      words_pushed += 1 + length;
+    endfunction
+
+    // NOP word with the fields it ignores given, drawn from no generator
+    function void nop_word(input logic [7:0] index, input logic [7:0] tag, input logic [31:0] low);
+      command_word_t word;
+      word.data      = {OP_NOP, index, 8'h00, tag, low};
+      word.delay     = 0;
+      word.run_beats = 0;
+      command_queue.push_back(word);
+      packets++;
+      words_pushed++;
+    endfunction
+
+    // Zero words, each a NOP without data
+    function void zero_words(input int count);
+      repeat (count)
+        nop_word(8'h00, 8'h00, 32'h0);
+    endfunction
+
+    // Zero words up to the end of the burst of eight words, counted from the
+    // first word of the buffer
+    function void end_burst(input int first_word);
+      zero_words((8 - (words_pushed - first_word) % 8) % 8);
     endfunction
 
     // ==========================================================================
@@ -990,6 +1047,12 @@
       send_packet(OP_RUN, 0, data);
     endfunction
 
+    // A NOP with an index, a tag and random bits [31:0]
+    function void nop_command(input int index);
+      logic [31:0] data [$];
+      send_packet(OP_NOP, index, data);
+    endfunction
+
     function job_config_t default_config();
       job_config_t config_value;
       config_value.a_format   = 1'b0;
