// Count of leading zeros in a 32-bit word, 31 for a zero word.
module zpe_leading_zeros (
  input  logic [31:0] word,
  output logic [4:0]  count
);

  always_comb begin
    count = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (word[i]) begin
        count = 5'(31 - i);
      end
    end
  end

endmodule
