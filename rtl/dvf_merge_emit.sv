// Emission of an event's vertex records in score order.
module dvf_merge_emit
  import dvf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  end_valid,
  input  logic                                  end_overflow,
  input  logic [3:0]                            end_event,
  input  logic [TABLE_SIZE-1:0]                 entry_valid,
  input  logic [TABLE_SIZE-1:0][12:0]           entry_x,
  input  logic [TABLE_SIZE-1:0][12:0]           entry_y,
  input  logic [TABLE_SIZE-1:0][12:0]           entry_z,
  input  logic [TABLE_SIZE-1:0][11:0]           entry_score,
  input  logic [TABLE_SIZE-1:0][5:0]            entry_mult,
  output logic                                  clear,
  output logic                                  vtx_valid,
  output logic [63:0]                           vtx_data,
  output logic                                  vtx_last,
  output logic                                  emit_done
);

  // The last group folds one cycle after the end marker, and an eviction that it deferred
  // lands one cycle later still.
  localparam int SETTLE = 3;

  // STATE
  logic [SETTLE-1:0]                     end_delay;
  logic                                  emitting;
  logic [TABLE_SIZE-1:0]                 remaining;
  logic [3:0]                            event_number;
  logic                                  overflow;
  logic                                  restart_pending;
  logic                                  valid_q;
  logic                                  done_q;

  // SELECTION
  logic [TABLE_SIZE-1:0][11:0]           order_score;
  logic [TABLE_SIZE-1:0][TABLE_SIZE-1:0] score_below;     // [i][j], i < j: score i < score j
  logic                                  start;
  logic                                  active;
  logic [TABLE_SIZE-1:0]                 pool;
  logic [TABLE_SIZE-1:0]                 chosen;
  logic                                  last;
  logic [12:0]                           record_x;
  logic [12:0]                           record_y;
  logic [12:0]                           record_z;
  logic [11:0]                           record_score;
  logic [5:0]                            record_mult;

  // NEXT RECORD
  // Highest score first, and the lower index first among equal scores. The scores are gated before these
  // compares, so that the compares add no load to the score registers in the fold loop.
  always_comb begin
    start = end_delay[SETTLE-1];
    active = start | emitting;
    pool = start ? entry_valid : remaining;

    for (int e = 0; e < TABLE_SIZE; e++) begin
      order_score[e] = active ? entry_score[e] : '0;
    end
    score_below = '0;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      for (int j = i + 1; j < TABLE_SIZE; j++) begin
        score_below[i][j] = order_score[i] < order_score[j];
      end
    end

    for (int i = 0; i < TABLE_SIZE; i++) begin
      chosen[i] = pool[i];
      for (int j = 0; j < TABLE_SIZE; j++) begin
        if (j < i && pool[j] && !score_below[j][i]) begin
          chosen[i] = 1'b0;
        end
        if (j > i && pool[j] && score_below[i][j]) begin
          chosen[i] = 1'b0;
        end
      end
    end
    last = (pool & ~chosen) == '0;

    record_x = '0;
    record_y = '0;
    record_z = '0;
    record_score = '0;
    record_mult = '0;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (chosen[e]) begin
        record_x = record_x | entry_x[e];
        record_y = record_y | entry_y[e];
        record_z = record_z | entry_z[e];
        record_score = record_score | entry_score[e];
        record_mult = record_mult | entry_mult[e];
      end
    end
  end

  assign clear = active & last;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      end_delay <= '0;
      emitting <= 1'b0;
      valid_q <= 1'b0;
      vtx_last <= 1'b0;
      done_q <= 1'b0;
      restart_pending <= 1'b1;
    end else begin
      end_delay <= {end_delay[SETTLE-2:0], end_valid};
      emitting <= active & !last;
      valid_q <= active;
      vtx_last <= active & last;
      done_q <= active & last;
      if (active) begin
        restart_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    remaining <= pool & ~chosen;
    if (end_valid) begin
      event_number <= end_event;
      overflow <= end_overflow;
    end
    if (active) begin
      vtx_data <= {record_x, record_y, record_z, record_score, record_mult, event_number,
                   restart_pending, overflow & last, pool == '0};
    end
  end

  // OUTPUTS
  assign vtx_valid = valid_q & !rst;
  assign emit_done = done_q & !rst;

endmodule
