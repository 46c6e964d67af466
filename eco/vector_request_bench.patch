diff -ruN a/designs/hdr_top.json b/designs/hdr_top.json
--- a/designs/hdr_top.json
+++ b/designs/hdr_top.json
@@ -63,7 +63,7 @@
     "plusargs": [
       "+case=top_workload +latency=100",
       "+case=top_first +causes=responses",
-      "+case=top_multi +causes=vectors +vector_lane=1",
+      "+case=top_multi +causes=vectors +vector_lane=1 +vector_latency=26",
       "+case=top_edges +causes=vectors +vector_lane=3",
       "+case=top_multi +backpressure=40 +seed=5 +error=1 +wstall=100",
       "+case=top_edges +backpressure=70 +latency=7 +seed=2",
@@ -72,7 +72,7 @@
       "+case=top_first +reset=start",
       "+case=top_workload +backpressure=25 +latency=300 +seed=4 +causes=lanes",
       "+case=top_first +latency=1 +backpressure=50 +seed=6 +causes=meet",
-      "+case=top_bright +wstall=100 +pace_lane=1 +pace_read=25"
+      "+case=top_bright +wstall=100 +pace_lane=1 +pace_read=25 +vector_latency=26"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/tb/run_top_bench.sh b/tb/run_top_bench.sh
--- a/tb/run_top_bench.sh
+++ b/tb/run_top_bench.sh
@@ -10,7 +10,7 @@
 # Runs, one plusargs entry a line, unless TOP_BENCH_RUNS gives others
 default_runs='+case=top_workload +latency=100
 +case=top_first
-+case=top_multi
++case=top_multi +vector_latency=26
 +case=top_edges
 +case=top_multi +backpressure=40 +seed=5 +error=1 +wstall=100
 +case=top_edges +backpressure=70 +latency=7 +seed=2
@@ -19,7 +19,7 @@
 +case=top_first +reset=start
 +case=top_workload +backpressure=25 +latency=300 +seed=4
 +case=top_first +latency=1 +backpressure=50 +seed=6
-+case=top_bright +wstall=100 +pace_lane=1 +pace_read=25'
++case=top_bright +wstall=100 +pace_lane=1 +pace_read=25 +vector_latency=26'
 runs=${TOP_BENCH_RUNS:-$default_runs}
 
 # Build the bench
