--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=reset_core",
       "+test=reset_both",
       "+test=slots",
-      "+test=config"
+      "+test=config",
+      "+test=guard"
     ]
   },
   "spec": "doc/spec.rst",
