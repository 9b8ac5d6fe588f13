diff -ruN eco1/doc/interface.rst eco2/doc/interface.rst
--- eco1/doc/interface.rst
+++ eco2/doc/interface.rst
@@ -470,7 +470,8 @@
 lanes interleave in a free order. Each lane has room for 4 waiting events
 and the log takes one event per cycle. An event that finds its lane's
 waiting room full, or the log full (256 entries), is dropped; traffic is
-never stalled by the log.
+never stalled by the log. A drop sets the log overflow bit
+``STA_STATUS[2]``.
 
 Registers
 ---------
@@ -677,15 +678,16 @@
    * - 0x0100
      - ``STA_STATUS``
      - core
-     - RO
+     - RO, W1C
      - 0
-     - ``[0]`` log not empty, ``[1]`` log above threshold
+     - ``[0]`` log not empty, ``[1]`` log above threshold (both read only),
+       ``[2]`` log overflow (write 1 to clear)
    * - 0x0104
      - ``STA_IRQ_EN``
      - core
      - RW
      - 0
-     - ``[1:0]`` enables for the ``STA_STATUS`` bits
+     - ``[2:0]`` enables for the ``STA_STATUS`` bits
    * - 0x0108
      - ``STA_LOG_THRESHOLD``
      - core
@@ -704,6 +706,13 @@
 synchronizer, so it follows a change by a few ``hclk`` cycles. It is a
 level in the ``hclk`` domain.
 
+``STA_STATUS[2]`` is set in the core cycle after the event log drops an
+event (see Counters and event log) and stays set until software writes
+``STA_STATUS`` with bit 2 at 1 or the core domain is reset. Writing 0 to
+bit 2, or anything to bits 1 and 0, changes nothing. A typical handler
+reads ``STA_STATUS``, drains the log through table 6 and then writes
+0x4 to ``STA_STATUS``.
+
 Table access
 ~~~~~~~~~~~~
 
@@ -796,7 +805,12 @@
    * - the refresh visit against a head on the same bucket entry
      - ordered like two heads: the later one sees the earlier one's result.
    * - an event against a full lane event room or a full log
-     - the event is dropped and nothing else changes.
+     - the event is dropped and ``STA_STATUS[2]`` is set; nothing else
+       changes.
+   * - a dropped event against a write of 1 to ``STA_STATUS[2]`` in the
+       same core cycle
+     - the bit stays set. A clearing write never hides a drop that it
+       meets.
    * - a log read against new events
      - the read removes the oldest entry; events logged meanwhile are
        kept or dropped by the rule above.
diff -ruN eco1/rtl/sta/sta_event_fifo.sv eco2/rtl/sta/sta_event_fifo.sv
--- eco1/rtl/sta/sta_event_fifo.sv
+++ eco2/rtl/sta/sta_event_fifo.sv
@@ -7,7 +7,8 @@
   input  logic [61:0] push_data,
   input  logic pop,
   output logic head_valid,
-  output logic [61:0] head_data
+  output logic [61:0] head_data,
+  output logic dropped
 );
 
   // The assertions start once the reset has been low at four edges in a
@@ -38,6 +39,7 @@
   logic [DEPTH-1:0][61:0] entry_data;
 
   assign write = push && count != 3'(DEPTH);
+  assign dropped = push && count == 3'(DEPTH);
 
   // storage
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
diff -ruN eco1/rtl/sta/sta_event_log.sv eco2/rtl/sta/sta_event_log.sv
--- eco1/rtl/sta/sta_event_log.sv
+++ eco2/rtl/sta/sta_event_log.sv
@@ -12,7 +12,8 @@
   input  logic read,
   output logic [8:0] count,
   output logic read_valid,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+  output logic dropped
 );
 
   // The assertions start once the reset has been low at four edges in a
@@ -41,6 +42,7 @@
   logic [LANES-1:0] head_valid;
   logic [LANES-1:0][61:0] head_data;
   logic [LANES-1:0] pop;
