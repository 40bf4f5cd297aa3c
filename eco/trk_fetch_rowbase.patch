Design review C1, the row base table built at elaboration. Applied with patch -p1 to a copy of the frozen RTL by make eco-rtl.

diff --git a/rtl/trk_fetch_rowbase.sv b/rtl/trk_fetch_rowbase.sv
index 83b41bb..4a317cf 100644
--- a/rtl/trk_fetch_rowbase.sv
+++ b/rtl/trk_fetch_rowbase.sv
@@ -38,14 +38,34 @@ module trk_fetch_rowbase #(
         endcase
     endfunction
 
+    // The table is built at elaboration: each entry is a parameter, so that a reader sees constants
+    // and not the band arithmetic of the functions above.
+    function automatic logic [10*ROWS-1:0] entry(input int band, input int slot);
+        logic [10*ROWS-1:0] value;
+        value = '0;
+        if (slot < slots(band)) begin
+            for (int i = 0; i < ROWS; i++) begin
+                value[10*i +: 10] = 10'(start(band) + ((slot + i) % slots(band)) * words(band));
+            end
+        end
+        return value;
+    endfunction
+
+    logic [10*ROWS-1:0] table_entry [8][11];
+
+    for (genvar band = 0; band < 8; band++) begin : g_band
+        for (genvar slot = 0; slot < 11; slot++) begin : g_slot
+            localparam logic [10*ROWS-1:0] ENTRY = entry(band, slot);
+            assign table_entry[band][slot] = ENTRY;
+        end
+    end
+
     always_comb begin
         base = '0;
         for (int band = 0; band < 8; band++) begin
             for (int slot = 0; slot < 11; slot++) begin
-                if ({prev, level} == 3'(band) && first == 4'(slot) && slot < slots(band)) begin
-                    for (int i = 0; i < ROWS; i++) begin
-                        base[10*i +: 10] = 10'(start(band) + ((slot + i) % slots(band)) * words(band));
-                    end
+                if ({prev, level} == 3'(band) && first == 4'(slot)) begin
+                    base = table_entry[band][slot];
                 end
             end
         end
