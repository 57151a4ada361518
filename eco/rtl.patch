--- a/rtl/vcat_registers.sv
+++ b/rtl/vcat_registers.sv
@@ -54,7 +54,7 @@
   input  wire [3:0][31:0]        cfg_rdata
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h5156_0001;
+  localparam logic [31:0] DESIGN_ID = 32'h5156_0002;
   localparam logic [1:0] WIDTH_CODE = (DESKEW_WIDTH == 64) ? 2'd2 : 2'd1;
   localparam logic [63:0] CONFIG_MASK = 64'h0000_0000_3FFF_FF7F;
   localparam logic [6:0] PARTITION_MEMBER = 7'd127;
@@ -81,6 +81,7 @@
   wire is_status = (access_address == 10'd1);
   wire is_interrupt = (access_address == 10'd2) || (access_address == 10'd3);
   wire is_select = (access_address == 10'd4);
+  wire is_event = (access_address == 10'd6) || (access_address == 10'd7);
   wire is_member = (access_address[9:2] == 8'd2);
   wire is_partition = (access_address[9:2] == 8'd3);
   wire is_group_config = (access_address[9:6] == 4'd1);
@@ -145,6 +146,42 @@
   wire [31:0] status_read = {26'd0, WIDTH_CODE, 3'd0, ready};
   wire [31:0] select_read = {22'd0, select_partition, 1'b0, select_member};
 
+  // group events, set by each rise of a group's counts and cleared by
+  // writing 1; a set in the cycle of the clearing write wins
+  reg  [63:0] group_event;
+  wire        count_rise = alarm_write_grant && (alarm_write_mask[32] || alarm_write_mask[48]);
+  wire [63:0] event_set = count_rise ? (64'd1 << alarm_row) : 64'd0;
+  wire        event_write = (access_state == ACCESS_IDLE) && access_start && access_write && is_event;
+  wire [63:0] event_clear = !event_write ? 64'd0 : (access_address[0] ? {access_write_data, 32'd0} : {32'd0, access_write_data});
+  wire [31:0] event_read = access_address[0] ? group_event[63:32] : group_event[31:0];
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      group_event <= '0;
+    end else begin
+      group_event <= (group_event & ~event_clear) | event_set;
+    end
+  end
+
+  // a set that meets a clearing write leaves its bit set; the bench run that
+  // aims clears at write-backs names +event_meeting and fails without one
+  bit [63:0] event_met = '0;
+  int unsigned event_meetings = 0;
+
+  always @(posedge clk) begin
+    event_met <= rst_n ? (event_set & event_clear) : '0;
+    if (rst_n && (event_set & event_clear) != 64'd0)
+      event_meetings <= event_meetings + 1;
+    if (rst_n && event_met != 64'd0)
+      assert ((group_event & event_met) == event_met)
+        else $error("a group event set in the cycle of its clearing write was lost");
+  end
+
+  final begin
+    assert (!$test$plusargs("event_meeting") || event_meetings != 0)
+      else $error("no clearing write met a group event set");
+  end
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       access_state <= ACCESS_IDLE;
@@ -171,10 +208,10 @@
           if (access_start) begin
             access_read_data <= '0;
             access_error <= 1'b0;
-            if (is_id || is_status || is_interrupt || is_select) begin
+            if (is_id || is_status || is_interrupt || is_select || is_event) begin
               access_done <= 1'b1;
               if (!access_write) begin
-                access_read_data <= is_id ? DESIGN_ID : (is_status ? status_read : (is_select ? select_read : 32'd0));
+                access_read_data <= is_id ? DESIGN_ID : (is_status ? status_read : (is_select ? select_read : (is_event ? event_read : 32'd0)));
               end else if (is_select) begin
                 select_member <= access_write_data[6:0];
                 select_partition <= access_write_data[9:8];
