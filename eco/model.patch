--- a/model/clenc_model.py
+++ b/model/clenc_model.py
@@ -17,6 +17,7 @@
 ADDR_CTRL = 0x0000
 ADDR_COMMIT = 0x0001
 ADDR_CODE_BASE = 0x0400
+CTRL_NO_DIAGONAL = 0x1
 CANDIDATES = 4
 SHAPES = 256
 END_SHAPE = 255
@@ -199,6 +200,7 @@
         self.eligible = (1 << CANDIDATES) - 1
         self.serving = 0
         self.refused = 0
+        self.no_diagonal = False
         self.shape_counts = [0] * SHAPES
         self.frame_counter = 0
         self.frame = None
@@ -229,6 +231,9 @@
 
     def configure(self, address, data):
         self.tokens.append((REC_CONFIG, data << 14 | address))
+        if address == ADDR_CTRL:
+            self.no_diagonal = bool(data & CTRL_NO_DIAGONAL)
+            return
         if address == ADDR_COMMIT:
             self.eligible |= data & 0xF
             return
@@ -324,7 +329,10 @@
 
     def take_run(self, row, first, last):
         frame = self.frame
-        neighbours = frame.previous_tags[max(first - 1, 0):min(last + 1, COLUMNS - 1) + 1]
+        if self.no_diagonal:
+            neighbours = frame.previous_tags[first:last + 1]
+        else:
+            neighbours = frame.previous_tags[max(first - 1, 0):min(last + 1, COLUMNS - 1) + 1]
         if first > 0:
             neighbours = neighbours + [frame.current_tags[first - 1]]
         survivors = {self.resolve(tag) for tag in neighbours if tag}
