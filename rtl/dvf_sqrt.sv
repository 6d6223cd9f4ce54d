// Pipelined square root, rounded to nearest, by restoring digit recurrence.
module dvf_sqrt #(
  parameter int ROOT_WIDTH = 24,
  parameter int STEPS = 2                 // root bits a stage
) (
  input  logic                      clk,
  input  logic [2*ROOT_WIDTH-1:0]   radicand,
  output logic [ROOT_WIDTH-1:0]     root,       // floor of the square root
  output logic                      round_up    // add one for the nearest root
);

  // The recurrence runs one bit further on 4 * radicand. That bit is set
  // exactly when radicand - root^2 > root, which is the rounding rule, and an
  // integer radicand has no tie. The odd steps go to the first stage, where
  // the remainder is still narrow. The two zero bits of 4 * radicand are not
  // carried in flip-flops.
  localparam int BITS = ROOT_WIDTH + 1;
  localparam int STAGES = BITS / STEPS;
  localparam int FIRST = BITS - STEPS * (STAGES - 1);
  localparam int WIDE = BITS + 2;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int BEFORE = (stage == 1) ? 0 : FIRST + STEPS * (stage - 2);
    localparam int AFTER = FIRST + STEPS * (stage - 1);

    logic [WIDE-1:0]   remainder_in;
    logic [BITS-1:0]   root_in;
    logic [2*BITS-1:0] rest_in;
    logic [WIDE-1:0]   remainder_next;
    logic [BITS-1:0]   root_next;
    logic [2*BITS-1:0] rest_next;
    logic [WIDE-1:0]   partial;
    logic [WIDE-1:0]   trial;
    logic [WIDE:0]     difference;
    logic [AFTER-1:0]  root_q;

    if (stage == 1) begin : g_first
      assign remainder_in = '0;
      assign root_in = '0;
      assign rest_in = {radicand, 2'b00};
    end else begin : g_next
      assign remainder_in = WIDE'(g_stage[stage-1].g_carry.remainder_q);
      assign root_in = BITS'(g_stage[stage-1].root_q);
      assign rest_in = {g_stage[stage-1].g_carry.rest_q, {(2 * BEFORE + 2){1'b0}}};
    end

    // The remainder before step j is below 2^j. The masks cut only zeros.
    always_comb begin
      remainder_next = remainder_in;
      root_next = root_in;
      rest_next = rest_in;
      for (int step = 0; step < AFTER - BEFORE; step++) begin
        partial = {remainder_next[WIDE-3:0], rest_next[2*BITS-1 -: 2]};
        trial = (WIDE'(root_next) << 2) | WIDE'(1);
        difference = {1'b0, partial} - {1'b0, trial};
        if (difference[WIDE]) begin
          remainder_next = partial;
          root_next = {root_next[BITS-2:0], 1'b0};
        end else begin
          remainder_next = difference[WIDE-1:0];
          root_next = {root_next[BITS-2:0], 1'b1};
        end
        remainder_next = remainder_next & ((WIDE'(1) << (BEFORE + step + 2)) - WIDE'(1));
        rest_next = rest_next << 2;
      end
    end

    if (stage < STAGES) begin : g_carry
      localparam int REST = 2 * (ROOT_WIDTH - AFTER);
      logic [AFTER:0]  remainder_q;
      logic [REST-1:0] rest_q;

      always_ff @(posedge clk) begin
        remainder_q <= remainder_next[AFTER:0];
        root_q <= root_next[AFTER-1:0];
        rest_q <= rest_next[2*BITS-1 -: REST];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        root_q <= root_next[AFTER-1:0];
      end
    end
  end

  assign root = g_stage[STAGES].root_q[BITS-1:1];
  assign round_up = g_stage[STAGES].root_q[0];

endmodule
