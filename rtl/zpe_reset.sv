// Compute reset synchronizer and its two reset stages.
module zpe_reset (
  input  logic clk,
  input  logic rst_n,
  output logic ready_rst,  // stage A, for the ready flops
  output logic rst         // stage B, for the rest of the compute logic
);

  logic rst_n_sync;

  zpe_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    ready_rst <= !rst_n_sync;
    rst <= ready_rst;
  end

endmodule
