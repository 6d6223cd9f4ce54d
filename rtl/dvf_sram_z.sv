// Z word memory of one bank, with its clock gate and test isolation.
module dvf_sram_z (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic        macro_ce;
  logic        gated_clk;
  logic [33:0] macro_rdata;
  logic        read_q;        // a read was sampled at the last edge
  logic [33:0] rdata_q;

  // MACRO AND CLOCK GATE
  assign macro_ce = ce & ~test_mode;

  dvf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The upper 128 words are never addressed.
  fakeram7_256x34 u_macro (
    .clk     (gated_clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in ({1'b0, addr}),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= macro_ce & ~we;
    end
  end

  // In test mode the register observes the macro inputs and drives the
  // read data, so the macro itself stays outside the scan test.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      rdata_q <= wdata ^ {25'd0, ce, we, addr};
    end else if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
