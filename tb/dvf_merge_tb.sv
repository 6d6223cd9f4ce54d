`timescale 1ns/1ps

module dvf_merge_tb;
  import dvf_pkg::*;

  // The lane count comes from the run (MERGE_LANES=1 or 2), and the vector file follows it. Only two
  // lanes can offer candidates that meet in one cycle.
  localparam int LANES = `MERGE_LANES;

  // CLOCK AND INPUTS
  real  period_ns = 0.924;
  logic clk = 1'b0;
  logic rst = 1'b1;
  candidate_t candidate [LANES];
  logic end_valid = 1'b0;
  logic end_tag = 1'b0;
  logic end_overflow = 1'b0;
  logic [3:0] end_event = '0;
  shadow_t shadow0 = '0;
  shadow_t shadow1 = '0;
  logic vtx_valid;
  logic [63:0] vtx_data;
  logic vtx_last;
  logic emit_done;

  dvf_merge_sort #(
    .NUM_LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .candidate    (candidate),
    .end_valid    (end_valid),
    .end_tag      (end_tag),
    .end_overflow (end_overflow),
    .end_event    (end_event),
    .shadow0      (shadow0),
    .shadow1      (shadow1),
    .vtx_valid    (vtx_valid),
    .vtx_data     (vtx_data),
    .vtx_last     (vtx_last),
    .emit_done    (emit_done)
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

  int errors = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic string describe(input logic [63:0] word, input logic last);
    return $sformatf("x %0d y %0d z %0d score %0d mult %0d event %0d restart %0b overflow %0b empty %0b last %0b",
                     $signed(word[63:51]), $signed(word[50:38]), $signed(word[37:25]), word[24:13],
                     word[12:7], word[6:3], word[2], word[1], word[0], last);
  endfunction

  // EXPECTED RECORDS
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_EVENTS = 256;
  logic [64:0] expected [MAX_RECORDS];
  int record_tail = 0;
  int record_head = 0;
  int marker_cycle [MAX_EVENTS];
  int marker_tail = 0;
  int marker_head = 0;
  bit in_event = 1'b0;
  bit expect_restart = 1'b1;
  bit armed = 1'b0;
  int checked_records = 0;
  int checked_events = 0;
  int worst_first = 0;
  int worst_last = 0;

  // Inputs change at the falling edge and outputs are read a quarter period later, because
  // vtx_valid follows rst without a register in between.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (armed) begin
      if ($isunknown(vtx_valid) || $isunknown(emit_done))
        fail("vtx_valid or emit_done unknown after reset");
      if (!rst && emit_done !== (vtx_valid && vtx_last))
        fail($sformatf("emit_done %b with vtx_valid %b and vtx_last %b", emit_done, vtx_valid, vtx_last));
      if (rst) begin
        if (vtx_valid !== 1'b0)
          fail("record while the reset acts");
        record_head = record_tail;
        marker_head = marker_tail;
        in_event = 1'b0;
        expect_restart = 1'b1;
      end else if (vtx_valid === 1'b1) begin
        check_record();
      end else if (in_event) begin
        fail("gap between records of one event");
        in_event = 1'b0;
      end
    end
  end

  function automatic void check_record();
    logic [63:0] word;
    logic last;
    int delay;
    if (record_head == record_tail || marker_head == marker_tail) begin
      fail($sformatf("record before an end marker: %s", describe(vtx_data, vtx_last)));
      return;
    end
    word = expected[record_head % MAX_RECORDS][63:0];
    last = expected[record_head % MAX_RECORDS][64];
    word[2] = expect_restart;
    if (vtx_data !== word || vtx_last !== last)
      fail($sformatf("record %0d:\n    got      %s\n    expected %s", checked_records, describe(vtx_data, vtx_last),
                     describe(word, last)));
    delay = cycle - marker_cycle[marker_head % MAX_EVENTS];
    if (!in_event) begin
      if (delay < 1 || delay > 7)
        fail($sformatf("first record %0d cycles after the end marker, allowed 1 to 7", delay));
      if (delay > worst_first)
        worst_first = delay;
    end
    in_event = !last;
    expect_restart = 1'b0;
    record_head++;
    checked_records++;
    if (last) begin
      if (delay > 21)
        fail($sformatf("last record %0d cycles after the end marker, allowed 21", delay));
      if (delay > worst_last)
        worst_last = delay;
      marker_head++;
      checked_events++;
    end
  endfunction

  // VECTORS
  localparam int LINES = 8192;
  logic [191:0] script [LINES];
  int line_index = 0;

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

  task automatic drive_idle();
    for (int lane = 0; lane < LANES; lane++)
      candidate[lane] = '0;
    end_valid = 1'b0;
    @(negedge clk);
  endtask

  // The records of an event are queued with its end marker, before they can appear.
  task automatic drive_cycle(input logic [191:0] word);
    for (int lane = 0; lane < LANES; lane++)
      candidate[lane] = candidate_t'(word[53 * lane +: 53]);
    end_valid = word[159];
    end_tag = word[160];
    end_overflow = word[161];
    end_event = word[165:162];
    if (word[159]) begin
      marker_cycle[marker_tail % MAX_EVENTS] = cycle;
      marker_tail++;
      while (script[line_index + 1][191:184] == 8'h05) begin
        line_index++;
        expected[record_tail % MAX_RECORDS] = script[line_index][64:0];
        record_tail++;
      end
    end
    @(negedge clk);
  endtask

  initial begin : main
    logic [7:0] kind;
    for (int i = 0; i < LINES; i++)
      script[i] = '0;
    $readmemh($sformatf("tests/cases/merge_vectors_%0d.mem", LANES), script);
    for (int lane = 0; lane < LANES; lane++)
      candidate[lane] = '0;

    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    armed = 1'b1;
    repeat (3)
      @(negedge clk);
    rst = 1'b0;

    for (line_index = 0; line_index < LINES; line_index++) begin
      kind = script[line_index][191:184];
      if (kind == 8'h01) begin
        if (int'(script[line_index][7:0]) != LANES)
          fail($sformatf("vectors for %0d lanes, bench for %0d", script[line_index][7:0], LANES));
      end else if (kind == 8'h06) begin
        if (script[line_index][80])
          shadow1 = shadow_of(script[line_index][79:0]);
        else
          shadow0 = shadow_of(script[line_index][79:0]);
      end else if (kind == 8'h07) begin
        drive_cycle(script[line_index]);
      end else if (kind == 8'h08) begin
        repeat (int'(script[line_index][15:0]))
          drive_idle();
      end else if (kind == 8'h09) begin
        rst = 1'b1;
        repeat (int'(script[line_index][15:0]))
          drive_idle();
        rst = 1'b0;
      end else if (kind == 8'h05) begin
        fail("record line without an end marker before it");
      end else begin
        break;
      end
    end
    repeat (30)
      drive_idle();

    if (marker_head != marker_tail)
      fail($sformatf("%0d events without all their records", marker_tail - marker_head));
    $display("CHECKED %0d records of %0d events at LANES = %0d", checked_records, checked_events, LANES);
    $display("CHECKED first record at most %0d and last at most %0d cycles after the end marker",
             worst_first, worst_last);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(period_ns * 20000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
