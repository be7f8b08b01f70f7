--- a/model/test_fmc_model.py
+++ b/model/test_fmc_model.py
@@ -258,6 +258,80 @@
     assert [tile.words for tile in tiles] == [tile.words for tile in reference]
 
 
+# ERROR REGISTERS
+
+def status_after(steps):
+    registers = fmc.ErrorRegisters()
+    for response_error, write in steps:
+        registers.step(response_error, write)
+    return registers
+
+
+def test_error_sets_flag_and_counts():
+    registers = status_after([(True, None), (False, None), (True, None)])
+    assert registers.read(fmc.REG_STATUS) == fmc.STATUS_AXI_ERROR_SEEN
+    assert registers.read(fmc.REG_AXI_ERRORS) == 2
+
+
+def test_status_write_clears_flag_only_with_bit_5():
+    registers = status_after([(True, None), (False, (fmc.REG_STATUS, 0x1F))])
+    assert registers.read(fmc.REG_STATUS) == fmc.STATUS_AXI_ERROR_SEEN
+    registers.step(False, (fmc.REG_STATUS, 0x20))
+    assert registers.read(fmc.REG_STATUS) == 0
+    assert registers.read(fmc.REG_AXI_ERRORS) == 1
+
+
+def test_error_wins_over_clearing_write():
+    registers = status_after([(True, (fmc.REG_STATUS, 0x20))])
+    assert registers.read(fmc.REG_STATUS) == fmc.STATUS_AXI_ERROR_SEEN
+    registers = status_after([(False, None), (True, (fmc.REG_STATUS, 0x20))])
+    assert registers.read(fmc.REG_STATUS) == fmc.STATUS_AXI_ERROR_SEEN
+
+
+def test_counter_clear_leaves_flag():
+    registers = status_after([(True, None), (False, (fmc.REG_AXI_ERRORS, 0))])
+    assert registers.read(fmc.REG_AXI_ERRORS) == 0
+    assert registers.read(fmc.REG_STATUS) == fmc.STATUS_AXI_ERROR_SEEN
+    registers = status_after([(True, (fmc.REG_AXI_ERRORS, 0))])
+    assert registers.read(fmc.REG_AXI_ERRORS) == 1
+    assert registers.read(fmc.REG_STATUS) == fmc.STATUS_AXI_ERROR_SEEN
+
+
+def test_flag_set_at_saturated_count():
+    registers = fmc.ErrorRegisters()
+    registers.axi_errors = fmc.AXI_ERRORS_MAX
+    registers.step(True)
+    assert registers.read(fmc.REG_AXI_ERRORS) == fmc.AXI_ERRORS_MAX
+    assert registers.read(fmc.REG_STATUS) == fmc.STATUS_AXI_ERROR_SEEN
+
+
+def test_revision_reads_one_and_ignores_writes():
+    registers = status_after([(False, (fmc.REG_REVISION, 0xFFFF_FFFF))])
+    assert registers.read(fmc.REG_REVISION) == 1
+    assert registers.read(fmc.REG_STATUS) == 0
+    assert registers.read(fmc.REG_AXI_ERRORS) == 0
+    with pytest.raises(ValueError):
+        registers.read(fmc.REG_BUDGET)
+
+
+def test_error_response_against_clearing_write():
+    # A response handshaken at edge h is counted at h + 2, and a STATUS write takes effect at
+    # edge 2, 3 or 4 of its request.
+    outcomes = {}
+    for handshake in range(-4, 6):
+        flags = set()
+        for write_edge in (2, 3, 4):
+            steps = []
+            for edge in range(-4, 9):
+                write = (fmc.REG_STATUS, fmc.STATUS_AXI_ERROR_SEEN) if edge == write_edge else None
+                steps.append((edge == handshake + 2, write))
+            flags.add(status_after(steps).read(fmc.REG_STATUS) >> 5)
+        outcomes[handshake] = flags
+    assert all(outcomes[handshake] == {0} for handshake in range(-4, 0))
+    assert outcomes[0] == outcomes[1] == {0, 1}
+    assert all(outcomes[handshake] == {1} for handshake in range(2, 6))
+
+
 # VECTOR FILES
 
 def test_register_round_trip():
