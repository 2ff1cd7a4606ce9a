// Radix-4 Booth recoding of an unsigned 8-bit multiplier.
module zpe_booth_recoder (
  input  logic [7:0] multiplier,
  output logic [4:0] digit_one,  // digit is +-1
  output logic [3:0] digit_two,  // digit is +-2
  output logic [3:0] digit_neg   // digit is negative
);

  logic [8:0] extended;

  assign extended = {multiplier, 1'b0};

  for (genvar i = 0; i < 4; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*i+2];
    assign middle = extended[2*i+1];
    assign low = extended[2*i];

    assign digit_one[i] = middle ^ low;
    assign digit_two[i] = (high & ~middle & ~low) | (~high & middle & low);
    assign digit_neg[i] = high & ~(middle & low);
  end

  // The multiplier is unsigned, so the top digit is 0 or +1
  assign digit_one[4] = extended[8];

endmodule
