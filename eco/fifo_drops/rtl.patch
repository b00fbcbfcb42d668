--- a/rtl/txeq.sv
+++ b/rtl/txeq.sv
@@ -100,8 +100,9 @@
   logic reg_wr_valid;
   logic [2:0] reg_wr_addr;
   logic [31:0] reg_wr_data;
+  logic drops_clear;
   logic reg_rd_valid;
-  logic [2:0] reg_rd_addr;
+  logic [3:0] reg_rd_addr;
   logic [31:0] reg_rd_data;
   logic cmd_arm;
   logic cmd_swap;
@@ -129,6 +130,7 @@
     .reg_wr_valid    (reg_wr_valid),
     .reg_wr_addr     (reg_wr_addr),
     .reg_wr_data     (reg_wr_data),
+    .drops_clear     (drops_clear),
     .reg_rd_valid    (reg_rd_valid),
     .reg_rd_addr     (reg_rd_addr),
     .cmd_arm         (cmd_arm),
@@ -173,6 +175,7 @@
     .wr_valid        (reg_wr_valid),
     .wr_addr         (reg_wr_addr),
     .wr_data         (reg_wr_data),
+    .drops_clear     (drops_clear),
     .rd_addr         (reg_rd_addr),
     .rd_data         (reg_rd_data),
     .pkt_cut_err     (pkt_cut_err),
--- a/rtl/txeq_ctl_pkg.sv
+++ b/rtl/txeq_ctl_pkg.sv
@@ -24,7 +24,8 @@
   localparam logic [7:0] REG_STATUS = 8'h05;
   localparam logic [7:0] REG_ERRORS = 8'h06;
   localparam logic [7:0] REG_EPOCHS = 8'h07;
-  localparam logic [7:0] REG_LAST = REG_EPOCHS;
+  localparam logic [7:0] REG_FIFO_DROPS = 8'h08;
+  localparam logic [7:0] REG_LAST = REG_FIFO_DROPS;
 
   // event codes
   localparam logic [7:0] EV_EPOCH_DONE = 8'h01;
--- a/rtl/txeq_pkt_dec.sv
+++ b/rtl/txeq_pkt_dec.sv
@@ -20,8 +20,9 @@
   output logic        reg_wr_valid,
   output logic [2:0]  reg_wr_addr,
   output logic [31:0] reg_wr_data,
+  output logic        drops_clear,
   output logic        reg_rd_valid,
-  output logic [2:0]  reg_rd_addr,
+  output logic [3:0]  reg_rd_addr,
   output logic        cmd_arm,
   output logic        cmd_swap,
 
@@ -48,6 +49,7 @@
   logic       payload;
   logic       cut;
   logic       reg_exists;
+  logic       drops_address;
   logic [8:0] acc_end;
   logic       good_reg_wr;
   logic       good_reg_rd;
@@ -71,6 +73,7 @@
 
   // header checks
   assign reg_exists = (address <= REG_LAST);
