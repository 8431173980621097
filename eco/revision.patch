--- a/rtl/dru_ring_node.sv
+++ b/rtl/dru_ring_node.sv
@@ -21,6 +21,8 @@
 );
 
   localparam logic [7:0] BLOCK_ID = 8'h44;
+  localparam logic [2:0] METAL_REVISION = 3'd1;
+  localparam logic [7:0] REVISION = {1'b0, METAL_REVISION, 1'b0, 3'(LANES)};
 
   logic [1:0] position;
   logic       at_node;
@@ -55,6 +57,7 @@
       7'h07: read_value = shadow_cfg.blend;
       7'h08: read_value = cu_max;
       7'h09: read_value = tiles_out;
+      7'h0a: read_value = REVISION;
       7'h10: read_value = {1'b0, bist_status[6:0]};
       7'h11: read_value = bist_status[14:7];
       7'h12: read_value = bist_status[22:15];
--- a/tb/dru_tb.sv
+++ b/tb/dru_tb.sv
@@ -19,11 +19,15 @@
   localparam logic [6:0] REG_BLEND = 7'h07;
   localparam logic [6:0] REG_CU_MAX = 7'h08;
   localparam logic [6:0] REG_TILES_OUT = 7'h09;
+  localparam logic [6:0] REG_REVISION = 7'h0a;
   localparam logic [6:0] REG_BIST_STATUS0 = 7'h10;
   localparam logic [6:0] REG_BIST_STATUS1 = 7'h11;
   localparam logic [6:0] REG_BIST_STATUS2 = 7'h12;
   localparam logic [6:0] REG_BIST_RESULT = 7'h13;
   localparam logic [7:0] ID_VALUE = 8'h44;
