diff --git a/model/test_model.py b/model/test_model.py
index 944d9b3..290012b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -330,7 +330,7 @@ def test_header_layout():
     assert word0 == (0xA5 << 56) | (0x1234 << 40) | (0x3FF << 30) | (1024 << 19) | \
         (8 << 15) | (12 << 11) | (11 << 7) | (32 << 1)
     assert word1 >> 48 == 0b1001001001001001
-    assert (word1 >> 43) & 0x1F == 0 and (word1 >> 8) & 0x1F == 7 and word1 & 0xFF == 0
+    assert (word1 >> 43) & 0x1F == 0 and (word1 >> 8) & 0x1F == 7 and word1 & 0xFF == 1
     assert word2 >> 59 == 8 and (word2 >> 24) & 0x1F == 15
     assert (word2 >> 15) & 0x1FF == 19 + sum(counts)
     assert wm.bank_address("data", 15, 14) == 239
@@ -390,6 +390,28 @@ def test_decoder_rejects():
         raise AssertionError("decoder took a damaged event")
 
 
+def test_format_revision():
+    samples = [[3 * n - 40 for n in range(24)]] * 16
+    words, _ = wm.code_event(5, 700, 24, samples, [[128] * 24] * 16,
+                             wm.CODER_RESET, CENTROID_A, CENTROID_B)
+    assert wm.FORMAT_REVISION == 1 and words[1] & 0xFF == 1
+    decoded = wm.decode_event(words)
+    assert decoded.revision == 1 and decoded.samples == samples
+
+    # A release 1.0 event differs only in the field, which is 0
+    old = [words[0], words[1] & ~0xFF] + words[2:]
+    decoded = wm.decode_event(old)
+    assert decoded.revision == 0 and decoded.samples == samples and decoded.number == 5
+
+    for revision in (2, 0x80, 0xFF):
+        try:
+            wm.decode_event([words[0], (words[1] & ~0xFF) | revision] + words[2:])
+        except wm.DecodeError as error:
+            assert "revision %d" % revision in str(error)
+            continue
+        raise AssertionError("decoder took format revision %d" % revision)
+
+
 def test_decoder_stops_at_count():
     # Channel 3 closed by timeout after 40 of 64 samples
     rng = random.Random(40)
diff --git a/model/wfc_model.py b/model/wfc_model.py
index bd4e4bf..c1a4645 100644
--- a/model/wfc_model.py
+++ b/model/wfc_model.py
@@ -44,6 +44,10 @@ HEADER_WORDS  = 3
 FEATURE_BASE  = 3
 MARKER        = 0xA5
 
+# Format revision in header word 1, 0 in the events of release 1.0
+FORMAT_REVISION  = 1
+FORMAT_REVISIONS = (0, 1)
+
 # Bank layout in the output buffer
 BANKS         = 4
 BANK_WORDS    = 256
@@ -282,7 +286,7 @@ def header_words(number, roi_start, roi_length, params, counts, truncated):
     word0 = ((MARKER << 56) | ((number & 0xFFFF) << 40) | (roi_start << 30)
              | (roi_length << 19) | (params.gamma0 << 15) | (params.k << 11)
              | (params.gamma_star << 7) | (params.umax << 1))
-    word1 = mask << 48
+    word1 = (mask << 48) | FORMAT_REVISION
     for c in range(8):
         word1 |= counts[c] << (43 - 5 * c)
     word2 = (HEADER_WORDS + CHANNELS + sum(counts)) << 15
@@ -365,7 +369,7 @@ class DecodeError(Exception):
 
 
 Decoded = namedtuple("Decoded", "number roi_start roi_length params truncated counts "
-                                "features samples")
+                                "features samples revision")
 
 
 class BitReader:
@@ -427,9 +431,14 @@ def decode_event(words):
     if len(words) < HEADER_WORDS + CHANNELS:
         raise DecodeError("event of %d words" % len(words))
     word0, word1, word2 = words[:3]
-    if word0 >> 56 != MARKER or word0 & 1 or word1 & 0xFF or word2 & 0x7FFF:
+    if word0 >> 56 != MARKER or word0 & 1 or word2 & 0x7FFF:
         raise DecodeError("bad header marker or reserved bits")
 
+    # Revisions 0 and 1 share one layout
+    revision = word1 & 0xFF
+    if revision not in FORMAT_REVISIONS:
+        raise DecodeError("unknown event format revision %d" % revision)
+
     number = (word0 >> 40) & 0xFFFF
     roi_start = (word0 >> 30) & 0x3FF
     roi_length = (word0 >> 19) & 0x7FF
@@ -468,4 +477,5 @@ def decode_event(words):
         if feature.nofit and (feature.amplitude or feature.time):
             raise DecodeError("channel %d has no fit but nonzero fields" % c)
         samples.append(ys)
-    return Decoded(number, roi_start, roi_length, params, truncated, counts, features, samples)
+    return Decoded(number, roi_start, roi_length, params, truncated, counts, features, samples,
+                   revision)
diff --git a/model/wfc_system.py b/model/wfc_system.py
index a51d8e6..a58ba51 100644
--- a/model/wfc_system.py
+++ b/model/wfc_system.py
@@ -14,7 +14,7 @@ import wfc_model as wm
 # Register map
 # ------------------------------------------------------------------
 
-ID_VALUE     = 0x5746_4301
+ID_VALUE     = 0x5746_4302
 ADDR_ID      = 0x000
 ADDR_CTRL    = 0x004
 ADDR_STATUS  = 0x008
