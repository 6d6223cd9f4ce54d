// Intersection lane: the own track against one broadcast partner a cycle, one scored candidate out.
module dvf_lane
  import dvf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bc_pair,
  input  logic        bc_load,
  input  logic        bc_tag,
  input  logic [63:0] bc_circle,
  input  logic [33:0] bc_z,
  input  shadow_t     shadow0,
  input  shadow_t     shadow1,
  output candidate_t  candidate
);

  // STAGE MAP
  // Stage k holds a pair k cycles after its broadcast copy.
  localparam int SUMS_DONE = 1;                           // mx and my
  localparam int MEETS_DONE = 3;                          // the circles meet
  localparam int NORMALIZED = 4;                          // d2n, shifts and signs
  localparam int SETUP_DONE = 6;                          // dividends and radicand
  localparam int DIVIDE_STAGES = 10;                      // 20 quotient bits, 2 a stage
  localparam int ROOT_STAGES = 12;                        // 25 root bits, 3 then 2 a stage
  localparam int EX_DONE = SETUP_DONE + DIVIDE_STAGES;    // 16
  localparam int CENTRE_DONE = EX_DONE + 1;               // 17, mx * 8 + ex
  localparam int ROOT_DONE = SETUP_DONE + ROOT_STAGES;    // 18
  localparam int CHORD_DONE = ROOT_DONE + 2;              // 20, hx and hy dividends
  localparam int HX_DONE = CHORD_DONE + DIVIDE_STAGES;    // 30
  localparam int TAIL_STAGES = 7;
  localparam int LAST = HX_DONE + TAIL_STAGES;            // 37, candidate register

  if (LAST != LANE_LATENCY) begin : g_latency_check
    $error("dvf_lane: the stage map gives %0d cycles, LANE_LATENCY is %0d", LAST, LANE_LATENCY);
  end

  // CLOCK GATE
  logic lane_clk;
  logic busy;

  dvf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | bc_pair | bc_load | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // OWN TRACK
  // The circle word's bits 13 to 0 are zero and not kept.
  logic [63:14] own_circle;
  logic [33:0]  own_z;

  always_ff @(posedge lane_clk) begin
    if (bc_load) begin
      own_circle <= bc_circle[63:14];
      own_z <= bc_z;
    end
  end

  // PAIR VALID AND TAG
  logic [LAST-1:1] pair_valid;
  logic [LAST-1:1] pair_tag;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      pair_valid <= '0;
      pair_tag <= '0;
    end else begin
      pair_valid <= {pair_valid[LAST-2:1], bc_pair};
      pair_tag <= {pair_tag[LAST-2:1], bc_tag};
    end
  end

  assign busy = (pair_valid != '0) | candidate.valid;

  // STAGES 1 TO 6
  logic signed [16:0] mx_1;
  logic signed [16:0] my_1;
  logic               meets_3;
  logic [22:0]        d2n_4;
  logic [3:0]         right_shift_4;
  logic               ex_negative_4;
  logic               ey_negative_4;
  logic               hx_negative_4;
  logic               hy_negative_4;
  logic [15:0]        dx_magnitude_4;
  logic [15:0]        dy_magnitude_4;
  logic [38:0]        ex_numerator_6;
  logic [38:0]        ey_numerator_6;
  logic [47:0]        radicand_6;

  dvf_lane_setup u_setup (
    .clk            (lane_clk),
    .own_circle     ({own_circle, 14'b0}),
    .partner_circle (bc_circle),
    .mx             (mx_1),
    .my             (my_1),
    .meets          (meets_3),
    .d2n            (d2n_4),
    .dx_magnitude   (dx_magnitude_4),
    .dy_magnitude   (dy_magnitude_4),
    .right_shift    (right_shift_4),
    .ex_negative    (ex_negative_4),
    .ey_negative    (ey_negative_4),
    .hx_negative    (hx_negative_4),
    .hy_negative    (hy_negative_4),
    .ex_numerator   (ex_numerator_6),
    .ey_numerator   (ey_numerator_6),
    .radicand       (radicand_6)
  );

  // Z WORDS AND QUALITIES
  logic [4:0]  quality_sum;
  logic [33:0] own_z_tail;
  logic [33:0] partner_z_tail;
  logic [4:0]  quality_sum_tail;

  assign quality_sum = {1'b0, own_circle[17:14]} + {1'b0, bc_circle[17:14]};

  dvf_lane_delay #(
    .WIDTH (73),
    .DEPTH (HX_DONE)
  ) u_track_delay (
    .clk       (lane_clk),
    .in_value  ({own_z, bc_z, quality_sum}),
    .out_value ({own_z_tail, partner_z_tail, quality_sum_tail})
  );

  // EX AND EY DIVIDERS, STAGES 7 TO 16
  // Each dividend is 2 |ex numerator| = 16 |stn dx| and the quotient comes in
  // half units for the rounding. |ex| stays near 8 t at most and |hx| near 16
  // times the smaller radius, both below 2^18. A half-unit quotient therefore
  // needs 19 bits, and the twentieth is margin.
  logic [22:0] d2n_6;
  logic [19:0] ex_quotient;
  logic [19:0] ey_quotient;
  logic [22:0] d2n_ex_done;

  dvf_lane_delay #(
    .WIDTH (23),
    .DEPTH (SETUP_DONE - NORMALIZED)
  ) u_d2n_delay (
    .clk       (lane_clk),
    .in_value  (d2n_4),
    .out_value (d2n_6)
  );

  dvf_divider #(
    .DIVISOR_WIDTH  (23),
    .QUOTIENT_WIDTH (20),
    .ZERO_BITS      (4),
    .STEPS          (2)
  ) u_ex_divider (
    .clk         (lane_clk),
    .dividend_a  (ex_numerator_6),
    .dividend_b  (ey_numerator_6),
    .divisor     (d2n_6),
    .quotient_a  (ex_quotient),
    .quotient_b  (ey_quotient),
    .divisor_out (d2n_ex_done)
  );

  // CENTRE TERMS, STAGE 17
  // mx * 8 + ex with ex = +-((q >> 1) + q[0]). The rounding rides on the
  // carry input.
  logic signed [16:0] mx_ex_done;
  logic signed [16:0] my_ex_done;
  logic               ex_negative_ex_done;
  logic               ey_negative_ex_done;
  logic signed [20:0] px_17;
  logic signed [20:0] py_17;

  dvf_lane_delay #(
    .WIDTH (34),
    .DEPTH (EX_DONE - SUMS_DONE)
  ) u_centre_delay (
    .clk       (lane_clk),
    .in_value  ({mx_1, my_1}),
    .out_value ({mx_ex_done, my_ex_done})
  );

  dvf_lane_delay #(
    .WIDTH (2),
    .DEPTH (EX_DONE - NORMALIZED)
  ) u_ex_sign_delay (
    .clk       (lane_clk),
    .in_value  ({ex_negative_4, ey_negative_4}),
    .out_value ({ex_negative_ex_done, ey_negative_ex_done})
  );

  always_ff @(posedge lane_clk) begin
    px_17 <= (21'(mx_ex_done) <<< 3)
             + (21'(ex_quotient[19:1]) ^ {21{ex_negative_ex_done}})
             + 21'(ex_negative_ex_done ^ ex_quotient[0]);
    py_17 <= (21'(my_ex_done) <<< 3)
             + (21'(ey_quotient[19:1]) ^ {21{ey_negative_ex_done}})
             + 21'(ey_negative_ex_done ^ ey_quotient[0]);
  end

  // ROOT, STAGES 7 TO 18
  logic [23:0] root;
  logic        root_round_up;

  dvf_sqrt #(
    .ROOT_WIDTH (24),
    .STEPS      (2)
  ) u_sqrt (
    .clk       (lane_clk),
    .radicand  (radicand_6),
    .root      (root),
    .round_up  (root_round_up)
  );

  // CHORD PRODUCTS, STAGES 19 AND 20
  // |dy| (root + round_up) is split at bit 8 of |dy|. The rounding adds |dy|
  // once more to the low part.
  logic [15:0]       dx_magnitude_root;
  logic [15:0]       dy_magnitude_root;
  logic [3:0]        right_shift;
  logic [31:0]       hx_low_19;
  logic [31:0]       hx_high_19;
  logic [31:0]       hy_low_19;
  logic [31:0]       hy_high_19;

  dvf_lane_delay #(
    .WIDTH (32),
    .DEPTH (ROOT_DONE - NORMALIZED)
  ) u_magnitude_delay (
    .clk       (lane_clk),
    .in_value  ({dx_magnitude_4, dy_magnitude_4}),
    .out_value ({dx_magnitude_root, dy_magnitude_root})
  );

  dvf_lane_delay #(
    .WIDTH (4),
    .DEPTH (CHORD_DONE - 1 - NORMALIZED)
  ) u_shift_delay (
    .clk       (lane_clk),
    .in_value  (right_shift_4),
    .out_value (right_shift)
  );

  always_ff @(posedge lane_clk) begin
    hx_low_19 <= 32'(root) * 32'(dy_magnitude_root[7:0]) + (root_round_up ? 32'(dy_magnitude_root) : 32'd0);
    hx_high_19 <= 32'(root) * 32'(dy_magnitude_root[15:8]);
    hy_low_19 <= 32'(root) * 32'(dx_magnitude_root[7:0]) + (root_round_up ? 32'(dx_magnitude_root) : 32'd0);
    hy_high_19 <= 32'(root) * 32'(dx_magnitude_root[15:8]);
  end

  // hx = round_div((-dy root 8) << up, d2n << down) with up - down =
  // (a+b)/2 - n. The dividend 16 |dy| root_rounded 2^(up - down), truncated,
  // gives the same quotient over d2n as the model's division by d2n << down.
  // Its bits above 42 are zero for every pair whose circles meet.
  logic [39:0] hx_product;
  logic [39:0] hy_product;
  logic [49:0] hx_scaled;
  logic [49:0] hy_scaled;
  logic [42:0] hx_dividend_20;
  logic [42:0] hy_dividend_20;

  assign hx_product = 40'(hx_low_19) + (40'(hx_high_19) << 8);
  assign hy_product = 40'(hy_low_19) + (40'(hy_high_19) << 8);
  assign hx_scaled = {hx_product, 10'b0} >> right_shift;
  assign hy_scaled = {hy_product, 10'b0} >> right_shift;

  always_ff @(posedge lane_clk) begin
    hx_dividend_20 <= hx_scaled[42:0];
    hy_dividend_20 <= hy_scaled[42:0];
  end

  // HX AND HY DIVIDERS, STAGES 21 TO 30
  logic [22:0] d2n_chord;
  logic [19:0] hx_quotient;
  logic [19:0] hy_quotient;

  dvf_lane_delay #(
    .WIDTH (23),
    .DEPTH (CHORD_DONE - EX_DONE)
  ) u_d2n_chord_delay (
    .clk       (lane_clk),
    .in_value  (d2n_ex_done),
    .out_value (d2n_chord)
  );

  dvf_divider #(
    .DIVISOR_WIDTH  (23),
    .QUOTIENT_WIDTH (20),
    .ZERO_BITS      (0),
    .STEPS          (2)
  ) u_hx_divider (
    .clk         (lane_clk),
    .dividend_a  (hx_dividend_20),
    .dividend_b  (hy_dividend_20),
    .divisor     (d2n_chord),
    .quotient_a  (hx_quotient),
    .quotient_b  (hy_quotient),
    .divisor_out ()
  );

  // TAIL, STAGES 31 TO 37
  logic signed [20:0] px_tail;
  logic signed [20:0] py_tail;
  logic               meets_tail;
  logic               hx_negative_tail;
  logic               hy_negative_tail;

  dvf_lane_delay #(
    .WIDTH (42),
    .DEPTH (HX_DONE - CENTRE_DONE)
  ) u_centre_tail_delay (
    .clk       (lane_clk),
    .in_value  ({px_17, py_17}),
    .out_value ({px_tail, py_tail})
  );

  dvf_lane_delay #(
    .WIDTH (1),
    .DEPTH (HX_DONE - MEETS_DONE)
  ) u_meets_delay (
    .clk       (lane_clk),
    .in_value  (meets_3),
    .out_value (meets_tail)
  );

  dvf_lane_delay #(
    .WIDTH (2),
    .DEPTH (HX_DONE - NORMALIZED)
  ) u_hx_sign_delay (
    .clk       (lane_clk),
    .in_value  ({hx_negative_4, hy_negative_4}),
    .out_value ({hx_negative_tail, hy_negative_tail})
  );

  dvf_lane_score u_score (
    .clk           (lane_clk),
    .rst           (rst),
    .shadow0       (shadow0),
    .shadow1       (shadow1),
    .window_tag    (pair_tag[HX_DONE+2]),
    .z_tag         (pair_tag[HX_DONE+3]),
    .threshold_tag (pair_tag[HX_DONE+5]),
    .final_valid   (pair_valid[LAST-1]),
    .final_tag     (pair_tag[LAST-1]),
    .px            (px_tail),
    .py            (py_tail),
    .hx_quotient   (hx_quotient),
    .hy_quotient   (hy_quotient),
    .hx_negative   (hx_negative_tail),
    .hy_negative   (hy_negative_tail),
    .meets         (meets_tail),
    .own_z         (own_z_tail),
    .partner_z     (partner_z_tail),
    .quality_sum   (quality_sum_tail),
    .candidate     (candidate)
  );

endmodule
