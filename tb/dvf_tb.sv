`timescale 1ns/1ps

module dvf_tb;

  // CLOCKS AND RESETS
  real  period_ns = 0.924;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // TRACK INPUT
  logic        trk_valid = 1'b0;
  logic        trk_last = 1'b0;
  logic [71:0] trk_data = '0;
  logic        trk_ready;

  // VERTEX OUTPUT
  logic        vtx_valid;
  logic        vtx_last;
  logic [63:0] vtx_data;

  // AXI4-LITE
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // TEST PORTS
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dvf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .trk_valid     (trk_valid),
    .trk_last      (trk_last),
    .trk_data      (trk_data),
    .trk_ready     (trk_ready),
    .vtx_valid     (vtx_valid),
    .vtx_last      (vtx_last),
    .vtx_data      (vtx_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // cfg_clk toggles on every rising edge of core_clk, so its rising edges fall on core_clk's.
  initial begin : clock_source
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // REGISTERED RESETS AS THE BLOCK SEES THEM
  logic core_rst_q = 1'b1;
  logic cfg_rst_q = 1'b1;
  int   cycle = 0;
  int   cfg_cycle = 0;

  always @(posedge core_clk) begin
    core_rst_q <= !core_rst_n;
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_rst_q <= !cfg_rst_n;
    cfg_cycle <= cfg_cycle + 1;
  end

  // Every input changes at a falling edge of core_clk and every output is read there. Outputs are
  // never read at a rising edge, where the simulator may run the bench before or after the block.
  bit core_armed = 1'b0;
  bit cfg_armed = 1'b0;

  always @(negedge core_clk) begin
    if (cycle >= 1 && core_rst_q)
      core_armed <= 1'b1;
    if (cfg_cycle >= 1 && cfg_rst_q)
      cfg_armed <= 1'b1;
  end

  // FAILURES AND RANDOM NUMBERS
  int      errors = 0;
  string   test_name = "workload";
  int      seed = 1;
  int      watchdog_cycles = 20000;
  bit [31:0] random_state = 32'h2545_f491;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  `include "dvf_tb_stream.svh"
  `include "dvf_tb_axi.svh"
  `include "dvf_tb_tests.svh"

  // PORT RULES
  a_ready_in_reset: assert property (@(posedge core_clk) disable iff (!core_armed)
      core_rst_q |-> !trk_ready)
    else fail("trk_ready high while the core reset acts");

  a_vertex_in_reset: assert property (@(posedge core_clk) disable iff (!core_armed)
      core_rst_q |-> !vtx_valid)
    else fail("vtx_valid high while the core reset acts");

  a_records_consecutive: assert property (@(posedge core_clk) disable iff (!core_armed || core_rst_q)
      vtx_valid && !vtx_last |=> vtx_valid)
    else fail("records of one event not on consecutive cycles");

  a_score_order: assert property (@(posedge core_clk) disable iff (!core_armed || core_rst_q)
      vtx_valid && !vtx_last |=> vtx_data[24:13] <= $past(vtx_data[24:13]))
    else fail("records of one event not in descending score order");

  a_empty_record: assert property (@(posedge core_clk) disable iff (!core_armed)
      vtx_valid && vtx_data[0] |-> vtx_last && vtx_data[63:7] == '0)
    else fail("empty record with other fields set or without vtx_last");

  a_overflow_on_last: assert property (@(posedge core_clk) disable iff (!core_armed)
      vtx_valid && vtx_data[1] |-> vtx_last)
    else fail("overflow flag on a record that is not the last");

  a_multiplicity: assert property (@(posedge core_clk) disable iff (!core_armed)
      vtx_valid && !vtx_data[0] |-> vtx_data[12:7] != '0)
    else fail("vertex record with multiplicity zero");

  a_axi_in_reset: assert property (@(posedge cfg_clk) disable iff (!cfg_armed)
      cfg_rst_q |-> !(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
    else fail("AXI ready or valid high while the configuration reset acts");

  a_b_held: assert property (@(posedge cfg_clk) disable iff (!cfg_armed || cfg_rst_q)
      s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("write response dropped or changed before it was taken");

  a_r_held: assert property (@(posedge cfg_clk) disable iff (!cfg_armed || cfg_rst_q)
      s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else fail("read response dropped or changed before it was taken");

  a_b_asked: assert property (@(posedge cfg_clk) disable iff (!cfg_armed)
      s_axi_bvalid |-> write_pending)
    else fail("write response without a write");

  a_r_asked: assert property (@(posedge cfg_clk) disable iff (!cfg_armed)
      s_axi_rvalid |-> read_pending)
    else fail("read response without a read");

  a_write_codes: assert property (@(posedge cfg_clk) disable iff (!cfg_armed)
      s_axi_bvalid |-> s_axi_bresp[0] == 1'b0)
    else fail("write response other than OKAY or SLVERR");

  a_read_codes: assert property (@(posedge cfg_clk) disable iff (!cfg_armed)
      s_axi_rvalid |-> s_axi_rresp[0] == 1'b0)
    else fail("read response other than OKAY or SLVERR");

  a_error_data: assert property (@(posedge cfg_clk) disable iff (!cfg_armed)
      s_axi_rvalid && s_axi_rresp == 2'b10 |-> s_axi_rdata == '0)
    else fail("SLVERR read with nonzero data");

  // OUTPUTS THAT MUST BE KNOWN
  // Control outputs are checked in every cycle from the first edge at which their registered reset
  // acts, because a reset of one cycle must be enough. vtx_data and the read data are registered without
  // a reset and stay unknown until the first record or read, so they are checked only with their valid.
  // The configuration side is sampled once per cfg_clk cycle, in its first half.
  function automatic void expect_known(input logic [63:0] value, input string name, input string reset);
    if ($isunknown(value))
      fail($sformatf("%s unknown once %s", name, reset));
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      expect_known(trk_ready, "trk_ready", "the core reset has acted");
      expect_known(vtx_valid, "vtx_valid", "the core reset has acted");
      expect_known(vtx_last, "vtx_last", "the core reset has acted");
      if (vtx_valid === 1'b1)
        expect_known(vtx_data, "vtx_data with vtx_valid high", "the core reset has acted");
    end

    if (cfg_armed && cfg_clk) begin
      expect_known(s_axi_awready, "s_axi_awready", "the configuration reset has acted");
      expect_known(s_axi_wready, "s_axi_wready", "the configuration reset has acted");
      expect_known(s_axi_bvalid, "s_axi_bvalid", "the configuration reset has acted");
      expect_known(s_axi_bresp, "s_axi_bresp", "the configuration reset has acted");
      expect_known(s_axi_arready, "s_axi_arready", "the configuration reset has acted");
      expect_known(s_axi_rvalid, "s_axi_rvalid", "the configuration reset has acted");
      expect_known(s_axi_rresp, "s_axi_rresp", "the configuration reset has acted");
      if (s_axi_rvalid === 1'b1)
        expect_known(s_axi_rdata, "s_axi_rdata with s_axi_rvalid high", "the configuration reset has acted");
    end

    if (core_armed && cfg_armed && cfg_clk)
      expect_known(scan_out, "scan_out", "both resets have acted");
  end

  // WATCHDOG
  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  // MAIN SEQUENCE
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 32'h1;

    load_vectors(test_name == "random" ? $sformatf("tests/cases/top_random_%0d.mem", seed)
                                       : $sformatf("tests/cases/top_%s.mem", test_name));
    power_up();
    check_build();

    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "random":        test_random();
      "limits":        test_limits();
      "core_reset":    test_core_reset();
      "cfg_reset":     test_cfg_reset();
      "axi":           test_axi();
      "config_change": test_config_change();
      "short_events":  test_short_events();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained(3000);
    core_wait(30);
    if (queue_head != queue_tail)
      fail("events still waiting for records at the end");
    $display("CHECKED %0d records of %0d events against the model, %0d events lost to core resets",
             records_checked, events_checked, events_flushed);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
