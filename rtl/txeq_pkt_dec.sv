// Packet decoder on the registered sample stream.
//
// A header beat is checked in one cycle and either acts at once (register and
// accumulator reads, register writes) or opens a payload of length beats. Payload
// beats go out one by one to the weight writer or the accumulators. A frame beat
// or a header inside the payload cuts the packet and raises a packet error, and a
// cutting header is then decoded as usual, so two errors can leave in one cycle.
module txeq_pkt_dec
  import txeq_pkg::*;
  import txeq_ctl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] beat_data,
  input  logic        beat_start,
  input  logic        beat_valid,
  input  logic        epoch_active,

  output logic        reg_wr_valid,
  output logic [2:0]  reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic        drops_clear,
  output logic        reg_rd_valid,
  output logic [3:0]  reg_rd_addr,
  output logic        cmd_arm,
  output logic        cmd_swap,

  output logic                  acc_wr_valid,
  output logic [ACC_ADDR_W-1:0] acc_wr_addr,
  output logic [63:0]           acc_wr_data,
  output logic                  acc_rd_valid,
  output logic [ACC_ADDR_W-1:0] acc_rd_addr,

  output logic        load_start,
  output logic        load_beat_valid,
  output logic [63:0] load_beat_data,
  output logic        load_beat_last,
  output logic        load_cut,

  output logic        cut_err,
  output logic        hdr_err
);

  logic [3:0] opcode;
  logic [7:0] length;
  logic [7:0] address;
  logic       header;
  logic       payload;
  logic       cut;
  logic       reg_exists;
  logic       drops_address;
  logic [8:0] acc_end;
  logic       good_reg_wr;
  logic       good_reg_rd;
  logic       good_load;
  logic       good_acc_wr;
  logic       good_acc_rd;

  logic                  busy;
  logic                  busy_load;
  logic [7:0]            remaining;
  logic [ACC_ADDR_W-1:0] next_entry;

  // header fields
  assign opcode = beat_data[63:60];
  assign length = beat_data[59:52];
  assign address = beat_data[39:32];

  assign header = beat_start & ~beat_valid;
  assign payload = busy & ~beat_start & ~beat_valid;
  assign cut = busy & (beat_start | beat_valid);

  // header checks
  assign reg_exists = (address <= REG_LAST);
  assign drops_address = (address == REG_FIFO_DROPS);
  assign acc_end = {1'b0, address} + {1'b0, length};

  assign good_reg_wr = (opcode == OP_REG_WR) & (length == 8'd0) & reg_exists;
  assign good_reg_rd = (opcode == OP_REG_RD) & (length == 8'd0) & reg_exists;
  assign good_load = (opcode == OP_WT_LOAD) & (length == 8'(LOAD_BEATS));
  assign good_acc_wr = (opcode == OP_ACC_WR) & (length != 8'd0) & (acc_end <= 9'(ACC_ENTRIES)) & ~epoch_active;
  assign good_acc_rd = (opcode == OP_ACC_RD) & (length == 8'd0) & (address < 8'(ACC_ENTRIES)) & ~epoch_active;

  // payload tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      busy_load <= 1'b0;
      remaining <= '0;
    end else if (header) begin
      busy <= good_load | good_acc_wr;
      busy_load <= good_load;
      remaining <= length;
    end else if (cut) begin
      busy <= 1'b0;
      busy_load <= 1'b0;
    end else if (payload) begin
      busy <= (remaining != 8'd1);
      remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      next_entry <= address[ACC_ADDR_W-1:0];
    end else if (payload) begin
      next_entry <= next_entry + 1'b1;
    end
  end

  // strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_wr_valid <= 1'b0;
      drops_clear <= 1'b0;
      reg_rd_valid <= 1'b0;
      cmd_arm <= 1'b0;
      cmd_swap <= 1'b0;
      acc_wr_valid <= 1'b0;
      acc_rd_valid <= 1'b0;
      load_start <= 1'b0;
      load_beat_valid <= 1'b0;
      load_beat_last <= 1'b0;
      load_cut <= 1'b0;
      cut_err <= 1'b0;
      hdr_err <= 1'b0;
    end else begin
      reg_wr_valid <= header & good_reg_wr & ~drops_address;
      drops_clear <= header & good_reg_wr & drops_address;
      reg_rd_valid <= header & good_reg_rd;
      cmd_arm <= header & good_reg_wr & (address == REG_COMMAND) & beat_data[0];
      cmd_swap <= header & good_reg_wr & (address == REG_COMMAND) & beat_data[1];
      acc_wr_valid <= payload & ~busy_load;
      acc_rd_valid <= header & good_acc_rd;
      load_start <= header & good_load;
      load_beat_valid <= payload & busy_load;
      load_beat_last <= payload & busy_load & (remaining == 8'd1);
      load_cut <= cut & busy_load;
      cut_err <= cut;
      hdr_err <= header & ~(good_reg_wr | good_reg_rd | good_load | good_acc_wr | good_acc_rd);
    end
  end

  // payload and address registers
  always_ff @(posedge clk) begin
    reg_wr_addr <= address[2:0];
    reg_wr_data <= beat_data[31:0];
    reg_rd_addr <= address[3:0];
    acc_wr_addr <= next_entry;
    acc_wr_data <= beat_data;
    acc_rd_addr <= address[ACC_ADDR_W-1:0];
    load_beat_data <= beat_data;
  end

endmodule
