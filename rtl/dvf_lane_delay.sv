// Fixed delay line for lane values that wait for a later stage.
module dvf_lane_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_value,
  output logic [WIDTH-1:0] out_value
);

  // Every stage holds the complement of the one before. A plain line would
  // need an inverter on every bit, because the library's flip-flops have only
  // an inverted output and synthesis keeps each register's polarity.
  logic [WIDTH-1:0] line [1:DEPTH];

  always_ff @(posedge clk) begin
    line[1] <= ~in_value;
    for (int index = 2; index <= DEPTH; index++) begin
      line[index] <= ~line[index-1];
    end
  end

  assign out_value = (DEPTH % 2 == 1) ? ~line[DEPTH] : line[DEPTH];

endmodule
