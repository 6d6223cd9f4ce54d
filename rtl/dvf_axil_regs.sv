// AXI4-Lite slave for the configuration registers and their committed set.
module dvf_axil_regs
  import dvf_pkg::*;
#(
  parameter int NUM_LANES = 2,
  parameter int N_MAX = 36
) (
  input  logic        clk,
  input  logic        rst,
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
  output config_t     committed,
  output logic        commit_toggle,
  input  logic        commit_pending,
  input  logic [31:0] events_done,
  input  logic [31:0] dropped_count
);

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_BUILD     = 12'h004;
  localparam logic [11:0] ADDRESS_Z_WINDOW  = 12'h010;
  localparam logic [11:0] ADDRESS_R_MIN     = 12'h014;
  localparam logic [11:0] ADDRESS_R_MAX     = 12'h018;
  localparam logic [11:0] ADDRESS_WEIGHTS   = 12'h01C;
  localparam logic [11:0] ADDRESS_SCORE_MIN = 12'h020;
  localparam logic [11:0] ADDRESS_MERGE_XY  = 12'h024;
  localparam logic [11:0] ADDRESS_MERGE_Z   = 12'h028;
  localparam logic [11:0] ADDRESS_COMMIT    = 12'h030;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h034;
  localparam logic [11:0] ADDRESS_EVENTS    = 12'h040;
  localparam logic [11:0] ADDRESS_DROPPED   = 12'h044;

  localparam logic [31:0] IDENTITY = 32'h4456_4631;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  localparam config_t DEFAULTS = '{
    z_window:       12'd20,
    r_min:          12'd2,
    r_max:          12'd100,
    weight_quality: 8'd16,
    weight_z:       8'd4,
    score_min:      12'd0,
    merge_xy:       8'd3,
    merge_z:        8'd6
  };

  localparam logic [31:0] BUILD = {18'd0, 6'(N_MAX), 6'd0, 2'(NUM_LANES)};

  function automatic logic mapped(input logic [11:0] address);
    case (address)
      ADDRESS_ID, ADDRESS_BUILD, ADDRESS_Z_WINDOW, ADDRESS_R_MIN, ADDRESS_R_MAX, ADDRESS_WEIGHTS,
      ADDRESS_SCORE_MIN, ADDRESS_MERGE_XY, ADDRESS_MERGE_Z, ADDRESS_COMMIT, ADDRESS_STATUS,
      ADDRESS_EVENTS, ADDRESS_DROPPED: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Every field lies in the two low bytes, so only they are held.
  function automatic logic [15:0] merge_bytes(input logic [15:0] old_value, input logic [15:0] data,
                                              input logic [1:0] strobe);
    return {strobe[1] ? data[15:8] : old_value[15:8], strobe[0] ? data[7:0] : old_value[7:0]};
  endfunction

  config_t settings;

  // WRITE CHANNELS
  logic        aw_free;
  logic [11:0] write_address;
  logic        w_free;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        b_pending;
  logic        b_error;
  logic        write_fire;
  logic        commit;

  assign s_axi_awready = aw_free & ~rst;
  assign s_axi_wready = w_free & ~rst;
  assign s_axi_bvalid = b_pending & ~rst;
  assign s_axi_bresp = b_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  assign write_fire = ~aw_free & ~w_free & ~b_pending;
  assign commit = write_fire & (write_address == ADDRESS_COMMIT) & write_strobe[0] & write_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_free <= 1'b1;
      w_free <= 1'b1;
      b_pending <= 1'b0;
    end else begin
      if (s_axi_awvalid & s_axi_awready) begin
        aw_free <= 1'b0;
      end else if (write_fire) begin
        aw_free <= 1'b1;
      end
      if (s_axi_wvalid & s_axi_wready) begin
        w_free <= 1'b0;
      end else if (write_fire) begin
        w_free <= 1'b1;
      end
      if (write_fire) begin
        b_pending <= 1'b1;
      end else if (s_axi_bvalid & s_axi_bready) begin
        b_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid & s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid & s_axi_wready) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_error <= 1'b0;
    end else if (write_fire) begin
      b_error <= ~mapped(write_address);
    end
  end

  // REGISTERS AND COMMITTED SET
  always_ff @(posedge clk) begin
    if (rst) begin
      settings <= DEFAULTS;
    end else if (write_fire) begin
      case (write_address)
        ADDRESS_Z_WINDOW:  settings.z_window <= 12'(merge_bytes(16'(settings.z_window), write_data, write_strobe));
        ADDRESS_R_MIN:     settings.r_min <= 12'(merge_bytes(16'(settings.r_min), write_data, write_strobe));
        ADDRESS_R_MAX:     settings.r_max <= 12'(merge_bytes(16'(settings.r_max), write_data, write_strobe));
        ADDRESS_WEIGHTS:   {settings.weight_z, settings.weight_quality} <=
                               merge_bytes({settings.weight_z, settings.weight_quality}, write_data, write_strobe);
        ADDRESS_SCORE_MIN: settings.score_min <= 12'(merge_bytes(16'(settings.score_min), write_data, write_strobe));
        ADDRESS_MERGE_XY:  settings.merge_xy <= 8'(merge_bytes(16'(settings.merge_xy), write_data, write_strobe));
        ADDRESS_MERGE_Z:   settings.merge_z <= 8'(merge_bytes(16'(settings.merge_z), write_data, write_strobe));
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= DEFAULTS;
      commit_toggle <= 1'b0;
    end else if (commit) begin
      committed <= settings;
      commit_toggle <= ~commit_toggle;
    end
  end

  // READ CHANNELS
  // Read data is taken at the edge that accepts AR, so a write applied at
  // the same edge is not seen.
  logic        ar_free;
  logic        r_pending;
  logic        r_error;
  logic [31:0] read_data;
  logic [31:0] read_value;

  assign s_axi_arready = ar_free & ~rst;
  assign s_axi_rvalid = r_pending & ~rst;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = r_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  always_comb begin
    case (s_axi_araddr)
      ADDRESS_ID:        read_value = IDENTITY;
      ADDRESS_BUILD:     read_value = BUILD;
      ADDRESS_Z_WINDOW:  read_value = 32'(settings.z_window);
      ADDRESS_R_MIN:     read_value = 32'(settings.r_min);
      ADDRESS_R_MAX:     read_value = 32'(settings.r_max);
      ADDRESS_WEIGHTS:   read_value = 32'({settings.weight_z, settings.weight_quality});
      ADDRESS_SCORE_MIN: read_value = 32'(settings.score_min);
      ADDRESS_MERGE_XY:  read_value = 32'(settings.merge_xy);
      ADDRESS_MERGE_Z:   read_value = 32'(settings.merge_z);
      ADDRESS_STATUS:    read_value = 32'(commit_pending);
      ADDRESS_EVENTS:    read_value = events_done;
      ADDRESS_DROPPED:   read_value = dropped_count;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_free <= 1'b1;
      r_pending <= 1'b0;
    end else if (s_axi_arvalid & s_axi_arready) begin
      ar_free <= 1'b0;
      r_pending <= 1'b1;
    end else if (r_pending & s_axi_rready) begin
      ar_free <= 1'b1;
      r_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid & s_axi_arready) begin
      read_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_error <= 1'b0;
    end else if (s_axi_arvalid & s_axi_arready) begin
      r_error <= ~mapped(s_axi_araddr);
    end
  end

endmodule
