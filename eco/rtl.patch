--- a/rtl/rmap_pages.sv
+++ b/rtl/rmap_pages.sv
@@ -24,6 +24,8 @@
   output logic [5:0]          staging_free,
   output logic [5:0]          read_ahead_free,
   output logic [19:0]         read_ahead_held,
+  input  logic                reserve_enable,
+  output logic                ra_reserve,
   output logic [3:0]          write_busy,
 
   // write payload from the parsers
@@ -139,6 +141,27 @@
       end
     end
 
+    // Read-ahead reserve: set while the rule is enabled and four or fewer
+    // read-ahead pages are free, so it changes with the count. It is formed
+    // from the registered count and the enable of the cycle before, which
+    // gives in every cycle the value of a flop loaded from the next count
+    // and the enable, without a path from the late allocation.
+    if (group == READ_AHEAD) begin : gen_reserve
+
+      logic reserve_armed;
+
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          reserve_armed <= 1'b0;
+        end else begin
+          reserve_armed <= reserve_enable;
+        end
+      end
+
+      assign ra_reserve = reserve_armed && (free_count[group] <= 6'(RESERVE_PAGES));
+
+    end
+
   end
 
   assign staging_free    = free_count[STAGING];
--- a/rtl/rmap_pkg.sv
+++ b/rtl/rmap_pkg.sv
@@ -20,6 +20,7 @@
   localparam int LINE_BITS        = 9;
   localparam int COMMAND_PAGES    = 5;
   localparam int PORT_READ_PAGES  = 16;
+  localparam int RESERVE_PAGES    = 4;
 
   // ---------------------------------------------------------------------------
   // Status codes
--- a/rtl/rmap_regs.sv
+++ b/rtl/rmap_regs.sv
@@ -21,6 +21,7 @@
   // configuration
   output logic [7:0]   cfg_logical_address,
   output logic [7:0]   cfg_key,
+  output logic         cfg_read_reserve,
   output logic [319:0] range_base,
   output logic [319:0] range_limit,
   output logic [7:0]   range_read_enable,
@@ -84,6 +85,7 @@
     if (!rst_n) begin
       cfg_logical_address <= 8'hFE;
       cfg_key             <= 8'h00;
+      cfg_read_reserve    <= 1'b1;
       irq_enable          <= '0;
       commit              <= 1'b0;
     end else begin
@@ -91,6 +93,7 @@
       if (write && low_page && (word[5:0] == WORD_CONFIG)) begin
         cfg_logical_address <= reg_wdata[7:0];
         cfg_key             <= reg_wdata[15:8];
+        cfg_read_reserve    <= reg_wdata[16];
       end
       if (write && low_page && (word[5:0] == WORD_IRQ_ENABLE)) begin
         irq_enable <= reg_wdata[IRQ_BITS-1:0];
@@ -245,7 +248,7 @@
   always_comb begin
     case (word[5:0])
       WORD_ID:          low_value = BLOCK_ID;
-      WORD_CONFIG:      low_value = {16'd0, cfg_key, cfg_logical_address};
+      WORD_CONFIG:      low_value = {15'd0, cfg_read_reserve, cfg_key, cfg_logical_address};
       WORD_STATUS:      low_value = {11'd0, staging_free, read_ahead_free, window_used,
                                      oldest_reply_port, oldest_reply_valid, commit_retired};
       WORD_IRQ_STATUS:  low_value = {26'd0, irq_status};
--- a/rtl/rmap_target.sv
+++ b/rtl/rmap_target.sv
@@ -148,6 +148,7 @@
   // configuration and events
   logic [7:0]    cfg_logical_address;
   logic [7:0]    cfg_key;
+  logic          cfg_read_reserve;
   logic [319:0]  range_base;
   logic [319:0]  range_limit;
   logic [7:0]    range_read_enable;
@@ -221,6 +222,7 @@
   logic [5:0]    staging_free;
   logic [5:0]    read_ahead_free;
   logic [19:0]   read_ahead_held;
+  logic          read_ahead_reserve;
   logic [3:0]    write_busy;
   logic          staged_valid;
   logic [IW-1:0] staged_entry;
@@ -457,6 +459,7 @@
     .staging_free        (staging_free),
     .read_ahead_free     (read_ahead_free),
     .read_ahead_held     (read_ahead_held),
+    .read_ahead_reserve  (read_ahead_reserve),
     .write_busy          (write_busy),
     .staged_valid        (staged_valid),
     .staged_entry        (staged_entry),
@@ -516,6 +519,8 @@
     .staging_free    (staging_free),
     .read_ahead_free (read_ahead_free),
     .read_ahead_held (read_ahead_held),
+    .reserve_enable  (cfg_read_reserve),
+    .ra_reserve      (read_ahead_reserve),
     .write_busy      (write_busy),
     .data_valid      (data_valid),
     .data_word       (data_word),
@@ -688,6 +693,7 @@
     .irq_pending         (irq_pending),
     .cfg_logical_address (cfg_logical_address),
     .cfg_key             (cfg_key),
+    .cfg_read_reserve    (cfg_read_reserve),
     .range_base          (range_base),
     .range_limit         (range_limit),
     .range_read_enable   (range_read_enable),
--- a/rtl/rmap_window.sv
+++ b/rtl/rmap_window.sv
@@ -47,6 +47,7 @@
   input  logic [5:0]              staging_free,
   input  logic [5:0]              read_ahead_free,
   input  logic [19:0]             read_ahead_held,
+  input  logic                    read_ahead_reserve,
   input  logic [3:0]              write_busy,
   input  logic                    staged_valid,
   input  logic [IW-1:0]           staged_entry,
@@ -239,13 +240,14 @@
   logic       pages_ok;
   logic       needs_entry;
   logic       claim_blocks;
+  logic       reserve_blocks;
   logic       accept;
   logic       take_entry;
 
   assign port_held   = read_ahead_held[5*a1_port +: 5];
   assign held_after  = {1'b0, port_held} + {3'd0, a1_pages};
   assign read_cap_ok = held_after <= 6'(PORT_READ_PAGES);
-  assign read_ok     = (read_ahead_free >= {3'd0, a1_pages}) && read_cap_ok && !claim_blocks;
+  assign read_ok     = (read_ahead_free >= {3'd0, a1_pages}) && read_cap_ok && !claim_blocks && !reserve_blocks;
   assign write_ok    = (staging_free >= {3'd0, a1_pages}) && !write_busy[a1_port];
   assign pages_ok    = a1_refused || (a1_write ? write_ok : read_ok);
   assign needs_entry = !a1_refused || a1_reply;
@@ -267,6 +269,11 @@
   assign read_short   = a1_valid && !commit && !a1_refused && !a1_write && a1_access &&
                         read_cap_ok && (read_ahead_free < {3'd0, a1_pages});
 
+  // Read-ahead reserve. While it is set, a read takes pages only if its port
+  // holds the oldest outstanding reply, as registered for STATUS.
+  assign reserve_blocks = read_ahead_reserve && (a1_pages != 3'd0) &&
+                          !(oldest_reply_valid && (oldest_reply_port == a1_port));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       claim_valid <= 1'b0;
