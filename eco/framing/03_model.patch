--- a/model/fd_model.py
+++ b/model/fd_model.py
@@ -83,6 +83,7 @@
         self.fallbacks = np.zeros(batch, np.int64)
         self.flips = np.zeros((batch, units), np.int64)
         self.framing_errors = np.zeros(batch, np.int64)
+        self.position_misframed = np.zeros(batch, bool)
         self.corrected_bits = np.zeros(batch, np.int64)
 
     def config_for(self, slot):
@@ -124,7 +125,9 @@
         self.reads = {}
 
         # ingest
-        self.framing_errors += last != (s == COLUMNS - 1)
+        misframed = last != (s == COLUMNS - 1)
+        self.framing_errors += misframed & ~self.position_misframed
+        self.position_misframed = (self.position_misframed | misframed) & (s != COLUMNS - 1)
         for i, amount in enumerate(agent_shifts(0, s, self.units, code)):
             updates[:, 2 - i, code.rows[i][s]] ^= rotate_left(data, amount)
         writes.append((n % self.pairs, s, data, True))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -365,6 +365,23 @@
         self.assertEqual(counters["framing_errors"], 1)
         self.assertEqual([beat[0] for beat in beats], [int(w) for w in stream[:3].ravel()])
 
+    def test_framing_counted_by_position(self):
+        stream = fd_code.encode(np.random.default_rng(5), 8)
+        base = fd_model.stream_words(stream)
+        cases = {
+            "slip in positions 2 and 3": ({2 * 64 + 62: True, 2 * 64 + 63: False, 3 * 64 + 62: True,
+                                           3 * 64 + 63: False}, 2),
+            "stray marker and missing marker in position 1": ({64 + 5: True, 64 + 63: False}, 1),
+            "missing marker on column 63 of position 4": ({4 * 64 + 63: False}, 1),
+            "stray markers on column 0 of positions 3 and 4": ({3 * 64: True, 4 * 64: True}, 2),
+        }
+        for name, (changes, expected) in cases.items():
+            words = list(base)
+            for index, last in changes.items():
+                words[index] = (words[index][0], last)
+            _, counters = fd_model.decode_words(3, words)
+            self.assertEqual(counters["framing_errors"], expected, name)
+
     def test_config_position(self):
         configs = {0: ((4, 2, 2), 0), 4: ((4, 1, 2), 3), 6: ((4, 1, 2), 3)}
         stream = fd_code.encode(np.random.default_rng(6), 8)
