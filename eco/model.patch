diff -ruN a/model/casefiles.py b/model/casefiles.py
--- a/model/casefiles.py
+++ b/model/casefiles.py
@@ -3,7 +3,7 @@
 from . import engine
 from . import summary
 
-CONFIG_WORDS = 16
+CONFIG_WORDS = 17
 
 
 def _write_lines(path, lines):
@@ -53,6 +53,7 @@
 
     words = [config.column_first, config.column_count, config.lit_len()] + config.lit_words()
     words += [len(records), len(table), len(byte_lines), len(case.summaries), decoded_total]
+    words += [engine.blocks_fetched(survivors)]
     assert len(words) == CONFIG_WORDS
 
     _write_lines(os.path.join(folder, "config.hex"), ["%08x" % w for w in words])
diff -ruN a/model/engine.py b/model/engine.py
--- a/model/engine.py
+++ b/model/engine.py
@@ -88,6 +88,11 @@
     return records, decoded, error
 
 
+def blocks_fetched(survivors):
+    # the first chunk of every surviving block is requested once
+    return sum(bin(mask).count("1") for mask in survivors)
+
+
 def search(config, beats_of_column, block_of):
     # beats_of_column(i) gives the summary beats of column column_first + i and
     # block_of(i, b) the compressed bytes of its block b
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -433,6 +433,23 @@
     return case
 
 
+# many
+
+MANY_LITERALS = [b"ok"]
+MANY_COLUMNS = 16
+
+
+def many_case():
+    # short blocks that all survive, since a 2-byte literal does not prune,
+    # so that one search fetches over a thousand blocks
+    rng = random.Random(5)
+    case = casefiles.Case(engine.Config(0x0200, MANY_COLUMNS, MANY_LITERALS))
+    for column in range(MANY_COLUMNS):
+        blocks = [lz4.compress(filler(rng, rng.randrange(8, 60))) for _ in range(BLOCKS)]
+        case.add_column(summaries_of(blocks), blocks)
+    return case
+
+
 def main():
     parser = argparse.ArgumentParser(description="write the test cases")
     parser.add_argument("--out", default=os.path.join("tests", "cases"))
@@ -453,6 +470,8 @@
     write(args.out, "malformed", malformed_case(extra_texts))
     write(args.out, "offsets", offsets_case())
     write(args.out, "small", small_case())
+    records, masks = write(args.out, "many", many_case())
+    assert all(m == (1 << BLOCKS) - 1 for m in masks)
 
     folder = os.path.join(args.out, "bist")
     os.makedirs(folder, exist_ok=True)
diff -ruN a/model/run_case.py b/model/run_case.py
--- a/model/run_case.py
+++ b/model/run_case.py
@@ -20,6 +20,8 @@
             problems.append("records differ from expected.hex")
         if decoded_total != words[15]:
             problems.append("decoded total %d, config says %d" % (decoded_total, words[15]))
+        if engine.blocks_fetched(survivors) != words[16]:
+            problems.append("%d blocks fetched, config says %d" % (engine.blocks_fetched(survivors), words[16]))
         print("%s: %d records, survivors %s, decoded %d: %s" % (
             folder, len(records), ["%016x" % m for m in survivors], decoded_total,
             "; ".join(problems) or "consistent"))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -236,8 +236,9 @@
             self.assertEqual(total, decoded)
             with open(os.path.join(folder, "config.hex")) as handle:
                 lines = handle.read().split()
-            self.assertEqual(len(lines), 16)
+            self.assertEqual(len(lines), 17)
             self.assertTrue(all(len(x) == 8 for x in lines))
+            self.assertEqual(int(lines[16], 16), 2)
         self.assertEqual(records[-1], engine.end_record(4))
 
 
@@ -278,9 +279,10 @@
 
     def test_cases_consistent(self):
         for name in self.names:
-            case, records, _, decoded = casefiles.recompute(os.path.join(self.root, name))
+            case, records, survivors, decoded = casefiles.recompute(os.path.join(self.root, name))
             self.assertEqual(records, case["expected"], name)
             self.assertEqual(decoded, case["words"][15], name)
+            self.assertEqual(engine.blocks_fetched(survivors), case["words"][16], name)
 
     def test_generator_reproduces_files(self):
         with tempfile.TemporaryDirectory() as folder:
@@ -297,6 +299,14 @@
                             open(os.path.join(folder, name, file_name)) as fresh:
                         self.assertTrue(committed.read() == fresh.read(), "%s/%s" % (name, file_name))
 
+    def test_small_fetches_its_survivors(self):
+        _, _, survivors, _ = casefiles.recompute(os.path.join(self.root, "small"))
+        self.assertEqual(engine.blocks_fetched(survivors), len(make_cases.SMALL_SURVIVORS))
+
+    def test_many_fetches_every_block(self):
+        _, survivors, _ = make_cases.many_case().run()
+        self.assertEqual(engine.blocks_fetched(survivors), make_cases.MANY_COLUMNS * make_cases.BLOCKS)
+
     def test_altered_case_is_caught(self):
         with tempfile.TemporaryDirectory() as folder:
             copy = os.path.join(folder, "small")
