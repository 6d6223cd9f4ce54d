// Compare stage of the merge unit, with the merge window tests of each candidate.
module dvf_merge_compare
  import dvf_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  candidate_t [NUM_LANES-1:0]           candidate,
  input  shadow_t                              shadow0,
  input  shadow_t                              shadow1,
  input  logic [TABLE_SIZE-1:0][12:0]          entry_x,
  input  logic [TABLE_SIZE-1:0][12:0]          entry_y,
  input  logic [TABLE_SIZE-1:0][12:0]          entry_z,
  input  logic [12:0]                          pending_x,
  input  logic [12:0]                          pending_y,
  input  logic [12:0]                          pending_z,
  output logic [NUM_LANES-1:0]                 group_valid,
  output logic [NUM_LANES-1:0][12:0]           group_x,
  output logic [NUM_LANES-1:0][12:0]           group_y,
  output logic [NUM_LANES-1:0][12:0]           group_z,
  output logic [NUM_LANES-1:0][11:0]           group_score,
  output logic [NUM_LANES-1:0][TABLE_SIZE-1:0] table_match,     // [lane][entry]
  output logic [NUM_LANES-1:0][NUM_LANES-1:0]  lane_match,      // [lane][earlier lane]
  output logic [NUM_LANES-1:0][NUM_LANES-1:0]  previous_match,  // [lane][lane of the group before]
  output logic [NUM_LANES-1:0]                 pending_match    // [lane]
);

  logic [NUM_LANES-1:0][7:0]  window_xy;
  logic [NUM_LANES-1:0][7:0]  window_z;
  logic [NUM_LANES-1:0][13:0] low_x;
  logic [NUM_LANES-1:0][13:0] high_x;
  logic [NUM_LANES-1:0][13:0] low_y;
  logic [NUM_LANES-1:0][13:0] high_y;
  logic [NUM_LANES-1:0][13:0] low_z;
  logic [NUM_LANES-1:0][13:0] high_z;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0] table_test;
  logic [NUM_LANES-1:0][NUM_LANES-1:0]  lane_test;
  logic [NUM_LANES-1:0][NUM_LANES-1:0]  previous_test;
  logic [NUM_LANES-1:0]                 pending_test;

  function automatic logic in_window(input logic [12:0] position, input logic signed [13:0] low,
                                   input logic signed [13:0] high);
    logic signed [13:0] value;
    value = {position[12], position};
    return value >= low && value <= high;
  endfunction

  // WINDOW BOUNDS
  // Each candidate carries the tag of its own event, so the window comes from that event's shadow.
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      window_xy[k] = candidate[k].tag ? shadow1.merge_xy : shadow0.merge_xy;
      window_z[k] = candidate[k].tag ? shadow1.merge_z : shadow0.merge_z;
      low_x[k] = {candidate[k].x[12], candidate[k].x} - {6'd0, window_xy[k]};
      high_x[k] = {candidate[k].x[12], candidate[k].x} + {6'd0, window_xy[k]};
      low_y[k] = {candidate[k].y[12], candidate[k].y} - {6'd0, window_xy[k]};
      high_y[k] = {candidate[k].y[12], candidate[k].y} + {6'd0, window_xy[k]};
      low_z[k] = {candidate[k].z[12], candidate[k].z} - {6'd0, window_z[k]};
      high_z[k] = {candidate[k].z[12], candidate[k].z} + {6'd0, window_z[k]};
    end
  end

  // WINDOW TESTS
  // The group in the update stage and the pending candidate are tested too, because their results land
  // in the table only at the end of this cycle.
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      pending_test[k] = in_window(pending_x, low_x[k], high_x[k])
                      & in_window(pending_y, low_y[k], high_y[k])
                      & in_window(pending_z, low_z[k], high_z[k]);
      for (int e = 0; e < TABLE_SIZE; e++) begin
        table_test[k][e] = in_window(entry_x[e], low_x[k], high_x[k])
                         & in_window(entry_y[e], low_y[k], high_y[k])
                         & in_window(entry_z[e], low_z[k], high_z[k]);
      end
      for (int j = 0; j < NUM_LANES; j++) begin
        previous_test[k][j] = in_window(group_x[j], low_x[k], high_x[k])
                            & in_window(group_y[j], low_y[k], high_y[k])
                            & in_window(group_z[j], low_z[k], high_z[k]);
        if (j < k) begin
          lane_test[k][j] = in_window(candidate[j].x, low_x[k], high_x[k])
                          & in_window(candidate[j].y, low_y[k], high_y[k])
                          & in_window(candidate[j].z, low_z[k], high_z[k]);
        end else begin
          lane_test[k][j] = 1'b0;
        end
      end
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        group_valid[k] <= candidate[k].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LANES; k++) begin
      group_x[k] <= candidate[k].x;
      group_y[k] <= candidate[k].y;
      group_z[k] <= candidate[k].z;
      group_score[k] <= candidate[k].score;
    end
    table_match <= table_test;
    lane_match <= lane_test;
    previous_match <= previous_test;
    pending_match <= pending_test;
  end

endmodule
