--- a/constraints/tdu/func.sdc
+++ b/constraints/tdu/func.sdc
@@ -1,7 +1,7 @@
 source /opt/signoff/sdc.tcl
 
 # CORE CLOCK
-set core_period 1066.7
+set core_period 1032.3
 create_clock -name core_clk -period $core_period [get_ports core_clk]
 set_clock_uncertainty -setup 32 [get_clocks core_clk]
 set_clock_uncertainty -hold 8 [get_clocks core_clk]
--- a/constraints/tdu_tile/func.sdc
+++ b/constraints/tdu_tile/func.sdc
@@ -1,7 +1,7 @@
 source /opt/signoff/sdc.tcl
 
 # CORE CLOCK
-set period 1066.7
+set period 1032.3
 create_clock -name core_clk -period $period [get_ports core_clk]
 set_clock_uncertainty -setup 32 [get_clocks core_clk]
 set_clock_uncertainty -hold 8 [get_clocks core_clk]
@@ -62,6 +62,12 @@
 # reset, scan and configuration
 port_budget {core_rst_n scan_en test_mode scan_in* tile_id* cfg_cov_en cfg_cov_base* stat_clear} {scan_out* stat_fetch_max* tile_busy}
 
+# The chains leave the die at its south edge with no top register between, so
+# a scan output's far side also holds the top's wire from a north tile to its
+# pad (192 ps) and the tile's late clock against the top's registers (35 ps),
+# as flat timing read them on ECO round E2.
+set_output_delay {*}$outside -max [expr {$far_side + 230}] [get_ports scan_out*]
+
 # segment input
 port_budget {seg_valid seg_first seg_last seg_data* seg_len* seg_cut} {seg_release}
 
--- a/designs/tdu.json
+++ b/designs/tdu.json
@@ -39,8 +39,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 1.0667,
-      "target_ns": 1.0667
+      "period_ns": 1.0323,
+      "target_ns": 1.0323
     },
     {
       "port": "cfg_clk",
@@ -104,7 +104,7 @@
   "flow": {
     "config": "flow/tdu/config.mk",
     "sdc": [
-      "constraints/tdu/func.sdc"
+      "build/eco/constraints/tdu/func.sdc"
     ]
   },
   "goal": {
--- a/designs/tdu_tile.json
+++ b/designs/tdu_tile.json
@@ -24,8 +24,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 1.0667,
-      "target_ns": 1.0667
+      "period_ns": 1.0323,
+      "target_ns": 1.0323
     }
   ],
   "reset": {
@@ -92,7 +92,7 @@
   "flow": {
     "config": "flow/tdu_tile/config.mk",
     "sdc": [
-      "constraints/tdu_tile/func.sdc"
+      "build/eco/constraints/tdu_tile/func.sdc"
     ]
   },
   "goal": {
