// Configuration shadows, event accounting and commit status.
module dvf_control
  import dvf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  config_t     committed,
  input  logic        commit_toggle,
  input  logic        stream_start,
  input  logic        stream_tag,
  input  logic        emit_done,

  output shadow_t     shadow0,
  output shadow_t     shadow1,
  output logic        commit_pending,
  output logic [31:0] events_done,
  output logic [1:0]  events_in_flight
);

  logic             loaded_toggle_q;
  logic [1:0][11:0] radius;         // r_min, r_max
  logic [1:0][11:0] high_square_q;
  logic [1:0][11:0] cross_q;
  logic [1:0][11:0] low_square_q;
  logic [1:0][23:0] radius_square;
  logic             square_load_q;
  logic             square_tag_q;

  // RADIUS SQUARES
  // Split at bit 6 and summed a cycle later: r^2 = h^2 * 2^12 + h*l * 2^7 + l^2.
  assign radius[0] = committed.r_min;
  assign radius[1] = committed.r_max;

  for (genvar i = 0; i < 2; i++) begin : gen_square
    always_ff @(posedge clk) begin
      high_square_q[i] <= radius[i][11:6] * radius[i][11:6];
      cross_q[i] <= radius[i][11:6] * radius[i][5:0];
      low_square_q[i] <= radius[i][5:0] * radius[i][5:0];
    end

    assign radius_square[i] = {high_square_q[i], 12'd0} + {5'd0, cross_q[i], 7'd0} + {12'd0, low_square_q[i]};
  end

  // SHADOW LOAD
  // The squares land one cycle after the other fields, from the set that
  // was committed at the stream start. Lanes read them two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      square_load_q <= 1'b0;
    end else begin
      square_load_q <= stream_start;
    end
  end

  always_ff @(posedge clk) begin
    square_tag_q <= stream_tag;
  end

  always_ff @(posedge clk) begin
    if (stream_start & ~stream_tag) begin
      shadow0.z_window <= committed.z_window;
      shadow0.weight_quality <= committed.weight_quality;
      shadow0.weight_z <= committed.weight_z;
      shadow0.score_min <= committed.score_min;
      shadow0.merge_xy <= committed.merge_xy;
      shadow0.merge_z <= committed.merge_z;
    end
    if (square_load_q & ~square_tag_q) begin
      shadow0.r_min_sq <= radius_square[0];
      shadow0.r_max_sq <= radius_square[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start & stream_tag) begin
      shadow1.z_window <= committed.z_window;
      shadow1.weight_quality <= committed.weight_quality;
      shadow1.weight_z <= committed.weight_z;
      shadow1.score_min <= committed.score_min;
      shadow1.merge_xy <= committed.merge_xy;
      shadow1.merge_z <= committed.merge_z;
    end
    if (square_load_q & square_tag_q) begin
      shadow1.r_min_sq <= radius_square[0];
      shadow1.r_max_sq <= radius_square[1];
    end
  end

  // COMMIT STATUS
  // The loaded toggle follows the configuration reset, which also clears the commit toggle, so a
  // commit left pending by a core reset alone still shows until a stream takes it.
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      loaded_toggle_q <= 1'b0;
    end
    else if (stream_start) begin
      loaded_toggle_q <= commit_toggle;
    end
  end

  assign commit_pending = commit_toggle ^ loaded_toggle_q;

  // EVENTS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      events_in_flight <= '0;
    end else if (stream_start & ~emit_done) begin
      events_in_flight <= events_in_flight + 2'd1;
    end else if (emit_done & ~stream_start) begin
      events_in_flight <= events_in_flight - 2'd1;
    end
  end

  // COMPLETED EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      events_done <= '0;
    end else if (emit_done) begin
      events_done <= events_done + 32'd1;
    end
  end

endmodule
