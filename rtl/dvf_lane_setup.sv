// Lane stages 1 to 6: differences, squares, normalization and the products that feed the dividers and the root.
module dvf_lane_setup (
  input  logic               clk,
  input  logic [63:0]        own_circle,
  input  logic [63:0]        partner_circle,
  output logic signed [16:0] mx,             // stage 1
  output logic signed [16:0] my,             // stage 1
  output logic               meets,          // stage 3
  output logic [22:0]        d2n,            // stage 4
  output logic [15:0]        dx_magnitude,   // stage 4
  output logic [15:0]        dy_magnitude,   // stage 4
  output logic [3:0]         right_shift,    // stage 4, 6 + n - (a+b)/2
  output logic               ex_negative,    // stage 4
  output logic               ey_negative,    // stage 4
  output logic               hx_negative,    // stage 4
  output logic               hy_negative,    // stage 4
  output logic [38:0]        ex_numerator,   // stage 6, |stn dx|
  output logic [38:0]        ey_numerator,   // stage 6, |stn dy|
  output logic [47:0]        radicand        // stage 6, k1n k2n
);

  // STAGE 1, DIFFERENCES
  // Both orders of each difference are formed, and the magnitude is chosen
  // without a negation.
  logic signed [15:0] own_x;
  logic signed [15:0] own_y;
  logic signed [15:0] partner_x;
  logic signed [15:0] partner_y;
  logic [13:0]        own_radius;
  logic [13:0]        partner_radius;
  logic signed [16:0] dx_forward;
  logic signed [16:0] dx_backward;
  logic signed [16:0] dy_forward;
  logic signed [16:0] dy_backward;
  logic signed [14:0] s_forward;
  logic signed [14:0] s_backward;

  assign own_x = own_circle[63:48];
  assign own_y = own_circle[47:32];
  assign own_radius = own_circle[31:18];
  assign partner_x = partner_circle[63:48];
  assign partner_y = partner_circle[47:32];
  assign partner_radius = partner_circle[31:18];

  assign dx_forward = 17'(partner_x) - 17'(own_x);
  assign dx_backward = 17'(own_x) - 17'(partner_x);
  assign dy_forward = 17'(partner_y) - 17'(own_y);
  assign dy_backward = 17'(own_y) - 17'(partner_y);
  assign s_forward = {1'b0, own_radius} - {1'b0, partner_radius};
  assign s_backward = {1'b0, partner_radius} - {1'b0, own_radius};

  logic        dx_negative_1;
  logic        dy_negative_1;
  logic [15:0] dx_magnitude_1;
  logic [15:0] dy_magnitude_1;
  logic        s_negative_1;
  logic [13:0] s_magnitude_1;
  logic [14:0] t_1;

  always_ff @(posedge clk) begin
    dx_negative_1 <= dx_forward[16];
    dy_negative_1 <= dy_forward[16];
    s_negative_1 <= s_forward[14];
    dx_magnitude_1 <= dx_forward[16] ? dx_backward[15:0] : dx_forward[15:0];
    dy_magnitude_1 <= dy_forward[16] ? dy_backward[15:0] : dy_forward[15:0];
    s_magnitude_1 <= s_forward[14] ? s_backward[13:0] : s_forward[13:0];
    t_1 <= {1'b0, own_radius} + {1'b0, partner_radius};
    mx <= 17'(own_x) + 17'(partner_x);
    my <= 17'(own_y) + 17'(partner_y);
  end

  // STAGE 2, SQUARES AND PRODUCT
  logic [32:0] d2_2;
  logic [29:0] t_square_2;
  logic [27:0] s_square_2;
  logic [28:0] st_magnitude_2;
  logic        st_negative_2;
  logic        dx_negative_2;
  logic        dy_negative_2;

  always_ff @(posedge clk) begin
    d2_2 <= 33'(dx_magnitude_1) * 33'(dx_magnitude_1) + 33'(dy_magnitude_1) * 33'(dy_magnitude_1);
    t_square_2 <= 30'(t_1) * 30'(t_1);
    s_square_2 <= 28'(s_magnitude_1) * 28'(s_magnitude_1);
    st_magnitude_2 <= 29'(s_magnitude_1) * 29'(t_1);
    st_negative_2 <= s_negative_1;
    dx_negative_2 <= dx_negative_1;
    dy_negative_2 <= dy_negative_1;
  end

  // STAGE 3, K1 AND K2
  // Where the circles meet, s^2 <= d2 <= t^2 < 2^30, and d2, k1 and k2 keep
  // 30 bits. Other pairs are dropped by meets and their values are free.
  logic signed [33:0] k1_full;
  logic signed [33:0] k2_full;
  logic [29:0]        d2_3;
  logic [29:0]        k1_3;
  logic [29:0]        k2_3;
  logic [28:0]        st_magnitude_3;
  logic               st_negative_3;
  logic               dx_negative_3;
  logic               dy_negative_3;

  assign k1_full = $signed({4'b0, t_square_2}) - $signed({1'b0, d2_2});
  assign k2_full = $signed({1'b0, d2_2}) - $signed({6'b0, s_square_2});

  always_ff @(posedge clk) begin
    meets <= (d2_2 != '0) && !k1_full[33] && !k2_full[33];
    d2_3 <= d2_2[29:0];
    k1_3 <= k1_full[29:0];
    k2_3 <= k2_full[29:0];
    st_magnitude_3 <= st_magnitude_2;
    st_negative_3 <= st_negative_2;
    dx_negative_3 <= dx_negative_2;
    dy_negative_3 <= dy_negative_2;
  end

  // STAGE 4, NORMALIZATION
  // n brings d2 and |st| together below 2^23. a and b bring k1 and k2 below
  // 2^24 and are even, so that the root of their product scales by 2^((a+b)/2).
  // The chord dividends are scaled by 2^((a+b)/2 - n), which the lane applies
  // as a left shift by 10 and a right shift by 6 + n - (a+b)/2, from 0 to 13.
  logic [29:0] joint;
  logic [2:0]  n;
  logic [2:0]  a;
  logic [2:0]  b;
  logic [29:0] st_dropped;
  logic        stn_round;

  assign joint = d2_3 | {1'b0, st_magnitude_3};

  always_comb begin
    n = 3'd0;
    for (int bit_index = 23; bit_index < 30; bit_index++) begin
      if (joint[bit_index]) begin
        n = 3'(bit_index - 22);
      end
    end
  end

  always_comb begin
    a = 3'd0;
    b = 3'd0;
    for (int bit_index = 24; bit_index < 30; bit_index++) begin
      if (k1_3[bit_index]) begin
        a = 3'(((bit_index - 22) / 2) * 2);
      end
      if (k2_3[bit_index]) begin
        b = 3'(((bit_index - 22) / 2) * 2);
      end
    end
  end

  // stn = st >> n rounds toward minus infinity. A negative st with dropped
  // bits that are not all zero therefore has a magnitude one above |st| >> n.
  assign st_dropped = {1'b0, st_magnitude_3} & ((30'd1 << n) - 30'd1);
  assign stn_round = st_negative_3 && (st_dropped != '0);

  logic [22:0] stn_base_4;
  logic        stn_round_4;
  logic [23:0] k1n_4;
  logic [23:0] k2n_4;

  always_ff @(posedge clk) begin
    d2n <= 23'(d2_3 >> n);
    stn_base_4 <= 23'(st_magnitude_3 >> n);
    stn_round_4 <= stn_round;
    k1n_4 <= 24'(k1_3 >> a);
    k2n_4 <= 24'(k2_3 >> b);
    right_shift <= 4'd6 + 4'(n) - 4'(({1'b0, a} + {1'b0, b}) >> 1);
    ex_negative <= st_negative_3 ^ dx_negative_3;
    ey_negative <= st_negative_3 ^ dy_negative_3;
    hx_negative <= !dy_negative_3;
    hy_negative <= dx_negative_3;
  end

  // MAGNITUDES TO STAGE 4
  dvf_lane_delay #(
    .WIDTH (32),
    .DEPTH (3)
  ) u_magnitude_delay (
    .clk       (clk),
    .in_value  ({dx_magnitude_1, dy_magnitude_1}),
    .out_value ({dx_magnitude, dy_magnitude})
  );

  // STAGE 5, PARTIAL PRODUCTS
  // |stn * dx| = (stn_base + stn_round) * |dx|, split at bit 8 of |dx|.
  // k1n * k2n is split at bit 12 of k2n.
  logic [30:0] ex_low_5;
  logic [30:0] ex_high_5;
  logic [30:0] ey_low_5;
  logic [30:0] ey_high_5;
  logic [35:0] radicand_low_5;
  logic [35:0] radicand_high_5;

  always_ff @(posedge clk) begin
    ex_low_5 <= 31'(stn_base_4) * 31'(dx_magnitude[7:0]) + (stn_round_4 ? 31'(dx_magnitude) : 31'd0);
    ex_high_5 <= 31'(stn_base_4) * 31'(dx_magnitude[15:8]);
    ey_low_5 <= 31'(stn_base_4) * 31'(dy_magnitude[7:0]) + (stn_round_4 ? 31'(dy_magnitude) : 31'd0);
    ey_high_5 <= 31'(stn_base_4) * 31'(dy_magnitude[15:8]);
    radicand_low_5 <= 36'(k1n_4) * 36'(k2n_4[11:0]);
    radicand_high_5 <= 36'(k1n_4) * 36'(k2n_4[23:12]);
  end

  // STAGE 6, PRODUCT SUMS
  always_ff @(posedge clk) begin
    ex_numerator <= 39'(ex_low_5) + (39'(ex_high_5) << 8);
    ey_numerator <= 39'(ey_low_5) + (39'(ey_high_5) << 8);
    radicand <= 48'(radicand_low_5) + (48'(radicand_high_5) << 12);
  end

endmodule
