--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=capture_errors",
       "+test=config",
       "+test=limits",
-      "+test=small_correlation"
+      "+test=small_correlation",
+      "+test=branch"
     ]
   },
   "spec": "doc/specification.rst",
