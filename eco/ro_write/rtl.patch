diff --git a/rtl/txeq_regs.sv b/rtl/txeq_regs.sv
index 47d66d5..ac4a957 100644
--- a/rtl/txeq_regs.sv
+++ b/rtl/txeq_regs.sv
@@ -42,7 +42,7 @@ module txeq_regs
   output logic [15:0] epochs_done
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5458, 8'(FFT_POINTS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5458, 8'(FFT_POINTS), 8'h02};
 
   logic [3:0]  ctrl;
   logic [4:0]  mu;
@@ -53,6 +53,7 @@ module txeq_regs
   logic [LANES-1:0] frm_err_in;
   logic [LANES-1:0] fifo_drop_in;
   logic [31:0] error_set;
+  logic        read_only_write;
   logic        epoch_done_event;
   logic        epoch_abort_event;
   logic [31:0] status_value;
@@ -88,11 +89,16 @@ module txeq_regs
     end
   end
 
+  // writes to ID, STATUS and EPOCHS are dropped and flagged
+  assign read_only_write = wr_valid & (({5'd0, wr_addr} == REG_ID) | ({5'd0, wr_addr} == REG_STATUS) |
+                                       ({5'd0, wr_addr} == REG_EPOCHS));
+
   // sticky error sources
   always_comb begin
     error_set = error_bit(writer_ev_valid, writer_ev_code) | error_bit(adapt_ev_valid, adapt_ev_code);
     error_set[0] = error_set[0] | pkt_cut_err | pkt_hdr_err;
     error_set[8] = sts_drop;
+    error_set[9] = read_only_write;
     error_set[12 +: LANES] = frm_err_in;
     error_set[16 +: LANES] = fifo_drop_in;
   end
@@ -132,9 +138,6 @@ module txeq_regs
     if (!rst_n) begin
       epochs_done <= '0;
       epochs_aborted <= '0;
-    end else if (wr_valid && ({5'd0, wr_addr} == REG_EPOCHS)) begin
-      epochs_done <= wr_data[15:0];
-      epochs_aborted <= wr_data[31:16];
     end else begin
       if (epoch_done_event) begin
         epochs_done <= epochs_done + 16'd1;
