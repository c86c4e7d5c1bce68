diff -ru a/model/dedisp_model.py b/model/dedisp_model.py
--- a/model/dedisp_model.py
+++ b/model/dedisp_model.py
@@ -316,7 +316,10 @@
         self.configured = False
         self.enable = False
         self.credits = 0
+        self.depth = 0
+        self.credit_error = False
         self.maturing = collections.deque()
+        self.returned = None
 
         self.pending = None
         self.frame = None
@@ -337,10 +340,18 @@
     def stray_beats(self):
         return self.framer.stray_beats
 
+    @property
+    def status(self):
+        return int(self.frame_active) | int(self.warm) << 1 | int(self.credit_error) << 2
+
     def configure(self, enable, credits=DEFAULT_CREDITS):
-        """CTRL and CREDITS as the core receives them, in use from the next edge."""
+        """CTRL and CREDITS as the core receives them, in use from the next edge.
+
+        Only the first configuration after a core reset sets the count and the depth.
+        """
         if not self.configured:
             self.credits = min(credits, CREDIT_MAX)
+            self.depth = self.credits
             self.configured = True
         self.enable = bool(enable)
 
@@ -367,11 +378,9 @@
                 self.accept(edge, spectrum)
 
         # credits
-        if credit and self.configured:
-            self.maturing.append(edge + CREDIT_DELAY)
         while self.maturing and self.maturing[0] <= edge:
             self.maturing.popleft()
-            self.credits = min(self.credits + 1, CREDIT_MAX)
+            self.credits += 1
 
         # scheduled work in the partitions and the output stage
         for kind, payload in self.events.pop(edge, []):
@@ -418,6 +427,17 @@
                 self.frame = None
                 finished = True
 
+        # A pulse meets the count after the edge that sampled it, which already holds the
+        # read of this edge, so it is checked one edge late.
+        if self.returned is not None:
+            if self.credits + len(self.maturing) >= self.depth:
+                self.credit_error = True
+            else:
+                self.maturing.append(self.returned + CREDIT_DELAY)
+            self.returned = None
+        if credit and self.configured:
+            self.returned = edge
+
         self.frame_active = self.frame is not None or finished
         self.edge += 1
         return output
diff -ru a/model/test_dedisp_model.py b/model/test_dedisp_model.py
--- a/model/test_dedisp_model.py
+++ b/model/test_dedisp_model.py
@@ -1,5 +1,7 @@
 """Checks of the tile reference model."""
 
+import pathlib
+
 import numpy as np
 import pytest
 
@@ -449,11 +451,124 @@
     assert [beat.sum for beat in kept.outputs] != [beat.sum for beat in fresh.outputs]
 
 
