--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,6 +7,8 @@
 
 CASE_WORDS = 6
 FIR_WORDS = 5
+ERR_ROWS = 2
+ERR_TAPS = 8
 NOTE = "// written by model/gen_cases.py\n"
 
 
@@ -93,6 +95,36 @@
     return [control, step | sample_set << 8] + words
 
 
+def error_cases(rng):
+    """every source form, with errors on some words of each run; a bench plays four cases at a
+    time, one a lane, and the user patterns fall on lane 0, so that it alone needs a pattern"""
+    others = []
+    for code in range(6):
+        for q in (0, 1):
+            for gray in (0, 1):
+                for pre in (0, 1):
+                    others.append((m.lane_cfg(code, q, gray, pre), rng.randrange(1, 1 << 31)))
+    for level in range(4):
+        for pre in (0, 1):
+            others.append((m.lane_cfg(m.SRC_CONSTANT, gray=level % 2, precode=pre, level=level), 0))
+    user = [(m.lane_cfg(m.SRC_USER, gray=gray, precode=pre, rows=ERR_ROWS), 0) for gray in (0, 1) for pre in (0, 1)]
+    cases = []
+    while others:
+        cases.append(user.pop(0) if user and len(cases) % 16 == 0 else others.pop(0))
+
+    # the first case of each PRBS on each lane has a seed whose low bits are zero, which is taken
+    # as all ones
+    zeroed = set()
+    for c, (cfg, seed) in enumerate(cases):
+        code = cfg & 7
+        if code < m.SRC_USER and (code, c % 4) not in zeroed:
+            zeroed.add((code, c % 4))
+            degree = m.PRBS[code][0]
+            cases[c] = (cfg, seed >> degree << degree)
+    masks = (0b000010, 0b000110, 0b000001, 0b100000, 0b011100)
+    return [(cfg, seed, masks[c % len(masks)]) for c, (cfg, seed) in enumerate(cases)]
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("folder", type=pathlib.Path)
@@ -148,6 +180,29 @@
             )
     write_hex(folder, "adapt_out.hex", results, 7)
 
+    # error insertion: lane words and samples of both partitions, and the samples that one
+    # error reaches
+    cases = error_cases(rng)
+    header = [len(cases)]
+    words = []
+    outputs = []
+    entries = m.build_tables(taps[:16])
+    for cfg, seed, mask in cases:
+        header += [seed << 32 | cfg, mask]
+        errors = {t for t in range(CASE_WORDS) if mask >> t & 1}
+        run = m.LaneSource(cfg, seed, pattern).words(CASE_WORDS, errors)
+        words += [m.pack_word(w) for w in run]
+        for even, odd in m.lane_outputs(entries, ERR_TAPS, run):
+            outputs += [m.pack_samples(even), m.pack_samples(odd)]
+    write_hex(folder, "err_cases.hex", header, 16)
+    write_hex(folder, "err_words.hex", words, 48)
+    write_hex(folder, "err_out.hex", outputs, 96)
+    windows = []
+    for num_taps in range(5, 9):
+        even, odd = m.error_samples(num_taps)
+        windows.append(sum(1 << j for j in even) | sum(1 << (48 + j) for j in odd))
+    write_hex(folder, "err_window.hex", windows, 24)
+
 
 if __name__ == "__main__":
     main()
--- a/model/test_txffe_model.py
+++ b/model/test_txffe_model.py
@@ -210,3 +210,114 @@
     # taps 0, 1 read index 6 (e = -7) and 8 (e = 0), tap 2 index 10, tap 3 index 12
     assert weights == [-506, -510, 96, 511, 7]
     assert [w >> 10 for w in out[:5]] == [w >> 10 for w in words[:5]]
