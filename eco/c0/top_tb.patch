diff -ruN a/tb/mysid_tg_tb.sv b/tb/mysid_tg_tb.sv
--- a/tb/mysid_tg_tb.sv	2026-12-23 04:17:04.365001942 +0000
+++ b/tb/mysid_tg_tb.sv	2026-12-23 04:17:04.368973585 +0000
@@ -1170,12 +1170,12 @@
       end
     endfunction
 
-    // Rates of section Bank rule: 0.762 for the sparse set with banks 1, 2
-    // and 3, 0.625 for four connections in one bank, and one a cycle for a
-    // set whose banks rotate through all four. The floors leave room for the
-    // window's rounding, and the one-bank floor is the target of section
-    // Revision C0, Rates.
-    localparam real SPARSE_RATE_TARGET = 0.75;
+    // Rates of sections Bank rule and Revision C0: one a cycle for the
+    // sparse set with banks 1, 2 and 3 and for a set whose banks rotate
+    // through all four, and 0.625 for four connections in one bank. The
+    // floors are the targets of section Revision C0, Rates, and 0.99 for the
+    // rotating set, which leaves room for the window's rounding.
+    localparam real SPARSE_RATE_TARGET = 0.99;
     localparam real ROTATING_RATE_TARGET = 0.99;
     localparam real ONE_BANK_RATE_TARGET = 0.60;
 
