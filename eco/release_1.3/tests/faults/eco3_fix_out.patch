deliberate test bug: ECO 3's fix is taken out, so every type field counts whatever the first word's byte count, as in release 1.2

--- a/eco/cap_lane_eco3.patch
+++ b/eco/cap_lane_eco3.patch
@@ -8,7 +8,7 @@
 +
 +// The packing register keeps an earlier packet's bytes past a short first word, so a type field
 +// counts only when the word's byte count reaches its end.
-+wire        type_in = tag_second ? word_bytes >= 6'd30 : tag_first ? word_bytes >= 6'd26 : word_bytes >= 6'd22;
++wire        type_in = 1'b1;
  wire [3:0]  ihl = tag_second ? word_data[243:240] : tag_first ? word_data[211:208] : word_data[179:176];
  
  // item stage, one cycle behind the word
