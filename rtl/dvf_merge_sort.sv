// Merge-and-sort unit that folds an event's candidates into vertices and sends them in score order.
module dvf_merge_sort
  import dvf_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  candidate_t  candidate [NUM_LANES],
  input  logic        end_valid,
  input  logic        end_tag,
  input  logic        end_overflow,
  input  logic [3:0]  end_event,
  input  shadow_t     shadow0,
  input  shadow_t     shadow1,
  output logic        vtx_valid,
  output logic [63:0] vtx_data,
  output logic        vtx_last,
  output logic        emit_done
);

  candidate_t [NUM_LANES-1:0]           lane_candidate;
  logic [NUM_LANES-1:0]                 group_valid;
  logic [NUM_LANES-1:0][12:0]           group_x;
  logic [NUM_LANES-1:0][12:0]           group_y;
  logic [NUM_LANES-1:0][12:0]           group_z;
  logic [NUM_LANES-1:0][11:0]           group_score;
  logic [NUM_LANES-1:0][TABLE_SIZE-1:0] table_match;
  logic [NUM_LANES-1:0][NUM_LANES-1:0]  lane_match;
  logic [NUM_LANES-1:0][NUM_LANES-1:0]  previous_match;
  logic [NUM_LANES-1:0]                 pending_match;
  logic [12:0]                          pending_x;
  logic [12:0]                          pending_y;
  logic [12:0]                          pending_z;
  logic [TABLE_SIZE-1:0]                entry_valid;
  logic [TABLE_SIZE-1:0][12:0]          entry_x;
  logic [TABLE_SIZE-1:0][12:0]          entry_y;
  logic [TABLE_SIZE-1:0][12:0]          entry_z;
  logic [TABLE_SIZE-1:0][11:0]          entry_score;
  logic [TABLE_SIZE-1:0][5:0]           entry_mult;
  logic                                 clear;

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_candidate[k] = candidate[k];
    end
  end

  // COMPARE STAGE
  dvf_merge_compare #(
    .NUM_LANES      (NUM_LANES)
  ) u_compare (
    .clk            (clk),
    .rst            (rst),
    .candidate      (lane_candidate),
    .shadow0        (shadow0),
    .shadow1        (shadow1),
    .entry_x        (entry_x),
    .entry_y        (entry_y),
    .entry_z        (entry_z),
    .pending_x      (pending_x),
    .pending_y      (pending_y),
    .pending_z      (pending_z),
    .group_valid    (group_valid),
    .group_x        (group_x),
    .group_y        (group_y),
    .group_z        (group_z),
    .group_score    (group_score),
    .table_match    (table_match),
    .lane_match     (lane_match),
    .previous_match (previous_match),
    .pending_match  (pending_match)
  );

  // UPDATE STAGE AND TABLE
  dvf_merge_table #(
    .NUM_LANES      (NUM_LANES)
  ) u_table (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .group_valid    (group_valid),
    .group_x        (group_x),
    .group_y        (group_y),
    .group_z        (group_z),
    .group_score    (group_score),
    .table_match    (table_match),
    .lane_match     (lane_match),
    .previous_match (previous_match),
    .pending_match  (pending_match),
    .entry_valid    (entry_valid),
    .entry_x        (entry_x),
    .entry_y        (entry_y),
    .entry_z        (entry_z),
    .entry_score    (entry_score),
    .entry_mult     (entry_mult),
    .pending_x      (pending_x),
    .pending_y      (pending_y),
    .pending_z      (pending_z)
  );

  // EMISSION
  dvf_merge_emit u_emit (
    .clk            (clk),
    .rst            (rst),
    .end_valid      (end_valid),
    .end_overflow   (end_overflow),
    .end_event      (end_event),
    .entry_valid    (entry_valid),
    .entry_x        (entry_x),
    .entry_y        (entry_y),
    .entry_z        (entry_z),
    .entry_score    (entry_score),
    .entry_mult     (entry_mult),
    .clear          (clear),
    .vtx_valid      (vtx_valid),
    .vtx_data       (vtx_data),
    .vtx_last       (vtx_last),
    .emit_done      (emit_done)
  );

endmodule
