  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BUILD = 12'h004;
  localparam logic [11:0] ADDR_Z_WINDOW = 12'h010;
  localparam logic [11:0] ADDR_R_MIN = 12'h014;
  localparam logic [11:0] ADDR_R_MAX = 12'h018;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h01C;
  localparam logic [11:0] ADDR_SCORE_MIN = 12'h020;
  localparam logic [11:0] ADDR_MERGE_XY = 12'h024;
  localparam logic [11:0] ADDR_MERGE_Z = 12'h028;
  localparam logic [11:0] ADDR_COMMIT = 12'h030;
  localparam logic [11:0] ADDR_STATUS = 12'h034;
  localparam logic [11:0] ADDR_EVENTS = 12'h040;
  localparam logic [11:0] ADDR_DROPPED = 12'h044;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // MASTER STATE
  bit write_pending = 1'b0;
  bit read_pending = 1'b0;
  int aw_delay = 0;            // cfg cycles before AWVALID
  int w_delay = 0;             // cfg cycles before WVALID
  int b_delay = 0;             // cfg cycles before BREADY
  int ar_delay = 0;
  int r_delay = 0;
  bit axi_jitter = 1'b0;       // random delays of up to two cycles on every channel
  int write_done_cycle = 0;    // cfg cycle in which the later of AW and W was taken
  int read_taken_cycle = 0;    // cfg cycle in which AR was taken

  // The falling edge of core_clk in the first half of a cfg_clk cycle.
  task automatic cfg_tick();
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b1);
  endtask

  function automatic int channel_delay(input int fixed);
    return axi_jitter ? random_range(0, 2) : fixed;
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int  aw_wait;
    int  w_wait;
    int  b_wait;
    bit  aw_done;
    bit  w_done;
    bit  aw_fire;
    bit  w_fire;
    bit  b_fire;
    aw_wait = channel_delay(aw_delay);
    w_wait = channel_delay(w_delay);
    b_wait = channel_delay(b_delay);
    aw_done = 1'b0;
    w_done = 1'b0;
    response = 2'bxx;
    cfg_tick();
    write_pending = 1'b1;

    // address and data
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_wait == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
      end
      if (!w_done && w_wait == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
      end
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      if ((aw_fire || aw_done) && (w_fire || w_done))
        write_done_cycle = cfg_cycle;
      cfg_tick();
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end else if (aw_wait > 0) begin
        aw_wait--;
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end else if (w_wait > 0) begin
        w_wait--;
      end
    end

    // response
    b_fire = 1'b0;
    while (!b_fire) begin
      if (b_wait == 0)
        s_axi_bready = 1'b1;
      else
        b_wait--;
      b_fire = s_axi_bready && s_axi_bvalid === 1'b1;
      if (b_fire)
        response = s_axi_bresp;
      cfg_tick();
    end
    s_axi_bready = 1'b0;
    write_pending = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response,
                          input bit aligned = 1'b0);
    int ar_wait;
    int r_wait;
    bit ar_fire;
    bit r_fire;
    ar_wait = channel_delay(ar_delay);
    r_wait = channel_delay(r_delay);
    data = 'x;
    response = 2'bxx;
    if (!aligned)
      cfg_tick();
    read_pending = 1'b1;

    ar_fire = 1'b0;
    while (!ar_fire) begin
      if (ar_wait == 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = addr;
      end
      ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      if (ar_fire)
        read_taken_cycle = cfg_cycle;
      cfg_tick();
      if (ar_wait > 0)
        ar_wait--;
    end
    s_axi_arvalid = 1'b0;

    r_fire = 1'b0;
    while (!r_fire) begin
      if (r_wait == 0)
        s_axi_rready = 1'b1;
      else
        r_wait--;
      r_fire = s_axi_rready && s_axi_rvalid === 1'b1;
      if (r_fire) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      cfg_tick();
    end
    s_axi_rready = 1'b0;
    read_pending = 1'b0;
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_write(addr, data, strobes, response);
    if (response !== expected)
      fail($sformatf("write to 0x%03h answered %b, expected %b", addr, response, expected));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_read(addr, data, response);
    if (response !== expected)
      fail($sformatf("read of 0x%03h answered %b, expected %b", addr, response, expected));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // CONFIGURATIONS FROM THE VECTORS
  function automatic logic [31:0] config_field(input int index, input logic [11:0] addr);
    logic [79:0] packed_config;
    packed_config = configs[index];
    case (addr)
      ADDR_Z_WINDOW:  return {20'h0, packed_config[79:68]};
      ADDR_R_MIN:     return {20'h0, packed_config[67:56]};
      ADDR_R_MAX:     return {20'h0, packed_config[55:44]};
      ADDR_WEIGHTS:   return {16'h0, packed_config[35:28], packed_config[43:36]};
      ADDR_SCORE_MIN: return {20'h0, packed_config[27:16]};
      ADDR_MERGE_XY:  return {24'h0, packed_config[15:8]};
      ADDR_MERGE_Z:   return {24'h0, packed_config[7:0]};
      default:        return 32'h0;
    endcase
  endfunction

  localparam logic [11:0] RW_ADDRESSES [7] = '{ADDR_Z_WINDOW, ADDR_R_MIN, ADDR_R_MAX, ADDR_WEIGHTS,
                                               ADDR_SCORE_MIN, ADDR_MERGE_XY, ADDR_MERGE_Z};
  localparam logic [31:0] RW_DEFAULTS [7] = '{32'd20, 32'd2, 32'd100, 32'h0000_0410, 32'd0, 32'd3, 32'd6};
  localparam logic [31:0] RW_MASKS [7] = '{32'hFFF, 32'hFFF, 32'hFFF, 32'hFFFF, 32'hFFF, 32'hFF, 32'hFF};

  task automatic commit();
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  task automatic program_config(input int index);
    for (int i = 0; i < 7; i++)
      reg_write(RW_ADDRESSES[i], config_field(index, RW_ADDRESSES[i]));
    commit();
  endtask

  task automatic wait_status_clear(input int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    reg_read(ADDR_STATUS, status);
    while (status[0] !== 1'b0 && cycle - start < limit)
      reg_read(ADDR_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS 0x%08h, the commit was not taken within %0d cycles", status, limit));
  endtask

  task automatic check_build();
    logic [31:0] build;
    reg_check(ADDR_ID, 32'h4456_4631, "ID");
    reg_read(ADDR_BUILD, build);
    if (build !== {18'h0, 6'(file_limit), 6'h0, 2'(file_lanes)})
      fail($sformatf("BUILD 0x%08h: the vectors are for %0d lanes and an event limit of %0d",
                     build, file_lanes, file_limit));
    else
      $display("BUILD: %0d lanes, event limit %0d, as in the vectors", build[1:0], build[13:8]);
  endtask
