--- /dev/null
+++ b/tb/runs_eco.txt
@@ -0,0 +1,3 @@
++test=seed_grown
++test=seed_negative
++test=seed_edge
