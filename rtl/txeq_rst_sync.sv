// Reset synchronizer, asserted and released on clk
module txeq_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first;

  always_ff @(posedge clk) begin
    first <= rst_n_in;
    rst_n_out <= first;
  end

endmodule
