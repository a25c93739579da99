--- a/rtl/bank_arbiter.v
+++ b/rtl/bank_arbiter.v
@@ -1,4 +1,4 @@
-// Bank arbiter: the writer always wins its bank, and each other bank grants one engine by round robin.
+// Bank arbiter: the writer always wins its bank, and each other bank grants one engine by round robin, starved engines first.
 module bank_arbiter #(
   parameter NB = 16
 ) (
@@ -47,12 +47,23 @@
         end
   end
 
+  // STARVED ENGINES FIRST
+  reg [1:0] refusals [0:4];
+  reg [4:0] starved;
+  reg [4:0] eligible [0:NB-1];
+  always @* begin
+    for (e = 0; e < 5; e = e + 1)
+      starved[e] = &refusals[e];
+    for (b = 0; b < NB; b = b + 1)
+      eligible[b] = |(request[b] & starved) ? request[b] & starved : request[b];
+  end
+
   // PICK PER BANK
   reg [4:0] win [0:NB-1];
   always @* begin
     for (b = 0; b < NB; b = b + 1)
       for (e = 0; e < 5; e = e + 1)
-        win[b][e] = request[b][e] & ~|(request[b] & ahead[b][5*e +: 5]);
+        win[b][e] = eligible[b][e] & ~|(eligible[b] & ahead[b][5*e +: 5]);
   end
 
   // GRANT PER ENGINE
@@ -65,6 +76,19 @@
 
   assign grant = granted;
 
+  // REFUSAL COUNTS
+  // A refusal by the writer counts as well, so the count runs on the engine's own request.
+  always @(posedge clk) begin
+    for (e = 0; e < 5; e = e + 1) begin
+      if (rst)
+        refusals[e] <= 2'd0;
+      else if (req_valid[e] & ~granted[e])
+        refusals[e] <= refusals[e] + {1'b0, ~&refusals[e]};
+      else
+        refusals[e] <= 2'd0;
+    end
+  end
+
   // POINTERS AND GRANT TRACE
   always @(posedge clk) begin
     for (b = 0; b < NB; b = b + 1) begin
