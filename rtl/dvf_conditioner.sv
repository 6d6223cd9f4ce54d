// Track conditioner: each track word becomes a circle word and a z word.
module dvf_conditioner
  import dvf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        count_clear,
  input  logic        trk_valid,
  input  logic [71:0] trk_data,
  input  logic        trk_last,
  output logic        trk_ready,
  input  logic [1:0]  bank_empty,
  output logic        wr_valid,
  output logic        wr_store,
  output logic        wr_last,
  output logic        wr_bank,
  output logic [3:0]  wr_event,
  output logic [63:0] wr_circle,
  output logic [33:0] wr_z,
  output logic [31:0] event_count
);

  localparam int SIDE_WIDTH = 62;   // last, bank, event number, track word below kappa

  // INPUT CAPTURE
  // The data flops load every cycle, so no enable sits between the pins and them.
  logic        ready_q;
  logic        accept;
  logic        capture_valid;
  logic        capture_last;
  logic        capture_bank;
  logic [71:0] capture_data;

  assign trk_ready = ready_q & ~rst;
  assign accept = trk_valid & trk_ready;

  always_ff @(posedge clk) begin
    capture_valid <= accept;
    capture_last <= trk_last;
    capture_data <= trk_data;
  end

  // INPUT BANK AND READINESS
  // A bank whose trk_last word is still in the pipeline reads as empty in
  // the buffer until that word arrives, so it is not taken for a new event
  // before then.
  logic       input_bank;   // bank of the next word
  logic       receiving;    // input_bank holds an open event
  logic [1:0] closing;      // trk_last word of the bank in the pipeline
  logic [1:0] bank_free;
  logic       next_bank;
  logic       next_receiving;
  logic [1:0] closing_set;
  logic [1:0] closing_clear;

  assign next_bank = input_bank ^ (accept & trk_last);
  assign next_receiving = accept ? ~trk_last : receiving;
  assign bank_free = bank_empty & ~closing;
  assign closing_set = (accept & trk_last) ? (input_bank ? 2'b10 : 2'b01) : 2'b00;
  assign closing_clear = (wr_valid & wr_last) ? (wr_bank ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_bank <= 1'b0;
      receiving <= 1'b0;
      closing <= 2'b00;
      ready_q <= 1'b1;
    end else begin
      input_bank <= next_bank;
      receiving <= next_receiving;
      closing <= (closing & ~closing_clear) | closing_set;
      ready_q <= next_receiving | bank_free[next_bank];
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= input_bank;
  end

  // EVENT COUNTER
  always_ff @(posedge clk) begin
    if (count_clear) begin
      event_count <= '0;
    end else if (capture_valid & capture_last) begin
      event_count <= event_count + 32'd1;
    end
  end

  // RADIUS
  logic                  radius_valid;
  logic [13:0]           radius;
  logic                  radius_negative;
  logic [SIDE_WIDTH-1:0] radius_side;

  dvf_reciprocal #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (capture_valid),
    .in_kappa     (capture_data[71:56]),
    .in_side      ({capture_last, capture_bank, event_count[3:0], capture_data[55:0]}),
    .out_valid    (radius_valid),
    .out_radius   (radius),
    .out_negative (radius_negative),
    .out_side     (radius_side)
  );

  logic               track_last;
  logic               track_bank;
  logic [3:0]         track_event;
  logic [11:0]        phi;
  logic signed [11:0] d0;
  logic [11:0]        z0;
  logic signed [15:0] tan_lambda;
  logic [3:0]         quality;

  assign track_last = radius_side[61];
  assign track_bank = radius_side[60];
  assign track_event = radius_side[59:56];
  assign phi = radius_side[55:44];
  assign d0 = radius_side[43:32];
  assign z0 = radius_side[31:20];
  assign tan_lambda = radius_side[19:4];
  assign quality = radius_side[3:0];

  // TABLE READ AND ARM
  // |d0 + rho| stays below 18432, so the arm and its negation fit 16 bits.
  logic [15:0]        forward_value;
  logic [9:0]         forward_step;
  logic [15:0]        backward_value;
  logic [9:0]         backward_step;
  logic signed [15:0] rho;

  dvf_sine_table u_sine_table (
    .index          (phi[9:3]),
    .forward_value  (forward_value),
    .forward_step   (forward_step),
    .backward_value (backward_value),
    .backward_step  (backward_step)
  );

  assign rho = radius_negative ? -$signed({2'b00, radius}) : $signed({2'b00, radius});

  logic               table_valid;
  logic               table_last;
  logic               table_bank;
  logic [3:0]         table_event;
  logic [11:0]        table_z0;
  logic [3:0]         table_quality;
  logic [13:0]        table_radius;
  logic [1:0]         table_quadrant;
  logic [2:0]         table_fraction;
  logic [15:0]        table_forward_value;
  logic [9:0]         table_forward_step;
  logic [15:0]        table_backward_value;
  logic [9:0]         table_backward_step;
  logic signed [15:0] table_arm;
  logic signed [15:0] table_tan_lambda;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= radius_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_last <= track_last;
    table_bank <= track_bank;
    table_event <= track_event;
    table_z0 <= z0;
    table_quality <= quality;
    table_radius <= radius;
    table_quadrant <= phi[11:10];
    table_fraction <= phi[2:0];
    table_forward_value <= forward_value;
    table_forward_step <= forward_step;
    table_backward_value <= backward_value;
    table_backward_step <= backward_step;
    table_arm <= 16'(d0) + rho;
    table_tan_lambda <= tan_lambda;
  end

  // INTERPOLATION AND QUADRANT
  // The cosine of the quarter angle 8i + f is the sine of 1024 - 8i - f,
  // which is entry 127 - i with 8 - f eighths of its step. At f = 0 the
  // whole step is taken, so an angle of 0 gives exactly 65536.
  logic [3:0]  backward_fraction;
  logic [12:0] forward_scaled;
  logic [13:0] backward_scaled;
  logic [19:0] forward_sum;
  logic [19:0] backward_sum;
  logic [16:0] quarter_sine;
  logic [16:0] quarter_cosine;

  assign backward_fraction = 4'd8 - {1'b0, table_fraction};
  assign forward_scaled = table_forward_step * table_fraction;
  assign backward_scaled = table_backward_step * backward_fraction;
  assign forward_sum = {1'b0, table_forward_value, 3'b000} + {7'd0, forward_scaled};
  assign backward_sum = {1'b0, table_backward_value, 3'b000} + {6'd0, backward_scaled};
  assign quarter_sine = forward_sum[19:3];
  assign quarter_cosine = backward_sum[19:3];

  logic               factor_valid;
  logic               factor_last;
  logic               factor_bank;
  logic [3:0]         factor_event;
  logic [11:0]        factor_z0;
  logic [3:0]         factor_quality;
  logic [13:0]        factor_radius;
  logic [16:0]        factor_sine;
  logic [16:0]        factor_cosine;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [15:0] factor_arm;
  logic signed [15:0] factor_tan_lambda;

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    factor_last <= table_last;
    factor_bank <= table_bank;
    factor_event <= table_event;
    factor_z0 <= table_z0;
    factor_quality <= table_quality;
    factor_radius <= table_radius;
    factor_sine <= table_quadrant[0] ? quarter_cosine : quarter_sine;
    factor_cosine <= table_quadrant[0] ? quarter_sine : quarter_cosine;
    sine_negative <= table_quadrant[1];
    cosine_negative <= table_quadrant[0] ^ table_quadrant[1];
    factor_arm <= table_arm;
    factor_tan_lambda <= table_tan_lambda;
  end

  // PARTIAL PRODUCTS
  // Each product is split at bit 8 of the magnitude. Bits of the low half
  // below 8 cannot carry into the kept bits, so they are dropped. A negated
  // factor enters as its complement plus one more row of the magnitude.
  logic               product_valid;
  logic               product_last;
  logic               product_bank;
  logic [3:0]         product_event;
  logic [11:0]        product_z0;
  logic [3:0]         product_quality;
  logic [13:0]        product_radius;
  logic signed [24:0] x_high;
  logic signed [15:0] x_low;
  logic signed [24:0] y_high;
  logic signed [15:0] y_low;
  logic signed [24:0] slope_x_high;
  logic signed [15:0] slope_x_low;
  logic signed [24:0] slope_y_high;
  logic signed [15:0] slope_y_low;

  function automatic logic signed [24:0] high_product(input logic signed [15:0] factor, input logic negate,
                                                      input logic [8:0] upper);
    logic signed [15:0] complement;
    logic signed [9:0]  correction;
    complement = factor ^ {16{negate}};
    correction = negate ? $signed({1'b0, upper}) : 10'sd0;
    return complement * $signed({1'b0, upper}) + 25'(correction);
  endfunction

  function automatic logic signed [15:0] low_product(input logic signed [15:0] factor, input logic negate,
                                                     input logic [7:0] lower);
    logic signed [15:0] complement;
    logic signed [8:0]  correction;
    logic signed [24:0] product;
    complement = factor ^ {16{negate}};
    correction = negate ? $signed({1'b0, lower}) : 9'sd0;
    product = complement * $signed({1'b0, lower}) + 25'(correction);
    return product[23:8];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= factor_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= factor_last;
    product_bank <= factor_bank;
    product_event <= factor_event;
    product_z0 <= factor_z0;
    product_quality <= factor_quality;
    product_radius <= factor_radius;
    x_high <= high_product(factor_arm, ~sine_negative, factor_sine[16:8]);
    x_low <= low_product(factor_arm, ~sine_negative, factor_sine[7:0]);
    y_high <= high_product(factor_arm, cosine_negative, factor_cosine[16:8]);
    y_low <= low_product(factor_arm, cosine_negative, factor_cosine[7:0]);
    slope_x_high <= high_product(factor_tan_lambda, cosine_negative, factor_cosine[16:8]);
    slope_x_low <= low_product(factor_tan_lambda, cosine_negative, factor_cosine[7:0]);
    slope_y_high <= high_product(factor_tan_lambda, sine_negative, factor_sine[16:8]);
    slope_y_low <= low_product(factor_tan_lambda, sine_negative, factor_sine[7:0]);
  end

  // SUMS AND SATURATION
  function automatic logic signed [10:0] saturate_slope(input logic signed [24:0] high, input logic signed [15:0] low);
    logic signed [24:0] sum;
    logic signed [12:0] slope;
    sum = high + 25'(low);
    slope = sum[24:12];
    if (slope > 13'sd1023) begin
      return 11'sd1023;
    end
    if (slope < -13'sd1024) begin
      return -11'sd1024;
    end
    return slope[10:0];
  endfunction

  logic signed [24:0] x_sum;
  logic signed [24:0] y_sum;
  logic [49:0]        circle_q;

  assign x_sum = x_high + 25'(x_low);
  assign y_sum = y_high + 25'(y_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_store <= product_valid & (product_quality != 4'd0);
    wr_last <= product_valid & product_last;
    wr_bank <= product_bank;
    wr_event <= product_event;
    circle_q <= {x_sum[23:8], y_sum[23:8], product_radius, product_quality};
    wr_z <= {product_z0, saturate_slope(slope_x_high, slope_x_low), saturate_slope(slope_y_high, slope_y_low)};
  end

  assign wr_circle = {circle_q, 14'd0};

endmodule
