// Depth bias of a plane record on the primitive write path.
module zpe_bias
  import zpe_pkg::*;
#(
  parameter int TAG_BITS = 12
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              in_valid,
  input  logic [WORD_ATTR_LSB+ATTR_W-1:0]   in_word,
  input  logic                              in_bias_en,
  input  logic [1:0]                        in_format,
  input  logic [ZEXP_W-1:0]                 in_zexp,
  input  logic [31:0]                       in_slope_scale,
  input  logic [31:0]                       in_const_bias,
  input  logic [31:0]                       in_bias_clamp,
  input  logic [TAG_BITS-1:0]               in_tag,

  output logic                              out_valid,
  output logic [PRIM_W-1:0]                 out_word,
  output logic [TAG_BITS-1:0]               out_tag
);

  localparam int BIAS_STAGES = 7;
  localparam int WORD_BITS = WORD_ATTR_LSB + ATTR_W;

  // WIDTHS
  localparam int MANTISSA_W = 24;                      // with the hidden bit
  localparam int EXP_W = 11;                           // signed term exponents
  localparam int HALF_W = GRAD_W / 2;
  localparam int HALF_PRODUCT_W = HALF_W + MANTISSA_W + 1;
  localparam int TERM_W = GRAD_W + MANTISSA_W + 1;     // signed term significand
  localparam int SUM_W = TERM_W + 3;                   // two guard bits and a carry
  localparam int LEFT_W = 41;                          // largest left shift onto the grid
  localparam int SCALED_W = SUM_W + LEFT_W;
  localparam int BIAS_W = 42;                          // units of 2^-32
  localparam int WIDE_W = BIAS_W + 2;

  // CONSTANTS
  localparam logic signed [EXP_W-1:0] NO_TERM = -11'sd512;      // below every real term
  localparam logic signed [EXP_W-1:0] SCALE_BASE = 11'sd66;     // sum lsb 2^(top-58) to the 2^-33 grid
  localparam logic signed [BIAS_W-1:0] BIAS_MAX = {1'b0, {(BIAS_W - 1){1'b1}}};
  localparam logic signed [BIAS_W-1:0] BIAS_MIN = {1'b1, {(BIAS_W - 1){1'b0}}};
  localparam logic signed [WIDE_W-1:0] Z0_MAX = WIDE_W'((64'sd1 <<< (Z0_W - 1)) - 1);
  localparam logic signed [WIDE_W-1:0] Z0_MIN = -WIDE_W'(64'sd1 <<< (Z0_W - 1));

  // FUNCTIONS
  function automatic logic [4:0] leading_zeros24(input logic [MANTISSA_W-1:0] value);
    logic [4:0] count;
    count = 5'd0;
    for (int i = 0; i < MANTISSA_W; i++) begin
      if (value[i]) begin
        count = 5'(MANTISSA_W - 1 - i);
      end
    end
    return count;
  endfunction

  function automatic logic [5:0] leading_zeros32(input logic [31:0] value);
    logic [5:0] count;
    count = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        count = 6'(31 - i);
      end
    end
    return count;
  endfunction

  // VALID PIPELINE
  logic [BIAS_STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[BIAS_STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid[BIAS_STAGES];

  // STAGE CLOCKS
  logic [BIAS_STAGES:1] stage_clk;
  logic [BIAS_STAGES:1] stage_enable;

  assign stage_enable = {valid[BIAS_STAGES-1:1], in_valid};

  for (genvar stage = 1; stage <= BIAS_STAGES; stage++) begin : g_gate
    zpe_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // STAGE 1: DECODE
  logic [GRAD_W-1:0] dzdx;
  logic [GRAD_W-1:0] dzdy;
  logic [7:0]        slope_exp;
  logic [7:0]        const_exp;
  logic [7:0]        clamp_exp;
  logic [MANTISSA_W-1:0] slope_mantissa;
  logic [MANTISSA_W-1:0] const_mantissa;
  logic signed [EXP_W-1:0] unit_exp;

  assign dzdx = in_word[PRIM_DZDX_LSB +: GRAD_W];
  assign dzdy = in_word[PRIM_DZDY_LSB +: GRAD_W];
  assign slope_exp = in_slope_scale[30:23];
  assign const_exp = in_const_bias[30:23];
  assign clamp_exp = in_bias_clamp[30:23];
  assign slope_mantissa = {slope_exp != 8'd0, in_slope_scale[22:0]};
  assign const_mantissa = {const_exp != 8'd0, in_const_bias[22:0]};

  // exponent of r
  always_comb begin
    case (in_format)
      FMT_D16: unit_exp = -11'sd16;
      FMT_D24: unit_exp = -11'sd24;
      default: unit_exp = -11'sd23 - EXP_W'(in_zexp);
    endcase
  end

  logic [GRAD_W-1:0]       s1_dzdx_size;
  logic [GRAD_W-1:0]       s1_dzdy_size;
  logic                    s1_slope_sign;
  logic                    s1_slope_zero;
  logic                    s1_slope_inf;
  logic                    s1_slope_nan;
  logic [MANTISSA_W-1:0]   s1_slope_mantissa;
  logic [4:0]              s1_slope_shift;
  logic signed [EXP_W-1:0] s1_slope_top;
  logic                    s1_const_sign;
  logic                    s1_const_zero;
  logic                    s1_const_inf;
  logic                    s1_const_nan;
  logic [MANTISSA_W-1:0]   s1_const_mantissa;
  logic [4:0]              s1_const_shift;
  logic signed [EXP_W-1:0] s1_const_top;
  logic [31:0]             s1_clamp;
  logic                    s1_clamp_en;
  logic                    s1_bias_en;
  logic [WORD_BITS-1:0]    s1_word;
  logic [TAG_BITS-1:0]     s1_tag;

  // The tops still lack the normalizing shifts, which stage 2 takes off.
  always_ff @(posedge stage_clk[1]) begin
    s1_dzdx_size <= dzdx[GRAD_W-1] ? -dzdx : dzdx;
    s1_dzdy_size <= dzdy[GRAD_W-1] ? -dzdy : dzdy;
    s1_slope_sign <= in_slope_scale[31];
    s1_slope_zero <= in_slope_scale[30:0] == 31'd0;
    s1_slope_inf <= slope_exp == 8'hFF && in_slope_scale[22:0] == 23'd0;
    s1_slope_nan <= slope_exp == 8'hFF && in_slope_scale[22:0] != 23'd0;
    s1_slope_mantissa <= slope_mantissa;
    s1_slope_shift <= leading_zeros24(slope_mantissa);
    s1_slope_top <= EXP_W'(slope_exp) + EXP_W'(slope_exp == 8'd0) - 11'sd122;
    s1_const_sign <= in_const_bias[31];
    s1_const_zero <= in_const_bias[30:0] == 31'd0;
    s1_const_inf <= const_exp == 8'hFF && in_const_bias[22:0] == 23'd0;
    s1_const_nan <= const_exp == 8'hFF && in_const_bias[22:0] != 23'd0;
    s1_const_mantissa <= const_mantissa;
    s1_const_shift <= leading_zeros24(const_mantissa);
    s1_const_top <= EXP_W'(const_exp) + EXP_W'(const_exp == 8'd0) - 11'sd126 + unit_exp;
    s1_clamp <= in_bias_clamp;
    s1_clamp_en <= in_bias_clamp[30:0] != 31'd0 && !(clamp_exp == 8'hFF && in_bias_clamp[22:0] != 23'd0);
    s1_bias_en <= in_bias_en;
    s1_word <= in_word;
    s1_tag <= in_tag;
  end

  // STAGE 2: NORMALIZE
  logic [GRAD_W-1:0]     steep;
  logic [5:0]            steep_shift;
  logic                  steep_zero;
  logic [MANTISSA_W-1:0] slope_normal;
  logic [MANTISSA_W-1:0] const_normal;
  logic                  slope_term_zero;
  logic                  slope_term_inf;
  logic                  slope_term_nan;
  logic                  offset_nan;

  assign steep = s1_dzdx_size > s1_dzdy_size ? s1_dzdx_size : s1_dzdy_size;
  assign steep_shift = leading_zeros32(steep);
  assign steep_zero = (s1_dzdx_size | s1_dzdy_size) == '0;
  assign slope_normal = s1_slope_mantissa << s1_slope_shift;
  assign const_normal = s1_const_mantissa << s1_const_shift;

  // specials
  assign slope_term_zero = steep_zero || s1_slope_zero;
  assign slope_term_inf = s1_slope_inf && !steep_zero;
  assign slope_term_nan = s1_slope_nan || (s1_slope_inf && steep_zero);
  assign offset_nan = slope_term_nan || s1_const_nan
                   || (slope_term_inf && s1_const_inf && s1_slope_sign != s1_const_sign);

  logic [GRAD_W-1:0]          s2_steep;
  logic signed [MANTISSA_W:0] s2_slope_mantissa;
  logic signed [MANTISSA_W:0] s2_const_mantissa;
  logic signed [EXP_W-1:0]    s2_slope_top;
  logic signed [EXP_W-1:0]    s2_const_top;
  logic                       s2_offset_nan;
  logic                       s2_offset_inf;
  logic                       s2_offset_neg;
  logic [31:0]                s2_clamp;
  logic                       s2_clamp_en;
  logic                       s2_bias_en;
  logic [WORD_BITS-1:0]       s2_word;
  logic [TAG_BITS-1:0]        s2_tag;

  // The slope term lies in [2^(top-2), 2^top) and the constant term in [2^(top-1), 2^top).
  always_ff @(posedge stage_clk[2]) begin
    s2_steep <= steep << steep_shift[4:0];
    s2_slope_mantissa <= s1_slope_sign ? -$signed({1'b0, slope_normal}) : $signed({1'b0, slope_normal});
    s2_const_mantissa <= s1_const_sign ? -$signed({1'b0, const_normal}) : $signed({1'b0, const_normal});
    s2_slope_top <= slope_term_zero ? NO_TERM : s1_slope_top - EXP_W'(s1_slope_shift) - EXP_W'(steep_shift);
    s2_const_top <= s1_const_zero ? NO_TERM : s1_const_top - EXP_W'(s1_const_shift);
    s2_offset_nan <= offset_nan;
    s2_offset_inf <= (slope_term_inf || s1_const_inf) && !offset_nan;
    s2_offset_neg <= slope_term_inf ? s1_slope_sign : s1_const_sign;
    s2_clamp <= s1_clamp;
    s2_clamp_en <= s1_clamp_en;
    s2_bias_en <= s1_bias_en;
    s2_word <= s1_word;
    s2_tag <= s1_tag;
  end

  // STAGE 3: HALF PRODUCTS AND TERM ORDER
  logic               swap;
  logic [EXP_W-1:0]   distance;

  assign swap = s2_const_top > s2_slope_top;
  assign distance = swap ? EXP_W'(s2_const_top - s2_slope_top) : EXP_W'(s2_slope_top - s2_const_top);

  logic signed [HALF_PRODUCT_W-1:0] s3_product_low;
  logic signed [HALF_PRODUCT_W-1:0] s3_product_high;
  logic signed [MANTISSA_W:0]       s3_const_mantissa;
  logic                             s3_swap;
  logic [5:0]                       s3_distance;
  logic signed [EXP_W-1:0]          s3_top;
  logic                             s3_offset_nan;
  logic                             s3_offset_inf;
  logic                             s3_offset_neg;
  logic [31:0]                      s3_clamp;
  logic                             s3_clamp_en;
  logic                             s3_bias_en;
  logic [WORD_BITS-1:0]             s3_word;
  logic [TAG_BITS-1:0]              s3_tag;

  always_ff @(posedge stage_clk[3]) begin
    s3_product_low <= $signed({1'b0, s2_steep[HALF_W-1:0]}) * s2_slope_mantissa;
    s3_product_high <= $signed({1'b0, s2_steep[GRAD_W-1:HALF_W]}) * s2_slope_mantissa;
    s3_const_mantissa <= s2_const_mantissa;
    s3_swap <= swap;
    s3_distance <= distance > 11'd63 ? 6'd63 : distance[5:0];
    s3_top <= swap ? s2_const_top : s2_slope_top;
    s3_offset_nan <= s2_offset_nan;
    s3_offset_inf <= s2_offset_inf;
    s3_offset_neg <= s2_offset_neg;
    s3_clamp <= s2_clamp;
    s3_clamp_en <= s2_clamp_en;
    s3_bias_en <= s2_bias_en;
    s3_word <= s2_word;
    s3_tag <= s2_tag;
  end

  // STAGE 4: ALIGN
  logic signed [TERM_W-1:0] slope_term;
  logic signed [TERM_W-1:0] const_term;
  logic signed [TERM_W-1:0] larger;
  logic signed [TERM_W-1:0] smaller;
  logic signed [TERM_W+1:0] smaller_wide;
  logic [TERM_W+1:0]        smaller_lost;
  logic signed [EXP_W-1:0]  scale;

  assign slope_term = $signed({s3_product_high, {HALF_W{1'b0}}}) + TERM_W'(s3_product_low);
  assign const_term = {s3_const_mantissa, {(TERM_W - MANTISSA_W - 1){1'b0}}};
  assign larger = s3_swap ? const_term : slope_term;
  assign smaller = s3_swap ? slope_term : const_term;

  // The larger term keeps every bit. Only the smaller one loses bits, into the sticky bit. Bits are lost only three
  // or more binades below the top, where the sum either saturates or still holds its 2^-33 bit.
  assign smaller_wide = {smaller, 2'b00};
  assign smaller_lost = smaller_wide & ~({(TERM_W + 2){1'b1}} << s3_distance);

  // shift that places the sum on the 2^-33 grid
  assign scale = SCALE_BASE - s3_top;

  // clamp in units of 2^-32
  logic [7:0]  limit_exp;
  logic [5:0]  limit_shift;
  logic [82:0] limit_scaled;

  assign limit_exp = s3_clamp[30:23];
  assign limit_shift = limit_exp > 8'd70 ? 6'(8'd134 - limit_exp) : 6'd63;
  assign limit_scaled = {limit_exp != 8'd0, s3_clamp[22:0], 59'd0} >> limit_shift;

  logic signed [TERM_W+1:0] s4_larger;
  logic signed [TERM_W+1:0] s4_smaller;
  logic                     s4_lost;
  logic                     s4_huge;
  logic [6:0]               s4_scale;
  logic                     s4_offset_nan;
  logic                     s4_offset_inf;
  logic                     s4_offset_neg;
  logic                     s4_clamp_en;
  logic                     s4_clamp_neg;
  logic                     s4_clamp_huge;
  logic [39:0]              s4_clamp_whole;
  logic                     s4_clamp_up;
  logic                     s4_bias_en;
  logic [WORD_BITS-1:0]     s4_word;
  logic [TAG_BITS-1:0]      s4_tag;

  always_ff @(posedge stage_clk[4]) begin
    s4_larger <= {larger, 2'b00};
    s4_smaller <= smaller_wide >>> s3_distance;
    s4_lost <= smaller_lost != '0;
    s4_huge <= scale < 0;
    s4_scale <= scale < 0 ? 7'd0 : (scale > 11'sd127 ? 7'd127 : scale[6:0]);
    s4_offset_nan <= s3_offset_nan;
    s4_offset_inf <= s3_offset_inf;
    s4_offset_neg <= s3_offset_neg;
    s4_clamp_en <= s3_clamp_en;
    s4_clamp_neg <= s3_clamp[31];
    s4_clamp_huge <= limit_exp >= 8'd135;
    s4_clamp_whole <= limit_scaled[82:43];
    s4_clamp_up <= limit_scaled[42] && (limit_scaled[41:0] != '0 || limit_scaled[43]);
    s4_bias_en <= s3_bias_en;
    s4_word <= s3_word;
    s4_tag <= s3_tag;
  end

  // STAGE 5: EXACT SUM
  logic [BIAS_W-1:0]        clamp_size;
  logic signed [BIAS_W-1:0] clamp_limit;

  // An infinite or huge clamp stays beyond the saturation range.
  assign clamp_size = s4_clamp_huge ? BIAS_MAX : {2'b00, s4_clamp_whole};
  assign clamp_limit = s4_clamp_neg
                     ? $signed(~clamp_size + BIAS_W'(!s4_clamp_up || s4_clamp_huge))
                     : $signed(clamp_size + BIAS_W'(s4_clamp_up && !s4_clamp_huge));

  logic signed [SUM_W-1:0]  s5_sum;
  logic                     s5_lost;
  logic                     s5_huge;
  logic [6:0]               s5_scale;
  logic                     s5_offset_nan;
  logic                     s5_offset_inf;
  logic                     s5_offset_neg;
  logic signed [BIAS_W-1:0] s5_clamp_limit;
  logic                     s5_clamp_en;
  logic                     s5_clamp_neg;
  logic                     s5_bias_en;
  logic [WORD_BITS-1:0]     s5_word;
  logic [TAG_BITS-1:0]      s5_tag;

  always_ff @(posedge stage_clk[5]) begin
    s5_sum <= SUM_W'(s4_larger) + SUM_W'(s4_smaller);
    s5_lost <= s4_lost;
    s5_huge <= s4_huge;
    s5_scale <= s4_scale;
    s5_offset_nan <= s4_offset_nan;
    s5_offset_inf <= s4_offset_inf;
    s5_offset_neg <= s4_offset_neg;
    s5_clamp_limit <= clamp_limit;
    s5_clamp_en <= s4_clamp_en;
    s5_clamp_neg <= s4_clamp_neg;
    s5_bias_en <= s4_bias_en;
    s5_word <= s4_word;
    s5_tag <= s4_tag;
  end

  // STAGE 6: ROUND
  logic signed [SCALED_W-1:0] scaled;
  logic [SCALED_W-1:0]        scaled_lost;
  logic                       fits;
  logic                       overflow;
  logic                       sticky;
  logic signed [BIAS_W-1:0]   whole;
  logic signed [BIAS_W-1:0]   bias_base;
  logic                       bias_up;

  assign scaled = $signed({s5_sum, LEFT_W'(0)}) >>> s5_scale;
  assign scaled_lost = {s5_sum, LEFT_W'(0)} & ~({SCALED_W{1'b1}} << s5_scale);
  assign fits = scaled[SCALED_W-1:BIAS_W] == '0 || scaled[SCALED_W-1:BIAS_W] == '1;
  assign overflow = s5_huge ? s5_sum != '0 : !fits;
  assign sticky = s5_lost || scaled_lost != '0;
  assign whole = scaled[BIAS_W:1];

  always_comb begin
    if (s5_offset_nan) begin
      bias_base = '0;
      bias_up = 1'b0;
    end else if (s5_offset_inf) begin
      bias_base = s5_offset_neg ? BIAS_MIN : BIAS_MAX;
      bias_up = 1'b0;
    end else if (overflow) begin
      bias_base = s5_sum[SUM_W-1] ? BIAS_MIN : BIAS_MAX;
      bias_up = 1'b0;
    end else begin
      bias_base = whole;
      bias_up = scaled[0] && (sticky || whole[0]);
    end
  end

  logic signed [BIAS_W-1:0] s6_bias_base;
  logic                     s6_bias_up;
  logic signed [BIAS_W-1:0] s6_clamp_limit;
  logic                     s6_clamp_en;
  logic                     s6_clamp_neg;
  logic                     s6_bias_en;
  logic [WORD_BITS-1:0]     s6_word;
  logic [TAG_BITS-1:0]      s6_tag;

  always_ff @(posedge stage_clk[6]) begin
    s6_bias_base <= bias_base;
    s6_bias_up <= bias_up;
    s6_clamp_limit <= s5_clamp_limit;
    s6_clamp_en <= s5_clamp_en;
    s6_clamp_neg <= s5_clamp_neg;
    s6_bias_en <= s5_bias_en;
    s6_word <= s5_word;
    s6_tag <= s5_tag;
  end

  // STAGE 7: CLAMP, ADD AND SATURATE
  logic signed [Z0_W-1:0]   z0;
  logic signed [WIDE_W-1:0] z0_wide;
  logic signed [WIDE_W-1:0] base_wide;
  logic signed [WIDE_W-1:0] limit_wide;
  logic signed [WIDE_W-1:0] biased_z0;
  logic signed [WIDE_W-1:0] clamped_z0;
  logic signed [WIDE_W-1:0] order;
  logic                     use_limit;
  logic signed [WIDE_W-1:0] new_z0;
  logic [Z0_W-1:0]          saturated_z0;

  assign z0 = s6_word[PRIM_Z0_LSB +: Z0_W];
  assign z0_wide = WIDE_W'(z0);
  assign base_wide = WIDE_W'(s6_bias_base);
  assign limit_wide = WIDE_W'(s6_clamp_limit);

  // Rounding is monotonic, so the clamp compares the rounded sum with the rounded limit. Both sums are formed, and
  // the compare picks one.
  assign biased_z0 = z0_wide + base_wide + WIDE_W'(s6_bias_up);
  assign clamped_z0 = z0_wide + limit_wide;
  assign order = base_wide + ~limit_wide + WIDE_W'(s6_bias_up);
  assign use_limit = s6_clamp_en && (s6_clamp_neg == order[WIDE_W-1]);
  assign new_z0 = use_limit ? clamped_z0 : biased_z0;

  always_comb begin
    if (new_z0 > Z0_MAX) begin
      saturated_z0 = Z0_MAX[Z0_W-1:0];
    end else if (new_z0 < Z0_MIN) begin
      saturated_z0 = Z0_MIN[Z0_W-1:0];
    end else begin
      saturated_z0 = new_z0[Z0_W-1:0];
    end
  end

  logic [WORD_BITS-1:0] s7_word;

  always_ff @(posedge stage_clk[7]) begin
    s7_word[WORD_BITS-1:PRIM_Z0_LSB+Z0_W] <= s6_word[WORD_BITS-1:PRIM_Z0_LSB+Z0_W];
    s7_word[PRIM_Z0_LSB +: Z0_W] <= s6_bias_en ? saturated_z0 : z0;
    s7_word[PRIM_Z0_LSB-1:0] <= s6_word[PRIM_Z0_LSB-1:0];
    out_tag <= s6_tag;
  end

  assign out_word = {{(PRIM_W - WORD_BITS){1'b0}}, s7_word};

endmodule
