diff --git a/model/rwe_model.py b/model/rwe_model.py
--- a/model/rwe_model.py
+++ b/model/rwe_model.py
@@ -30,7 +30,7 @@
 CROP_COUNT = 0x33
 FIT_COUNT = 0x34
 ID = 0x3F
-ID_VALUE = 0x52574503                 # low byte is the layout revision
+ID_VALUE = 0x52574504                 # low byte is the layout revision
 
 STATUS_DONE = 1
 STATUS_SCALE = 2
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -42,7 +42,7 @@
   localparam logic [7:0] ADDRESS_CROP_COUNT = 8'h33;
   localparam logic [7:0] ADDRESS_FIT_COUNT = 8'h34;
   localparam logic [7:0] ADDRESS_ID = 8'h3F;
-  localparam logic [31:0] ID = 32'h52574503;
+  localparam logic [31:0] ID = 32'h52574504;
 
   // HANDSHAKE
   logic request;
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -442,7 +442,7 @@
 
 def test_registers():
     engine = configured_engine()
-    assert engine.read(model.ID) == 0x52574503
+    assert engine.read(model.ID) == 0x52574504
     assert engine.read(model.MEAN_BASE + 1) == 1900
     assert engine.read(model.SCALE_BASE + 2) == (-14) & 0xFFFF
     assert engine.read(0x28) == 0
diff --git a/tests/unit/busy_tb.sv b/tests/unit/busy_tb.sv
--- a/tests/unit/busy_tb.sv
+++ b/tests/unit/busy_tb.sv
@@ -10,7 +10,7 @@
   localparam logic [7:0] ADDRESS_CONTROL = 8'h30;
   localparam logic [7:0] ADDRESS_STATUS = 8'h31;
   localparam logic [7:0] ADDRESS_ID = 8'h3F;
-  localparam logic [31:0] ID = 32'h52574503;
+  localparam logic [31:0] ID = 32'h52574504;
   localparam int ACCESS_TIMEOUT = 2000;       // clk_cfg cycles
   localparam int IDLE_TIMEOUT = 200000;       // clk_core cycles
   localparam longint WATCHDOG = 1500000;      // clk_core cycles
diff --git a/tests/unit/config_tb.sv b/tests/unit/config_tb.sv
--- a/tests/unit/config_tb.sv
+++ b/tests/unit/config_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [7:0] ADDRESS_CROP_COUNT = 8'h33;
   localparam logic [7:0] ADDRESS_FIT_COUNT = 8'h34;
   localparam logic [7:0] ADDRESS_ID = 8'h3F;
-  localparam logic [31:0] ID = 32'h52574503;
+  localparam logic [31:0] ID = 32'h52574504;
   localparam int TIMEOUT_CYCLES = 100;
 
   // CLOCKS
diff --git a/tests/unit/irq_tb.sv b/tests/unit/irq_tb.sv
--- a/tests/unit/irq_tb.sv
+++ b/tests/unit/irq_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h31;
   localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h32;
   localparam logic [7:0] ADDRESS_ID = 8'h3F;
-  localparam logic [31:0] ID = 32'h52574503;
+  localparam logic [31:0] ID = 32'h52574504;
   localparam logic [4:0] IDLE = 5'h10;
   localparam int ACCESS_TIMEOUT = 2000;       // clk_cfg cycles
   localparam int IDLE_TIMEOUT = 200000;       // clk_core cycles
