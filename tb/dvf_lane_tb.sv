`timescale 1ns/1ps

module dvf_lane_tb;
  import dvf_pkg::*;

  // CLOCK AND INPUTS
  real  period_ns = 0.924;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic bc_pair = 1'b0;
  logic bc_load = 1'b0;
  logic bc_tag = 1'b0;
  logic [63:0] bc_circle = '0;
  logic [33:0] bc_z = '0;
  shadow_t shadow0 = '0;
  shadow_t shadow1 = '0;
  candidate_t candidate;

  dvf_lane dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .bc_pair   (bc_pair),
    .bc_load   (bc_load),
    .bc_tag    (bc_tag),
    .bc_circle (bc_circle),
    .bc_z      (bc_z),
    .shadow0   (shadow0),
    .shadow1   (shadow1),
    .candidate (candidate)
  );

  initial begin : clock_source
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // CHECKS
  int errors = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic string describe(input candidate_t value);
    return $sformatf("valid %0b tag %0b x %0d y %0d z %0d score %0d", value.valid, value.tag,
                     $signed(value.x), $signed(value.y), $signed(value.z), value.score);
  endfunction

  // The inputs of cycle c are driven at its falling edge, as a register loaded at its rising edge
  // would hold them, so the result belongs in cycle c + LANE_LATENCY.
  localparam int RING = 256;
  candidate_t expected [RING];
  bit         armed = 1'b0;
  int         checked_pairs = 0;
  int         checked_candidates = 0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (armed) begin
      if (candidate.valid !== expected[cycle % RING].valid)
        fail($sformatf("candidate %s, expected %s", describe(candidate), describe(expected[cycle % RING])));
      else if (candidate.valid && candidate !== expected[cycle % RING])
        fail($sformatf("candidate %s, expected %s", describe(candidate), describe(expected[cycle % RING])));
      else if (candidate.valid)
        checked_candidates++;
    end
  end

  // VECTORS
  localparam int LINES = 40000;
  logic [191:0] script [LINES];

  function automatic shadow_t shadow_of(input logic [79:0] packed_config);
    shadow_t value;
    value.z_window = packed_config[79:68];
    value.r_min_sq = 24'(packed_config[67:56] * packed_config[67:56]);
    value.r_max_sq = 24'(packed_config[55:44] * packed_config[55:44]);
    value.weight_quality = packed_config[43:36];
    value.weight_z = packed_config[35:28];
    value.score_min = packed_config[27:16];
    value.merge_xy = packed_config[15:8];
    value.merge_z = packed_config[7:0];
    return value;
  endfunction

  task automatic drive_cycle(input logic [191:0] word);
    bc_circle = word[97:34];
    bc_z = word[33:0];
    bc_load = word[98];
    bc_pair = word[99];
    bc_tag = word[100];
    expected[(cycle + LANE_LATENCY) % RING] = candidate_t'(word[153:101]);
    if (word[99])
      checked_pairs++;
    @(negedge clk);
  endtask

  initial begin : main
    logic [7:0] kind;
    for (int i = 0; i < RING; i++)
      expected[i] = '0;
    for (int i = 0; i < LINES; i++)
      script[i] = '0;
    $readmemh("tests/cases/lane_vectors.mem", script);

    if (LANE_LATENCY + 2 > 56)
      fail($sformatf("LANE_LATENCY %0d: buffer read to candidate takes %0d cycles, more than 56",
                     LANE_LATENCY, LANE_LATENCY + 2));

    // reset, then check every cycle from the first after it
    @(negedge clk);
    rst = 1'b1;
    repeat (4)
      @(negedge clk);
    rst = 1'b0;
    armed = 1'b1;

    for (int i = 0; i < LINES; i++) begin
      kind = script[i][191:184];
      if (kind == 8'h06) begin
        if (script[i][80])
          shadow1 = shadow_of(script[i][79:0]);
        else
          shadow0 = shadow_of(script[i][79:0]);
      end else if (kind == 8'h07) begin
        drive_cycle(script[i]);
      end else if (kind == 8'h08) begin
        repeat (int'(script[i][15:0]))
          drive_cycle('0);
      end else begin
        break;
      end
    end
    repeat (LANE_LATENCY + 4)
      drive_cycle('0);

    if (checked_pairs < 20000)
      fail($sformatf("only %0d pairs in the vectors", checked_pairs));
    $display("CHECKED %0d pairs, %0d candidates bit-exact, each %0d cycles after its pair (%0d from the buffer read)",
             checked_pairs, checked_candidates, LANE_LATENCY, LANE_LATENCY + 2);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(period_ns * 60000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
