--- rtl/rds_part_regs.sv
+++ rtl/rds_part_regs.sv
@@ -29,6 +29,7 @@
   localparam logic [7:0] BOUNDARY_BASE = 8'h00;
   localparam logic [7:0] ACTIVE_BASE = 8'h03;
   localparam logic [7:0] OVERFLOW_BASE = 8'h10;
+  localparam logic [7:0] OVERFLOW_CLEAR_BASE = 8'h30;
   localparam logic [2:0][8:0] BOUNDARY_RESET = {9'h080, 9'h000, 9'h180};
 
   logic [2:0][8:0]           shadow;
@@ -46,6 +47,7 @@
   logic                active_enable;
   logic                active_clk;
   logic [COUNTERS-1:0] counter_write;
+  logic [COUNTERS-1:0] counter_clear;
   logic [COUNTERS-1:0] counter_enable;
   logic [COUNTERS-1:0] counter_clk;
 
@@ -62,8 +64,9 @@
       read_value = read_value | ({16{register == ACTIVE_BASE + 8'(b)}} & 16'(boundary[b]));
     end
     for (int c = 0; c < COUNTERS; c++) begin
-      known = known | (register == OVERFLOW_BASE + 8'(c));
+      known = known | (register == OVERFLOW_BASE + 8'(c)) | (register == OVERFLOW_CLEAR_BASE + 8'(c));
       read_value = read_value | ({16{register == OVERFLOW_BASE + 8'(c)}} & counter[c]);
+      read_value = read_value | ({16{register == OVERFLOW_CLEAR_BASE + 8'(c)}} & counter[c]);
     end
   end
 
@@ -128,10 +131,11 @@
     end
   end
 
-  // count lost objects, a write winning over an increment
+  // count lost objects, a write or a clearing read winning over an increment
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
-    assign counter_write[c] = claim_write && register == OVERFLOW_BASE + 8'(c);
-    assign counter_enable[c] = !rst_n || counter_write[c] || (overflow[c / REGIONS][c % REGIONS] && counter[c] != 16'hFFFF);
+    assign counter_write[c] = claim_write && (register == OVERFLOW_BASE + 8'(c) || register == OVERFLOW_CLEAR_BASE + 8'(c));
+    assign counter_clear[c] = claim && !chain_in_write && register == OVERFLOW_CLEAR_BASE + 8'(c);
+    assign counter_enable[c] = !rst_n || counter_write[c] || counter_clear[c] || (overflow[c / REGIONS][c % REGIONS] && counter[c] != 16'hFFFF);
 
     rds_clock_gate u_gate (
       .clk(clk),
@@ -144,7 +148,12 @@
       if (!rst_n) begin
         counter[c] <= '0;
       end else begin
-        counter[c] <= counter_write[c] ? chain_in_data : counter[c] + 16'd1;
+        if (counter_write[c])
+          counter[c] <= chain_in_data;
+        else if (counter_clear[c])
+          counter[c] <= '0;
+        else
+          counter[c] <= counter[c] + 16'd1;
       end
     end
   end
