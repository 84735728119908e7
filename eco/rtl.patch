--- a/rtl/deframer.v
+++ b/rtl/deframer.v
@@ -17,7 +17,8 @@
   output reg frame_start,      // length accepted, bytes follow
   output reg byte_valid,       // payload byte
   output reg [7:0] byte_data,
-  output reg frame_end         // last CRC byte, or a frame cut by a new tag
+  output reg frame_end,        // last CRC byte, or a frame cut by a new tag
+  output checking              // CRC symbols being received
 );
 
   localparam [2:0] IDLE = 3'd0;
@@ -36,6 +37,8 @@
 
   wire [31:0] crc_value;
 
+  assign checking = (state == CHECK);
+
   // SYMBOL DECODE
   wire symbol_data = symbol_valid && !symbol_first;
   wire [10:0] count_next = count + 11'd1;
--- a/rtl/frame_buffer.v
+++ b/rtl/frame_buffer.v
@@ -32,7 +32,8 @@
   input [31:0] ram1_read_data,
 
   output reg frame_lost,
-  output sending
+  output sending,
+  output output_busy
 );
 
   // WRITE SIDE STATE
@@ -113,6 +114,10 @@
   assign send_last = (send_index == send_last_index);
   assign sending = send_active || (queue_count != 2'd0);
 
+  // The MBIST start waits on this rather than on sending, because a good frame
+  // is counted in the cycle of its check but queued only after its last word.
+  assign output_busy = sending || write_closing || frame_good;
+
   always @(*) begin
     case (send_index[1:0])
       2'd0: send_data = current_word[7:0];
--- a/rtl/mbist_controller.v
+++ b/rtl/mbist_controller.v
@@ -4,7 +4,7 @@
   input             reset_n,
   input             start_toggle,
   input      [7:0]  mask,
-  input             sending,
+  input             frame_busy,
   output reg        soft_reset_hold,
   output            running,
   output reg        done,
@@ -124,7 +124,7 @@
           end
         end
         WAIT_OUTPUT: begin
-          if (!sending) begin
+          if (!frame_busy) begin
             state           <= ENTRY;
             soft_reset_hold <= 1'b1;
           end
--- a/rtl/yambol_rx_core.v
+++ b/rtl/yambol_rx_core.v
@@ -100,6 +100,9 @@
   wire        frame_end;
   wire        frame_lost;
   wire        sending;
+  wire        output_busy;
+  wire        frame_checking;
+  wire        frame_busy;
   wire        send_ready;
   wire [7:0]  send_data;
   wire        send_first;
@@ -393,9 +396,14 @@
     .frame_start  (frame_start),
     .byte_valid   (byte_valid),
     .byte_data    (byte_data),
-    .frame_end    (frame_end)
+    .frame_end    (frame_end),
+    .checking     (frame_checking)
   );
 
+  // A start waits while a frame is in its CRC field, so that no start can meet the
+  // check, and then while the frame is closed, queued and sent.
+  assign frame_busy = output_busy || frame_checking;
+
   frame_buffer u_frame_buffer (
     .clk          (core_clk),
     .reset_n      (core_reset_n),
@@ -424,7 +432,8 @@
     .ram1_write_data (frame_ram1_write_data),
     .ram1_read_data  (frame_ram1_read_data),
     .frame_lost   (frame_lost),
-    .sending      (sending)
+    .sending      (sending),
+    .output_busy  (output_busy)
   );
 
   // OUTPUT STAGE
@@ -523,7 +532,7 @@
     .reset_n                 (core_reset_n),
     .start_toggle            (mbist_start_toggle),
     .mask                    (mbist_mask),
-    .sending                 (sending),
+    .frame_busy              (frame_busy),
     .soft_reset_hold         (mbist_hold),
     .running                 (mbist_running),
     .done                    (mbist_done),
