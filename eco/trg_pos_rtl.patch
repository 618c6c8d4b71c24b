--- a/rtl/trg_pkg.sv
+++ b/rtl/trg_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0] ST_MBIST_BUSY = 8'd4;
   localparam logic [7:0] ST_LUT_LOST   = 8'd5;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5452_4701;
+  localparam logic [31:0] ID_VALUE     = 32'h5452_4702;
   localparam logic [31:0] IDCODE_VALUE = 32'h17A6_0001;
 
 endpackage
--- a/rtl/trg_cfg.sv
+++ b/rtl/trg_cfg.sv
@@ -61,6 +61,7 @@
   localparam logic [1:0]  ADDR_ARM      = 2'd1;
   localparam logic [1:0]  ADDR_LUT_LOST = 2'd2;
   localparam logic [1:0]  ADDR_STATUS   = 2'd3;
+  localparam logic [14:0] POSITION_PAIR = 15'h0002;
   localparam logic [4:0]  TILE_BLOCK    = 5'h02;
   localparam logic [3:0]  LUT_BLOCK     = 4'h2;
   localparam logic [9:0]  TREE_BLOCK    = 10'h0C0;
@@ -136,6 +137,8 @@
   // ==========================================================================
 
   logic control_hit;
+  logic position_hit;
+  logic position_low_hit;
   logic arm_hit;
   logic lost_hit;
   logic tile_hit;
@@ -154,6 +157,8 @@
                      || address[7:2] == 6'b1101_10;
 
   assign control_hit = address[15:2] == '0;
+  assign position_hit     = address[15:1] == POSITION_PAIR;
+  assign position_low_hit = position_hit && !address[0];
   assign arm_hit     = control_hit && address[1:0] == ADDR_ARM;
   assign lost_hit    = control_hit && address[1:0] == ADDR_LUT_LOST;
   assign tile_hit    = address[15:11] == TILE_BLOCK;
@@ -164,6 +169,7 @@
   assign value_hit   = address[15:2] == VALUE_BLOCK;
 
   assign exists = control_hit
+               || position_hit
                || (tile_hit && tile_word_ok)
                || lut_hit
                || tree_hit
@@ -173,6 +179,7 @@
 
   assign read_only = (control_hit && address[1:0] == ADDR_ID)
                   || (control_hit && address[1:0] == ADDR_STATUS)
+                  || position_hit
                   || value_hit;
 
   // ==========================================================================
@@ -373,6 +380,41 @@
   end
 
   // ==========================================================================
+  // Trigger position
+  // ==========================================================================
+
+  // TRIGGERED follows trig_out by one edge, so the registered trig_out stops
+  // the count on the edge after the triggering word. Every term of the
+  // enable is a register output, which leaves the cycle to the increment.
+  logic [47:0] trig_pos;
+  logic [15:0] trig_pos_high;
+  logic        position_step;
+  logic        position_read;
+
+  assign position_step = valid && !triggered && !trig_out && trig_pos != '1;
+  assign position_read = engine == WAIT && wait_done && status_ok && position_low_hit;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      trig_pos <= '0;
+    end else if (carry_out && arming) begin
+      trig_pos <= '0;
+    end else if (position_step) begin
+      trig_pos <= trig_pos + 48'd1;
+    end
+  end
+
+  // Bits 47:32 are held at the read of the low word, so that the two reads
+  // return one value while the count runs
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      trig_pos_high <= '0;
+    end else if (position_read) begin
+      trig_pos_high <= trig_pos[47:32];
+    end
+  end
+
+  // ==========================================================================
   // Valid bit, edges 0 to 7
   // ==========================================================================
 
@@ -477,6 +519,7 @@
 
   logic [31:0] status_word;
   logic [31:0] control_word;
+  logic [31:0] position_word;
   logic [31:0] read_value;
   logic [31:0] read_data;
 
@@ -499,6 +542,8 @@
     endcase
   end
 
+  assign position_word = address[0] ? 32'(trig_pos_high) : trig_pos[31:0];
+
   always_comb begin
     if (tile_hit) begin
       read_value = tile_rdata[address[10:8]];
@@ -508,6 +553,8 @@
       read_value = tree_rdata;
     end else if (control_hit) begin
       read_value = control_word;
+    end else if (position_hit) begin
+      read_value = position_word;
     end else begin
       read_value = seq_rdata;
     end
