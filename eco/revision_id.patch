Revision B: ID bits 15:8 read 0x01

--- a/rtl/top/saa_reg_port.sv
+++ b/rtl/top/saa_reg_port.sv
@@ -28,7 +28,9 @@
 );
 
   localparam logic [REG_ADDR_BITS-1:0] ADDRESS_STATUS = REG_ADDR_BITS'(1);
-  localparam logic [REG_DATA_BITS-1:0] ID_VALUE = {24'h5AA000, 8'(NUM_BINS)};
+  // Bits 15:8 of ID give the revision, so that host software can tell a
+  // read-and-clear dump from a plain one.
+  localparam logic [REG_DATA_BITS-1:0] ID_VALUE = {24'h5AA001, 8'(NUM_BINS)};
 
   logic                      acknowledge_sync;
   logic                      core_ready_sync;
