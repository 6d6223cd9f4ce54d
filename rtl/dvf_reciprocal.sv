// Pipelined track radius, round(2^22 / |kappa|) capped at 16383 mm.
module dvf_reciprocal #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [15:0]           in_kappa,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [13:0]           out_radius,
  output logic                  out_negative,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int STAGES = 8;
  localparam logic [13:0] RADIUS_MAX = 14'd16383;

  // One long-division step: shift in a zero, subtract the divisor if it fits.
  function automatic logic [15:0] divide_step(input logic [14:0] remainder, input logic [15:0] divisor);
    logic [15:0] doubled;
    logic [16:0] difference;
    logic        fits;
    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {1'b0, divisor};
    fits = ~difference[16];
    return {fits, fits ? difference[14:0] : doubled[14:0]};
  endfunction

  logic                  valid    [1:STAGES];
  logic                  negative [1:STAGES];
  logic [SIDE_WIDTH-1:0] side     [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= in_valid;
      for (int stage = 2; stage <= STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    negative[1] <= in_kappa[15];
    side[1] <= in_side;
    for (int stage = 2; stage <= STAGES; stage++) begin
      negative[stage] <= negative[stage-1];
      side[stage] <= side[stage-1];
    end
  end

  // STAGE 1, MAGNITUDE AND FIRST STEPS
  // Every quotient bit above 2^14 is zero once |kappa| > 256, so the
  // division starts from a remainder of 2^23 / 2^15. Smaller divisors
  // give a wrong quotient that the cap replaces.
  logic [15:0] magnitude;
  logic        magnitude_capped;
  logic [15:0] first_step;
  logic [15:0] second_step;

  assign magnitude = in_kappa[15] ? -in_kappa : in_kappa;
  assign magnitude_capped = ($signed(in_kappa) >= -16'sd256) && ($signed(in_kappa) <= 16'sd256);
  assign first_step = divide_step(15'd256, magnitude);
  assign second_step = divide_step(first_step[14:0], magnitude);

  // DIVISION, TWO QUOTIENT BITS A STAGE
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_divide
    logic [15:0]        divisor;
    logic [14:0]        remainder;
    logic [2*stage-1:0] quotient;
    logic               capped;

    if (stage == 1) begin : g_first
      always_ff @(posedge clk) begin
        divisor <= magnitude;
        remainder <= second_step[14:0];
        quotient <= {first_step[15], second_step[15]};
        capped <= magnitude_capped;
      end
    end else begin : g_next
      logic [15:0] upper_step;
      logic [15:0] lower_step;

      assign upper_step = divide_step(g_divide[stage-1].remainder, g_divide[stage-1].divisor);
      assign lower_step = divide_step(upper_step[14:0], g_divide[stage-1].divisor);

      always_ff @(posedge clk) begin
        divisor <= g_divide[stage-1].divisor;
        remainder <= lower_step[14:0];
        quotient <= {g_divide[stage-1].quotient, upper_step[15], lower_step[15]};
        capped <= g_divide[stage-1].capped;
      end
    end
  end

  // STAGE 8, LAST BIT AND ROUNDING
  // The last bit is the half bit of round(2^22 / |kappa|). The increment
  // is formed beside the step so that the bit only selects.
  logic [13:0] truncated;
  logic [13:0] incremented;
  logic [15:0] last_step;
  logic [13:0] radius;

  assign truncated = g_divide[STAGES-1].quotient;
  assign incremented = truncated + 14'd1;
  assign last_step = divide_step(g_divide[STAGES-1].remainder, g_divide[STAGES-1].divisor);
  assign radius = g_divide[STAGES-1].capped ? RADIUS_MAX : last_step[15] ? incremented : truncated;

  always_ff @(posedge clk) begin
    out_radius <= radius;
  end

  assign out_valid = valid[STAGES];
  assign out_negative = negative[STAGES];
  assign out_side = side[STAGES];

endmodule
