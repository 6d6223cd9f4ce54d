// Pipelined restoring divider for two dividends over one shared divisor.
module dvf_divider #(
  parameter int DIVISOR_WIDTH = 23,
  parameter int QUOTIENT_WIDTH = 20,
  parameter int ZERO_BITS = 0,            // low dividend bits that are always zero
  parameter int STEPS = 2                 // quotient bits a stage
) (
  input  logic                                              clk,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-ZERO_BITS-1:0] dividend_a,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-ZERO_BITS-1:0] dividend_b,
  input  logic [DIVISOR_WIDTH-1:0]                          divisor,
  output logic [QUOTIENT_WIDTH-1:0]                         quotient_a,
  output logic [QUOTIENT_WIDTH-1:0]                         quotient_b,
  output logic [DIVISOR_WIDTH-1:0]                          divisor_out
);

  // Each dividend port leaves out the ZERO_BITS low bits, which are zero.
  // The full dividend must lie below divisor * 2^QUOTIENT_WIDTH, so that its
  // upper part already is a remainder. The caller's range analysis holds it.
  localparam int STAGES = QUOTIENT_WIDTH / STEPS;
  localparam int STATE_WIDTH = DIVISOR_WIDTH + QUOTIENT_WIDTH;

  // zero dividend bits still to come once done quotient bits are known
  function automatic int zeros_left(input int done);
    return (ZERO_BITS < QUOTIENT_WIDTH - done) ? ZERO_BITS : QUOTIENT_WIDTH - done;
  endfunction

  // The state is {remainder, dividend bits still to come, quotient bits so far}.
  // Every step shifts it left by one and sets the new quotient bit at the bottom.
  function automatic logic [STATE_WIDTH-1:0] divide_steps(
    input logic [STATE_WIDTH-1:0]   state,
    input logic [DIVISOR_WIDTH-1:0] divisor_value
  );
    logic [STATE_WIDTH-1:0]   next_state;
    logic [DIVISOR_WIDTH:0]   partial;
    logic [DIVISOR_WIDTH+1:0] difference;
    next_state = state;
    for (int step = 0; step < STEPS; step++) begin
      partial = next_state[STATE_WIDTH-1:QUOTIENT_WIDTH-1];
      difference = {1'b0, partial} - {2'b0, divisor_value};
      if (difference[DIVISOR_WIDTH+1]) begin
        next_state = {partial[DIVISOR_WIDTH-1:0], next_state[QUOTIENT_WIDTH-2:0], 1'b0};
      end else begin
        next_state = {difference[DIVISOR_WIDTH-1:0], next_state[QUOTIENT_WIDTH-2:0], 1'b1};
      end
    end
    return next_state;
  endfunction

  logic [DIVISOR_WIDTH-1:0] divisor_stage [1:STAGES];

  // STEP STAGES
  // A stage keeps no flip-flops for the zero dividend bits still to come.
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    localparam int DONE = STEPS * stage;
    localparam int ZEROS = zeros_left(DONE);
    localparam int WIDTH = STATE_WIDTH - ZEROS;

    logic [STATE_WIDTH-1:0]   previous_a;
    logic [STATE_WIDTH-1:0]   previous_b;
    logic [DIVISOR_WIDTH-1:0] previous_divisor;
    logic [STATE_WIDTH-1:0]   next_a;
    logic [STATE_WIDTH-1:0]   next_b;
    logic [WIDTH-1:0]         state_a;
    logic [WIDTH-1:0]         state_b;

    if (stage == 1) begin : g_first
      assign previous_a = STATE_WIDTH'(dividend_a) << ZERO_BITS;
      assign previous_b = STATE_WIDTH'(dividend_b) << ZERO_BITS;
      assign previous_divisor = divisor;
    end else begin : g_next
      localparam int BEFORE = DONE - STEPS;
      localparam int BEFORE_ZEROS = zeros_left(BEFORE);
      assign previous_a = (STATE_WIDTH'(g_stage[stage-1].state_a >> BEFORE) << (BEFORE + BEFORE_ZEROS))
                          | STATE_WIDTH'(g_stage[stage-1].state_a[BEFORE-1:0]);
      assign previous_b = (STATE_WIDTH'(g_stage[stage-1].state_b >> BEFORE) << (BEFORE + BEFORE_ZEROS))
                          | STATE_WIDTH'(g_stage[stage-1].state_b[BEFORE-1:0]);
      assign previous_divisor = divisor_stage[stage-1];
    end

    assign next_a = divide_steps(previous_a, previous_divisor);
    assign next_b = divide_steps(previous_b, previous_divisor);

    always_ff @(posedge clk) begin
      state_a <= WIDTH'({next_a[STATE_WIDTH-1:DONE+ZEROS], next_a[DONE-1:0]});
      state_b <= WIDTH'({next_b[STATE_WIDTH-1:DONE+ZEROS], next_b[DONE-1:0]});
      divisor_stage[stage] <= previous_divisor;
    end
  end

  // LAST STAGE, QUOTIENT ONLY
  localparam int LAST_BEFORE = STEPS * (STAGES - 1);
  localparam int LAST_ZEROS = zeros_left(LAST_BEFORE);

  logic [STATE_WIDTH-1:0] last_in_a;
  logic [STATE_WIDTH-1:0] last_in_b;
  logic [STATE_WIDTH-1:0] last_a;
  logic [STATE_WIDTH-1:0] last_b;

  assign last_in_a = (STATE_WIDTH'(g_stage[STAGES-1].state_a >> LAST_BEFORE) << (LAST_BEFORE + LAST_ZEROS))
                     | STATE_WIDTH'(g_stage[STAGES-1].state_a[LAST_BEFORE-1:0]);
  assign last_in_b = (STATE_WIDTH'(g_stage[STAGES-1].state_b >> LAST_BEFORE) << (LAST_BEFORE + LAST_ZEROS))
                     | STATE_WIDTH'(g_stage[STAGES-1].state_b[LAST_BEFORE-1:0]);
  assign last_a = divide_steps(last_in_a, divisor_stage[STAGES-1]);
  assign last_b = divide_steps(last_in_b, divisor_stage[STAGES-1]);

  always_ff @(posedge clk) begin
    quotient_a <= last_a[QUOTIENT_WIDTH-1:0];
    quotient_b <= last_b[QUOTIENT_WIDTH-1:0];
    divisor_stage[STAGES] <= divisor_stage[STAGES-1];
  end

  assign divisor_out = divisor_stage[STAGES];

endmodule
