// Two-flop synchronizer built from plain flops.
module zpe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture_q;

  always_ff @(posedge clk) begin
    capture_q <= data_in;
    data_out <= capture_q;
  end

endmodule
