diff -ruN pristine/constraints/ifw_top.sdc eco1/constraints/ifw_top.sdc
--- pristine/constraints/ifw_top.sdc
+++ eco1/constraints/ifw_top.sdc
@@ -42,11 +42,6 @@
   set_case_analysis 1 [get_ports test_mode]
 }
 
-# partitions
-# Verdict record bit 5 (the flag) is 0 in the base revision, so each lane
-# drives it from a tie cell and its timing model has no arc to that pin.
-set_case_analysis 0 [get_pins {u_lane*/vrd_data[5]}]
-
 # Views are written without port drivers or loads.
 if {![info exists ::env(SDC_VIEWS)]} {
   set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
diff -ruN pristine/doc/interface.rst eco1/doc/interface.rst
--- pristine/doc/interface.rst
+++ eco1/doc/interface.rst
@@ -202,7 +202,8 @@
      - reason: 0 pass, 1 payload mismatch, 2 rate exceeded, 3 period
        violation, 4 no rule, 5 malformed
    * - ``[5]``
-     - flag, 0 in the base revision
+     - flag: the rule's safety class forwarded a head that exceeded the
+       rate (see Decision for one head)
    * - ``[6]``
      - safety class, the matched rule's safety bit (0 without a hit)
    * - ``[8:7]``
@@ -269,7 +270,8 @@
    * - ``[1]``
      - log every hit of this rule
    * - ``[0]``
-     - safety class
+     - safety class, for a safety-critical identifier whose heads are
+       forwarded when they exceed the rate
 
 The table is accessed as rule pairs of 128 bits: table 0 holds ways 0
 (bits 63:0) and 1 (bits 127:64) of each set, table 1 holds ways 2 and 3.
@@ -368,18 +370,34 @@
    The verdict is, in this order of precedence: payload mismatch (the
    rule's mismatch verdict, reason 1), rate exceeded (reason 2) when not
    ``rate_ok``, period violation (reason 3) when ``period_bad``, and
-   otherwise pass (reason 0). The entry is then written as
+   otherwise pass (reason 0). The verdict for rate exceeded is the rule's
+   own, except when the rule's safety class bit is set. Such a head is
+   forwarded (verdict 0, reason 2) whatever the rule's rate-exceeded
+   verdict and the period outcome, and flag bit ``[5]`` of its verdict
+   record is set. The flag is 0 for every other head. The entry is then
+   written as
 
    .. code-block:: text
 
       tokens = t - len * 256   if the payload matched and rate_ok
+               0               if the payload matched, not rate_ok and safety = 1
                t               otherwise
       last   = elapsed > 0 ? ts : last    # the later of the two stamps
       seen   = 1
 
    So tokens are deducted only for a head that passes both the payload
    compare and the rate check, whatever its period outcome, and the last
-   arrival never moves back.
+   arrival never moves back. A forwarded safety-class head is deducted
+   too, with the result clamped at zero, since its ``t`` is below
+   ``len * 256``. Its counter update and event carry the forward verdict
+   and reason 2, as for any other head.
+
+   For example, take an entry with ``t`` = 10,240 (40 bytes) and a 64-byte
+   head whose payload matches. A rule without the safety bit gives its
+   rate-exceeded verdict with reason 2 and leaves the entry at 10,240
+   tokens. A rule with it gives verdict forward, reason 2 and flag 1, and
+   leaves 0 tokens, so the next head on that entry starts from its refill
+   alone.
 
 Refresh pass
 ~~~~~~~~~~~~
diff -ruN pristine/rtl/flt/flt_lane.sv eco1/rtl/flt/flt_lane.sv
--- pristine/rtl/flt/flt_lane.sv
+++ eco1/rtl/flt/flt_lane.sv
@@ -559,6 +559,7 @@
     .change(s3_change),
     .stale(s4_stale),
     .payload_match(payload_match),
+    .safety(s4_safety),
     .tokens_next(tokens_next),
     .rate_ok(rate_ok)
   );
@@ -762,4 +763,7 @@
   // the top holds the lane's grants while a table command is in progress
   no_head_during_table: assert property (@(posedge core_clk) disable iff (!reset_q || !assert_armed) !(table_busy && in_valid));
 
+  // a head forwarded by its safety class leaves its bucket entry empty
+  safety_forward_empties: assert property (@(posedge core_clk) disable iff (!reset_q || !assert_armed) !(head_out && record[5]) || (s5_write && s5_entry[27:0] == 28'd0));
+
 endmodule
diff -ruN pristine/rtl/flt/flt_token_update.sv eco1/rtl/flt/flt_token_update.sv
--- pristine/rtl/flt/flt_token_update.sv
+++ eco1/rtl/flt/flt_token_update.sv
@@ -2,7 +2,8 @@
 // from its S5 register when it names the same entry, so select, refill add,
 // clamp to the limit and deduct all close in this one cycle. The sum, its
 // margin to the limit and the remainder after the deduct are formed side by
-// side to keep the loop at one adder.
+// side to keep the loop at one adder. A safety-class head that passes the
+// compare but not the rate check deducts down to zero.
 module flt_token_update (
   input  logic near_match,
   input  logic [27:0] near_tokens,
@@ -16,6 +17,7 @@
   input  logic change,
   input  logic stale,
   input  logic payload_match,
+  input  logic safety,
   output logic [27:0] tokens_next,
   output logic rate_ok
 );
@@ -30,6 +32,9 @@
   logic over;
   logic full_deduct;
   logic sum_deduct;
+  logic clamp;
+  logic [27:0] kept_limit;
+  logic [27:0] kept_sum;
   logic unused_bits;
 
   // refill saturates at 2^28 - 1, which is above any limit
@@ -53,15 +58,22 @@
   assign full_deduct = payload_match && limit_ok;
   assign sum_deduct = payload_match && !remainder[29];
 
+  // What a head keeps without a deduct. A safety-class head that matched is
+  // short whenever it gets here, so it keeps zero. Choosing the zero ahead
+  // of the deduct select leaves the sum's sign at the last mux of the loop.
+  assign clamp = payload_match && safety;
+  assign kept_limit = clamp ? '0 : limit;
+  assign kept_sum = clamp ? '0 : sum;
+
   always_comb begin
     if (stale) begin
       tokens_next = limit;
     end else if (!change) begin
       tokens_next = tokens;
     end else if (over) begin
-      tokens_next = full_deduct ? limit_less_length : limit;
+      tokens_next = full_deduct ? limit_less_length : kept_limit;
     end else begin
-      tokens_next = sum_deduct ? remainder[27:0] : sum;
+      tokens_next = sum_deduct ? remainder[27:0] : kept_sum;
     end
   end
 
diff -ruN pristine/rtl/flt/flt_verdict.sv eco1/rtl/flt/flt_verdict.sv
--- pristine/rtl/flt/flt_verdict.sv
+++ eco1/rtl/flt/flt_verdict.sv
@@ -30,6 +30,7 @@
   logic [1:0] verdict;
   logic [2:0] reason;
   logic [9:0] rule;
+  logic safety_forward;
 
   // precedence: malformed, no rule, mismatch, rate, period, pass
   always_comb begin
@@ -43,7 +44,7 @@
       verdict = actions[5:4];
       reason = REASON_MISMATCH;
     end else if (enable && !rate_ok) begin
-      verdict = actions[3:2];
+      verdict = safety ? VERDICT_FORWARD : actions[3:2];
       reason = REASON_RATE;
     end else if (enable && period_bad) begin
       verdict = actions[1:0];
@@ -56,8 +57,10 @@
 
   assign rule = hit ? {set, way} : 10'd0;
 
-  // verdict record, flag bit clear
-  assign record = {hit, rule, lane, seq, port, hit && safety, 1'b0, reason, verdict};
+  // A safety-class rule forwards a head that exceeds the rate, and flags
+  // it in the record.
+  assign safety_forward = safety && reason == REASON_RATE;
+  assign record = {hit, rule, lane, seq, port, hit && safety, safety_forward, reason, verdict};
 
   // stats counter
   always_comb begin
