--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -924,6 +924,25 @@
     case.row(case.gauss(length, spread, offset))
 
 
+def parameter_row(case, row_type, words):
+    case.row(case.gauss(8 * words, 0.5, 1.0 if row_type == sfu.TYPE_GAMMA else 0.0), row_type)
+
+
+# Parameter rows between one-word data rows: a full row, then a short one for the same or the other store
+PARKED_ROWS = (
+    (sfu.TYPE_GAMMA, 256, sfu.TYPE_BETA, 1),
+    (sfu.TYPE_GAMMA, 256, sfu.TYPE_GAMMA, 1),
+    (sfu.TYPE_BETA, 256, sfu.TYPE_BETA, 8),
+)
+
+# Rows of each random stream
+RANDOM_STREAM_ROWS = 120
+
+# Write LENGTH only behind a parameter row this long, whose words still arrive while the write waits for its
+# acknowledge
+LENGTH_WRITE_WORDS = 64
+
+
 def case_parameter_stream(case, table):
     case.load_coefficients(table)
 
@@ -987,7 +1006,8 @@
     # with both stores written. Each parameter row after the first follows a data row that reads its store.
     for mode, row_type, data_rows, repeats in ((sfu.MODE_RMS_NORM, sfu.TYPE_GAMMA, 1, 6),
                                                (sfu.MODE_LAYER_NORM, sfu.TYPE_GAMMA, 2, 4),
-                                               (sfu.MODE_LAYER_NORM, sfu.TYPE_BETA, 1, 6)):
+                                               (sfu.MODE_LAYER_NORM, sfu.TYPE_BETA, 1, 6),
+                                               (sfu.MODE_RMS_NORM, sfu.TYPE_GAMMA, 4, 3)):
         case.drain()
         case.settings(mode=mode, length=2048)
         for _ in range(repeats):
@@ -997,6 +1017,58 @@
                 case.row(case.gauss(2048, 0.5), row_type)
             for _ in range(data_rows):
                 data_row(case)
+
+    # Send one-word rows around a full parameter row that parks behind the first of them, and a short parameter row
+    # for either store. The rows behind the full one must keep the latency bound while it is copied.
+    for mode in (sfu.MODE_LAYER_NORM, sfu.MODE_RMS_NORM):
+        for first_type, first_words, second_type, second_words in PARKED_ROWS:
+            case.drain()
+            case.settings(mode=mode, length=2048)
+            parameter_rows(case)
+            case.drain()
+            case.settings(length=8)
+            data_row(case, 8)
+            parameter_row(case, first_type, first_words)
+            data_row(case, 8)
+            parameter_row(case, second_type, second_words)
+            data_row(case, 8)
+            data_row(case, 8)
+
+    # Send two one-word parameter rows for the store of a full one that is still being copied, each behind a one-word
+    # data row that reads the store. Once that row has ended, the next one-word parameter row joins the newest parked
+    # row instead of taking the last buffer, which would keep the next data row out for the whole copy.
+    for mode in (sfu.MODE_LAYER_NORM, sfu.MODE_RMS_NORM):
+        for row_type in (sfu.TYPE_GAMMA, sfu.TYPE_BETA):
+            case.drain()
+            case.settings(mode=mode, length=2048)
+            data_row(case)
+            case.settings(length=8)
+            parameter_row(case, row_type, 256)
+            for _ in range(2):
+                data_row(case, 8)
+                parameter_row(case, row_type, 1)
+            data_row(case, 8)
+
+    # Mix data rows of 1 to 8 words with gamma and beta rows of 1 to 256 words. A LENGTH write is acknowledged only
+    # once no waiting row uses the older settings, and the rows behind it wait for that, so it goes behind a long
+    # parameter row.
+    for mode in (sfu.MODE_LAYER_NORM, sfu.MODE_RMS_NORM):
+        case.drain()
+        words = case.random.randint(1, 8)
+        length = case.random.randint(8 * words - 7, 8 * words)
+        case.settings(mode=mode, length=length)
+        previous_words = 0
+        for _ in range(RANDOM_STREAM_ROWS):
+            if case.random.random() < 0.4:
+                previous_words = case.random.choice((case.random.randint(1, 16), case.random.randint(1, 256)))
+                parameter_row(case, case.random.choice((sfu.TYPE_GAMMA, sfu.TYPE_BETA)), previous_words)
+                continue
+            if previous_words >= LENGTH_WRITE_WORDS and case.random.random() < 0.5:
+                words = case.random.randint(1, 8)
+                length = case.random.randint(8 * words - 7, 8 * words)
+                case.settings(length=length)
+            data_row(case, length)
+            previous_words = 0
     case.drain()
 
 
