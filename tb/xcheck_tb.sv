`timescale 1ns/1ps

module xcheck_tb;

  localparam int NUM_LANES = 1;
  localparam int RESET_CYCLES = 1;
  localparam int EVENTS = 3;
  localparam int EVENT_SIZE [EVENTS] = '{6, 1, 9};
  localparam int WATCHDOG_CYCLES = 4000;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // cfg_clk toggles on every rising edge of core_clk, so its rising edges fall on core_clk's.
  initial begin : clock_source
    forever begin
      #0.462;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.462;
      core_clk = 1'b0;
    end
  end

  // PORTS
  logic        trk_valid = 1'b0;
  logic        trk_last = 1'b0;
  logic [71:0] trk_data = '0;
  logic        trk_ready;
  logic        vtx_valid;
  logic        vtx_last;
  logic [63:0] vtx_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // FAILURES
  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("XCHECK FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  `define KNOWN(signal) if ($isunknown(signal)) fail({"unknown ", `"signal`"});

  // RESETS INSIDE THE BLOCK
  // A domain is checked from the first edge at which its registered reset has acted.
  logic core_rst_q = 1'b0;
  logic cfg_rst_q = 1'b0;
  bit   core_checked = 1'b0;
  bit   cfg_checked = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_rst_q <= !core_rst_n;
    if (core_rst_q)
      core_checked <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_rst_q <= !cfg_rst_n;
    if (cfg_rst_q)
      cfg_checked <= 1'b1;
  end

  // CLOCK GATES AND INNER STATE
  // A netlist run brings its own probes. The RTL run looks at the valid bits of the pair generator,
  // the lanes and the merge unit directly.
  `include "gate_probes.svh"

`ifndef GATE_PROBES
  localparam int GATE_COUNT = NUM_LANES + 4;
  wire [GATE_COUNT-1:0] gate_clock;
  string GATE_NAME [GATE_COUNT];

  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane
    assign gate_clock[k] = dut.gen_lane[k].u_lane.u_clock_gate.gated_clk;
    initial GATE_NAME[k] = $sformatf("gen_lane[%0d].u_lane.u_clock_gate", k);

    always @(negedge core_clk) begin
      if (core_checked) begin
        `KNOWN(dut.gen_lane[k].u_lane.pair_valid)
        `KNOWN(dut.gen_lane[k].u_lane.candidate.valid)
        `KNOWN(dut.gen_lane[k].u_lane.busy)
        `KNOWN(dut.u_pair_gen.gen_copy[k].role_q)
      end
    end
  end

  initial begin
    if ($bits(dut.bc_pair) != NUM_LANES)
      fail($sformatf("the bench has %0d lanes, the design %0d", NUM_LANES, $bits(dut.bc_pair)));
  end

  assign gate_clock[NUM_LANES +: 4] = {dut.u_buffer.u_z_b.u_clock_gate.gated_clk,
                                       dut.u_buffer.u_z_a.u_clock_gate.gated_clk,
                                       dut.u_buffer.u_circle_b.u_clock_gate.gated_clk,
                                       dut.u_buffer.u_circle_a.u_clock_gate.gated_clk};
  initial begin
    GATE_NAME[NUM_LANES] = "u_buffer.u_circle_a.u_clock_gate";
    GATE_NAME[NUM_LANES + 1] = "u_buffer.u_circle_b.u_clock_gate";
    GATE_NAME[NUM_LANES + 2] = "u_buffer.u_z_a.u_clock_gate";
    GATE_NAME[NUM_LANES + 3] = "u_buffer.u_z_b.u_clock_gate";
  end

  always @(negedge core_clk) begin
    if (core_checked) begin
      `KNOWN(dut.core_rst)
      `KNOWN(dut.u_pair_gen.active_q)
      `KNOWN(dut.u_pair_gen.pair_q1)
      `KNOWN(dut.u_pair_gen.load_q1)
      `KNOWN(dut.u_pair_gen.pair_q2)
      `KNOWN(dut.u_pair_gen.load_q2)
      `KNOWN(dut.u_pair_gen.delay_q)
      `KNOWN(dut.u_pair_gen.rd_en)
      `KNOWN(dut.u_pair_gen.stream_start)
      `KNOWN(dut.u_pair_gen.end_valid)
      `KNOWN(dut.u_merge.u_compare.group_valid)
      `KNOWN(dut.u_merge.u_table.entry_valid)
      `KNOWN(dut.u_merge.u_table.pending_valid)
      `KNOWN(dut.u_merge.u_table.moved_pending)
      `KNOWN(dut.u_merge.u_emit.end_delay)
      `KNOWN(dut.u_merge.u_emit.emitting)
      `KNOWN(dut.u_merge.u_emit.valid_q)
      `KNOWN(dut.u_merge.u_emit.done_q)
      `KNOWN(dut.u_merge.u_emit.restart_pending)
      `KNOWN(dut.u_conditioner.capture_valid)
      `KNOWN(dut.u_conditioner.wr_valid)
      `KNOWN(dut.u_buffer.bank_empty)
      `KNOWN(dut.u_buffer.bank_full)
      `KNOWN(dut.events_in_flight)
    end
  end
`endif

  // Every clock gate must pass each edge at which the registered core reset acts, so that the
  // registers behind it are reset even when nothing else opens the gate.
  always @(posedge core_clk) begin
    if (core_rst_q) begin
      #0.2;
      for (int g = 0; g < GATE_COUNT; g++)
        if (gate_clock[g] !== 1'b1)
          fail($sformatf("%s gives %b at an edge of the core reset", GATE_NAME[g], gate_clock[g]));
    end
  end

  // OUTPUTS THAT MUST BE KNOWN
  always @(negedge core_clk) begin
    if (core_checked) begin
      `KNOWN(trk_ready)
      `KNOWN(vtx_valid)
      `KNOWN(vtx_last)
    end
    if (cfg_checked) begin
      `KNOWN(s_axi_awready)
      `KNOWN(s_axi_wready)
      `KNOWN(s_axi_bvalid)
      `KNOWN(s_axi_bresp)
      `KNOWN(s_axi_arready)
      `KNOWN(s_axi_rvalid)
      `KNOWN(s_axi_rresp)
    end
  end

  // RECORDS
  int records = 0;
  int events_done = 0;

  always @(negedge core_clk) begin
    if (core_checked && vtx_valid === 1'b1) begin
      records++;
      if (vtx_last === 1'b1)
        events_done++;
    end
  end

  // WATCHDOG
  always @(negedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d events ended", events_done, EVENTS));
      $display("XCHECK FAIL: %0d errors", errors);
      $finish;
    end
  end

  // TRAFFIC
  bit [31:0] random_state = 32'h1b87_3593;

  function automatic bit [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Tracks pass within 8 mm of the beam line, so that most pairs meet inside the default windows.
  function automatic logic [71:0] track_word();
    logic signed [15:0] kappa;
    kappa = 16'(random_next() % 6000) + 16'sd200;
    if (random_next() % 2)
      kappa = -kappa;
    return {kappa, 12'(random_next()), 12'(random_next() % 17) - 12'd8, 12'(random_next() % 9) - 12'd4,
            16'(random_next() % 64) - 16'd32, 4'(random_next() % 15) + 4'd1};
  endfunction

  // Inputs change at falling edges of core_clk. A word is taken at the next rising edge if ready is high.
  task automatic send_track(input logic [71:0] word, input bit last);
    trk_valid = 1'b1;
    trk_data = word;
    trk_last = last;
    while (trk_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    trk_valid = 1'b0;
    trk_last = 1'b0;
  endtask

  // At a falling edge of core_clk with cfg_clk low, the next rising edge of core_clk is one of cfg_clk
  // too, and takes a request whose ready is high now.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_open = 1'b1;
    bit data_open = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (address_open || data_open) begin
      if (!cfg_clk) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_open = 1'b0;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_open = 1'b0;
      end
      @(negedge core_clk);
      s_axi_awvalid = address_open;
      s_axi_wvalid = data_open;
    end
    while (s_axi_bvalid !== 1'b1)
      @(negedge core_clk);
    while (s_axi_bvalid !== 1'b0)
      @(negedge core_clk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (cfg_clk || s_axi_arready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      @(negedge core_clk);
    if ($isunknown(s_axi_rdata))
      fail($sformatf("read of address %h returns %h", address, s_axi_rdata));
    while (s_axi_rvalid !== 1'b0)
      @(negedge core_clk);
  endtask

  // MAIN SEQUENCE
  initial begin : main
    logic [71:0] word;

    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge core_clk);

    fork
      begin : configuration
        axi_write(12'h010, 32'd24);
        axi_write(12'h030, 32'd1);
        axi_read(12'h000);
        axi_read(12'h034);
        axi_read(12'h040);
      end
      begin : tracks
        for (int e = 0; e < EVENTS; e++) begin
          for (int t = 0; t < EVENT_SIZE[e]; t++) begin
            word = track_word();
            send_track(word, t == EVENT_SIZE[e] - 1);
          end
        end
      end
    join

    while (events_done < EVENTS)
      @(negedge core_clk);
    repeat (50)
      @(negedge core_clk);

    if (!core_checked || !cfg_checked)
      fail("a reset never acted");
    if (errors == 0)
      $display("XCHECK PASS: %0d events, %0d records, %0d cycles", events_done, records, cycle);
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
