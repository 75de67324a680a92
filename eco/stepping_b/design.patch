--- a/design.json
+++ b/design.json
@@ -66,7 +66,9 @@
       "+test=framing",
       "+test=settings",
       "+test=extremes",
-      "+test=apb"
+      "+test=apb",
+      "+test=clipped_reset_knee",
+      "+test=clipped_knee_limits"
     ]
   },
   "spec": "doc/specification.rst",
