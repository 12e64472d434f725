--- a/model/rmsc_model.py
+++ b/model/rmsc_model.py
@@ -41,8 +41,8 @@
     def __post_init__(self):
         if not 4 <= self.width <= 2048:
             raise ValueError(f"width {self.width} outside 4 to 2048")
-        if not 4 <= self.height <= 0xFFFF:
-            raise ValueError(f"height {self.height} outside 4 to 65535")
+        if not 4 <= self.height <= 8191:
+            raise ValueError(f"height {self.height} outside 4 to 8191")
         if self.x_phase not in range(4) or self.y_phase not in range(4):
             raise ValueError("phases must be 0 to 3")
         if len(self.black) != 4 or not all(0 <= level <= PIXEL_MAX for level in self.black):
