--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=settings",
       "+test=extremes",
       "+test=apb",
-      "+test=pauses_and_reset_edges"
+      "+test=pauses_and_reset_edges",
+      "+test=clipped_knees"
     ]
   },
   "spec": "doc/specification.rst",