+# credit check
+
+class Pulses:
+    """so_credit high at the given edges, with no engine behind it."""
+
+    def __init__(self, edges):
+        self.edges = set(edges)
+
+    def pulse(self, edge):
+        return edge in self.edges
+
+    def beat(self, edge, output):
+        pass
+
+
+CREDIT_RNG = np.random.default_rng(12)
+CREDIT_TABLES = random_tables(CREDIT_RNG)
+CREDIT_BEATS = model.steady_stream(random_spectra(CREDIT_RNG, 4 * 31), 16)
+CREDIT_START = block_edge(16, 30) + model.BLOCK_COMPLETE
+
+
+def credit_frame(pulses, depth=4, configured_at=None, written=None):
+    """Reads of the first frame and the tile, with edges counted from the frame's start.
+
+    configured_at is the edge c, before the frame, and written a later CREDITS value that
+    reaches the core 50 edges before the frame.
+    """
+    tile = model.Tile(CREDIT_TABLES)
+    engine = Pulses(CREDIT_START + edge for edge in pulses)
+    if configured_at is None:
+        tile.configure(enable=True, credits=depth)
+    else:
+        model.run(tile, CREDIT_BEATS, CREDIT_START + configured_at - 1, engine)
+        tile.configure(enable=True, credits=depth)
+    if written is not None:
+        model.run(tile, CREDIT_BEATS, CREDIT_START - 51, engine)
+        tile.configure(enable=True, credits=written)
+    model.run(tile, CREDIT_BEATS, CREDIT_START + 100, engine)
+    assert tile.frames[0].start == CREDIT_START
+    return [read - CREDIT_START for read in tile.frames[0].reads], tile
+
+
+# one extra pulse in each case of the interface, at a depth of 4 unless given
+CREDIT_CASES = {
+    "below the depth, no read at e+2": (dict(pulses=[-1, 30]), [0, 2, 4, 6, 8, 33], False),
+    "below the depth, read at e+2": (dict(pulses=[0]), [0, 2, 4, 6, 8], False),
+    "at the depth, no read at e+2": (dict(pulses=[-3]), [0, 2, 4, 6], True),
+    "at the depth, read at e+2": (dict(pulses=[-2]), [0, 2, 4, 6], True),
+    "before the configuration": (dict(pulses=[-101], configured_at=-100), [0, 2, 4, 6], False),
+    "first edge after it": (dict(pulses=[-100], configured_at=-100), [0, 2, 4, 6], True),
+    "first edge after it, read at c+2": (dict(pulses=[-2], configured_at=-2), [0, 2, 4, 6], True),
+    "after a CREDITS write above the depth": (dict(pulses=[-3], written=9), [0, 2, 4, 6], True),
+    "depth 0": (dict(pulses=[-100, -3, 0, 1, 10], depth=0), [], True),
+}
+
+
+@pytest.mark.parametrize("case", CREDIT_CASES)
+def test_credit_cases(case):
+    settings, expected, error = CREDIT_CASES[case]
+    reads, tile = credit_frame(**settings)
+    assert reads == expected
+    assert tile.credit_error == error
+    assert tile.status >> 2 == error
+    assert tile.depth == settings.get("depth", 4)
+
+
+def test_credit_count_never_exceeds_depth():
+    reads, tile = credit_frame(pulses=range(-1000, -2))
+    assert reads == [0, 2, 4, 6]
+    assert tile.credit_error
+
+    reads, tile = credit_frame(pulses=range(-1000, -2), depth=8)
+    assert reads == list(range(0, 16, 2))
+
+
+def test_credit_error_set_at_edge_after_pulse():
+    tile = model.Tile(CREDIT_TABLES)
+    tile.configure(enable=True, credits=4)
+    engine = Pulses([CREDIT_START - 2])
+    model.run(tile, CREDIT_BEATS, CREDIT_START - 2, engine)
+    assert not tile.credit_error
+    model.run(tile, CREDIT_BEATS, CREDIT_START - 1, engine)
+    assert tile.credit_error
+    assert tile.status == 0b100
+
+
+def test_credit_error_cleared_by_core_reset_only():
+    reads, tile = credit_frame(pulses=[-3])
+    assert tile.credit_error
+    count = tile.credits
+
+    # a fabric reset sends ENABLE 0 and CREDITS 8, which the core takes as ENABLE only
+    tile.configure(enable=False, credits=8)
+    model.run(tile, CREDIT_BEATS, tile.edge + 10)
+    assert tile.credit_error
+    assert (tile.depth, tile.credits, tile.enable) == (4, count, False)
+
+    tile.reset()
+    assert not tile.credit_error
+    assert tile.status == 0
+    assert (tile.depth, tile.credits) == (0, 0)
+    tile.configure(enable=True, credits=6)
+    assert (tile.depth, tile.credits, tile.credit_error) == (6, 6, False)
+
+
 # vectors
 
+# A copy of the model outside the repository, such as the ECO's, reads the committed vectors
+# from the project's root, where the tests run.
+def vector_folder():
+    if gen_vectors.OUTPUT.is_dir():
+        return gen_vectors.OUTPUT
+    return pathlib.Path.cwd() / gen_vectors.OUTPUT.relative_to(gen_vectors.REPOSITORY)
+
+
 def test_vectors_are_current():
     for name, text in gen_vectors.generate().items():
-        path = gen_vectors.OUTPUT / name
+        path = vector_folder() / name
         assert path.read_text() == text, f"{name} is stale, run model/gen_vectors.py"
 
 
