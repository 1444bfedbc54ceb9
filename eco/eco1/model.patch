--- a/model/rex_model.py
+++ b/model/rex_model.py
@@ -21,6 +21,9 @@ LONG = 5
 STACK_OVERFLOW = 6
 STEP_LIMIT = 7
 
+# Statuses that ERR_COUNT counts
+ERROR_STATUSES = (BAD_LENGTH, BAD_RULE, SHORT, LONG, STACK_OVERFLOW, STEP_LIMIT)
+
 STATUS_NAMES = {
     NO_MATCH: "NO_MATCH",
     MATCH: "MATCH",
@@ -46,6 +49,7 @@ STACK_DEPTH = 256
 
 STEP_LIMIT_RESET = 0x1000
 AGE_LIMIT_RESET = 4
+COUNT_MODULUS = 1 << 32
 
 # Backtracking opcodes
 OP_FAIL = 0
@@ -61,6 +65,9 @@ OP_MATCH = 7
 REG_CTRL = 0x00
 REG_STEP_LIMIT = 0x08
 REG_AGE_LIMIT = 0x0C
+REG_JOB_COUNT = 0x10
+REG_SCAN_STEPS = 0x14
+REG_ERR_COUNT = 0x1C
 RULE_BASE = 0x0200
 CLASS_BASE = 0x0400
 PROGRAM_BASE = 0x0800
@@ -550,8 +557,29 @@ def run_stream(tables, beats, applied=None):
     return outcomes
 
 
+# -----------------------------------------------------------------------------
+# Counting registers
+# -----------------------------------------------------------------------------
+
 def total_steps(outcomes):
-    return sum(outcome.dfa_steps for outcome in outcomes) % (1 << 32)
+    return sum(outcome.dfa_steps for outcome in outcomes) % COUNT_MODULUS
+
+
+def job_count(outcomes):
+    return len(outcomes) % COUNT_MODULUS
+
+
+def error_count(outcomes):
+    return sum(outcome.status in ERROR_STATUSES for outcome in outcomes) % COUNT_MODULUS
+
+
+def counters(outcomes):
+    """Counting registers once every record of the outcomes has been sent."""
+    return {
+        REG_JOB_COUNT: job_count(outcomes),
+        REG_SCAN_STEPS: total_steps(outcomes),
+        REG_ERR_COUNT: error_count(outcomes),
+    }
 
 
 # -----------------------------------------------------------------------------
@@ -626,7 +654,8 @@ def main():
         except (ModelError, OSError, ValueError) as error:
             outcomes, problems = [], [str(error)]
         state = "FAIL" if problems else "ok"
-        print(f"{state:4} {folder}: {len(outcomes)} records, steps {total_steps(outcomes)}")
+        print(f"{state:4} {folder}: {job_count(outcomes)} records, {error_count(outcomes)} errors, "
+              f"steps {total_steps(outcomes)}")
         for problem in problems:
             print(f"     {problem}")
         failures += bool(problems)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -382,6 +382,52 @@ class Stream(unittest.TestCase):
             model.scan(tables, tables.rule(RULE), b"a")
 
 
+# -----------------------------------------------------------------------------
+# Counting registers
+# -----------------------------------------------------------------------------
+
+class Counters(unittest.TestCase):
+
+    def test_error_statuses(self):
+        for status in model.STATUS_NAMES:
+            outcome = model.JobOutcome(model.Header(0), status, None, [])
+            self.assertEqual(model.error_count([outcome]), int(status >= model.BAD_LENGTH),
+                             model.STATUS_NAMES[status])
+
+    def test_every_status_in_one_stream(self):
+        # Rule 9 pushes on every step and overflows after 257; rule 10 loops
+        # on a JMP until the budget of 300 steps is spent.
+        tables = abcd_tables()
+        writes = program_writes([build.instruction(model.OP_SPLIT, 32 | 33 << 8)], 32)
+        writes += program_writes([build.instruction(model.OP_JMP, 40)], 40)
+        writes += rule_writes(9, 1 << 30 | 1 << 31, 32 << 21)
+        writes += rule_writes(10, 1 << 30 | 1 << 31, 40 << 21)
+        for address, data in writes:
+            tables.write(address, data)
+        tables.step_limit = 300
+
+        beats = job_beats(RULE, b"abcd", 1)
+        beats += job_beats(RULE, b"xyz", 2)
+        beats += [(1, 1, header(RULE, 0, 3))]
+        beats += job_beats(40, bytes(8), 4)
+        beats += job_beats(RULE, b"abcd", 5, 20)
+        beats += job_beats(RULE, bytes(16), 6, 8)
+        beats += job_beats(9, b"q", 7)
+        beats += job_beats(10, b"qq", 8)
+        outcomes = model.run_stream(tables, beats)
+        self.assertEqual([outcome.status for outcome in outcomes],
+                         [model.MATCH, model.NO_MATCH, model.BAD_LENGTH, model.BAD_RULE,
+                          model.SHORT, model.LONG, model.STACK_OVERFLOW, model.STEP_LIMIT])
+        self.assertEqual(model.counters(outcomes)[model.REG_JOB_COUNT], 8)
+        self.assertEqual(model.counters(outcomes)[model.REG_ERR_COUNT], 6)
+
+        # Errors never outnumber records, at any point of the stream
+        for sent in range(len(outcomes) + 1):
+            self.assertLessEqual(model.error_count(outcomes[:sent]), model.job_count(outcomes[:sent]))
+        self.assertEqual([model.error_count(outcomes[:sent]) for sent in range(9)],
+                         [0, 0, 0, 1, 2, 3, 4, 5, 6])
+
+
 def main():
     suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
     result = unittest.TextTestRunner(verbosity=1).run(suite)