+  assign drops_address = (address == REG_FIFO_DROPS);
   assign acc_end = {1'b0, address} + {1'b0, length};
 
   assign good_reg_wr = (opcode == OP_REG_WR) & (length == 8'd0) & reg_exists;
@@ -110,6 +113,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       reg_wr_valid <= 1'b0;
+      drops_clear <= 1'b0;
       reg_rd_valid <= 1'b0;
       cmd_arm <= 1'b0;
       cmd_swap <= 1'b0;
@@ -122,7 +126,8 @@
       cut_err <= 1'b0;
       hdr_err <= 1'b0;
     end else begin
-      reg_wr_valid <= header & good_reg_wr;
+      reg_wr_valid <= header & good_reg_wr & ~drops_address;
+      drops_clear <= header & good_reg_wr & drops_address;
       reg_rd_valid <= header & good_reg_rd;
       cmd_arm <= header & good_reg_wr & (address == REG_COMMAND) & beat_data[0];
       cmd_swap <= header & good_reg_wr & (address == REG_COMMAND) & beat_data[1];
@@ -141,7 +146,7 @@
   always_ff @(posedge clk) begin
     reg_wr_addr <= address[2:0];
     reg_wr_data <= beat_data[31:0];
-    reg_rd_addr <= address[2:0];
+    reg_rd_addr <= address[3:0];
     acc_wr_addr <= next_entry;
     acc_wr_data <= beat_data;
     acc_rd_addr <= address[ACC_ADDR_W-1:0];
--- a/rtl/txeq_regs.sv
+++ b/rtl/txeq_regs.sv
@@ -1,4 +1,4 @@
-// Register file: configuration, status view, sticky errors and epoch counters.
+// Register file: configuration, status view, sticky errors, epoch counters and FIFO drop counts.
 //
 // Writes come from the decoder one cycle after their header, and reads are a plain
 // mux that the status queue samples. Every error source reports an event code or a
@@ -13,7 +13,8 @@
   input  logic        wr_valid,
   input  logic [2:0]  wr_addr,
   input  logic [31:0] wr_data,
-  input  logic [2:0]  rd_addr,
+  input  logic        drops_clear,
+  input  logic [3:0]  rd_addr,
   output logic [31:0] rd_data,
 
   input  logic        pkt_cut_err,
@@ -48,6 +49,7 @@
   logic [23:0] timeout;
   logic [31:0] errors;
   logic [15:0] epochs_aborted;
+  logic [LANES-1:0][7:0] fifo_drops;
   logic [LANES-1:0] frm_err_in;
   logic [LANES-1:0] fifo_drop_in;
   logic [31:0] error_set;
@@ -143,6 +145,21 @@
     end
   end
 
+  // FIFO drop counts, saturating; a clear keeps a drop of its own cycle
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fifo_drops <= '0;
+    end else begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (drops_clear) begin
+          fifo_drops[lane] <= {7'd0, fifo_drop_in[lane]};
+        end else if (fifo_drop_in[lane] && (fifo_drops[lane] != 8'hFF)) begin
+          fifo_drops[lane] <= fifo_drops[lane] + 8'd1;
+        end
+      end
+    end
+  end
+
   assign cfg_adapt = ctrl[0];
   assign ctl_bypass = ctrl[1];
   assign ctl_gain = ctrl[3:2];
@@ -153,7 +170,7 @@
   assign status_value = {21'd0, lb_ready, page_owned, wt_page_act, wt_page, epoch_phase, epoch_active};
 
   always_comb begin
-    case ({5'd0, rd_addr})
+    case ({4'd0, rd_addr})
       REG_ID: rd_data = ID_VALUE;
       REG_CTRL: rd_data = {28'd0, ctrl};
       REG_MU: rd_data = {27'd0, mu};
@@ -161,6 +178,7 @@
       REG_STATUS: rd_data = status_value;
       REG_ERRORS: rd_data = errors;
       REG_EPOCHS: rd_data = {epochs_aborted, epochs_done};
+      REG_FIFO_DROPS: rd_data = fifo_drops;
       default: rd_data = '0;
     endcase
   end
--- a/rtl/txeq_status.sv
+++ b/rtl/txeq_status.sv
@@ -20,7 +20,7 @@
   input  logic        pkt_cut_err,
   input  logic        pkt_hdr_err,
   input  logic        reg_rd_valid,
-  input  logic [2:0]  reg_rd_addr,
+  input  logic [3:0]  reg_rd_addr,
   input  logic [31:0] reg_rd_data,
   input  logic        writer_ev_valid,
   input  logic [7:0]  writer_ev_code,
@@ -69,7 +69,7 @@
     src_data[1] = '0;
 
     src_type[2] = MSG_REG_RD;
-    src_field[2] = {13'd0, reg_rd_addr};
+    src_field[2] = {12'd0, reg_rd_addr};
     src_data[2] = {32'd0, reg_rd_data};
 
     src_type[3] = MSG_EVENT;
