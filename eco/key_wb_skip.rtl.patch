ECO revision key_wb_skip, RTL: CONTROL bit 2 with its synchronizer, kc_key loaded with the checked key, and the write-back decision at ob.
Applied with patch -p1 to a copy of the sources by 'make eco-src' (eco/eco.mk).

--- a/rtl/iommu_regs.sv
+++ b/rtl/iommu_regs.sv
@@ -18,6 +18,7 @@
 
   output logic         translate_enable,
   output logic         key_check_enable,
+  output logic         key_wb_skip_enable,
   output logic [45:0]  key_base,
   output logic         cmd_valid,
   output logic [3:0]   cmd_opcode,
@@ -44,6 +45,7 @@
   // apb side state
   logic                    control_translate;
   logic                    control_key_check;
+  logic                    control_key_wb_skip;
   logic [ABSOLUTE_W-1:3]   key_base_staging;
   logic                    key_base_dirty;
   logic [CONTEXT_W-1:0]    ctx_data;
@@ -135,7 +137,7 @@
   assign select_fault_clear = apb_paddr == REG_FAULT_CLEAR;
 
   // write data merged with the byte strobes
-  logic [1:0]  merged_control;
+  logic [2:0]  merged_control;
   logic [31:3] merged_key_base_lo;
   logic [13:0] merged_key_base_hi;
   logic [31:0] merged_ctx_data0;
@@ -147,7 +149,7 @@
   logic [31:0] merged_cmd_addr_lo;
   logic [31:0] merged_cmd_addr_hi;
 
-  assign merged_control = ({control_key_check, control_translate} & ~strobe_mask[1:0]) | (apb_pwdata[1:0] & strobe_mask[1:0]);
+  assign merged_control = ({control_key_wb_skip, control_key_check, control_translate} & ~strobe_mask[2:0]) | (apb_pwdata[2:0] & strobe_mask[2:0]);
   assign merged_key_base_lo = (key_base_staging[31:3] & ~strobe_mask[31:3]) | (apb_pwdata[31:3] & strobe_mask[31:3]);
   assign merged_key_base_hi = (key_base_staging[45:32] & ~strobe_mask[13:0]) | (apb_pwdata[13:0] & strobe_mask[13:0]);
   assign merged_ctx_data0 = (ctx_data[31:0] & ~strobe_mask) | (apb_pwdata & strobe_mask);
@@ -173,7 +175,7 @@
   assign command_accept = command_write && !command_error;
 
   // read mux
