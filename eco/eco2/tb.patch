--- a/tb/sca_tb.sv
+++ b/tb/sca_tb.sv
@@ -71,6 +71,7 @@
 
   // Run settings
   string test_name = "";
+  string cases_root = "tests/cases";
   string case_dir = "";
   int unsigned seed = 1;
   int unsigned pix_gap = 0;
@@ -248,6 +249,7 @@
     void'($value$plusargs("pix_gap=%d", pix_gap));
     void'($value$plusargs("dec_stall=%d", dec_stall));
     void'($value$plusargs("period_ns=%f", core_period));
+    void'($value$plusargs("cases=%s", cases_root));
     latency_limited = $value$plusargs("latency_limit=%d", latency_limit);
     if (core_period <= 0.0) begin
       fail("+period_ns must be positive");
@@ -259,8 +261,8 @@
       fail("+latency_limit cannot be checked with +dec_stall, because a run with dec_ready stalls does not time latency");
     end
     void'($urandom(seed));
-    $display("run: test %s, seed %0d, pix_gap %0d%%, dec_stall %0d%%, core_clk %0d ps, enc_clk %0d ps",
-             test_name, seed, pix_gap, dec_stall, $rtoi(core_period * 1000.0), $rtoi(ENC_PERIOD * 1000.0));
+    $display("run: test %s from %s, seed %0d, pix_gap %0d%%, dec_stall %0d%%, core_clk %0d ps, enc_clk %0d ps",
+             test_name, cases_root, seed, pix_gap, dec_stall, $rtoi(core_period * 1000.0), $rtoi(ENC_PERIOD * 1000.0));
     if (latency_limited) begin
       $display("run: latency limit %0d core cycles for every timed CTU", latency_limit);
     end
@@ -275,7 +277,7 @@
       min_enc_reset_cycles = 8;
     end
 
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {cases_root, "/", test_name};
     load_stimulus();
     load_expected();
     watchdog_cycles += 50000 + 40 * longint'(stimulus_count);
