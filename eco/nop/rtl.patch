--- a/rtl/gemm_command.sv
+++ b/rtl/gemm_command.sv
@@ -47,6 +47,9 @@
 
   localparam int RESPONSE_DEPTH = 4;
 
+  // No-operation, the zero word that pads a command burst
+  localparam logic [7:0] OP_NOP = 8'h00;
+
   localparam logic [31:0] INFO_VALUE = {16'h4745, 8'(CONTEXTS), 8'(K)};
 
   function automatic logic [63:0] response_word(
@@ -130,6 +133,7 @@
   logic [7:0]  header_index;
   logic [7:0]  header_length;
   logic [7:0]  header_tag;
+  logic        header_nop;
   logic        header_known;
   logic        length_ok;
   logic [8:0]  write_end;
@@ -155,6 +159,7 @@
   assign header_index  = word[55:48];
   assign header_length = word[47:40];
   assign header_tag    = word[39:32];
+  assign header_nop    = header_opcode == OP_NOP;
 
   always_comb begin
     header_known = 1'b1;
@@ -178,8 +183,13 @@
   assign header_state   = header_index[7:4] == 4'h1;
   assign read_index_ok  = header_index <= REG_COL_STRIDE || header_state || header_index == REG_INFO;
 
+  // A NOP stays out of header_known, and its code is BAD_LENGTH whatever its
+  // length: a NOP without data never reads it, and the code then needs no
+  // length term.
   always_comb begin
-    if (!header_known)
+    if (header_nop)
+      header_error = ERR_BAD_LENGTH;
+    else if (!header_known)
       header_error = ERR_BAD_OPCODE;
     else if (!length_ok)
       header_error = ERR_BAD_LENGTH;
@@ -316,6 +326,8 @@
     if (word_valid && !packet_active) begin
       if (header_length != 8'd0) begin
         consume = 1'b1;
+      end else if (header_nop) begin
+        consume = 1'b1;
       end else if (header_fails) begin
         consume   = hold_free;
         hold_load = hold_free;
