--- model/rds_model.py
+++ model/rds_model.py
@@ -55,6 +55,7 @@
 REG_BOUNDARY = 0x00
 REG_ACTIVE = 0x03
 REG_OVERFLOW = 0x10
+REG_OVERFLOW_CLEAR = 0x30
 COMMAND_RELOCK = 0x1
 COMMAND_APPLY = 0x2
 
@@ -363,10 +364,11 @@
                 return STATUS_OK
             if REG_ACTIVE <= register < REG_ACTIVE + 3:
                 return STATUS_OK
-            if REG_OVERFLOW <= register < REG_OVERFLOW + 4 * LINKS_PER_PARTITION:
-                offset = register - REG_OVERFLOW
-                partition.overflow[offset // 4][offset % 4] = data
-                return STATUS_OK
+            for base in (REG_OVERFLOW, REG_OVERFLOW_CLEAR):
+                if base <= register < base + 4 * LINKS_PER_PARTITION:
+                    offset = register - base
+                    partition.overflow[offset // 4][offset % 4] = data
+                    return STATUS_OK
         return STATUS_ADDRESS
 
     def read(self, node, register):
@@ -391,6 +393,13 @@
             if REG_OVERFLOW <= register < REG_OVERFLOW + 4 * LINKS_PER_PARTITION:
                 offset = register - REG_OVERFLOW
                 return partition.overflow[offset // 4][offset % 4]
+
+            # A read of the alias clears the counter, from release 1.3 on.
+            if REG_OVERFLOW_CLEAR <= register < REG_OVERFLOW_CLEAR + 4 * LINKS_PER_PARTITION:
+                offset = register - REG_OVERFLOW_CLEAR
+                value = partition.overflow[offset // 4][offset % 4]
+                partition.overflow[offset // 4][offset % 4] = 0
+                return value
         raise KeyError("no register %d:%02x" % (node, register))
 
     # Timer
