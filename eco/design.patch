--- a/design.json
+++ b/design.json
@@ -1,26 +1,27 @@
 {
   "top": "argus_sf",
   "files": [
-    "rtl/sf_pkg.sv",
-    "rtl/sf_clock_gate.sv",
-    "rtl/sf_sync.sv",
-    "rtl/sf_reset_sync.sv",
-    "rtl/sf_sram_64x256.sv",
-    "rtl/sf_slice_queue.sv",
-    "rtl/sf_hash.sv",
-    "rtl/sf_slice_ctrl.sv",
-    "rtl/sf_merge.sv",
-    "rtl/sf_probe.sv",
-    "rtl/sf_slice.sv",
-    "rtl/sf_link_stage.sv",
-    "rtl/sf_req_queue.sv",
-    "rtl/sf_req_xbar.sv",
-    "rtl/sf_rsp_buffer.sv",
-    "rtl/sf_rsp_xbar.sv",
-    "rtl/sf_rsp_queue.sv",
-    "rtl/sf_counters.sv",
-    "rtl/sf_regs.sv",
-    "rtl/argus_sf.sv"
+    "build/argus_sf_eco1/src/rtl/sf_pkg.sv",
+    "build/argus_sf_eco1/src/rtl/sf_clock_gate.sv",
+    "build/argus_sf_eco1/src/rtl/sf_sync.sv",
+    "build/argus_sf_eco1/src/rtl/sf_reset_sync.sv",
+    "build/argus_sf_eco1/src/rtl/sf_sram_64x256.sv",
+    "build/argus_sf_eco1/src/rtl/sf_slice_queue.sv",
+    "build/argus_sf_eco1/src/rtl/sf_hash.sv",
+    "build/argus_sf_eco1/src/rtl/sf_slice_ctrl.sv",
+    "build/argus_sf_eco1/src/rtl/sf_merge.sv",
+    "build/argus_sf_eco1/src/rtl/sf_probe.sv",
+    "build/argus_sf_eco1/src/rtl/sf_slice.sv",
+    "build/argus_sf_eco1/src/rtl/sf_link_stage.sv",
+    "build/argus_sf_eco1/src/rtl/sf_req_queue.sv",
+    "build/argus_sf_eco1/src/rtl/sf_req_xbar.sv",
+    "build/argus_sf_eco1/src/rtl/sf_rsp_buffer.sv",
+    "build/argus_sf_eco1/src/rtl/sf_rsp_xbar.sv",
+    "build/argus_sf_eco1/src/rtl/sf_rsp_queue.sv",
+    "build/argus_sf_eco1/src/rtl/sf_counters.sv",
+    "build/argus_sf_eco1/src/rtl/sf_enable_core.sv",
+    "build/argus_sf_eco1/src/rtl/sf_regs.sv",
+    "build/argus_sf_eco1/src/rtl/argus_sf.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,8 +51,8 @@
   "bench": {
     "top": "argus_sf_tb",
     "files": [
-      "tb/sf_ref_model.sv",
-      "tb/argus_sf_tb.sv"
+      "build/argus_sf_eco1/src/tb/sf_ref_model.sv",
+      "build/argus_sf_eco1/src/tb/argus_sf_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -73,7 +74,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "tb/sf_ref_model.sv",
+  "model": "build/argus_sf_eco1/src/tb/sf_ref_model.sv",
   "macros": [
     "sf_slice",
     "fakeram7_64x256"
