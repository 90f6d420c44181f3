Revision B, model: the 2-bit alpha of RGB10A2 rounds half up, and +revision=a (--revision a) keeps truncation
--- a/model/rsv_model_pkg.sv
+++ b/model/rsv_model_pkg.sv
@@ -57,6 +57,10 @@
 
   // UNORM resolve
 
+  // Revision B rounds the 2-bit alpha of RGB10A2 half up, and revision A
+  // truncates it. The bench and the model check set this from +revision.
+  bit alpha_half_up = 1'b1;
+
   function automatic logic [31:0] resolve_rgba8(input logic [63:0] samples [8], input int count);
     logic [31:0] result;
     for (int c = 0; c < 4; c++) begin
@@ -85,6 +89,9 @@
       sum_b += int'(samples[s][29:20]);
       sum_a += int'(samples[s][31:30]);
     end
+    if (alpha_half_up) begin
+      sum_a += count / 2;
+    end
     return {2'(sum_a / count), 10'(sum_b / count), 10'(sum_g / count), 10'(sum_r / count)};
   endfunction
 
--- a/model/rsv_model_check.sv
+++ b/model/rsv_model_check.sv
@@ -4,6 +4,7 @@
 
   logic [583:0] vector;
   string path;
+  string revision;
   int file;
   int checked;
   int errors;
@@ -12,6 +13,14 @@
     if (!$value$plusargs("vectors=%s", path)) begin
       path = "tests/cases/resolve_vectors.hex";
     end
+    if (!$value$plusargs("revision=%s", revision)) begin
+      revision = "b";
+    end
+    if (revision != "a" && revision != "b") begin
+      $display("MODEL CHECK FAIL: unknown revision %s", revision);
+      $fatal(1);
+    end
+    alpha_half_up = revision == "b";
     file = $fopen(path, "r");
     if (file == 0) begin
       $display("MODEL CHECK FAIL: cannot open %s", path);
--- a/model/resolve_vectors.py
+++ b/model/resolve_vectors.py
@@ -77,13 +77,17 @@
     return int(half.view(np.uint16)[0])
 
 
-def resolve(fmt, samples):
+def resolve(fmt, samples, revision):
     count = len(samples)
     if fmt == 0:
         return sum((sum((s >> (8 * c)) & 0xFF for s in samples) // count) << (8 * c) for c in range(4))
     if fmt == 1:
-        fields = [(0, 10), (10, 10), (20, 10), (30, 2)]
-        return sum((sum((s >> lsb) & ((1 << w) - 1) for s in samples) // count) << lsb for lsb, w in fields)
+        fields = [(0, 10), (10, 10), (20, 10)]
+        result = sum((sum((s >> lsb) & ((1 << w) - 1) for s in samples) // count) << lsb for lsb, w in fields)
+        alpha = Fraction(sum(s >> 30 for s in samples), count)
+        if revision == "b":
+            alpha += Fraction(1, 2)
+        return result | (alpha.numerator // alpha.denominator) << 30
     result = 0
     for c in range(4):
         result |= resolve_fp16([(s >> (16 * c)) & 0xFFFF for s in samples]) << (16 * c)
@@ -137,11 +141,24 @@
             samples = [rng.randrange(0, 1 << 32) for _ in range(count)]
         yield fmt, samples
 
+    # RGB10A2 alpha averages of exactly 0.5, 1.5 and 2.5, and a quarter or an
+    # eighth beside them. They come last and draw from their own generator, so
+    # the vectors before them are the same in both revisions.
+    colors = random.Random(2)
+    alphas = [
+        [0, 0, 1, 1], [1, 1, 2, 2], [2, 2, 3, 3], [0, 1, 1, 1], [0, 0, 0, 1],
+        [1, 1, 1, 1, 0, 0, 0, 0], [2, 2, 2, 2, 1, 1, 1, 1], [3, 3, 3, 3, 2, 2, 2, 2],
+        [3, 3, 3, 3, 2, 2, 2, 1], [3, 3, 3, 3, 2, 2, 2, 3],
+    ]
+    for values in alphas:
+        yield 1, [(a << 30) | colors.randrange(0, 1 << 30) for a in values]
+
 
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--count", type=int, default=4000)
     parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--revision", choices=["a", "b"], default="b")
     parser.add_argument("output")
     args = parser.parse_args()
 
@@ -151,7 +168,7 @@
             padded = samples + [0] * (8 - len(samples))
             line = f"{fmt:x}{1 if len(samples) == 8 else 0:x}"
             line += "".join(f"{s:016x}" for s in reversed(padded))
-            line += f"{resolve(fmt, samples):016x}"
+            line += f"{resolve(fmt, samples, args.revision):016x}"
             out.write(line + "\n")
 
 
