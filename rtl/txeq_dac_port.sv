// DAC port: drains the lane FIFO one word a cycle
module txeq_dac_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [15:0] fifo_data,
  output logic        fifo_take,
  output logic [15:0] dac_data,
  output logic        dac_valid
);

  assign fifo_take = fifo_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid) begin
      dac_data <= fifo_data;
    end
  end

endmodule
