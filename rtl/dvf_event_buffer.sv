// Ping-pong event banks with their state, track counts and memories.
module dvf_event_buffer #(
  parameter int N_MAX = 36
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,

  // WRITE SIDE
  input  logic        wr_valid,
  input  logic        wr_store,
  input  logic        wr_last,
  input  logic        wr_bank,
  input  logic [3:0]  wr_event,
  input  logic [63:0] wr_circle,
  input  logic [33:0] wr_z,

  // BANK STATUS
  output logic [1:0]  bank_empty,
  output logic [1:0]  bank_full,
  output logic [5:0]  bank_count [2],
  output logic [1:0]  bank_overflow,
  output logic [3:0]  bank_event [2],

  // READ SIDE
  input  logic        rd_start,
  input  logic        rd_bank,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  input  logic        rd_done,
  output logic [63:0] rd_circle,
  output logic [33:0] rd_z,

  output logic [31:0] dropped_count
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } bank_state_t;

  logic [1:0] bank_open;      // empty or filling, so it takes writes
  logic [1:0] bank_drop;
  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic [5:0] macro_addr [2];
  logic       read_select_q;  // bank of the latest read
  logic [63:0] circle_rdata [2];
  logic [33:0] z_rdata [2];

  // BANK STATE AND COUNTS
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    bank_state_t state_q;
    logic [5:0]  count_q;
    logic        overflow_q;
    logic [3:0]  event_q;
    logic        written;
    logic        at_limit;
    logic        store;

    assign written = wr_valid & (wr_bank == b) & bank_open[b];
    assign at_limit = (count_q == 6'(N_MAX));
    assign store = written & wr_store & ~at_limit;
    assign bank_drop[b] = written & wr_store & at_limit;

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q <= EMPTY;
      end else begin
        case (state_q)
          EMPTY, FILLING: begin
            if (written & wr_last) begin
              state_q <= FULL;
            end else if (store) begin
              state_q <= FILLING;
            end
          end
          FULL: begin
            if (rd_start & (rd_bank == b)) begin
              state_q <= READING;
            end
          end
          default: begin
            if (rd_done) begin
              state_q <= EMPTY;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
        overflow_q <= 1'b0;
        event_q <= '0;
      end else begin
        if (store) begin
          count_q <= count_q + 6'd1;
        end else if (rd_done & (state_q == READING)) begin
          count_q <= '0;
        end

        if (bank_drop[b]) begin
          overflow_q <= 1'b1;
        end else if (rd_done & (state_q == READING)) begin
          overflow_q <= 1'b0;
        end

        if (written & wr_last) begin
          event_q <= wr_event;
        end
      end
    end

    // The address follows the bank state, so only ce waits for the write decision.
    assign macro_ce[b] = store | (rd_en & (state_q == READING));
    assign macro_we[b] = (state_q != READING);
    assign macro_addr[b] = (state_q == READING) ? rd_addr : count_q;

    assign bank_open[b] = (state_q == EMPTY) | (state_q == FILLING);
    assign bank_empty[b] = (state_q == EMPTY);
    assign bank_full[b] = (state_q == FULL);
    assign bank_count[b] = count_q;
    assign bank_overflow[b] = overflow_q;
    assign bank_event[b] = event_q;
  end

  // MEMORIES
  dvf_sram_circle u_circle_a (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (macro_ce[0]),
    .we        (macro_we[0]),
    .addr      ({1'b0, macro_addr[0]}),
    .wdata     (wr_circle),
    .rdata     (circle_rdata[0])
  );

  dvf_sram_circle u_circle_b (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (macro_ce[1]),
    .we        (macro_we[1]),
    .addr      ({1'b0, macro_addr[1]}),
    .wdata     (wr_circle),
    .rdata     (circle_rdata[1])
  );

  dvf_sram_z u_z_a (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (macro_ce[0]),
    .we        (macro_we[0]),
    .addr      ({1'b0, macro_addr[0]}),
    .wdata     (wr_z),
    .rdata     (z_rdata[0])
  );

  dvf_sram_z u_z_b (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (macro_ce[1]),
    .we        (macro_we[1]),
    .addr      ({1'b0, macro_addr[1]}),
    .wdata     (wr_z),
    .rdata     (z_rdata[1])
  );

  // READ DATA SELECT
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select_q <= 1'b0;
    end else if (rd_en) begin
      read_select_q <= rd_bank;
    end
  end

  assign rd_circle = circle_rdata[read_select_q];
  assign rd_z = z_rdata[read_select_q];

  // DROPPED TRACKS
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
    end else if (|bank_drop) begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  // A word for a bank that is full or being read means the input lost track of the banks.
  always_ff @(posedge clk) begin
    if (!rst && wr_valid) begin
      assert (bank_open[wr_bank])
        else $error("write to bank %0d while it is full or being read", wr_bank);
    end
  end

endmodule
