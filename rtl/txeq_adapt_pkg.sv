// Codes shared by the adaptation units
package txeq_adapt_pkg;

  // accumulator pipe operations
  localparam logic [1:0] ACC_ADD = 2'd0;
  localparam logic [1:0] ACC_WRITE = 2'd1;
  localparam logic [1:0] ACC_READ = 2'd2;

  // who asked for an accumulator read
  localparam logic [1:0] SRC_PACKET = 2'd0;
  localparam logic [1:0] SRC_WINDOW = 2'd1;
  localparam logic [1:0] SRC_WEIGHT = 2'd2;

  // event codes
  localparam logic [7:0] EV_EPOCH_DONE = 8'h01;
  localparam logic [7:0] EV_ARM_REJECT = 8'h04;
  localparam logic [7:0] EV_REF_ABORT = 8'h10;
  localparam logic [7:0] EV_LB_FRAME_ERR = 8'h11;
  localparam logic [7:0] EV_MON_RESET = 8'h12;
  localparam logic [7:0] EV_TIMEOUT = 8'h13;

  // epoch phase in STATUS
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_GRADIENT = 3'd2;
  localparam logic [2:0] PHASE_WINDOW = 3'd3;
  localparam logic [2:0] PHASE_WRITE = 3'd4;
  localparam logic [2:0] PHASE_SWAP = 3'd5;

  // loopback FIFO word kinds
  localparam logic [1:0] LB_MIDDLE = 2'd0;
  localparam logic [1:0] LB_FIRST = 2'd1;
  localparam logic [1:0] LB_LAST = 2'd2;
  localparam logic [1:0] LB_BROKEN = 2'd3;

endpackage