+  // REVISION holds the metal revision in bits 6:4 and the lane count in bits 2:0
+  localparam logic [2:0] METAL_REVISION = 3'd1;
+  localparam logic [7:0] REVISION_VALUE = {1'b0, METAL_REVISION, 1'b0, 3'(LANES)};
   localparam logic [7:0] CONTROL_APPLY = 8'h01;
   localparam logic [7:0] CONTROL_SNAPSHOT = 8'h02;
 
@@ -1070,11 +1074,12 @@
     expect_shadow(CFG_DEFAULT, "after reset");
     expect_register(REG_CU_MAX, 8'h00, "CU_MAX");
     expect_register(REG_TILES_OUT, 8'h00, "TILES_OUT");
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
+    expect_register(7'h0b, 8'h00, "unused 0x0b");
     expect_register(REG_BIST_STATUS0, 8'h00, "BIST_STATUS0");
     expect_register(REG_BIST_STATUS1, 8'h00, "BIST_STATUS1");
     expect_register(REG_BIST_STATUS2, 8'h00, "BIST_STATUS2");
     expect_register(REG_BIST_RESULT, 8'h00, "BIST_RESULT");
-    expect_register(7'h0a, 8'h00, "unused 0x0a");
     expect_register(7'h0f, 8'h00, "unused 0x0f");
     expect_register(7'h14, 8'h00, "unused 0x14");
     expect_register(7'h7f, 8'h00, "unused 0x7f");
@@ -1084,13 +1089,15 @@
     ring_write(REG_CU_MAX, 8'h55, 1'b1);
     ring_write(REG_TILES_OUT, 8'haa, 1'b1);
     ring_write(REG_BIST_RESULT, 8'hff, 1'b1);
-    ring_write(7'h0a, 8'h12, 1'b1);
+    ring_write(REG_REVISION, ~REVISION_VALUE, 1'b1);
+    ring_write(7'h0b, 8'h56, 1'b1);
     ring_write(7'h7f, 8'h34, 1'b1);
     expect_register(REG_ID, ID_VALUE, "ID after a write");
     expect_register(REG_CU_MAX, 8'h00, "CU_MAX after a write");
     expect_register(REG_TILES_OUT, 8'h00, "TILES_OUT after a write");
     expect_register(REG_BIST_RESULT, 8'h00, "BIST_RESULT after a write");
-    expect_register(7'h0a, 8'h00, "unused 0x0a after a write");
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
+    expect_register(7'h0b, 8'h00, "unused 0x0b after a write");
     expect_register(7'h7f, 8'h00, "unused 0x7f after a write");
 
     // write CONTROL without the apply or snapshot bits
@@ -1104,6 +1111,11 @@
     if (ring_out_valid !== 1'b1 || ring_out_data !== 8'h5c) begin
       fail($sformatf("read for another node came back as 0x%02h, expected its own data 0x5c", ring_out_data));
     end
+    ring_frame(8'h02, {1'b0, REG_REVISION}, ~REVISION_VALUE, 1'b0);
+    if (ring_out_valid !== 1'b1 || ring_out_data !== ~REVISION_VALUE) begin
+      fail($sformatf("REVISION read for another node came back as 0x%02h, expected its own data 0x%02h",
+                     ring_out_data, ~REVISION_VALUE));
+    end
     expect_shadow(CFG_DEFAULT, "after frames for other nodes");
     ring_release();
     $display("[cycle %0d] register tour done", cycle);
--- a/model/dru_model.py
+++ b/model/dru_model.py
@@ -537,6 +537,51 @@
     return depths
 
 
+# ring registers
+
+BLOCK_ID = 0x44
+METAL_REVISION = 1
+REGISTER_ADDRESSES = 128
+
+REGISTER_NAMES = {
+    0x00: "ID",
+    0x01: "CONTROL",
+    0x02: "COLOR_WEIGHT",
+    0x03: "SPACE_WEIGHT",
+    0x04: "THRESHOLD_LO",
+    0x05: "THRESHOLD_HI",
+    0x06: "WIDTH",
+    0x07: "BLEND",
+    0x08: "CU_MAX",
+    0x09: "TILES_OUT",
+    0x0A: "REVISION",
+    0x10: "BIST_STATUS0",
+    0x11: "BIST_STATUS1",
+    0x12: "BIST_STATUS2",
+    0x13: "BIST_RESULT",
+}
+
+
+def revision(lanes, metal_revision=METAL_REVISION):
+    _check(lanes, 7, "lanes")
+    _check(metal_revision, 7, "metal revision")
+    return (metal_revision << 4) | lanes
+
+
+def register_values(lanes, shadow=DEFAULT_CONFIG, metal_revision=METAL_REVISION):
+    # read values with no apply in flight, no snapshot taken and no BIST run since reset
+    values = [0] * REGISTER_ADDRESSES
+    values[0x00] = BLOCK_ID
+    values[0x02] = shadow.color_weight
+    values[0x03] = shadow.space_weight
+    values[0x04] = shadow.threshold & 0xFF
+    values[0x05] = shadow.threshold >> 8
+    values[0x06] = shadow.width
+    values[0x07] = shadow.blend
+    values[0x0A] = revision(lanes, metal_revision)
+    return values
+
+
 # frame
 
 @dataclass
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -3,6 +3,7 @@
 
 import os
 import random
+import re
 import sys
 import time
 
@@ -458,6 +459,49 @@
         raise AssertionError("a stream without a first-frame tile was accepted")
 
 
+# ring registers
+
+def test_revision_register():
+    assert dru.revision(3) == 0x13
+    assert dru.revision(4) == 0x14
+    assert dru.revision(4, metal_revision=7) == 0x74
+    for lanes in (3, 4):
+        values = dru.register_values(lanes)
+        assert len(values) == 128
+        assert values[0x0A] == dru.revision(lanes)
+        assert values[0x0A] & 0x88 == 0
+        assert values[0x09] == 0 and values[0x0B] == 0
+    try:
+        dru.revision(8)
+    except ValueError:
+        pass
+    else:
+        raise AssertionError("a lane count of 8 fitted the 3-bit field")
+
+
+def test_register_values_after_reset():
+    values = dru.register_values(3)
+    assert values[0x00] == 0x44
+    assert values[0x01:0x0C] == [0x00, 4, 16, 0x00, 0x04, 2, 64, 0, 0, 0x13, 0]
+    assert values[0x10:0x14] == [0, 0, 0, 0]
+    assert not any(values[address] for address in range(128) if address not in dru.REGISTER_NAMES)
+
+    shadow = dru.Config(color_weight=0x12, space_weight=0x34, threshold=0x5678, width=5, blend=0x9A)
+    assert dru.register_values(4, shadow)[0x02:0x0B] == [0x12, 0x34, 0x78, 0x56, 5, 0x9A, 0, 0, 0x14]
+
+
+def test_revision_matches_rtl_and_bench():
+    # Both sources must build REVISION from the lane count of dru_pkg and the same metal revision as the model.
+    for source, name in (("rtl/dru_ring_node.sv", "REVISION"), ("tb/dru_tb.sv", "REVISION_VALUE")):
+        with open(os.path.join(ROOT, source)) as handle:
+            text = handle.read()
+        metal = re.search(r"localparam logic \[2:0\] METAL_REVISION = 3'd(\d+);", text)
+        assert metal, f"{source} declares no METAL_REVISION"
+        assert int(metal.group(1)) == dru.METAL_REVISION, f"{source} has metal revision {metal.group(1)}"
+        layout = f"localparam logic [7:0] {name} = {{1'b0, METAL_REVISION, 1'b0, 3'(LANES)}};"
+        assert layout in text, f"{source} builds {name} otherwise than the model"
+
+
 # generated cases
 
 def read_hex(path):
