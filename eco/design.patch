diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=bist_reset",
       "+test=tap_reset",
       "+test=slow_equalizer",
-      "+test=retire"
+      "+test=retire",
+      "+test=weight"
     ]
   },
   "spec": "doc/specification.rst",
