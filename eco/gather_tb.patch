--- a/tb/gather_tb.sv
+++ b/tb/gather_tb.sv
@@ -15,6 +15,7 @@
 
   // SETTINGS
   string test;
+  string folder;
   real period_ns;
   realtime half_period;
   bit settings_ready = 1'b0;
@@ -22,12 +23,14 @@
   logic clk = 1'b0;
 
   function automatic string case_file(string name);
-    return {"tests/cases/", test, "/", name};
+    return {"tests/cases/", folder, test, "/", name};
   endfunction
 
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "workload";
+    if ($value$plusargs("folder=%s", folder))
+      folder = {folder, "/"};
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.01725;
     half_period = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
@@ -363,6 +366,18 @@
     end
   end
 
+  // REFUSAL RUNS
+  int refusal_run [5] = '{default: 0};
+  int longest_refusal_run = 0;
+
+  always @(posedge clk)
+    if (started && cycle >= 0)
+      for (int e = 0; e < 5; e++) begin
+        refusal_run[e] = req_valid[e] === 1'b1 && grant[e] !== 1'b1 ? refusal_run[e] + 1 : 0;
+        if (refusal_run[e] > longest_refusal_run)
+          longest_refusal_run = refusal_run[e];
+      end
+
   // LANES
   wire [4:0] lane_consumed;
   int lane_errors [5] = '{default: 0};
@@ -423,6 +438,7 @@
       $display("engine grants: %0d from cycle %0d to %0d", engine_grants, first_grant, last_grant);
       $display("FIGURE gather_re_per_cycle %.3f", engine_grants * 1.0 / (last_grant - first_grant + 1));
     end
+    $display("FIGURE longest_refusal_run %0d", longest_refusal_run);
     if (errors == 0)
       $display("BENCH PASS");
     else
