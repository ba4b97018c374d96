--- a/tb/bluefish_rsd_tb.sv
+++ b/tb/bluefish_rsd_tb.sv
@@ -245,8 +245,8 @@
       return;
     end
     workload = (test_name == "workload");
-    stimulus_path = $sformatf("tests/cases/%s.in.hex", test_name);
-    expected_path = $sformatf("tests/cases/%s.out.hex", test_name);
+    stimulus_path = $sformatf("build/bluefish_rsd_eco1/src/tests/cases/%s.in.hex", test_name);
+    expected_path = $sformatf("build/bluefish_rsd_eco1/src/tests/cases/%s.out.hex", test_name);
 
     // Check that both files exist
     handle = $fopen(stimulus_path, "r");
