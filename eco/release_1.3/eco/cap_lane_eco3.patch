diff -ru a/rtl/lane/cap_lane_parser.v b/rtl/lane/cap_lane_parser.v
--- a/rtl/lane/cap_lane_parser.v
+++ b/rtl/lane/cap_lane_parser.v
@@ -122,6 +122,10 @@
 wire        tag_first = type_first == TPID_CUSTOMER || type_first == TPID_SERVICE;
 wire        tag_second = tag_first && (type_second == TPID_CUSTOMER || type_second == TPID_SERVICE);
 wire [15:0] ether_type = tag_second ? type_third : tag_first ? type_second : type_first;
+
+// The packing register keeps an earlier packet's bytes past a short first word, so a type field
+// counts only when the word's byte count reaches its end.
+wire        type_in = tag_second ? word_bytes >= 6'd30 : tag_first ? word_bytes >= 6'd26 : word_bytes >= 6'd22;
 wire [3:0]  ihl = tag_second ? word_data[243:240] : tag_first ? word_data[211:208] : word_data[179:176];
 
 // item stage, one cycle behind the word
@@ -160,9 +164,9 @@
         header_length <= 4'd0;
     end else if (word_valid && word_sop) begin
         item_vlan <= {tag_second, tag_first && !tag_second, !tag_first};
-        item_config <= ether_type == TYPE_CONFIG;
-        ipv4 <= ether_type == TYPE_IPV4;
-        ipv6 <= ether_type == TYPE_IPV6;
+        item_config <= type_in && ether_type == TYPE_CONFIG;
+        ipv4 <= type_in && ether_type == TYPE_IPV4;
+        ipv6 <= type_in && ether_type == TYPE_IPV6;
         header_length <= ihl;
     end
 end
