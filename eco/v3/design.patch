--- a/design.json
+++ b/design.json
@@ -25,8 +25,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 7.52,
-      "target_ns": 7.52
+      "period_ns": 5.55,
+      "target_ns": 5.55
     },
     {
       "port": "ring_clk",
@@ -84,9 +84,9 @@
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/config_v3.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/func_v3.sdc"
     ]
   },
   "goal": {
