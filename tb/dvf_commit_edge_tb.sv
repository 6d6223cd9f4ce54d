`timescale 1ns/1ps

module dvf_commit_edge_tb #(
  parameter int NUM_LANES = 1
);
  import dvf_pkg::*;

  localparam int N_MAX = event_limit(NUM_LANES);
  localparam real PERIOD_NS = 0.924;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 4;
  localparam int NEVER = 32'h7FFF_FFFF;

  // REGISTER MAP
  localparam logic [11:0] ADDR_BUILD = 12'h004;
  localparam logic [11:0] ADDR_Z_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_R_MIN = 12'h014;
  localparam logic [11:0] ADDR_R_MAX = 12'h018;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h01C;
  localparam logic [11:0] ADDR_SCORE_MIN = 12'h020;
  localparam logic [11:0] ADDR_MERGE_XY = 12'h024;
  localparam logic [11:0] ADDR_MERGE_Z = 12'h028;
  localparam logic [11:0] ADDR_VTX_LIMIT = 12'h02C;
  localparam logic [11:0] ADDR_COMMIT = 12'h030;
  localparam logic [11:0] ADDR_STATUS = 12'h034;

  // REGISTER SETS
  typedef struct {
    int z_window;
    int r_min;
    int r_max;
    int weight_quality;
    int weight_z;
    int score_min;
    int merge_xy;
    int merge_z;
    int vtx_limit;
  } register_set_t;

  typedef enum int {RESET_VALUES, STALE, OLD, NEW} set_name_t;

  // Every field differs between any two sets, so a shadow names the set that it was loaded from. The
  // radii of the new set have both halves of their squares set.
  register_set_t sets [4];

  initial begin
    sets[RESET_VALUES] = '{20, 2, 100, 16, 4, 0, 3, 6, 15};
    sets[STALE] = '{111, 17, 3000, 9, 13, 77, 5, 7, 3};
    sets[OLD] = '{200, 40, 1500, 31, 2, 250, 11, 12, 9};
    sets[NEW] = '{333, 63, 4095, 200, 100, 4000, 40, 50, 1};
  end

  function automatic string set_text(input set_name_t name);
    case (name)
      RESET_VALUES: return "reset";
      STALE: return "stale";
      OLD: return "old";
      default: return "new";
    endcase
  endfunction

  // CLOCKS AND RESETS
  // cfg_clk rises at every even core_clk edge, counted from the first.
  int edge_count = 0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst;
  logic cfg_rst;

  initial begin : clock_source
    forever begin
      #(PERIOD_NS / 2.0);
      edge_count++;
      core_clk = 1'b1;
      cfg_clk = (edge_count % 2 == 0);
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= ~cfg_rst_n;
  end

  // UNITS
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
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

  config_t     committed;
  logic [3:0]  committed_vtx_limit;
  logic        commit_toggle;
  logic        commit_pending;
  logic        stream_start = 1'b0;
  logic        stream_tag = 1'b0;
  shadow_t     shadow [2];
  logic [3:0]  shadow_vtx_limit [2];
  logic [31:0] events_done;
  logic [1:0]  events_in_flight;

  dvf_axil_regs #(
    .NUM_LANES (NUM_LANES),
    .N_MAX     (N_MAX)
  ) u_regs (
    .clk                 (cfg_clk),
    .rst                 (cfg_rst),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .committed           (committed),
    .committed_vtx_limit (committed_vtx_limit),
    .commit_toggle       (commit_toggle),
    .commit_pending      (commit_pending),
    .events_done         (events_done),
    .dropped_count       (32'd0)
  );

  dvf_control u_control (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .cfg_rst             (cfg_rst),
    .committed           (committed),
    .committed_vtx_limit (committed_vtx_limit),
    .commit_toggle       (commit_toggle),
    .stream_start        (stream_start),
    .stream_tag          (stream_tag),
    .emit_done           (1'b0),
    .shadow0             (shadow[0]),
    .shadow1             (shadow[1]),
    .shadow0_vtx_limit   (shadow_vtx_limit[0]),
    .shadow1_vtx_limit   (shadow_vtx_limit[1]),
    .commit_pending      (commit_pending),
    .events_done         (events_done),
    .events_in_flight    (events_in_flight)
  );

  // CHECKS
  int errors = 0;
  string case_text = "setup";

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s, %s (edge %0d)", case_text, message, edge_count);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic shadow_t shadow_of(input register_set_t set);
    shadow_t image;
    image.z_window = 12'(set.z_window);
    image.r_min_sq = 24'(set.r_min * set.r_min);
    image.r_max_sq = 24'(set.r_max * set.r_max);
    image.weight_quality = 8'(set.weight_quality);
    image.weight_z = 8'(set.weight_z);
    image.score_min = 12'(set.score_min);
    image.merge_xy = 8'(set.merge_xy);
    image.merge_z = 8'(set.merge_z);
    return image;
  endfunction

  function automatic config_t config_of(input register_set_t set);
    config_t image;
    image.z_window = 12'(set.z_window);
    image.r_min = 12'(set.r_min);
    image.r_max = 12'(set.r_max);
    image.weight_quality = 8'(set.weight_quality);
    image.weight_z = 8'(set.weight_z);
    image.score_min = 12'(set.score_min);
    image.merge_xy = 8'(set.merge_xy);
    image.merge_z = 8'(set.merge_z);
    return image;
  endfunction

  function automatic bit shadow_holds(input int tag, input set_name_t name);
    return shadow[tag] === shadow_of(sets[name]) && shadow_vtx_limit[tag] === 4'(sets[name].vtx_limit);
  endfunction

  function automatic bit committed_holds(input set_name_t name);
    return committed === config_of(sets[name]) && committed_vtx_limit === 4'(sets[name].vtx_limit);
  endfunction

  function automatic string shadow_text(input int tag);
    for (int name = RESET_VALUES; name <= NEW; name++)
      if (shadow_holds(tag, set_name_t'(name)))
        return $sformatf("the %s set", set_text(set_name_t'(name)));
    return $sformatf("none of the sets (z_window %0d, r_min_sq %0d, vtx_limit %0d)", shadow[tag].z_window,
                     shadow[tag].r_min_sq, shadow_vtx_limit[tag]);
  endfunction

  // SHADOW MONITOR
  // Each shadow is compared a quarter period after every edge from its check edge on. A shadow is
  // checked from the second edge after its stream start, before the first pair can reach a lane.
  set_name_t expected_set [2];
  int check_from [2] = '{NEVER, NEVER};
  bit reported [2];

  always @(posedge core_clk) begin
    #(PERIOD_NS / 4.0);
    for (int tag = 0; tag < 2; tag++) begin
      if (edge_count >= check_from[tag] && !reported[tag] && !shadow_holds(tag, expected_set[tag])) begin
        fail($sformatf("shadow%0d holds %s, expected the %s set", tag, shadow_text(tag),
                       set_text(expected_set[tag])));
        reported[tag] = 1'b1;
      end
    end
  end

  function automatic void expect_shadow(input int tag, input set_name_t name, input int first_edge);
    expected_set[tag] = name;
    check_from[tag] = first_edge;
    reported[tag] = 1'b0;
  endfunction

  // CYCLE STEPS
  // Inputs change at falling edges of core_clk. After a step, edge_count + 1 is the next rising edge.
  task automatic core_step();
    @(negedge core_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles)
      core_step();
  endtask

  task automatic to_cfg_edge();
    do
      core_step();
    while (edge_count % 2 == 0);
  endtask

  // AXI MASTER
  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    to_cfg_edge();
    while (!(s_axi_awready && s_axi_wready))
      to_cfg_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    core_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1)
      core_step();
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h answered %b", address, s_axi_bresp));
    to_cfg_edge();
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    to_cfg_edge();
    while (!s_axi_arready)
      to_cfg_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    core_step();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1)
      core_step();
    data = s_axi_rdata;
    to_cfg_edge();
  endtask

  task automatic program_set(input set_name_t name);
    register_set_t set = sets[name];
    cfg_write(ADDR_Z_WINDOW, 32'(set.z_window));
    cfg_write(ADDR_R_MIN, 32'(set.r_min));
    cfg_write(ADDR_R_MAX, 32'(set.r_max));
    cfg_write(ADDR_WEIGHTS, 32'((set.weight_z << 8) | set.weight_quality));
    cfg_write(ADDR_SCORE_MIN, 32'(set.score_min));
    cfg_write(ADDR_MERGE_XY, 32'(set.merge_xy));
    cfg_write(ADDR_MERGE_Z, 32'(set.merge_z));
    cfg_write(ADDR_VTX_LIMIT, 32'(set.vtx_limit));
  endtask

  task automatic check_status(input bit expected, input string when);
    logic [31:0] status;
    cfg_read(ADDR_STATUS, status);
    if (status !== 32'(expected))
      fail($sformatf("STATUS %0h %s, expected %0d", status, when, expected));
  endtask

  // STREAMS
  // The tag is held until the next stream start, as the pair generator holds it.
  task automatic start_stream(input bit tag, input set_name_t expected);
    core_step();
    stream_start = 1'b1;
    stream_tag = tag;
    expect_shadow(tag, expected, edge_count + 3);
    core_step();
    stream_start = 1'b0;
  endtask

  task automatic reset_both();
    core_step();
    stream_start = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_wait(6);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_wait(6);
  endtask

  // ONE COLLISION
  // The change is a commit or a configuration reset, and offset is the edge at which it changes the
  // committed set less the edge at which the stream starts. By the collision table a stream start sees
  // only changes at earlier edges, so the stream takes the new set when offset < 0 and the old set
  // otherwise, and the next stream always takes the new one. After a commit, STATUS stays set when the
  // stream did not take the new set. Before a configuration reset the old set is committed once more,
  // so that the reset finds STATUS set and must clear it.
  task automatic run_collision(input bit reset_row, input int offset, input bit tag);
    set_name_t changed_set = reset_row ? RESET_VALUES : NEW;
    set_name_t stream_set = (offset < 0) ? changed_set : OLD;
    bit status_after = !reset_row && offset >= 0;
    int change_edge;
    int start_edge;
    int last_edge;
    int edge_number;

    case_text = $sformatf("%s at offset %s%0d, tag %0d", reset_row ? "reset" : "commit", offset < 0 ? "-" : "+",
                          offset < 0 ? -offset : offset, tag);
    expect_shadow(0, STALE, NEVER);
    expect_shadow(1, STALE, NEVER);
    reset_both();

    // Stale set in both shadows, old set in the other one
    program_set(STALE);
    cfg_write(ADDR_COMMIT, 32'h1);
    start_stream(1'b0, STALE);
    start_stream(1'b1, STALE);
    core_wait(4);
    program_set(OLD);
    cfg_write(ADDR_COMMIT, 32'h1);
    start_stream(!tag, OLD);
    core_wait(4);
    if (reset_row)
      cfg_write(ADDR_COMMIT, 32'h1);
    else
      program_set(NEW);
    check_status(reset_row, "before the collision");

    // Collision window
    // The commit is taken from AW and W at the cfg_clk edge two core_clk edges before its change edge,
    // and the reset input is sampled low at that edge and registered once.
    core_step();
    change_edge = edge_count + 8 + (edge_count % 2);
    start_edge = change_edge - offset;
    last_edge = (change_edge > start_edge ? change_edge : start_edge) + 4;
    expect_shadow(tag, stream_set, start_edge + 2);
    edge_number = edge_count + 1;
    while (edge_number <= last_edge) begin
      stream_start = (edge_number == start_edge);
      if (edge_number == start_edge)
        stream_tag = tag;
      if (reset_row) begin
        cfg_rst_n = (edge_number != change_edge - 2);
      end else if (edge_number == change_edge - 2) begin
        if (!(s_axi_awready && s_axi_wready))
          fail("commit could not be placed, AW or W not ready");
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = ADDR_COMMIT;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h1;
      end else begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (edge_count < change_edge && edge_count > change_edge - 4 && !committed_holds(OLD))
        fail("committed set changed before the change edge");
      if (edge_count == change_edge && !committed_holds(changed_set))
        fail("committed set not changed at the change edge");
      core_step();
      edge_number = edge_count + 1;
    end
    stream_start = 1'b0;
    cfg_rst_n = 1'b1;

    // Status and the next stream
    if (!reset_row && s_axi_bresp !== 2'b00)
      fail("commit answered an error");
    check_status(status_after, "after the stream and the change");
    start_stream(!tag, changed_set);
    core_wait(6);
    check_status(1'b0, "after the next stream");
    core_wait(2);
    expect_shadow(0, STALE, NEVER);
    expect_shadow(1, STALE, NEVER);
  endtask

  // TEST SEQUENCE
  initial begin : test_sequence
    logic [31:0] build;
    int errors_before;

    reset_both();
    cfg_read(ADDR_BUILD, build);
    if (build[1:0] !== 2'(NUM_LANES) || build[13:8] !== 6'(N_MAX))
      fail($sformatf("BUILD 0x%08h, expected NUM_LANES %0d and N_MAX %0d", build, NUM_LANES, N_MAX));
    $display("CHECKED BUILD gives NUM_LANES %0d and N_MAX %0d", build[1:0], build[13:8]);

    for (int row = 0; row < 2; row++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        errors_before = errors;
        run_collision(row == 1, offset, 1'b0);
        run_collision(row == 1, offset, 1'b1);
        if (errors == errors_before)
          $display("CHECKED %s at offset %s%0d for both tags: stream took the %s set, next stream the %s set, STATUS %0d",
                   row == 1 ? "reset" : "commit", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                   set_text(offset < 0 ? (row == 1 ? RESET_VALUES : NEW) : OLD),
                   set_text(row == 1 ? RESET_VALUES : NEW), (row == 0 && offset >= 0));
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(PERIOD_NS * 40000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
