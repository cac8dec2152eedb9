diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -58,11 +58,15 @@
   logic [15:0] frame_errors;
   logic [15:0] dump_count;
   logic [15:0] block_id_low;
+  logic        dump_count_read;
+
+  // Revision 2 identity
+  localparam logic [31:0] ID_VALUE = 32'h4652_0101;
 
   // ID: the low half from tie cells
   for (genvar index = 0; index < 16; index++) begin : block_id
     identity_bit #(
-      .VALUE(BLOCK_ID[index])
+      .VALUE(ID_VALUE[index])
     ) u_bit (
       .value(block_id_low[index])
     );
@@ -75,6 +79,10 @@
   assign execute = command_ready && !(command_angle && (angle_hold || angle_hold_last));
   assign write = execute && command_write;
 
+  // DUMP_COUNT clears on a read that is answered. A read that a register-port reset has cut executes
+  // without an acknowledge, so it leaves the count for the host's next read.
+  assign dump_count_read = execute && command_respond && !command_write && (command_addr == REG_DUMP_COUNT);
+
   // Command
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -127,7 +135,7 @@
       read_value = {16'b0, angle_value};
     end else begin
       case (command_addr)
-        REG_ID: read_value = {BLOCK_ID[31:16], block_id_low};
+        REG_ID: read_value = {ID_VALUE[31:16], block_id_low};
         REG_CONTROL: read_value = {30'b0, estimate, enable};
         REG_STATUS: read_value = {16'b0, pulses, 5'b0, mbist_busy, dumping, idle};
         REG_INTEGRATION: read_value = {24'b0, integration_length};
@@ -188,7 +196,9 @@
         irq_status <= irq_status | {dump_done, framing_error};
       end
 
-      if (dump_done) begin
+      if (dump_count_read) begin
+        dump_count <= {15'b0, dump_done};
+      end else if (dump_done) begin
         dump_count <= dump_count + 16'd1;
       end
 
diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -59,10 +59,13 @@
   logic start;
   logic [31:0] idcode;
 
+  // Revision 2 identity
+  localparam logic [31:0] IDCODE_VALUE = 32'h2F4A_0001;
+
   // IDCODE: version and manufacturer bits from tie cells, part number and bit 0 fixed
   for (genvar index = 0; index < 4; index++) begin : idcode_version
     identity_bit #(
-      .VALUE(IDCODE[28 + index])
+      .VALUE(IDCODE_VALUE[28 + index])
     ) u_bit (
       .value(idcode[28 + index])
     );
@@ -70,14 +73,14 @@
 
   for (genvar index = 0; index < 11; index++) begin : idcode_manufacturer
     identity_bit #(
-      .VALUE(IDCODE[1 + index])
+      .VALUE(IDCODE_VALUE[1 + index])
     ) u_bit (
       .value(idcode[1 + index])
     );
   end
 
-  assign idcode[27:12] = IDCODE[27:12];
-  assign idcode[0] = IDCODE[0];
+  assign idcode[27:12] = IDCODE_VALUE[27:12];
+  assign idcode[0] = IDCODE_VALUE[0];
 
   // TAP state machine
   always_comb begin