+  logic [LANES-1:0] lane_dropped;
 
   for (genvar k = 0; k < LANES; k++) begin : g_lane
     sta_event_fifo u_fifo (
@@ -51,7 +53,8 @@
       .push_data(event_data[k]),
       .pop(pop[k]),
       .head_valid(head_valid[k]),
-      .head_data(head_data[k])
+      .head_data(head_data[k]),
+      .dropped(lane_dropped[k])
     );
   end
 
@@ -88,6 +91,9 @@
   assign load = take && !full;
   assign pop = {LANES{take}} & chosen;
 
+  // an event lost at a lane queue or at a full log
+  assign dropped = lane_dropped != '0 || (take && full);
+
   logic [61:0] chosen_data;
 
   always_comb begin
diff -ruN eco1/rtl/sta/sta_stats.sv eco2/rtl/sta/sta_stats.sv
--- eco1/rtl/sta/sta_stats.sv
+++ eco2/rtl/sta/sta_stats.sv
@@ -156,6 +156,7 @@
   logic [8:0] log_count;
   logic log_read_valid;
   logic [63:0] log_read_data;
+  logic log_dropped;
 
   sta_event_log u_log (
     .clk(core_clk),
@@ -166,7 +167,8 @@
     .read(log_read),
     .count(log_count),
     .read_valid(log_read_valid),
-    .read_data(log_read_data)
+    .read_data(log_read_data),
+    .dropped(log_dropped)
   );
 
   // table path and registers
@@ -188,6 +190,7 @@
     .log_count(log_count),
     .log_read_valid(log_read_valid),
     .log_read_data(log_read_data),
+    .log_dropped(log_dropped),
     .rdb_valid(rdb_valid),
     .rdb_data(rdb_data),
     .irq(irq)
diff -ruN eco1/rtl/sta/sta_table_path.sv eco2/rtl/sta/sta_table_path.sv
--- eco1/rtl/sta/sta_table_path.sv
+++ eco2/rtl/sta/sta_table_path.sv
@@ -23,6 +23,7 @@
   input  logic [8:0] log_count,
   input  logic log_read_valid,
   input  logic [63:0] log_read_data,
+  input  logic log_dropped,
   output logic rdb_valid,
   output logic [31:0] rdb_data,
   output logic irq
@@ -87,31 +88,39 @@
 
   // registers
   logic [1:0] status;
-  logic [1:0] irq_enable;
+  logic overflow;
+  logic overflow_clear;
+  logic [2:0] irq_enable;
   logic [8:0] threshold;
   logic [31:0] register_value;
 
+  // Overflow is sticky and cleared by writing 1 to its bit. A drop in the
+  // cycle of the clearing write keeps it set, so no drop goes unseen.
+  assign overflow_clear = register_access && write && index[1:0] == 2'd0 && word[2];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq_enable <= '0;
       threshold <= '0;
       status <= '0;
+      overflow <= 1'b0;
       irq <= 1'b0;
     end else begin
       if (register_access && write && index[1:0] == 2'd1) begin
-        irq_enable <= word[1:0];
+        irq_enable <= word[2:0];
       end
       if (register_access && write && index[1:0] == 2'd2) begin
         threshold <= word[8:0];
       end
       status <= {log_count > 9'(threshold), log_count != 9'd0};
-      irq <= (status & irq_enable) != 2'd0;
+      overflow <= log_dropped || (overflow && !overflow_clear);
+      irq <= ({overflow, status} & irq_enable) != 3'd0;
     end
   end
 
   always_comb begin
     case (index[1:0])
-      2'd0: register_value = 32'(status);
+      2'd0: register_value = 32'({overflow, status});
       2'd1: register_value = 32'(irq_enable);
       2'd2: register_value = 32'(threshold);
       default: register_value = 32'(log_count);
