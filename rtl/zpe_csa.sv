// Row of 3:2 counters reducing three addends to a sum and a carry.
module zpe_csa #(
  parameter int WIDTH = 42
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-2:0] carry  // bit i weighs 2^(i+1)
);

  assign sum = a ^ b ^ c;

  // The carry out of the top bit falls outside the word and is dropped
  assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0])
               | (a[WIDTH-2:0] & c[WIDTH-2:0])
               | (b[WIDTH-2:0] & c[WIDTH-2:0]);

endmodule
