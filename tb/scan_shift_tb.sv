`timescale 1ns/1ps

module scan_shift_tb;

  // TEST INPUTS
  // Both clocks have a 10 ns period with rising edges together, unless one is held to tell the
  // chains of the two clocks apart.
  logic       core_clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  dvf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .trk_valid     (1'b1),
    .trk_last      (1'b0),
    .trk_data      (72'h93_c5e2_4a17_06db_f851),
    .trk_ready     (),
    .vtx_valid     (),
    .vtx_last      (),
    .vtx_data      (),
    .s_axi_awvalid (1'b1),
    .s_axi_awready (),
    .s_axi_awaddr  (12'h014),
    .s_axi_wvalid  (1'b1),
    .s_axi_wready  (),
    .s_axi_wdata   (32'h0000_0a5c),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b1),
    .s_axi_arready (),
    .s_axi_araddr  (12'h000),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "scan_probes.svh"

  // MACRO PINS
  // The isolation register of each memory captures the macro's write data, with the chip enable, write
  // enable and address folded into its low bits. The chip enable is held low at the pin in test mode.
  wire [63:0] macro_data [4];
  wire [7:0]  macro_control [4];   // write enable and address bits 6 to 0
  wire [3:0]  macro_enable;

  assign macro_data[0] = dut.\u_buffer.u_circle_a.u_macro .wd_in;
  assign macro_data[1] = dut.\u_buffer.u_circle_b.u_macro .wd_in;
  assign macro_data[2] = 64'(dut.\u_buffer.u_z_a.u_macro .wd_in);
  assign macro_data[3] = 64'(dut.\u_buffer.u_z_b.u_macro .wd_in);
  assign macro_control[0] = {dut.\u_buffer.u_circle_a.u_macro .we_in, dut.\u_buffer.u_circle_a.u_macro .addr_in[6:0]};
  assign macro_control[1] = {dut.\u_buffer.u_circle_b.u_macro .we_in, dut.\u_buffer.u_circle_b.u_macro .addr_in[6:0]};
  assign macro_control[2] = {dut.\u_buffer.u_z_a.u_macro .we_in, dut.\u_buffer.u_z_a.u_macro .addr_in[6:0]};
  assign macro_control[3] = {dut.\u_buffer.u_z_b.u_macro .we_in, dut.\u_buffer.u_z_b.u_macro .addr_in[6:0]};
  assign macro_enable = {dut.\u_buffer.u_z_b.u_macro .ce_in, dut.\u_buffer.u_z_a.u_macro .ce_in,
                         dut.\u_buffer.u_circle_b.u_macro .ce_in, dut.\u_buffer.u_circle_a.u_macro .ce_in};

  // CHAIN MODEL
  // Position 0 follows scan_in. Every flop inverts, so a chain of odd length inverts its stream.
  // Positions are compared once the model knows them.
  logic [LONGEST-1:0] model [CHAIN_COUNT];
  logic [LONGEST-1:0] mask [CHAIN_COUNT];
  logic [LONGEST-1:0] known [CHAIN_COUNT];
  bit                 stream [CHAIN_COUNT][$];
  int                 errors = 0;
  int                 chain_errors [CHAIN_COUNT];
  int                 cycle = 0;
  bit [31:0]          random_state = 32'h6d2b_79f5;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("SCAN FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  // Each flop of every chain is compared with the model after each edge, so a chain in another order
  // fails as well as a broken one.
  task automatic compare(input bit check_stream);
    int length;
    bit expected;
    logic [LONGEST-1:0] compared;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      length = CHAIN_LENGTH[k];
      compared = mask[k] & known[k];
      if ((chain_state[k] & compared) !== (model[k] & compared)) begin
        chain_errors[k]++;
        for (int i = 0; i < length; i++) begin
          if (compared[i] && chain_state[k][i] !== model[k][i]) begin
            fail($sformatf("chain %0d position %0d holds %b, %b expected", k, i, chain_state[k][i], model[k][i]));
            break;
          end
        end
      end
      if (known[k][length-1] && scan_out[k] !== model[k][length-1]) begin
        chain_errors[k]++;
        fail($sformatf("scan_out[%0d] is %b, %b expected", k, scan_out[k], model[k][length-1]));
      end
      if (check_stream && stream[k].size() >= length) begin
        expected = stream[k][stream[k].size() - length] ^ length[0];
        if (scan_out[k] !== expected) begin
          chain_errors[k]++;
          fail($sformatf("scan_out[%0d] is %b, scan_in[%0d] from %0d cycles before gives %b", k, scan_out[k],
                         k, length, expected));
        end
      end
    end
  endtask

  // Inputs change 5 ns before the rising edge, and the chains are compared 5 ns after it.
  task automatic pulse(input bit core, input bit cfg);
    #5;
    core_clk = core;
    cfg_clk = cfg;
    #5;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    cycle++;
  endtask

  task automatic shift(input int cycles, input bit core, input bit cfg, input bit check_stream);
    bit moves [CHAIN_COUNT];
    for (int k = 0; k < CHAIN_COUNT; k++)
      moves[k] = CHAIN_CLOCK[k] == "cfg_clk" ? cfg : core;
    repeat (cycles) begin
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        scan_in[k] = random_bit();
        if (moves[k])
          stream[k].push_back(scan_in[k]);
      end
      pulse(core, cfg);
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        if (moves[k]) begin
          model[k] = ~{model[k][LONGEST-2:0], scan_in[k]};
          known[k] = {known[k][LONGEST-2:0], 1'b1};
        end
      end
      compare(check_stream);
    end
  endtask

  // CAPTURE
  // One edge with scan_en low. The isolation registers must hold what the macro pins showed before it.
  task automatic capture();
    logic [63:0] data [4];
    logic [7:0]  control [4];
    logic        value;
    logic        expected;
    int          unknown;
    int          changed;

    if (macro_enable !== 4'b0000)
      fail($sformatf("macro chip enables %b in test mode", macro_enable));
    for (int m = 0; m < 4; m++) begin
      data[m] = macro_data[m];
      control[m] = macro_control[m];
    end

    scan_en = 1'b0;
    pulse(1'b1, 1'b1);
    scan_en = 1'b1;

    // Bit 8 carries the wrapper's chip enable, which no macro pin shows, so it is only checked for a value.
    changed = 0;
    for (int j = 0; j < ISOLATION_COUNT; j++) begin
      value = ~chain_state[ISOLATION_CHAIN[j]][ISOLATION_POSITION[j]];
      expected = data[ISOLATION_MEMORY[j]][ISOLATION_BIT[j]];
      if (ISOLATION_BIT[j] < 8)
        expected ^= control[ISOLATION_MEMORY[j]][ISOLATION_BIT[j]];
      if ($isunknown(value) || (ISOLATION_BIT[j] != 8 && value !== expected))
        fail($sformatf("isolation register of memory %0d bit %0d captured %b, %b expected", ISOLATION_MEMORY[j],
                       ISOLATION_BIT[j], value, expected));
      if (value !== ~model[ISOLATION_CHAIN[j]][ISOLATION_POSITION[j]])
        changed++;
    end
    $display("capture: %0d isolation register bits checked, %0d changed", ISOLATION_COUNT, changed);
    if (changed == 0)
      fail("no isolation register changed in the capture");

    unknown = 0;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      model[k] = chain_state[k];
      known[k] = '1;
      for (int i = 0; i < CHAIN_LENGTH[k]; i++)
        unknown += $isunknown(model[k][i]);
    end
    $display("capture: %0d flops unknown after the capture", unknown);
    if (unknown != 0)
      fail($sformatf("%0d flops captured an unknown value", unknown));
  endtask

  // MAIN SEQUENCE
  initial begin : main
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 32'(seed) * 32'h9e37_79b9;
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      model[k] = 'x;
      known[k] = '0;
      mask[k] = (LONGEST'(1) << CHAIN_LENGTH[k]) - LONGEST'(1);
      chain_errors[k] = 0;
    end

    // Fill every chain, then shift a second pattern through it.
    shift(2 * LONGEST, 1'b1, 1'b1, 1'b1);
    for (int k = 0; k < CHAIN_COUNT; k++)
      if ($isunknown(model[k] & mask[k]))
        fail($sformatf("chain %0d still unknown after %0d cycles", k, 2 * LONGEST));

    // Each clock alone moves only its own chains.
    shift(8, 1'b1, 1'b0, 1'b0);
    shift(8, 1'b0, 1'b1, 1'b0);

    // Capture once, then unload.
    capture();
    shift(LONGEST, 1'b1, 1'b1, 1'b0);

    $display("chain     clock  flops    stream  errors");
    for (int k = 0; k < CHAIN_COUNT; k++)
      $display("%5d  %8s  %5d  %8s  %6d", k, CHAIN_CLOCK[k], CHAIN_LENGTH[k],
               CHAIN_LENGTH[k] % 2 ? "inverted" : "direct", chain_errors[k]);
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d shift and capture cycles", CHAIN_COUNT, cycle);
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
