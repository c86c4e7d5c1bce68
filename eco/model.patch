diff -ru a/model/dedisp_model.py b/model/dedisp_model.py
--- a/model/dedisp_model.py
+++ b/model/dedisp_model.py
@@ -318,6 +318,7 @@
         self.credits = 0
         self.depth = 0
         self.credit_error = False
+        self.clearing = False
         self.maturing = collections.deque()
         self.returned = None
 
@@ -355,6 +356,13 @@
             self.configured = True
         self.enable = bool(enable)
 
+    def write_status(self, data):
+        """A STATUS write as the core carries it out, at the next edge.
+
+        Bit 2 clears CREDIT_ERROR unless an excess sets it at the same edge. Other bits are ignored.
+        """
+        self.clearing = bool(data & 0b100)
+
     def write_table(self, partition, index, entry):
         unpack_entry(entry)
         self.tables[partition][index] = entry
@@ -427,6 +435,10 @@
                 self.frame = None
                 finished = True
 
+        if self.clearing:
+            self.credit_error = False
+            self.clearing = False
+
         # A pulse meets the count after the edge that sampled it, which already holds the
         # read of this edge, so it is checked one edge late.
         if self.returned is not None:
diff -ru a/model/test_dedisp_model.py b/model/test_dedisp_model.py
--- a/model/test_dedisp_model.py
+++ b/model/test_dedisp_model.py
@@ -537,7 +537,7 @@
     assert tile.status == 0b100
 
 
-def test_credit_error_cleared_by_core_reset_only():
+def test_credit_error_kept_by_fabric_reset():
     reads, tile = credit_frame(pulses=[-3])
     assert tile.credit_error
     count = tile.credits
@@ -556,6 +556,39 @@
     assert (tile.depth, tile.credits, tile.credit_error) == (6, 6, False)
 
 
+def test_credit_error_cleared_by_status_write():
+    reads, tile = credit_frame(pulses=[-3])
+    assert tile.credit_error
+    count = tile.credits
+
+    for data in (0, 0xFFFF_FFFB):
+        tile.write_status(data)
+        model.run(tile, CREDIT_BEATS, tile.edge)
+        assert tile.credit_error
+
+    tile.write_status(0b100)
+    model.run(tile, CREDIT_BEATS, tile.edge)
+    assert not tile.credit_error
+    assert tile.status >> 2 == 0
+    assert (tile.depth, tile.credits) == (4, count)
+
+
+# The clear takes effect at edge 40. A pulse sampled at edge e sets the bit at e+1, and
+# wins over the clear at the same edge.
+@pytest.mark.parametrize("pulse, at_clear, after", [(38, False, False), (39, True, True), (40, False, True)])
+def test_credit_error_clear_against_excess(pulse, at_clear, after):
+    tile = model.Tile(CREDIT_TABLES)
+    tile.configure(enable=False, credits=4)
+    engine = Pulses([10, pulse])
+    model.run(tile, {}, 39, engine)
+    assert tile.credit_error
+    tile.write_status(0b100)
+    model.run(tile, {}, 40, engine)
+    assert tile.credit_error == at_clear
+    model.run(tile, {}, 41, engine)
+    assert tile.credit_error == after
+
+
 # vectors
 
 # A copy of the model outside the repository, such as the ECO's, reads the committed vectors
