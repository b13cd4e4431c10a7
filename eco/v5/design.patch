--- a/design.json
+++ b/design.json
@@ -84,9 +84,9 @@
   ],
   "platform": "ihp-sg13g2",
   "flow": {
-    "config": "flow/config_v3.mk",
+    "config": "flow/config_v5.mk",
     "sdc": [
-      "constraints/func_v3.sdc"
+      "constraints/func_v5.sdc"
     ]
   },
   "goal": {
