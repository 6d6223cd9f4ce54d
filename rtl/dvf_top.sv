// Displaced-vertex finder slice for one phi sector.
module dvf_top
  import dvf_pkg::*;
#(
  parameter int NUM_LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // TRACK INPUT
  input  logic        trk_valid,
  input  logic        trk_last,
  input  logic [71:0] trk_data,
  output logic        trk_ready,

  // VERTEX OUTPUT
  output logic        vtx_valid,
  output logic        vtx_last,
  output logic [63:0] vtx_data,

  // AXI4-LITE SLAVE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int N_MAX = event_limit(NUM_LANES);

  logic        core_rst;
  logic        cfg_rst;
  logic        count_clear;

  // conditioner to buffer
  logic        wr_valid;
  logic        wr_store;
  logic        wr_last;
  logic        wr_bank;
  logic [3:0]  wr_event;
  logic [63:0] wr_circle;
  logic [33:0] wr_z;
  logic [31:0] event_count;

  // buffer status and read side
  logic [1:0]  bank_empty;
  logic [1:0]  bank_full;
  logic [5:0]  bank_count [2];
  logic [1:0]  bank_overflow;
  logic [3:0]  bank_event [2];
  logic        rd_start;
  logic        rd_bank;
  logic        rd_en;
  logic [5:0]  rd_addr;
  logic        rd_done;
  logic [63:0] rd_circle;
  logic [33:0] rd_z;
  logic [31:0] dropped_count;

  // broadcast, candidates and end marker
  logic [NUM_LANES-1:0] bc_pair;
  logic [NUM_LANES-1:0] bc_load;
  logic [NUM_LANES-1:0] bc_tag;
  logic [63:0]  bc_circle [NUM_LANES];
  logic [33:0]  bc_z [NUM_LANES];
  candidate_t   candidate [NUM_LANES];
  logic         end_valid;
  logic         end_tag;
  logic         end_overflow;
  logic [3:0]   end_event;
  logic         emit_done;

  // configuration and status
  config_t     committed;
  logic        commit_toggle;
  logic        commit_pending;
  logic        stream_start;
  logic        stream_tag;
  shadow_t     shadow0;
  shadow_t     shadow1;
  logic [31:0] events_done;
  logic [1:0]  events_in_flight;

  // RESETS
  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= ~cfg_rst_n;
  end

  // The event counter clears only when both domains are in reset.
  assign count_clear = core_rst & cfg_rst;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // TRACK PATH
  dvf_conditioner u_conditioner (
    .clk         (core_clk),
    .rst         (core_rst),
    .count_clear (count_clear),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .trk_last    (trk_last),
    .trk_ready   (trk_ready),
    .bank_empty  (bank_empty),
    .wr_valid    (wr_valid),
    .wr_store    (wr_store),
    .wr_last     (wr_last),
    .wr_bank     (wr_bank),
    .wr_event    (wr_event),
    .wr_circle   (wr_circle),
    .wr_z        (wr_z),
    .event_count (event_count)
  );

  dvf_event_buffer #(
    .N_MAX (N_MAX)
  ) u_buffer (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_store      (wr_store),
    .wr_last       (wr_last),
    .wr_bank       (wr_bank),
    .wr_event      (wr_event),
    .wr_circle     (wr_circle),
    .wr_z          (wr_z),
    .bank_empty    (bank_empty),
    .bank_full     (bank_full),
    .bank_count    (bank_count),
    .bank_overflow (bank_overflow),
    .bank_event    (bank_event),
    .rd_start      (rd_start),
    .rd_bank       (rd_bank),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_done       (rd_done),
    .rd_circle     (rd_circle),
    .rd_z          (rd_z),
    .dropped_count (dropped_count)
  );

  // PAIR STREAM
  dvf_pair_gen #(
    .NUM_LANES (NUM_LANES),
    .N_MAX     (N_MAX)
  ) u_pair_gen (
    .clk              (core_clk),
    .rst              (core_rst),
    .bank_full        (bank_full),
    .bank_count       (bank_count),
    .bank_overflow    (bank_overflow),
    .bank_event       (bank_event),
    .events_in_flight (events_in_flight),
    .rd_start         (rd_start),
    .rd_bank          (rd_bank),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_done          (rd_done),
    .rd_circle        (rd_circle),
    .rd_z             (rd_z),
    .bc_pair          (bc_pair),
    .bc_load          (bc_load),
    .bc_tag           (bc_tag),
    .bc_circle        (bc_circle),
    .bc_z             (bc_z),
    .end_valid        (end_valid),
    .end_tag          (end_tag),
    .end_overflow     (end_overflow),
    .end_event        (end_event),
    .stream_start     (stream_start),
    .stream_tag       (stream_tag)
  );

  // LANES
  for (genvar k = 0; k < NUM_LANES; k++) begin : gen_lane
    dvf_lane u_lane (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .bc_pair   (bc_pair[k]),
      .bc_load   (bc_load[k]),
      .bc_tag    (bc_tag[k]),
      .bc_circle (bc_circle[k]),
      .bc_z      (bc_z[k]),
      .shadow0   (shadow0),
      .shadow1   (shadow1),
      .candidate (candidate[k])
    );
  end

  // MERGE AND OUTPUT
  dvf_merge_sort #(
    .NUM_LANES (NUM_LANES)
  ) u_merge (
    .clk          (core_clk),
    .rst          (core_rst),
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

  // CONTROL
  dvf_control u_control (
    .clk              (core_clk),
    .rst              (core_rst),
    .cfg_rst          (cfg_rst),
    .committed        (committed),
    .commit_toggle    (commit_toggle),
    .stream_start     (stream_start),
    .stream_tag       (stream_tag),
    .emit_done        (emit_done),
    .shadow0          (shadow0),
    .shadow1          (shadow1),
    .commit_pending   (commit_pending),
    .events_done      (events_done),
    .events_in_flight (events_in_flight)
  );

  // REGISTERS
  dvf_axil_regs #(
    .NUM_LANES (NUM_LANES),
    .N_MAX     (N_MAX)
  ) u_regs (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .committed      (committed),
    .commit_toggle  (commit_toggle),
    .commit_pending (commit_pending),
    .events_done    (events_done),
    .dropped_count  (dropped_count)
  );

endmodule
