--- a/model/fmc_model.py
+++ b/model/fmc_model.py
@@ -22,8 +22,14 @@
 REG_BASE_HI = 0x023
 REG_COMMIT = 0x024
 REG_STATUS = 0x025
+REG_AXI_ERRORS = 0x026
+REG_REVISION = 0x029
 REG_INDEX = 0x100
 
+STATUS_AXI_ERROR_SEEN = 1 << 5
+AXI_ERRORS_MAX = 0xFFFF
+METAL_REVISION = 1
+
 
 def signed8(value):
     value &= 0xFF
@@ -230,6 +236,40 @@
         return cls(weights, budget, step_init, base)
 
 
+# ERROR REGISTERS
+
+class ErrorRegisters:
+    """AXI_ERRORS and STATUS.axi_error_seen, stepped once per core cycle."""
+
+    def __init__(self):
+        self.axi_errors = 0
+        self.axi_error_seen = False
+
+    def step(self, response_error=False, write=None):
+        """write is the (address, data) of a register write that takes effect in this cycle."""
+        address, data = write if write else (None, 0)
+        if address == REG_AXI_ERRORS:
+            self.axi_errors = int(response_error)
+        elif response_error:
+            self.axi_errors = min(self.axi_errors + 1, AXI_ERRORS_MAX)
+
+        # An error counted in the cycle of a clearing write leaves the flag set.
+        if response_error:
+            self.axi_error_seen = True
+        elif address == REG_STATUS and data & STATUS_AXI_ERROR_SEEN:
+            self.axi_error_seen = False
+
+    def read(self, address):
+        """Of STATUS only bit 5 is kept here."""
+        if address == REG_STATUS:
+            return STATUS_AXI_ERROR_SEEN if self.axi_error_seen else 0
+        if address == REG_AXI_ERRORS:
+            return self.axi_errors
+        if address == REG_REVISION:
+            return METAL_REVISION
+        raise ValueError(f"register 0x{address:03X} is not kept here")
+
+
 # TILES IN MEMORY
 
 def tile_beats(words):