+
+
+def inserted_pair(cfg, seed, errors, count=4, pattern=None):
+    clean = m.LaneSource(cfg, seed, pattern).words(count)
+    flipped = m.LaneSource(cfg, seed, pattern).words(count, errors)
+    return clean, flipped
+
+
+def differing(a, b):
+    return [i for i in range(len(a)) if a[i] != b[i]]
+
+
+def test_error_symbol_is_inside_the_first_group():
+    # not symbol 0, which the corridor takes ahead of edge 4, nor 95, which seeds the carry
+    assert 1 <= m.ERR_SYMBOL <= 15
+
+
+@pytest.mark.parametrize("level", range(4))
+def test_error_inverts_both_bits(level):
+    word = [level] * 96
+    out = m.invert_symbol(word)
+    assert out[m.ERR_SYMBOL] == 3 - level
+    assert out[m.ERR_SYMBOL] ^ level == 3
+    assert differing(word, out) == [m.ERR_SYMBOL]
+
+
+def test_error_in_idle_word():
+    out = m.invert_symbol(m.idle_word())
+    assert out[m.ERR_SYMBOL] == 3
+    assert differing(m.idle_word(), out) == [m.ERR_SYMBOL]
+
+
+@pytest.mark.parametrize("code", range(6))
+@pytest.mark.parametrize("q", (0, 1))
+@pytest.mark.parametrize("gray", (0, 1))
+@pytest.mark.parametrize("pre", (0, 1))
+def test_error_changes_one_line_symbol(code, q, gray, pre):
+    clean, flipped = inserted_pair(m.lane_cfg(code, q, gray, pre), 1000 + code, {1})
+    assert flipped[0] == clean[0]
+    assert differing(clean[1], flipped[1]) == [m.ERR_SYMBOL]
+    # later words keep their precode state
+    assert flipped[2:] == clean[2:]
+
+
+def test_error_in_user_pattern_and_constant():
+    rows = [m.pack_word([(3 * i + r) % 4 for i in range(96)]) for r in range(2)]
+    for gray in (0, 1):
+        for pre in (0, 1):
+            clean, flipped = inserted_pair(m.lane_cfg(m.SRC_USER, gray=gray, precode=pre, rows=2), 0, {0, 3}, 5, rows)
+            assert [differing(c, f) for c, f in zip(clean, flipped)] == [[m.ERR_SYMBOL], [], [], [m.ERR_SYMBOL], []]
+    for level in range(4):
+        clean, flipped = inserted_pair(m.lane_cfg(m.SRC_CONSTANT, precode=1, level=level), 0, {2})
+        assert differing(clean[2], flipped[2]) == [m.ERR_SYMBOL]
+        assert flipped[3] == clean[3]
+
+
+def test_binary_error_crosses_the_middle_threshold():
+    clean, flipped = inserted_pair(m.lane_cfg(5), 77, {0, 1, 2}, 3)
+    for c, f in zip(clean, flipped):
+        assert {c[m.ERR_SYMBOL], f[m.ERR_SYMBOL]} == {0, 3}
+
+
+def test_error_is_one_source_bit_with_gray():
+    cfg = m.lane_cfg(5, q=1, gray=1)
+    raw = m.LaneSource(m.lane_cfg(5, q=1), 4321).words(3)
+    _, flipped = inserted_pair(cfg, 4321, {1}, 3)
+    ungray = [m.GRAY.index(s) for s in flipped[1]]
+    # the most significant bit of the source symbol
+    assert [ungray[i] ^ raw[1][i] for i in range(96)] == [2 if i == m.ERR_SYMBOL else 0 for i in range(96)]
+
+
+def test_precoded_error_decodes_to_two_symbols():
+    cfg = m.lane_cfg(2, q=1, gray=1, precode=1)
+    clean, flipped = inserted_pair(cfg, 55, {1}, 3)
+    decoded_clean = m.unprecode(sum(clean, []))
+    decoded_flipped = m.unprecode(sum(flipped, []))
+    k = 96 + m.ERR_SYMBOL
+    assert differing(decoded_clean, decoded_flipped) == [k, k + 1]
+
+
+def test_consecutive_errors_one_each():
+    clean, flipped = inserted_pair(m.lane_cfg(3, q=1, precode=1), 9, {1, 2, 3}, 5)
+    assert [len(differing(c, f)) for c, f in zip(clean, flipped)] == [0, 1, 1, 1, 0]
+
+
+def distinct_tables():
+    entries = [0] * m.TABLE_ENTRIES
+    for p in range(4):
+        for c in range(4):
+            entries[4 * p + c] = 7 * p + 2 * c - 20
+    for tap in (0, 1, 3, 4, 5, 6, 7):
+        for s in range(4):
+            entries[m.table_address(tap, s)] = (tap + 1) * (s - 1)
+    return entries
+
+
+@pytest.mark.parametrize("num_taps", range(5, 9))
+def test_error_samples_window(num_taps):
+    rng = random.Random(num_taps)
+    words = [[rng.randrange(4) for _ in range(96)] for _ in range(3)]
+    flipped = [list(w) for w in words]
+    flipped[1] = m.invert_symbol(flipped[1])
+    before = m.lane_outputs(distinct_tables(), num_taps, words)
+    after = m.lane_outputs(distinct_tables(), num_taps, flipped)
+    assert before[0] == after[0] and before[2] == after[2]
+    even = differing(before[1][0], after[1][0])
+    odd = differing(before[1][1], after[1][1])
+    assert (even, odd) == m.error_samples(num_taps)
+    # both partitions see the error, in four samples each with eight taps
+    if num_taps == 8:
+        assert (even, odd) == ([1, 2, 3, 4], [0, 1, 2, 3])
--- a/model/txffe_model.py
+++ b/model/txffe_model.py
@@ -6,6 +6,9 @@
 SRC_USER = 6
 SRC_CONSTANT = 7
 
+# the symbol of a lane word that ERR_INSERT inverts
+ERR_SYMBOL = 1
+
 # degree and feedback terms, s(n) = xor of s(n - t)
 PRBS = {
     0: (7, (7, 6)),
@@ -106,8 +109,22 @@
     def word(self):
         return self.coded_symbols(self.raw_symbols())
 
-    def words(self, count):
-        return [self.word() for _ in range(count)]
+    def words(self, count, errors=()):
+        """errors names the words of the run that carry an inserted error"""
+        words = [self.word() for _ in range(count)]
+        return [invert_symbol(w) if t in errors else w for t, w in enumerate(words)]
+
+
+def idle_word():
+    return [0] * WORD_SYMBOLS
+
+
+def invert_symbol(symbols, index=ERR_SYMBOL):
+    """Both bits of one line symbol inverted, after Gray coding and precoding. The precode
+    state is taken before the inversion, so later words do not change."""
+    out = list(symbols)
+    out[index] = 3 - out[index]
+    return out
 
 
 def precode(symbols, previous=0):
@@ -158,6 +175,15 @@
     return max(0, min(255, fir_sum(entries, num_taps, window) + 128))
 
 
+def error_samples(num_taps, symbol=ERR_SYMBOL):
+    """samples j of the even and the odd partition whose window holds lane symbol `symbol` of
+    their own word, since sample n reads s(n - num_taps + 3) to s(n + 2)"""
+    reach = range(symbol - 2, symbol + num_taps - 2)
+    even = [j for j in range(48) if 2 * j - 2 in reach]
+    odd = [j for j in range(48) if 2 * j - 1 in reach]
+    return even, odd
+
+
 def partition_samples(entries, num_taps, stream, base):
     """48 samples of the partition whose input word starts at lane index base"""
     samples = []
