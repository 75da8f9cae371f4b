diff --git a/design.json b/design.json
index 1d08a96..8518b12 100644
--- a/design.json
+++ b/design.json
@@ -61,7 +61,9 @@
       "+test=dac_reset",
       "+test=apb_reset",
       "+test=apb_errors",
-      "+test=saturation"
+      "+test=saturation",
+      "+test=workload_weights",
+      "+test=weights"
     ],
     "timescale": "1ns/1ps"
   },
