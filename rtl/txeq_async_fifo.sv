// Asynchronous FIFO with Gray-coded pointers and a clear handshake on either reset.
// A side in reset zeroes its pointer and raises a clear request, which it holds until the far side
// acknowledges. The far side zeroes its own pointer, acknowledges, and holds the acknowledge until the
// request is withdrawn, which makes one four-phase handshake per direction. Both ports stay idle while
// any request or acknowledge is high, also while the far clock is stopped, so the FIFO restarts empty.
module txeq_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wclk,
  input  logic                  wrst_n,
  input  logic                  winc,
  input  logic [WIDTH-1:0]      wdata,
  output logic                  wready,
  output logic [DEPTH_LOG2:0]   wfree,
  input  logic                  rclk,
  input  logic                  rrst_n,
  input  logic                  rinc,
  output logic [WIDTH-1:0]      rdata,
  output logic                  rvalid,
  output logic                  rready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic             write_request;
  logic             write_ack;

  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic             read_request;
  logic             read_ack;

  // crossings into the write side
  logic             read_request_w;
  logic             read_ack_w;
  logic [PTR_W-1:0] read_gray_sync;
  logic [PTR_W-1:0] read_gray_w;

  txeq_sync #(.WIDTH(2)) u_sync_to_write (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     ({read_request, read_ack}),
    .q     ({read_request_w, read_ack_w})
  );

  txeq_sync #(.WIDTH(PTR_W)) u_sync_read_ptr (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // The pointers take one stage more than the handshake so that a pointer cleared together with a
  // request or acknowledge is never seen before it. The far side is then busy while any Gray step of
  // more than one bit settles.
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      read_gray_w <= '0;
    end else begin
      read_gray_w <= read_gray_sync;
    end
  end

  // crossings into the read side
  logic             write_request_r;
  logic             write_ack_r;
  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] write_gray_r;

  txeq_sync #(.WIDTH(2)) u_sync_to_read (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     ({write_request, write_ack}),
    .q     ({write_request_r, write_ack_r})
  );

  txeq_sync #(.WIDTH(PTR_W)) u_sync_write_ptr (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      write_gray_r <= '0;
    end else begin
      write_gray_r <= write_gray_sync;
    end
  end

  // write side
  logic [PTR_W-1:0] write_used;
  logic             write_busy;
  logic             write_take;

  assign write_busy = write_request | write_ack | read_request_w | read_ack_w;
  assign wready = wrst_n & !write_busy;
  assign write_used = write_bin - from_gray(read_gray_w);
  assign wfree = wready ? PTR_W'(DEPTH) - write_used : '0;
  assign write_take = winc & wready & (write_used != PTR_W'(DEPTH));

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      write_request <= 1'b1;
      write_ack <= 1'b0;
    end else begin
      if (read_request_w) begin
        write_bin <= '0;
        write_gray <= '0;
      end else if (write_take) begin
        write_bin <= write_bin + 1'b1;
        write_gray <= to_gray(write_bin + 1'b1);
      end

      write_ack <= read_request_w;

      if (read_ack_w) begin
        write_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (write_take) begin
      storage[write_bin[DEPTH_LOG2-1:0]] <= wdata;
    end
  end

  // read side
  // A word that the read side has already counted can still leave on the first two edges after a
  // stopped rclk returns, because the request needs those edges to cross. Later words never do.
  logic [PTR_W-1:0] read_count;

  assign rready = rrst_n & !(read_request | read_ack | write_request_r | write_ack_r);
  assign read_count = from_gray(write_gray_r) - read_bin;
  assign rvalid = rready & (read_count != '0);
  assign rdata = storage[read_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_request <= 1'b1;
      read_ack <= 1'b0;
    end else begin
      if (write_request_r) begin
        read_bin <= '0;
        read_gray <= '0;
      end else if (rinc & rvalid) begin
        read_bin <= read_bin + 1'b1;
        read_gray <= to_gray(read_bin + 1'b1);
      end

      read_ack <= write_request_r;

      if (write_ack_r) begin
        read_request <= 1'b0;
      end
    end
  end

endmodule