-  assign read_value = ({32{select_control}} & {30'd0, control_key_check, control_translate})
+  assign read_value = ({32{select_control}} & {29'd0, control_key_wb_skip, control_key_check, control_translate})
                     | ({32{select_status}} & {28'd0, log_overflow, log_valid, command_busy, core_ready_sync})
                     | ({32{select_key_base_lo}} & {key_base_staging[31:3], 3'd0})
                     | ({32{select_key_base_hi}} & {18'd0, key_base_staging[45:32]})
@@ -208,12 +210,14 @@
     if (!apb_rst_n) begin
       control_translate <= 1'b0;
       control_key_check <= 1'b0;
+      control_key_wb_skip <= 1'b0;
       key_base_staging <= '0;
       command_address <= '0;
     end else begin
       if (write_access && select_control) begin
         control_translate <= merged_control[0];
         control_key_check <= merged_control[1];
+        control_key_wb_skip <= merged_control[2];
       end
       if (write_access && select_key_base_lo) begin
         key_base_staging[31:3] <= merged_key_base_lo;
@@ -395,6 +399,13 @@
     .data_out(key_check_enable)
   );
 
+  iommu_sync key_wb_skip_synchronizer (
+    .clk     (core_clk),
+    .rst_n   (core_rst_n),
+    .data_in (control_key_wb_skip),
+    .data_out(key_wb_skip_enable)
+  );
+
   // key base into the core
   logic [KEY_BASE_W-1:0] key_word;
 
--- a/rtl/iommu_key_cache.sv
+++ b/rtl/iommu_key_cache.sv
@@ -37,6 +37,7 @@
   input  logic [FAULT_W-1:0]   replay_fault,
 
   input  logic                 key_check_enable,
+  input  logic                 key_wb_skip_enable,
 
   // state seen by the hole maker
   output logic [3:0]           kwb_count,
@@ -54,7 +55,10 @@
   output logic [FRAME_W-1:0]   kc_frame,
   output logic                 kc_protection,
   output logic [FAULT_W-1:0]   kc_fault,
-  output logic [KEY_W-1:0]     kc_key
+  output logic [KEY_W-1:0]     kc_key,
+
+  // ob stage
+  output logic                 kc_write_back
 );
 
   // cache entry: valid 0, frame tag 26:1, key 33:27
@@ -578,10 +582,22 @@
     end
   end
 
+  // kc_key holds a notice's key, or the key that a request or replay was checked
+  // against, which the write-back decision at ob reads
   always_ff @(posedge clk) begin
     if (kr_notice) begin
       kc_key <= kr_key;
+    end else if (op_request_or_replay) begin
+      kc_key <= key;
     end
   end
 
+  // write-back decision at ob: with key_wb_skip set, a translated read whose key
+  // already holds reference, or a write whose key holds reference and change,
+  // queues no write-back
+  logic kc_bits_held;
+
+  assign kc_bits_held = kc_key[KEY_REFERENCE_BIT] & (~kc_request[REQ_WRITE_BIT] | kc_key[KEY_CHANGE_BIT]);
+  assign kc_write_back = kc_out & ~(key_wb_skip_enable & kc_bits_held);
+
 endmodule
--- a/rtl/lahore_iommu.sv
+++ b/rtl/lahore_iommu.sv
@@ -129,6 +129,7 @@
   // registers
   logic                   translate_enable;
   logic                   key_check_enable;
+  logic                   key_wb_skip_enable;
   logic [ABSOLUTE_W-1:0]  key_base;
   logic                   cmd_valid;
   logic [3:0]             cmd_opcode;
@@ -205,6 +206,7 @@
   logic                   kc_protection;
   logic [FAULT_W-1:0]     kc_fault;
   logic [KEY_W-1:0]       kc_key;
+  logic                   kc_write_back;
 
   // output buffers
   logic                   out_valid_reg;
@@ -288,6 +290,7 @@
     .apb_pslverr     (apb_pslverr),
     .translate_enable(translate_enable),
     .key_check_enable(key_check_enable),
+    .key_wb_skip_enable(key_wb_skip_enable),
     .key_base        (key_base),
     .cmd_valid       (cmd_valid),
     .cmd_opcode      (cmd_opcode),
@@ -503,6 +506,7 @@
     .replay_key       (replay_key),
     .replay_fault     (replay_fault),
     .key_check_enable (key_check_enable),
+    .key_wb_skip_enable(key_wb_skip_enable),
     .kwb_count        (kwb_count),
     .kr_request_valid (kr_request_valid),
     .kr_alloc         (kr_alloc),
@@ -516,7 +520,8 @@
     .kc_frame         (kc_frame),
     .kc_protection    (kc_protection),
     .kc_fault         (kc_fault),
-    .kc_key           (kc_key)
+    .kc_key           (kc_key),
+    .kc_write_back    (kc_write_back)
   );
 
   // key-change notices
@@ -613,7 +618,7 @@
     .inval_function     (inval_function),
     .inval_page         (inval_page),
     .inval_busy         (inval_busy),
-    .wb_valid           (kc_out),
+    .wb_valid           (kc_write_back),
     .wb_frame           (kc_frame),
     .wb_write           (kc_request[REQ_WRITE_BIT]),
     .wb_free_count      (wb_free_count),
