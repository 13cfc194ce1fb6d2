--- rtl/cgm_ring.sv
+++ rtl/cgm_ring.sv
@@ -34,6 +34,8 @@
 );
 
   localparam logic [15:0] ID_VALUE = 16'h4347;
+  // Major revision in [15:8], minor in [7:0]: release 1.3
+  localparam logic [15:0] REVISION_VALUE = 16'h0103;
   localparam int          MAP_WORDS = 64;
 
   localparam int ADDR_ID       = 'h00;
@@ -41,6 +43,7 @@
   localparam int ADDR_STATUS   = 'h02;
   localparam int ADDR_SNAPSHOT = 'h03;
   localparam int ADDR_CTIME    = 'h04;
+  localparam int ADDR_REVISION = 'h07;
   localparam int ADDR_FAMILY   = 'h08;
   localparam int ADDR_ROWS     = 'h20;
   localparam int ADDR_CELLS    = 'h22;
@@ -263,6 +266,7 @@
     map_word[ADDR_STATUS]   = {7'd0, snapshot_ack_seen, status_cause, status_error, status_done, status_busy,
                                status_ack};
     map_word[ADDR_SNAPSHOT] = {15'd0, cfg_snapshot};
+    map_word[ADDR_REVISION] = REVISION_VALUE;
 
     for (int word = 0; word < 3; word++) begin
       map_word[ADDR_CTIME + word] = cfg_ctime[16 * word +: 16];
