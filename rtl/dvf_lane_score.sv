// Lane tail: both solutions, their range, radius and z tests, scores and the choice between them.
module dvf_lane_score
  import dvf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  shadow_t            shadow0,
  input  shadow_t            shadow1,
  input  logic               window_tag,      // pair in tail stage 2
  input  logic               z_tag,           // pair in tail stage 3
  input  logic               threshold_tag,   // pair in tail stage 5
  input  logic               final_valid,     // pair in tail stage 6
  input  logic               final_tag,       // pair in tail stage 6
  input  logic signed [20:0] px,              // mx * 8 + ex
  input  logic signed [20:0] py,              // my * 8 + ey
  input  logic [19:0]        hx_quotient,     // floor(2 |hx numerator| / divisor)
  input  logic [19:0]        hy_quotient,
  input  logic               hx_negative,
  input  logic               hy_negative,
  input  logic               meets,
  input  logic [33:0]        own_z,
  input  logic [33:0]        partner_z,
  input  logic [4:0]         quality_sum,
  output candidate_t         candidate
);

  shadow_t window_shadow;
  shadow_t z_shadow;
  shadow_t threshold_shadow;

  assign window_shadow = window_tag ? shadow1 : shadow0;
  assign z_shadow = z_tag ? shadow1 : shadow0;
  assign threshold_shadow = threshold_tag ? shadow1 : shadow0;

  // px + hx and px - hx in one adder each. The quotient q is in half units.
  // |hx| is then (q >> 1) + q[0], and its negation ~(q >> 1) + !q[0].
  function automatic logic signed [17:0] solution(
    input logic signed [20:0] centre,
    input logic [19:0]        quotient,
    input logic               negative
  );
    logic signed [21:0] sum;
    sum = 22'(centre) + (22'(quotient[19:1]) ^ {22{negative}}) + 22'(negative ^ quotient[0]);
    return sum[21:4];
  endfunction

  function automatic logic in_range(input logic signed [17:0] coordinate);
    return (coordinate >= -18'sd4095) && (coordinate <= 18'sd4095);
  endfunction

  // TAIL STAGE 1, SOLUTIONS AND COORDINATE RANGE
  logic signed [17:0] x_plus;
  logic signed [17:0] y_plus;
  logic signed [17:0] x_minus;
  logic signed [17:0] y_minus;

  assign x_plus = solution(px, hx_quotient, hx_negative);
  assign y_plus = solution(py, hy_quotient, hy_negative);
  assign x_minus = solution(px, hx_quotient, !hx_negative);
  assign y_minus = solution(py, hy_quotient, !hy_negative);

  logic signed [12:0] x_1 [2];
  logic signed [12:0] y_1 [2];
  logic [1:0]         pass_1;
  logic [33:0]        own_z_1;
  logic [33:0]        partner_z_1;
  logic [4:0]         quality_sum_1;

  always_ff @(posedge clk) begin
    x_1[0] <= x_plus[12:0];
    y_1[0] <= y_plus[12:0];
    x_1[1] <= x_minus[12:0];
    y_1[1] <= y_minus[12:0];
    pass_1[0] <= meets && in_range(x_plus) && in_range(y_plus);
    pass_1[1] <= meets && in_range(x_minus) && in_range(y_minus);
    own_z_1 <= own_z;
    partner_z_1 <= partner_z;
    quality_sum_1 <= quality_sum;
  end

  // TAIL STAGE 2, SQUARED RADIUS AND SLOPE TERMS
  logic signed [10:0] own_slope_x;
  logic signed [10:0] own_slope_y;
  logic signed [10:0] partner_slope_x;
  logic signed [10:0] partner_slope_y;

  assign own_slope_x = own_z_1[21:11];
  assign own_slope_y = own_z_1[10:0];
  assign partner_slope_x = partner_z_1[21:11];
  assign partner_slope_y = partner_z_1[10:0];

  logic [25:0]        r2_2 [2];
  logic signed [24:0] own_term_2 [2];
  logic signed [24:0] partner_term_2 [2];
  logic [1:0]         pass_2;
  logic signed [11:0] own_z0_2;
  logic signed [11:0] partner_z0_2;
  logic [4:0]         quality_sum_2;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      r2_2[side] <= 26'(x_1[side]) * 26'(x_1[side]) + 26'(y_1[side]) * 26'(y_1[side]);
      own_term_2[side] <= 25'(own_slope_x) * 25'(x_1[side]) + 25'(own_slope_y) * 25'(y_1[side]);
      partner_term_2[side] <= 25'(partner_slope_x) * 25'(x_1[side]) + 25'(partner_slope_y) * 25'(y_1[side]);
    end
    pass_2 <= pass_1;
    own_z0_2 <= own_z_1[33:22];
    partner_z0_2 <= partner_z_1[33:22];
    quality_sum_2 <= quality_sum_1;
  end

  // TAIL STAGE 3, Z AT EACH SOLUTION AND RADIUS WINDOW
  logic [23:0] r2_saturated [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      r2_saturated[side] = (r2_2[side] > 26'hFFFFFF) ? 24'hFFFFFF : r2_2[side][23:0];
    end
  end

  logic signed [18:0] own_height_3 [2];
  logic signed [18:0] partner_height_3 [2];
  logic [1:0]         pass_3;
  logic [4:0]         quality_sum_3;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      own_height_3[side] <= 19'(own_z0_2) + 19'(own_term_2[side] >>> 7);
      partner_height_3[side] <= 19'(partner_z0_2) + 19'(partner_term_2[side] >>> 7);
      pass_3[side] <= pass_2[side]
                      && (r2_saturated[side] >= window_shadow.r_min_sq)
                      && (r2_saturated[side] <= window_shadow.r_max_sq);
    end
    quality_sum_3 <= quality_sum_2;
  end

  // TAIL STAGE 4, Z AGREEMENT AND VERTEX Z
  logic signed [19:0] z_forward [2];
  logic signed [19:0] z_backward [2];
  logic signed [19:0] z_sum [2];
  logic [19:0]        z_distance [2];
  logic signed [18:0] z_middle [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      z_forward[side] = 20'(own_height_3[side]) - 20'(partner_height_3[side]);
      z_backward[side] = 20'(partner_height_3[side]) - 20'(own_height_3[side]);
      z_distance[side] = z_forward[side][19] ? z_backward[side] : z_forward[side];
      z_sum[side] = 20'(own_height_3[side]) + 20'(partner_height_3[side]);
      z_middle[side] = z_sum[side][19:1];
    end
  end

  logic [11:0]        z_distance_4 [2];
  logic signed [12:0] z_4 [2];
  logic [1:0]         pass_4;
  logic [4:0]         quality_sum_4;
  logic [7:0]         weight_quality_4;
  logic [7:0]         weight_z_4;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      z_distance_4[side] <= z_distance[side][11:0];
      if (z_middle[side] > 19'sd4095) begin
        z_4[side] <= 13'sd4095;
      end else if (z_middle[side] < -19'sd4096) begin
        z_4[side] <= -13'sd4096;
      end else begin
        z_4[side] <= z_middle[side][12:0];
      end
      pass_4[side] <= pass_3[side] && (z_distance[side] <= 20'(z_shadow.z_window));
    end
    quality_sum_4 <= quality_sum_3;
    weight_quality_4 <= z_shadow.weight_quality;
    weight_z_4 <= z_shadow.weight_z;
  end

  // TAIL STAGE 5, WEIGHTS
  // The weights are taken one stage early to keep the shadow select out of
  // this stage. A z distance above the window fails already, and 12 bits of
  // it suffice.
  logic [19:0] penalty_5 [2];
  logic [12:0] reward_5;
  logic [1:0]  pass_5;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      penalty_5[side] <= 20'(weight_z_4) * 20'(z_distance_4[side]);
    end
    reward_5 <= 13'(weight_quality_4) * 13'(quality_sum_4);
    pass_5 <= pass_4;
  end

  // TAIL STAGE 6, SCORE AND THRESHOLD
  logic signed [20:0] raw_score [2];
  logic [11:0]        score [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      raw_score[side] = $signed({8'b0, reward_5}) - $signed({1'b0, penalty_5[side]});
      if (raw_score[side] < 0) begin
        score[side] = 12'd0;
      end else if (raw_score[side] > 21'sd4095) begin
        score[side] = 12'd4095;
      end else begin
        score[side] = raw_score[side][11:0];
      end
    end
  end

  logic [11:0] score_6 [2];
  logic [1:0]  pass_6;

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      score_6[side] <= score[side];
      pass_6[side] <= pass_5[side] && (score[side] >= threshold_shadow.score_min);
    end
  end

  // POSITIONS, STAGES 1 TO 6
  logic signed [12:0] x_6 [2];
  logic signed [12:0] y_6 [2];
  logic signed [12:0] z_6 [2];

  dvf_lane_delay #(
    .WIDTH (52),
    .DEPTH (5)
  ) u_position_delay (
    .clk       (clk),
    .in_value  ({x_1[0], y_1[0], x_1[1], y_1[1]}),
    .out_value ({x_6[0], y_6[0], x_6[1], y_6[1]})
  );

  dvf_lane_delay #(
    .WIDTH (26),
    .DEPTH (2)
  ) u_height_delay (
    .clk       (clk),
    .in_value  ({z_4[0], z_4[1]}),
    .out_value ({z_6[0], z_6[1]})
  );

  // CHOICE AND CANDIDATE REGISTER
  // The second solution replaces the first only with a strictly higher score.
  logic pick;

  assign pick = pass_6[1] && (!pass_6[0] || (score_6[1] > score_6[0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate.valid <= 1'b0;
      candidate.tag <= 1'b0;
    end else begin
      candidate.valid <= final_valid && (pass_6[0] || pass_6[1]);
      candidate.tag <= final_tag;
    end
  end

  always_ff @(posedge clk) begin
    candidate.x <= x_6[pick];
    candidate.y <= y_6[pick];
    candidate.z <= z_6[pick];
    candidate.score <= score_6[pick];
  end

endmodule
