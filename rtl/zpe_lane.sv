// One depth sample from its position to the converted result, in five register stages.
module zpe_lane
  import zpe_pkg::*;
(
  input  logic                position_clk,
  input  logic                tree_clk,
  input  logic                sum_clk,
  input  logic                clamp_clk,
  input  logic                convert_clk,

  input  logic [POS_W-1:0]    x,
  input  logic [POS_W-1:0]    y,
  input  logic [4:0]          offset_x,
  input  logic [4:0]          offset_y,
  input  logic                covered_in,

  input  logic [GRAD_W-1:0]   dzdx,            // registered beside the positions
  input  logic [GRAD_W-1:0]   dzdy,
  input  logic [Z0_W-1:0]     z0,

  input  logic [1:0]          format,
  input  logic [RANGE_W-1:0]  zmin,
  input  logic [RANGE_W-1:0]  zmax,
  input  logic                range_inverted,  // zmin above zmax
  input  logic [4:0]          lower_zeros,     // leading zeros of 2 zmin, bits 31:0
  input  logic [4:0]          upper_zeros,     // leading zeros of 2 zmax, bits 31:0

  output logic [RESULT_W-1:0] depth,
  output logic                covered
);

  localparam int PRODUCT_W = GRAD_W + 2;
  localparam int DIGITS = 5;

  // The rows carry their sign bits inverted, which adds 2^33 at the top of every
  // product row and 2^39 for z0. This constant takes those weights off again, so
  // that no row needs sign extension.
  localparam logic [63:0] PRODUCT_SIGNS = (64'd1 << 33) + (64'd1 << 35) + (64'd1 << 37)
                                        + (64'd1 << 39) + (64'd1 << 41);
  localparam logic [Z_W-1:0] SIGN_CONSTANT = Z_W'(64'd0 - 2 * PRODUCT_SIGNS - (64'd1 << 39));

  localparam int FIXED_W = RANGE_W + 1 + 24;    // zc shifted for D24

  // POSITION AND BOOTH RECODING

  logic [POS_W-1:0] sample_x;
  logic [POS_W-1:0] sample_y;
  logic [4:0]       x_one;
  logic [3:0]       x_two;
  logic [3:0]       x_neg;
  logic [4:0]       y_one;
  logic [3:0]       y_two;
  logic [3:0]       y_neg;

  assign sample_x = x + POS_W'(offset_x);
  assign sample_y = y + POS_W'(offset_y);

  zpe_booth_recoder u_recoder_x (
    .multiplier (sample_x),
    .digit_one  (x_one),
    .digit_two  (x_two),
    .digit_neg  (x_neg)
  );

  zpe_booth_recoder u_recoder_y (
    .multiplier (sample_y),
    .digit_one  (y_one),
    .digit_two  (y_two),
    .digit_neg  (y_neg)
  );

  logic [4:0] x_one_q;
  logic [3:0] x_two_q;
  logic [3:0] x_neg_q;
  logic [4:0] y_one_q;
  logic [3:0] y_two_q;
  logic [3:0] y_neg_q;
  logic       position_covered_q;

  always_ff @(posedge position_clk) begin
    x_one_q <= x_one;
    x_two_q <= x_two;
    x_neg_q <= x_neg;
    y_one_q <= y_one;
    y_two_q <= y_two;
    y_neg_q <= y_neg;
    position_covered_q <= covered_in;
  end

  // PARTIAL PRODUCTS

  function automatic logic [PRODUCT_W-1:0] booth_multiple(
    input logic [GRAD_W-1:0] multiplicand,
    input logic              one,
    input logic              two,
    input logic              neg
  );
    logic [PRODUCT_W-1:0] single;
    logic [PRODUCT_W-1:0] selected;
    single = PRODUCT_W'($signed(multiplicand));
    selected = ({PRODUCT_W{one}} & single) | ({PRODUCT_W{two}} & (single << 1));
    return selected ^ {PRODUCT_W{neg}};
  endfunction

  logic [DIGITS-1:0] x_two_digits;
  logic [DIGITS-1:0] x_neg_digits;
  logic [DIGITS-1:0] y_two_digits;
  logic [DIGITS-1:0] y_neg_digits;
  logic [Z_W-1:0]    x_rows [DIGITS];
  logic [Z_W-1:0]    y_rows [DIGITS];
  logic [Z_W-1:0]    z0_row;

  assign x_two_digits = {1'b0, x_two_q};
  assign x_neg_digits = {1'b0, x_neg_q};
  assign y_two_digits = {1'b0, y_two_q};
  assign y_neg_digits = {1'b0, y_neg_q};

  for (genvar i = 0; i < DIGITS; i++) begin : g_product
    logic [PRODUCT_W-1:0] x_product;
    logic [PRODUCT_W-1:0] y_product;
    logic [Z_W-1:0]       x_placed;
    logic [Z_W-1:0]       y_placed;

    assign x_product = booth_multiple(dzdx, x_one_q[i], x_two_digits[i], x_neg_digits[i]);
    assign y_product = booth_multiple(dzdy, y_one_q[i], y_two_digits[i], y_neg_digits[i]);
    assign x_placed = Z_W'({~x_product[PRODUCT_W-1], x_product[PRODUCT_W-2:0]}) << (2 * i);
    assign y_placed = Z_W'({~y_product[PRODUCT_W-1], y_product[PRODUCT_W-2:0]}) << (2 * i);

    // The +1 of a negative digit sits in the free bits below the next row
    if (i == 0) begin : g_first
      assign x_rows[i] = x_placed | SIGN_CONSTANT;
      assign y_rows[i] = y_placed;
    end else begin : g_next
      assign x_rows[i] = x_placed | (Z_W'(x_neg_digits[i-1]) << (2 * i - 2));
      assign y_rows[i] = y_placed | (Z_W'(y_neg_digits[i-1]) << (2 * i - 2));
    end
  end

  assign z0_row = Z_W'({~z0[Z0_W-1], z0[Z0_W-2:0]});

  // CARRY-SAVE TREE

  logic [Z_W-1:0] level1_sum [3];
  logic [Z_W-2:0] level1_carry [3];
  logic [Z_W-1:0] level2_sum [2];
  logic [Z_W-2:0] level2_carry [2];
  logic [Z_W-1:0] level3_sum [2];
  logic [Z_W-2:0] level3_carry [2];
  logic [Z_W-1:0] level4_sum;
  logic [Z_W-2:0] level4_carry;
  logic [Z_W-2:0] level5_sum;
  logic [Z_W-3:0] level5_carry;

  // Level 1 takes the Booth rows, which arrive last
  zpe_csa #(.WIDTH(Z_W)) u_level1_a (
    .a     (x_rows[0]),
    .b     (x_rows[1]),
    .c     (x_rows[2]),
    .sum   (level1_sum[0]),
    .carry (level1_carry[0])
  );

  zpe_csa #(.WIDTH(Z_W)) u_level1_b (
    .a     (x_rows[3]),
    .b     (x_rows[4]),
    .c     (y_rows[0]),
    .sum   (level1_sum[1]),
    .carry (level1_carry[1])
  );

  zpe_csa #(.WIDTH(Z_W)) u_level1_c (
    .a     (y_rows[1]),
    .b     (y_rows[2]),
    .c     (y_rows[3]),
    .sum   (level1_sum[2]),
    .carry (level1_carry[2])
  );

  zpe_csa #(.WIDTH(Z_W)) u_level2_a (
    .a     (level1_sum[0]),
    .b     ({level1_carry[0], 1'b0}),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  zpe_csa #(.WIDTH(Z_W)) u_level2_b (
    .a     ({level1_carry[1], 1'b0}),
    .b     (level1_sum[2]),
    .c     ({level1_carry[2], 1'b0}),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  zpe_csa #(.WIDTH(Z_W)) u_level3_a (
    .a     (level2_sum[0]),
    .b     ({level2_carry[0], 1'b0}),
    .c     (level2_sum[1]),
    .sum   (level3_sum[0]),
    .carry (level3_carry[0])
  );

  zpe_csa #(.WIDTH(Z_W)) u_level3_b (
    .a     ({level2_carry[1], 1'b0}),
    .b     (y_rows[4]),
    .c     (z0_row),
    .sum   (level3_sum[1]),
    .carry (level3_carry[1])
  );

  zpe_csa #(.WIDTH(Z_W)) u_level4 (
    .a     (level3_sum[0]),
    .b     ({level3_carry[0], 1'b0}),
    .c     (level3_sum[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // Bit 0 has a single addend left here, so level 5 starts at bit 1
  zpe_csa #(.WIDTH(Z_W-1)) u_level5 (
    .a     (level4_sum[Z_W-1:1]),
    .b     (level4_carry),
    .c     (level3_carry[1]),
    .sum   (level5_sum),
    .carry (level5_carry)
  );

  logic [Z_W-2:0] tree_sum_q;
  logic           tree_low_q;
  logic [Z_W-3:0] tree_carry_q;
  logic           tree_covered_q;

  always_ff @(posedge tree_clk) begin
    tree_sum_q <= level5_sum;
    tree_low_q <= level4_sum[0];
    tree_carry_q <= level5_carry;
    tree_covered_q <= position_covered_q;
  end

  // FINAL ADDER

  logic [Z_W-1:0] z_q;
  logic           sum_covered_q;

  always_ff @(posedge sum_clk) begin
    z_q <= {tree_sum_q, tree_low_q} + {tree_carry_q, 2'b00};
    sum_covered_q <= tree_covered_q;
  end

  // CLAMP

  logic [RANGE_W:0] lower;
  logic [RANGE_W:0] upper;
  logic             below;
  logic             above;
  logic [RANGE_W:0] clamped;

  assign lower = {zmin, 1'b0};
  assign upper = {zmax, 1'b0};
  assign below = $signed(z_q) < $signed(Z_W'(lower));
  assign above = $signed(z_q) > $signed(Z_W'(upper));

  // Leading zeros for FP32 are counted here, beside the compares, to keep the
  // conversion stage short
  logic [4:0] depth_zeros;
  logic [4:0] clamped_zeros;

  zpe_leading_zeros u_depth_zeros (
    .word  (z_q[RANGE_W-1:0]),
    .count (depth_zeros)
  );

  always_comb begin
    if (range_inverted) begin
      clamped = upper;
      clamped_zeros = upper_zeros;
    end else if (below) begin
      clamped = lower;
      clamped_zeros = lower_zeros;
    end else if (above) begin
      clamped = upper;
      clamped_zeros = upper_zeros;
    end else begin
      clamped = z_q[RANGE_W:0];
      clamped_zeros = depth_zeros;
    end
  end

  logic [RANGE_W:0] clamped_q;
  logic [4:0]       lead_zeros_q;
  logic             clamp_covered_q;

  always_ff @(posedge clamp_clk) begin
    clamped_q <= clamped;
    lead_zeros_q <= clamped_zeros;
    clamp_covered_q <= sum_covered_q;
  end

  // CONVERSION

  // D16 and D24 scale by 2^n - 1 as (zc << n) - zc. Ties occur only at zc = 2^31,
  // where the truncated quotient is odd, so adding one half before truncation
  // rounds to nearest even.
  logic [FIXED_W-1:0] fixed_scaled;
  logic [23:0]        fixed_value;

  assign fixed_scaled = (format[0] ? {clamped_q, 24'd0} : FIXED_W'({clamped_q, 16'd0}))
                      - FIXED_W'(clamped_q)
                      + (FIXED_W'(1) << 31);
  assign fixed_value = 24'(fixed_scaled >> 32);

  // FP32 from the leading one of zc, which bit 32 holds only for 1.0
  logic [RANGE_W-2:0]  normalized;
  logic [6:0]          exponent;
  logic                round_up;
  logic [RESULT_W-1:0] rounded;
  logic [RESULT_W-1:0] float_value;

  assign normalized = clamped_q[RANGE_W-2:0] << lead_zeros_q;
  assign exponent = 7'(126 - lead_zeros_q);
  assign round_up = normalized[7] & (normalized[8] | (|normalized[6:0]));
  assign rounded = {exponent, normalized[30:8]} + RESULT_W'(round_up);

  always_comb begin
    if (clamped_q[RANGE_W]) begin
      float_value = 30'h3F80_0000;
    end else if (clamped_q[RANGE_W-1:0] == '0) begin
      float_value = '0;
    end else begin
      float_value = rounded;
    end
  end

  logic [RESULT_W-1:0] depth_q;
  logic                convert_covered_q;

  // Format 3 acts as D32
  always_ff @(posedge convert_clk) begin
    depth_q <= format[1] ? float_value : RESULT_W'(fixed_value);
    convert_covered_q <= clamp_covered_q;
  end

  assign depth = depth_q;
  assign covered = convert_covered_q;

endmodule
