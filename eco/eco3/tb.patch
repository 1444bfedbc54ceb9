--- a/design.json
+++ b/design.json
@@ -29,7 +29,7 @@
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": false},
   "more_resets": [
-    {"port": "hresetn", "active": "low", "sync": false}
+    {"port": "hresetn", "active": "low", "sync": true}
   ],
   "bench": {
     "top": "rex_engine_tb",
