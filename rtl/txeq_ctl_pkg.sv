// Codes of the packet, register and status formats
package txeq_ctl_pkg;

  import txeq_pkg::*;

  // packet opcodes
  localparam logic [3:0] OP_REG_WR = 4'd1;
  localparam logic [3:0] OP_REG_RD = 4'd2;
  localparam logic [3:0] OP_WT_LOAD = 4'd3;
  localparam logic [3:0] OP_ACC_WR = 4'd4;
  localparam logic [3:0] OP_ACC_RD = 4'd5;

  // weight load: every lane's words packed into 64-bit beats
  localparam int LOAD_WORDS = LANES * HALF;
  localparam int LOAD_BITS = LOAD_WORDS * WEIGHT_W;
  localparam int LOAD_BEATS = (LOAD_BITS + 63) / 64;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_MU = 8'h02;
  localparam logic [7:0] REG_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_COMMAND = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_ERRORS = 8'h06;
  localparam logic [7:0] REG_EPOCHS = 8'h07;
  localparam logic [7:0] REG_FIFO_DROPS = 8'h08;
  localparam logic [7:0] REG_LAST = REG_FIFO_DROPS;

  // event codes
  localparam logic [7:0] EV_EPOCH_DONE = 8'h01;
  localparam logic [7:0] EV_PKT_ERR = 8'h02;
  localparam logic [7:0] EV_LOAD_REJECT = 8'h03;
  localparam logic [7:0] EV_ARM_REJECT = 8'h04;
  localparam logic [7:0] EV_SWAP_REJECT = 8'h05;
  localparam logic [7:0] EV_REF_ABORT = 8'h10;
  localparam logic [7:0] EV_LB_FRAME_ERR = 8'h11;
  localparam logic [7:0] EV_MON_RESET = 8'h12;
  localparam logic [7:0] EV_TIMEOUT = 8'h13;

  // status message types and lengths
  localparam logic [3:0] MSG_REG_RD = 4'd1;
  localparam logic [3:0] MSG_ACC_RD = 4'd2;
  localparam logic [3:0] MSG_EXPORT = 4'd3;
  localparam logic [3:0] MSG_EVENT = 4'd4;
  localparam int EXPORT_WORDS = (LOAD_BITS + 31) / 32;

endpackage
