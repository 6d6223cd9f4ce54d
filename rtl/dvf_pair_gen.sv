// Pair stream sequencer with one broadcast register copy for each lane.
module dvf_pair_gen
  import dvf_pkg::*;
#(
  parameter int NUM_LANES = 2,
  parameter int N_MAX = 36
) (
  input  logic        clk,
  input  logic        rst,

  // BANK STATUS
  input  logic [1:0]  bank_full,
  input  logic [5:0]  bank_count [2],
  input  logic [1:0]  bank_overflow,
  input  logic [3:0]  bank_event [2],
  input  logic [1:0]  events_in_flight,

  // BUFFER READ SIDE
  output logic        rd_start,
  output logic        rd_bank,
  output logic        rd_en,
  output logic [5:0]  rd_addr,
  output logic        rd_done,
  input  logic [63:0] rd_circle,
  input  logic [33:0] rd_z,

  // BROADCAST TO THE LANES
  output logic [NUM_LANES-1:0] bc_pair,
  output logic [NUM_LANES-1:0] bc_load,
  output logic [NUM_LANES-1:0] bc_tag,
  output logic [63:0] bc_circle [NUM_LANES],
  output logic [33:0] bc_z [NUM_LANES],

  // END MARKER TO THE MERGE UNIT
  output logic        end_valid,
  output logic        end_tag,
  output logic        end_overflow,
  output logic [3:0]  end_event,

  // STREAM START TO CONTROL
  output logic        stream_start,
  output logic        stream_tag
);

  localparam int GAP_BITS = $clog2(STREAM_GAP + 1);
  localparam int MARKER_DELAY = LANE_LATENCY + READ_TO_COPY;
  localparam int DELAY_BITS = $clog2(MARKER_DELAY + 1);

  logic                 active_q;
  logic                 bank_q;       // bank being read, or the next one
  logic                 tag_q;        // tag of the latest stream
  logic [5:0]           count_q;
  logic [5:0]           group_q;      // first track of the group
  logic [5:0]           index_q;      // partner track being read
  logic [GAP_BITS-1:0]  gap_q;        // idle cycles, this one included
  logic                 start;
  logic                 marker;
  logic                 last_index;
  logic                 last_group;
  logic                 stream_end;
  logic [NUM_LANES-1:0] pair_next;
  logic [NUM_LANES-1:0] load_next;
  logic [NUM_LANES-1:0] pair_q1;
  logic [NUM_LANES-1:0] load_q1;
  logic                 tag_q1;
  logic [NUM_LANES-1:0] pair_q2;
  logic [NUM_LANES-1:0] load_q2;
  logic                 tag_q2;
  logic [1:0][DELAY_BITS-1:0] delay_q; // read edge to end marker, by tag
  logic [1:0]           info_overflow_q;
  logic [1:0][3:0]      info_event_q;
  logic [1:0]           due;

  // STREAM START
  assign start = ~active_q
               & bank_full[bank_q]
               & (gap_q == GAP_BITS'(STREAM_GAP))
               & (events_in_flight < 2'd2);

  // READ SEQUENCE
  // Group g reads tracks gL to N-1. A bank with no track gives one marker cycle.
  assign marker = (count_q == 6'd0);
  assign last_index = (index_q == count_q - 6'd1);
  assign last_group = ({1'b0, group_q} + 7'(NUM_LANES) >= {1'b0, count_q});
  assign stream_end = active_q & (marker | (last_index & last_group));

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      bank_q <= 1'b0;
      tag_q <= 1'b0;
      gap_q <= GAP_BITS'(STREAM_GAP);
    end else begin
      if (start) begin
        active_q <= 1'b1;
        tag_q <= ~tag_q;
      end else if (stream_end) begin
        active_q <= 1'b0;
        bank_q <= ~bank_q;
      end

      if (stream_end) begin
        gap_q <= GAP_BITS'(1);
      end else if (gap_q != GAP_BITS'(STREAM_GAP)) begin
        gap_q <= gap_q + GAP_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      group_q <= '0;
      index_q <= '0;
    end else if (start) begin
      count_q <= bank_count[bank_q];
      group_q <= '0;
      index_q <= '0;
    end else if (active_q) begin
      if (last_index) begin
        group_q <= group_q + 6'(NUM_LANES);
        index_q <= group_q + 6'(NUM_LANES);
      end else begin
        index_q <= index_q + 6'd1;
      end
    end
  end

  assign rd_start = start;
  assign rd_bank = bank_q;
  assign rd_en = active_q & ~marker;
  assign rd_addr = index_q;
  assign rd_done = stream_end;

  assign stream_start = start;
  assign stream_tag = ~tag_q;

  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert (bank_count[bank_q] <= 6'(N_MAX))
        else $error("bank %0d holds %0d tracks, over the event limit", bank_q, bank_count[bank_q]);
    end
  end

  // LANE ROLES
  // Lane k loads track gL+k as it passes and pairs it with every later track.
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_role
    assign load_next[k] = (index_q == group_q + 6'(k));
    assign pair_next[k] = (index_q > group_q + 6'(k));
  end

  // ROLES ALONG THE READ
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_q1 <= '0;
      load_q1 <= '0;
      pair_q2 <= '0;
      load_q2 <= '0;
    end else begin
      pair_q1 <= rd_en ? pair_next : '0;
      load_q1 <= rd_en ? load_next : '0;
      pair_q2 <= pair_q1;
      load_q2 <= load_q1;
    end
  end

  always_ff @(posedge clk) begin
    tag_q1 <= tag_q;
    tag_q2 <= tag_q1;
  end

  // BROADCAST COPIES
  // Each lane gets its own register, placed at the lane's entry. The keep
  // attribute stops synthesis from merging the equal copies.
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_copy
    logic [1:0]  role_q;     // pair, load
    logic        copy_tag_q;
    logic [63:0] circle_q;
    logic [33:0] z_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        role_q <= '0;
      end else begin
        role_q <= {pair_q2[k], load_q2[k]};
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      copy_tag_q <= tag_q2;
      circle_q <= rd_circle;
      z_q <= rd_z;
    end

    assign bc_pair[k] = role_q[1];
    assign bc_load[k] = role_q[0];
    assign bc_tag[k] = copy_tag_q;
    assign bc_circle[k] = circle_q;
    assign bc_z[k] = z_q;
  end

  // END MARKER
  // One countdown for each tag, since the next stream starts before the
  // marker of the previous one is due.
  for (genvar t = 0; t < 2; t++) begin : gen_marker
    always_ff @(posedge clk) begin
      if (rst) begin
        delay_q[t] <= '0;
      end else if (stream_end & (tag_q == t)) begin
        delay_q[t] <= DELAY_BITS'(MARKER_DELAY);
      end else if (delay_q[t] != '0) begin
        delay_q[t] <= delay_q[t] - DELAY_BITS'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        info_overflow_q[t] <= 1'b0;
        info_event_q[t] <= '0;
      end else if (stream_end & (tag_q == t)) begin
        info_overflow_q[t] <= bank_overflow[bank_q];
        info_event_q[t] <= bank_event[bank_q];
      end
    end

    assign due[t] = (delay_q[t] == DELAY_BITS'(1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_tag <= 1'b0;
      end_overflow <= 1'b0;
      end_event <= '0;
    end else begin
      end_valid <= |due;
      end_tag <= due[1];
      end_overflow <= due[1] ? info_overflow_q[1] : info_overflow_q[0];
      end_event <= due[1] ? info_event_q[1] : info_event_q[0];
    end
  end

endmodule
