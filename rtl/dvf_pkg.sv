// Shared formats, limits and latencies of the vertex finder.
package dvf_pkg;

  // LANE AND MERGE TIMING
  localparam int LANE_LATENCY = 37;     // broadcast copy to candidate register
  localparam int READ_TO_COPY = 2;      // macro read edge to broadcast copy
  localparam int STREAM_GAP = 22;       // last read to next stream's first read
  localparam int TABLE_SIZE = 16;

  // EVENT LIMIT BY LANE COUNT
  function automatic int event_limit(input int lanes);
    case (lanes)
      1: return 26;
      2: return 36;
      default: return 44;
    endcase
  endfunction

  // CONFIGURATION SHADOW
  typedef struct packed {
    logic [11:0] z_window;
    logic [23:0] r_min_sq;
    logic [23:0] r_max_sq;
    logic [7:0]  weight_quality;
    logic [7:0]  weight_z;
    logic [11:0] score_min;
    logic [7:0]  merge_xy;
    logic [7:0]  merge_z;
  } shadow_t;

  // COMMITTED REGISTER SET
  typedef struct packed {
    logic [11:0] z_window;
    logic [11:0] r_min;
    logic [11:0] r_max;
    logic [7:0]  weight_quality;
    logic [7:0]  weight_z;
    logic [11:0] score_min;
    logic [7:0]  merge_xy;
    logic [7:0]  merge_z;
  } config_t;

  // LANE CANDIDATE
  typedef struct packed {
    logic        valid;
    logic        tag;
    logic [12:0] x;
    logic [12:0] y;
    logic [12:0] z;
    logic [11:0] score;
  } candidate_t;

endpackage
